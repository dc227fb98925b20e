Top level
=========

The top, ``entiat_apc``, holds the eight lanes and the logic between them and the pins.
Beams enter a distributor in the west strip and travel east on one bus for each row of lanes.
Results travel east on a second bus for each row and are joined in the east strip onto the result link.
The element bus runs through both strips in four register stages.
The configuration registers and the test clocks sit in the south strip, beside the register port and the scan pins.

Every register of the top is a plain flip-flop with synchronous logic, so that it can become a scan flip-flop.
The three reset synchronizers and the test-clock counter are the only exceptions.

Units
-----

=================== =============================== =================================== ==========================================
instance            module                          place                               clock
=================== =============================== =================================== ==========================================
``u_beam_dist``     ``apc_beam_dist``               west strip, and the crossing stages group 0, crossing stages group 2
                                                    between columns 1 and 2
``u_result_merge``  ``apc_result_merge``            crossing stages between columns 1   crossing stages group 2, east strip group 3
                                                    and 2, east strip
``u_elem_pipe``     ``apc_elem_pipe``               north and south strips              groups 0 to 3, one a stage
``u_regs``          ``apc_regs``                    south strip over column 1           group 1 (core side), port clock (port side)
``u_control_north`` ``apc_top_control_stage``       north strip, middle                 group 1
``u_control_south`` ``apc_top_control_stage``       south strip, middle                 group 1
``u_test_clocks``   ``apc_test_clocks``             south strip                         ``test_clk``
``u_core_reset``    ``apc_reset_sync``              south strip                         group 1
``u_lane0-7``       ``apc_lane``                    lane ``k`` in column ``k mod 4``    group ``k mod 4``
=================== =============================== =================================== ==========================================

Group ``k`` is ``clk`` in functional mode and shift phase ``k`` in the test modes.
The port clock is ``reg_clk`` in functional mode and shift phase 1 in the test modes.
The lanes' scan chains come out on ``scan_in`` and ``scan_out`` bits ``40k`` to ``40k+39`` for lane ``k``.
The top's own 24 chains use bits 320 to 343, which are tied low in the RTL until the chains are stitched after placement.

Register stages in the strips
-----------------------------

The table gives the registers of each stage in the RTL.
A path between two stages crosses about a third of the die's width or less.
Inputs of a lane come from a top register at most about 310 um away, and lane outputs reach a top register within the same distance, to fit the 550 ps that the lane's budget leaves outside the lane.

=============================== ======== ===== ==========================================================
stage                           group    bits  contents
=============================== ======== ===== ==========================================================
beam pin register               0        263   beat, ``beam_id``, ``beam_last``, commit mark, full, ready
beam pulse tracking             0        73    beat count and pending and in-flight marks of each beam
beam row stages                 0        524   one beat for each row, driving columns 0 and 1
beam crossing stages            2        524   one beat for each row, driving columns 2 and 3
result crossing stages          2        536   one beat for each row from columns 0 and 1
result east stages              3        544   one beat for each row from all four columns
result output register          3        270   the result link
element stage 1 to 4            0 to 3   512   each, bits 0 to 255 north and 256 to 511 south
configuration registers         1        732   shadow and committed sets, core side of the port
row control stages              1        90    configuration writes out, lane status in
register port                   port     82    port state, held request, read data, synchronizer
=============================== ======== ===== ==========================================================

The groups then hold about 1,370, 1,420 (with the port), 1,570 and 1,330 scan registers.
The two row control stages hold equal values by design, and synthesis must keep them apart, because each drives its own row of lanes.

Beam distributor
----------------

The beam link is registered at the pins in a pin register that holds one beat.
``beam_ready`` comes from a register and is high while the pin register is free, so the link takes at most one beat every second cycle.
Over a pulse interval of 285,714 cycles that is 142,857 beats, against 1,024 for eight pulses of 128 beats.

A beat leaves the pin register for its row's stage (lanes 0 to 3 north, 4 to 7 south) as soon as that stage is empty.
The row stage drives the bus over columns 0 and 1 and gives the beat to its lane there, or to the crossing stage, which drives columns 2 and 3.
Each stage has a valid bit for each of its lanes and clears it when that lane's ``beam_ready`` is high.
A beat whose lane is full therefore waits in its stage, and the link stalls behind it, as *Interface* allows.

Each beam's beats are counted as they leave the pin register, and a count of 0 marks the next beat as the first of a pulse.
The count returns to 0 after ``beam_last`` and after the 128th beat.

Configuration commit
--------------------

The distributor keeps two marks for each beam.
The pending mark is set for every beam when a commit has sent its set to the lanes.
When the pins take the first beat of a beam's pulse while that beam is pending, the beat carries ``beam_commit``, the pending mark clears and the in-flight mark is set.
The in-flight mark clears when the lane takes that beat (one cycle later for lanes in columns 2 and 3).
``STATUS`` bits 15:8 read pending or in flight, and ``commit_busy`` tells the registers that some beam is in flight.

A write to ``COMMIT`` runs through these states of the core side, in cycles of ``clk`` counted from the edge where the link hold rises (``h``):

================ ============================================================================================
state            action
================ ============================================================================================
``COMMIT_WAIT``  Waits until no marked beat is in flight and the broadcast after reset has ended. The link runs.
``COMMIT_HOLD``  Raises ``commit_hold``. The pins can still take a beat at edges ``h`` and ``h+1``, and none after.
``COMMIT_CHECK`` At ``h+2``, returns to ``COMMIT_WAIT`` and drops the hold if one of those beats was marked. Else copies the shadow set to the committed set.
``COMMIT_SEND``  Sends words 0 to 9 on ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` at edges ``h+3`` to ``h+12``. At ``h+13`` marks every beam pending, drops the hold and acknowledges.
================ ============================================================================================

The last word reaches the lanes' pin registers at ``h+14``, and the first marked beat can reach a lane's pin register at ``h+17`` at the earliest.
A lane that loads its pulse's set one cycle after its pin register takes the first beat therefore sees the whole new set.
Because the hold spans the broadcast, no lane takes a marked beat while its committed words are changing, so no pulse can load a torn set.

The link is held for 13 cycles in a commit that finds no marked beat in flight.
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
``PORT_WAIT``   Waits for the core's acknowledge, then takes the read data and enters ``PORT_DONE``. A core reset before the acknowledge withdraws the request.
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
An access takes 5 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and a commit that need not wait about 14 core cycles more.

The reset cases are these:

============= =============== ==================================================================================
reset         port state      outcome
============= =============== ==================================================================================
``rst_n``     ``PORT_IDLE``   A request raised during the reset starts when the port sees the core leave reset.
``rst_n``     ``PORT_WAIT``   The port withdraws the request, and the core waits in ``DRAIN`` until it is low. After the reset the port starts the request again, and the core performs it once.
``rst_n``     ``PORT_DONE``   ``reg_ack`` is low during the reset and rises after it. The access is not repeated, and a read returns the data read before.
``reg_rst_n`` any             ``reg_ack`` drops at once and the port returns to ``PORT_IDLE``. An access that the core has taken completes there, and its acknowledge is dropped unseen. A request still high after the reset is a new request, which waits for the core.
============= =============== ==================================================================================

An access counts as performed when its acknowledge has reached the port.
If ``rst_n`` falls after the core has performed an access but before the acknowledge has crossed, the access is performed again after the reset.
The reset has returned every register that an access can change to its reset value, so the first performance leaves no trace.

A commit whose request the port withdraws (by ``reg_rst_n``) still completes in the core, but is not acknowledged, so that a newer request is never answered in its place.

Result merge
------------

Each merge point is a slot (``apc_top_merge_slot``) that holds one beat.
An empty slot grants one waiting source from a register, takes its beat at the next edge, and holds it until the next slot or the link takes it.
A slot thus passes at most one beat every third cycle, and the result link carries at most one beat every third cycle.

The crossing slot of a row serves the lanes of columns 0 and 1 in turn.
The east slot of the row serves four columns in turn, and the crossing slot stands for column 0 or 1 according to its beat, so each lane of the row gets an equal share.
The output slot serves the two rows in turn.
While ``result_ready`` is low, every waiting lane is served in turn once the link moves again, and beats of one lane keep their order because each lane has one path.
``result_id`` is the row (bit 2) and the column (bits 1:0).

``result_valid`` is the output slot's full bit gated by the core reset synchronizer.
``result_id``, ``result_last`` and ``result_exp`` are cleared at reset, and ``result_data`` is unknown until the first beat after power-up.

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

A two-bit counter on ``test_clk`` counts while ``test_mode`` is high and is held at 0 while it is low.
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
In functional mode it stays high. The register is part of the counter and lies outside the scan chains.

Resets
------

===================== ============= ============ ==============================================================================================
synchronizer          reset port    clock        drives
===================== ============= ============ ==============================================================================================
``u_core_reset``      ``rst_n``     group 1      the core side of every unit, the lanes, and the gating of ``beam_ready`` and ``result_valid``
``u_port_reset``      ``reg_rst_n`` port clock   the port side of ``apc_regs`` and the gating of ``reg_ack``
``u_port_core_reset`` ``rst_n``     port clock   the withdrawal of a request and the gating of ``reg_ack``
===================== ============= ============ ==============================================================================================

``apc_reset_sync`` is two ``DFFASRHQNx1_ASAP7_75t_R``.
The first stage is cleared and the second is set by the reset port, so the second stage's inverted output is the active-low reset, and the second stage samples a 1 as its set releases, so only the first stage can go metastable.
Each synchronizer releases on the second edge of its clock after its reset port rises.
In the test modes its output is replaced by its reset port, so that the tester controls the reset.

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
``tb_apc_beam_dist``     9,000 beats of mixed beams with 128-beat pulses, stalled lanes, 32 commits and a reset in mid-traffic, against a model of the marks at the pins, with ``beam_ready`` low two cycles into a hold and at once in reset
``tb_apc_result_merge``  order and sideband of every lane's beats under receiver stalls, an equal share under back-pressure, and ``result_valid`` low at once in reset
``tb_apc_commit``        the registers, a control stage and the distributor with lanes that load sets as the ingress does, 24 commits over 4,000 pulses, and a second commit held behind a marked pulse whose lane is stalled, each pulse judged against the commits around its first beat
======================== ==========================================================================================
