Top level
=========

The top, ``entiat_apc``, holds the eight lanes and the logic between them and the pins.
Beams enter a distributor at the west pins and travel east on one bus for each row of lanes, one column a cycle.
Results travel east on a second bus for each row, one column a cycle, and are joined over column 3 onto the result link.
The element bus runs through both strips in four register stages.
The configuration registers and the test clocks sit in the south strip, beside the register port and the scan pins.

Every register of the top is a plain flip-flop with synchronous logic, so that it can become a scan flip-flop.
The six reset synchronizers and the test-clock counter are the only exceptions.

Units
-----

=================== =============================== =================================== ==========================================
instance            module                          place                               clock
=================== =============================== =================================== ==========================================
``u_beam_dist``     ``apc_beam_dist``               west edge, and a slice over each    pin register group 0, slice over column
                                                    column in both strips               ``k`` group ``k``
``u_result_merge``  ``apc_result_merge``            a slot over columns 0 to 2 in both  slot over column ``k`` group ``k``, output
                                                    strips, column 3 and the east edge  slot and link registers group 3
``u_elem_pipe``     ``apc_elem_pipe``               north and south strips              groups 0 to 3, one a stage
``u_regs``          ``apc_regs``                    south strip, placed freely          group 1 (core side), port clock (port side)
``u_control_north`` ``apc_top_control_stage``       south strip, by the register port   group 1
``u_control_south`` ``apc_top_control_stage``       south strip, by the register port   group 1
``u_test_clocks``   ``apc_test_clocks``             south strip, by the clock pins at   ``test_clk``
                                                    the middle of the south edge
``u_core_reset``    ``apc_reset_sync``              south strip                         group 1
``u_lane0-7``       ``apc_lane``                    lane ``k`` in column ``k mod 4``    group ``k mod 4``
=================== =============================== =================================== ==========================================

Group ``k`` is ``clk`` in functional mode and shift phase ``k`` in the test modes.
The register port and the control stages run on group 1, but the placer puts them in the south strip over column 0, next to the register pins (run 13).
With a region over column 1 (run 14b), the beam link's column 1 registers missed placed setup by up to 578 ps, so the register port stays where the placer puts it.
The port clock is ``reg_clk`` in functional mode and shift phase 1 in the test modes.
The lanes' scan chains come out on ``scan_in`` and ``scan_out`` bits ``96k`` to ``96k+95`` for lane ``k``.
The top's own 46 chains use bits 768 to 813, which are tied low in the RTL until the chains are stitched after placement.
The stitching script then puts an AND gate with ``scan_en`` in front of each of the 814 ``scan_out`` pins.
``constraints/entiat_apc/scan_phases.tcl`` gives the phase of every scan port, and the stitching listing is the hand-off view of the chains.

Register stages in the strips
-----------------------------

The table gives the registers of each stage in the RTL, as synthesis counts them.
A path between two stages of the beam and result buses crosses at most one column, about 225 um, and every ready or grant that crosses a column boundary comes straight from a register.
Inputs of a lane come from a top register over the lane's own column, and lane outputs reach a top register there, to fit the 550 ps that the lane's budget leaves outside the lane.

=============================== ======== ===== ==========================================================
stage                           group    bits  contents
=============================== ======== ===== ==========================================================
beam pin register               0        266   beat, ``beam_id``, ``beam_last``, ready, held commit mark
beam pulse tracking             0        86    beat count and pending and in-flight marks of each beam
beam entry stages               0        534   the pin register's beat for each row, driving column 0
beam slices                     1 to 3   532   each column, one beat for each row, driving the slice's own column
result slots                    0 to 2   540   each column, one beat for each row from the column and the slot to the west
result row copies               3        526   the beat of each row's slot over column 2
result output slot              3        274   one beat from both rows and the lanes of column 3
result link registers           3        271   the result link
element stage 1 to 4            0 to 3   512   each, bits 0 to 255 north and 256 to 511 south
configuration registers         1        732   shadow and committed sets, core side of the port
row control stages              1        90    configuration writes out, lane status in
register port                   port     82    port state, held request, read data, synchronizer
=============================== ======== ===== ==========================================================

The groups then hold 2,030, 2,578 (with the port), 1,664 and 2,191 scan registers, 8,463 in all.
The phases take 11, 14, 9 and 12 chains, so that every top chain holds 182 to 185 registers.
Each lane has 100 chains of 184 to 185 registers (lane run 18), so the longest chain of the design is 1.6% longer than the shortest.
Moving registers between groups would change which column's phase clocks them, which the floorplan ties to where they stand.
The two row control stages hold equal values by design, and synthesis must keep them apart, because each drives its own row of lanes.

Beam distributor
----------------

The beam link is registered at the pins in a pin register that holds one beat.
``beam_ready`` comes from a register and is high only while the pin register is free, and never in two cycles in a row, so that it never waits for ``beam_valid``.
The pin register loads at every edge at which the link could take a beat if no commit held it, and ``beam_valid`` is only registered at the pins.
Whether the edge took a beat is worked out in the next cycle from that register and the ready of the edge, so no logic lies between a pin and its register.
Each pin then drives one register, so the pins can sit beside their registers.

A beat then travels east on its row's bus (lanes 0 to 3 north, 4 to 7 south), one column a cycle:

1. The row's entry stage copies the pin register a cycle after the pins take the beat, and offers it to the lane of column 0 or to the slice over column 1.
   The entry stage has no load enable, because its bits spread with the pins.
   The pin register holds the beat until the entry stage notes that column 0 took it, and that note reaches the pins a cycle later.
2. The slice over column ``k`` (``apc_top_beam_slice``) takes the beat when it is empty, and offers it to its own lane or to the next slice.
   Its ready is its empty state, a register, so no ready crosses a column boundary without a register.
3. The slice over column 3 offers every beat to its lane.

The link thus takes at most one beat every fourth cycle, and each slice passes at most one beat every second cycle.
Over a pulse interval of 285,714 cycles that is 71,428 beats, against 1,024 for eight pulses of 128 beats.
A lane of column ``k`` can take a beat at edge ``t+2+k`` at the earliest, where ``t`` is the edge at which the pins take it.
A beat whose lane is full waits in its stage, and the link stalls behind it, as *Interface* allows.

Each beam's beats are counted two cycles after the pins take them, and a count of 0 marks the next beat as the first of a pulse.
The count returns to 0 after ``beam_last`` and after the 128th beat.

Configuration commit
--------------------

The distributor keeps two marks for each beam.
The pending mark is set for every beam when a commit has sent its set to the lanes.
When the pins take the first beat of a beam's pulse while that beam is pending, the beat carries ``beam_commit``.
Two cycles later the pending mark clears and the in-flight mark is set.
A lane that takes a marked beat notes it in its slice, and the note travels west one column a cycle, so the in-flight mark clears ``k+1`` cycles after a lane of column ``k`` takes the beat.
``STATUS`` bits 15:8 read pending or in flight.
``commit_busy`` tells the registers that some beam is in flight, and it counts a marked beat from the edge at which the pins take it.

A write to ``COMMIT`` runs through these states of the core side, in cycles of ``clk`` counted from the edge where the link hold rises (``h``):

================ ============================================================================================
state            action
================ ============================================================================================
``COMMIT_WAIT``  Waits until no marked beat is in flight and the broadcast after reset has ended. The link runs.
``COMMIT_HOLD``  Raises ``commit_hold``. The pins can still take a beat at edges ``h`` and ``h+1``, and none after.
``COMMIT_CHECK`` At ``h+2``, returns to ``COMMIT_WAIT`` and drops the hold if one of those beats was marked. Else copies the shadow set to the committed set.
``COMMIT_SEND``  Sends words 0 to 9 on ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` at edges ``h+3`` to ``h+12``, then waits four cycles. At ``h+17`` marks every beam pending, drops the hold and acknowledges.
================ ============================================================================================

The last word reaches the pin registers of the lanes of column ``k`` at ``h+15+k``, and the first marked beat can reach them at ``h+21+k`` at the earliest.
A lane that loads its pulse's set one cycle after its pin register takes the first beat therefore sees the whole new set.
Because the hold spans the broadcast, no lane takes a marked beat while its committed words are changing, so no pulse can load a torn set.

The link is held for 17 cycles in a commit that finds no marked beat in flight, and the beam pins take no beat at edges ``h+2`` to ``h+18``.
A commit that has to wait does not hold the link while it waits, and a marked beat that slips in during the first two cycles of a hold sends the commit back to waiting.
Each retry uses up a pending mark, so a commit retries at most eight times.

Note that the marks are set as the core raises its acknowledge, but ``reg_ack`` rises only after the acknowledge has crossed to the port clock, two to three ``reg_clk`` cycles later.
A pulse whose first beat is taken in that window already takes the new set.
A pulse taken before the ``COMMIT`` request reaches the core takes the old one.

After reset the committed set (its reset values) is sent to the lanes in the same way, without marks.

Register port
-------------

The port side runs on the port clock and the core side on group 1.
They exchange a four-phase handshake over ``u_req_sync`` and ``u_ack_sync``, two-stage synchronizers.
The port holds the request (``reg_write``, ``reg_addr``, ``reg_wdata``) in registers from the edge where it raises its request to the core.
The core reads them at least two core cycles after they are loaded, and the port takes the core's read data at least two port cycles after the core loads it.
Constrain both groups of paths with a maximum delay of one core period rather than a single-cycle check.

=============== ================================================================================
port state      action
=============== ================================================================================
``PORT_IDLE``   Starts a request when ``reg_req`` is high, the core's acknowledge is low and the core is out of reset as seen on the port clock.
``PORT_WAIT``   Waits for the core's acknowledge, then takes the read data and enters ``PORT_DONE``. A core reset before the acknowledge has crossed withdraws the request.
``PORT_DONE``   Drives ``reg_ack`` until ``reg_req`` falls. This state survives a core reset and acts as the completed flag.
=============== ================================================================================

=============== ================================================================================
core state      action
=============== ================================================================================
``DRAIN``       The state after a core reset. Waits until the port's request is low.
``IDLE``        Performs a request in one cycle, or enters ``COMMIT_WAIT`` for a write to ``COMMIT``.
``ACK``         Holds the acknowledge until the request falls.
=============== ================================================================================

``reg_ack`` is ``PORT_DONE`` gated by two synchronized resets on the port clock, one of ``reg_rst_n`` and one of ``rst_n``.
Both synchronizers assert as their reset port falls, so ``reg_ack`` drops at once.

The reset cases are these:

============= =============== ==================================================================================
reset         port state      outcome
============= =============== ==================================================================================
``rst_n``     ``PORT_IDLE``   A request raised during the reset starts when the port sees the core leave reset.
``rst_n``     ``PORT_WAIT``   A core reset before the acknowledge has crossed withdraws the request, and the core waits in ``DRAIN`` until it is low. After the reset the port starts the request again, and the core performs it once.
``rst_n``     ``PORT_DONE``   ``reg_ack`` is low during the reset and rises after it. The access is not repeated, and a read returns the data read before.
``reg_rst_n`` any             ``reg_ack`` drops at once and the port returns to ``PORT_IDLE``. An access that the core has taken completes there, and its acknowledge is dropped unseen. A request still high after the reset is a new request, which waits for the core.
============= =============== ==================================================================================

An access counts as performed when its acknowledge has crossed to the port's clock.
If ``rst_n`` falls after the core has performed an access but before the acknowledge has crossed, the access is performed again after the reset.
The reset has returned every register that an access can change to its reset value, so the first performance leaves no trace.

A commit whose request the port withdraws (by ``reg_rst_n``) still completes in the core, but is not acknowledged, so that a newer request is never answered in its place.

Result merge
------------

Each merge point is a slot (``apc_top_merge_slot``) that holds one beat.
An empty slot grants one waiting source from a register, takes its beat at the next edge, and holds it until the next slot or the link registers take it.
A slot passes at most one beat every fourth cycle.
The grant depends only on registers of the slot and of its sources, and the taker's grant only clears the slot's full bit.

In each row the slot over column ``k`` (0 to 2) serves the slot to its west and its own lane.
The output slot over column 3 serves the north row, lane 3, the south row and lane 7.
It grants a row from the full bit of the row's slot over column 2 and loads the beat from the row copy, a register over column 3 that copies that slot's beat every cycle.
Every slot serves the lanes in turn by lane number, and a beat from the slot to the west stands for the lane that it came from, so each lane gets an equal share.
While ``result_ready`` is low, every waiting lane is served in turn once the link moves again, and beats of one lane keep their order because each lane has one path.
``result_id`` is the row (bit 2) and the column (bits 1:0).

The link registers at the east pins copy the output slot's beat a cycle after it loads, without a load enable, because their bits spread with the pins.
The output slot holds the beat until a link register notes the transfer, so the link carries at most one beat every fourth cycle.
A beat that a lane of column ``k`` (0 to 2) hands over at edge ``t`` is offered on the link from edge ``t+7-2k`` at the earliest, and one from lane 3 or 7 from edge ``t+1``.

``result_valid`` is the link's valid register gated by ``u_link_gate``.
While ``result_valid`` is low, ``result_data``, ``result_id``, ``result_last`` and ``result_exp`` are free.

Element pipeline
----------------

============ ======================== ======== ==========================
stage        place                    group    registers
============ ======================== ======== ==========================
1            west edge                0        ``stage1_north``, ``stage1_south``
2            one third of the width   1        ``stage2_north``, ``stage2_south``
3            two thirds of the width  2        ``stage3_north``, ``stage3_south``
4            east edge                3        ``stage4_north``, ``stage4_south``
============ ======================== ======== ==========================

The north registers carry bits 0 to 255 and the south registers bits 256 to 511.
The stages have no reset and no enable, so ``elem_out`` follows ``elem_in`` four edges later through a core reset too.

Test clocks
-----------

A two-bit counter on ``test_clk`` counts while ``test_mode`` is high and is cleared asynchronously while it is low, so it is 0 whenever a test mode is entered, even though ``test_clk`` is stopped in functional mode.
Its flip-flops are the kit's ``DFFASRHQNx1_ASAP7_75t_R``, instantiated because synthesis may not use that cell.
Four clock gates (``u_gate0`` to ``u_gate3``, the kit's ``ICGx1_ASAP7_75t_R`` in ``apc_clock_gate``) latch their enables while ``test_clk`` is low.
In shift, gate ``k`` is enabled while the counter is ``k``, so it passes the ``test_clk`` pulse that ends that cycle.
In capture every gate is enabled while the counter is 0.
The gates' test enables are tied low, because ``scan_en`` must not open every phase on one edge.

Five clock muxes select the core clock or a phase by ``test_mode``: ``u_mux0`` to ``u_mux3`` for groups 0 to 3 and ``u_mux_reg`` for the port clock, which takes phase 1.
``apc_clock_mux`` is an ``AO22x1_ASAP7_75t_R`` with an ``INVx1_ASAP7_75t_R`` on its select.
With the select static, each clock passes one AND input and the shared OR, so neither input can glitch the output, and both clocks see the same output stage.
The muxes have no glitch filter, so a change of ``test_mode`` can cut a clock pulse.
Stop ``test_clk`` while ``test_mode`` or ``scan_en`` changes, and reset the design after returning to functional mode.

``test_phase`` comes from a register on ``test_clk`` and is high while the counter is 0, which is the ``test_clk`` cycle that ends with phase 0's rising edge.
The register is set asynchronously while ``test_mode`` is low, so ``test_phase`` is high in functional mode and the first ``test_clk`` pulse after entering shift fires phase 0 (in capture, the capture edge).
The register is part of the counter and lies outside the scan chains.

Resets
------

================================ ================== ============ ========================================================================================
synchronizer                     reset input        clock        drives
================================ ================== ============ ========================================================================================
``u_core_reset``                 ``rst_n``          group 1      the core side of ``apc_regs``, the control stages, the row column stages and the link synchronizers
``u_port_reset``                 ``reg_rst_n``      port clock   the port side of ``apc_regs`` and the gating of ``reg_ack``
``u_port_core_reset``            ``rst_n``          port clock   the withdrawal of a request and the gating of ``reg_ack``
``u_beam_dist.u_link_reset``     core reset         group 0      the beam pin register, the pulse tracking and the gating of ``beam_ready``
``u_result_merge.u_link_reset``  core reset         group 3      the link reset register, and ``u_link_gate``
``u_result_merge.u_link_gate``   ``u_link_reset``   group 3      the gating of ``result_valid``
================================ ================== ============ ========================================================================================

The row column stages carry the core reset along each row one column a cycle, to the lane of each column and to the beam stage and result slot over it.
A lane and the bus stages over its column are therefore reset at the same edges, one cycle after the column to the west.

Each stage stays in reset at least until the stage that feeds it has started its own reset, so that a beat from before the reset that it takes at that edge is cleared.
The output slot and the link registers therefore stay in reset until the lanes of column 3 have been reset, whatever the length of the reset, so that no beat from before the reset reaches the link.

The output slot and the link registers take their reset from a register of their own, the link reset register, which is placed halfway up the east strip.
It is low from the first edge after ``u_result_merge.u_link_reset`` asserts until the fourth edge after that synchronizer releases, so these registers enter reset one cycle after the synchronizer and leave it four cycles after.
Their loads spread with the result pins along the whole east edge, and the register keeps that spread out of the synchronizer's cycle.
``result_valid`` is low from the moment ``rst_n`` falls, because ``u_link_gate`` asserts with the synchronizer.

``apc_reset_sync`` is two ``DFFASRHQNx1_ASAP7_75t_R``.
The first stage is cleared and the second is set by the reset port, so the second stage's inverted output is the active-low reset, and the second stage samples a 1 as its set releases, so only the first stage can go metastable.
Each synchronizer releases on the second edge of its clock after its reset input rises.
In the test modes the output of ``u_core_reset`` and of the port synchronizers is replaced by the reset port, so that the tester controls the reset.
The link synchronizers keep this bypass off and follow the core reset, so that no path runs from ``rst_n`` to ``beam_ready`` or ``result_valid`` through a synchronizer's bypass within a cycle.

Unit tests
----------

Run ``tests/unit/top/run.sh``. It builds each test in Verilator with the kit's cell models, runs it, and ends with a count of the tests passed and failed.
Set ``BUILD_DIR`` to choose the build folder, ``TESTS`` to run some of them (``TESTS=tb_apc_regs``), ``RTL_DIR`` to test another copy of the RTL and ``THREADS`` for the build's jobs (2 by default).

======================== ==========================================================================================
test                     what it checks
======================== ==========================================================================================
``lint``                 ``entiat_apc`` with the lanes in Verilator with every warning (``-Wall``)
``tb_apc_elem_pipe``     ``elem_out`` equals ``elem_in`` of four edges before, for 400 random words, and never of three
``tb_apc_test_clocks``   clocks in functional mode, the four phases 2.5 ns apart in shift, aligned in capture, the port clock on phase 1, and ``test_phase``
``tb_apc_regs``          reset values and the broadcast after reset, every register and unused addresses, the commit sequence, a commit that waits and one that checks again, ``ERROR`` with an event in the cycle of its clearing write, ``rst_n`` alone in ``PORT_WAIT`` (before and after the core performs) and in ``PORT_DONE`` for a write and a read, a request raised during ``rst_n``, ``reg_rst_n`` alone with an acknowledge high and during a waiting commit, and the first access after each reset
``tb_apc_beam_dist``     9,000 beats of mixed beams with 128-beat pulses, stalled lanes, 32 commits and a reset in mid-traffic, against a model of the marks at the pins whose in-flight marks clear ``k+1`` cycles after a lane of column ``k`` takes its beat, with ``beam_ready`` low two cycles into a hold and at once in reset
``tb_apc_result_merge``  order and sideband of every lane's beats under receiver stalls, an equal share under back-pressure, ``result_valid`` low at once in reset, and no beat on the link after the shortest core reset with every slot full
``tb_apc_commit``        the registers, a control stage and the distributor with lanes that load sets as the ingress does, 24 commits over 4,000 pulses, and a second commit held behind a marked pulse whose lane is stalled, each pulse judged against the commits around its first beat
======================== ==========================================================================================
