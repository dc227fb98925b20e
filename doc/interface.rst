Interface
=========

This page gives what is seen at the ports and registers of ``entiat_apc`` and of its lane, ``apc_lane``.
It is the reference for the testbench.
Sizes and numeric formats inside the lane are in *Lane units and number formats* (``lane_units.rst``).

Clocks and resets
-----------------

============ ====== ========================================================
port         period domain
============ ====== ========================================================
``clk``      1.0 ns core: lanes, links, element bus, configuration registers
``reg_clk``  20 ns  register port, asynchronous to ``clk``
``test_clk`` 2.5 ns scan clock source, used only while ``test_mode`` is high
============ ====== ========================================================

``rst_n`` resets the core domain and ``reg_rst_n`` the register port's ``reg_clk`` side.
Both are active low, may be asserted at any time without a clock, and are released through two-stage synchronizers.
Each domain leaves reset on the second edge of its clock after its reset input rises.

Beam link (west edge)
---------------------

============== ========= ===== =================================================================
port           direction width meaning
============== ========= ===== =================================================================
``beam_valid`` in        1     a beat is offered
``beam_ready`` out       1     the design takes the offered beat at this edge
``beam_data``  in        256   eight samples, cell ``8b+k`` in bits ``32k+31:32k`` as ``{Q, I}``
``beam_id``    in        3     the beam, which is also the lane, of this beat
``beam_last``  in        1     the last beat of a pulse
============== ========= ===== =================================================================

A beat transfers on a rising edge of ``clk`` where ``beam_valid`` and ``beam_ready`` are both high.
While ``beam_valid`` is high and ``beam_ready`` low, the sender holds the beat.
``beam_ready`` never depends on ``beam_valid`` or on the offered beat in the same cycle.

A pulse is 1 to 128 beats of one beam, which the sender gives in order. Beats of different beams may be mixed on the link.
``beam_last`` ends a pulse. The 128th beat ends a pulse whether or not ``beam_last`` is set, and the next beat of that beam starts a new pulse.
A pulse of ``B`` beats holds ``N = 8B`` range cells.

Each lane buffers two pulses: one being processed and one being received.
When a beat arrives for a lane whose buffers are both taken, it waits at the input and stalls the link for every beam until that lane frees a buffer.
Senders that must not stall one beam behind another keep at most two pulses of each beam in flight, counting a pulse from its first beat taken at the beam pins until its last result beat is taken at the result pins.

Result link (east edge)
-----------------------

================ ========= ===== =================================================================
port             direction width meaning
================ ========= ===== =================================================================
``result_valid`` out       1     a beat is offered
``result_ready`` in        1     the receiver takes the beat at this edge
``result_data``  out       256   eight results, cell ``8b+k`` in bits ``32k+31:32k`` as ``{Q, I}``
``result_id``    out       3     the beam of this beat
``result_last``  out       1     the last beat of the pulse
``result_exp``   out       6     the beat's exponent
================ ========= ===== =================================================================

Each pulse gives exactly as many result beats as it had beam beats, in cell order, with ``result_last`` on the last.
Result ``k`` of a beat is ``(I + jQ) * 2^(result_exp - 32)``, with ``I`` and ``Q`` as 16-bit two's complement.
The results are the second adaptive pass's ``x(l)``, bit for bit as the reference model gives them.
Beats of different beams may be mixed on the link in any order. Beats of one beam keep their order.
While ``result_valid`` is high and ``result_ready`` low, the beat and its sideband stay unchanged.
A receiver that holds ``result_ready`` low stalls every lane once the merge's buffers are full.

A lane completes one 1,024-cell pulse at least every 285,714 cycles of ``clk`` in steady state (3.5 kHz at 1.0 GHz), with all eight lanes busy.

Element bus
-----------

``elem_out[511:0]`` equals ``elem_in[511:0]`` exactly four ``clk`` edges earlier, for every bit.
The pipeline has no reset and no enable, so it carries data through a core reset too. Its output is unknown for four cycles after power-up.

Register port (south edge)
--------------------------

============= ========= ===== =======================================================
port          direction width meaning
============= ========= ===== =======================================================
``reg_req``   in        1     request, held high until ``reg_ack`` is seen high
``reg_write`` in        1     1 for a write, 0 for a read
``reg_addr``  in        12    word address
``reg_wdata`` in        32    write data
``reg_ack``   out       1     acknowledge
``reg_rdata`` out       32    read data, valid while ``reg_ack`` is high after a read
============= ========= ===== =======================================================

All are sampled or driven on the rising edge of ``reg_clk``.
The handshake has four phases:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The design performs the access once and raises ``reg_ack``, with ``reg_rdata`` for a read.
3. The requester drops ``reg_req``, and may then change the other inputs.
4. The design drops ``reg_ack``. The next request is taken only after that.

The inputs must stay stable from the rise of ``reg_req`` until ``reg_ack`` is seen high.
An access takes five ``reg_clk`` cycles from the edge after which ``reg_req`` rises to the edge that first sees ``reg_ack`` high, and a commit that need not wait takes six. A request raised in the first ``reg_clk`` cycle after ``rst_n`` or ``reg_rst_n`` rises takes up to seven. A commit that waits (below) takes longer.

Registers
---------

Addresses are word addresses on ``reg_addr``. An address not listed reads 0, ignores writes and is acknowledged as usual.

=========== ======================= ====== ========== ======================================================================
address     name                    access reset      contents
=========== ======================= ====== ========== ======================================================================
0x000       ``ID``                  RO     0x41504331 design identifier
0x004       ``STATUS``              RO     0          bits 7:0 lane ``k`` busy, bits 15:8 commit not yet taken by beam ``k``
0x005       ``ERROR``               RW1C   0          bits 7:0 a zero pivot was seen in lane ``k``; writing 1 clears
0x008       ``COMMIT``              WO     (reads 0)  any write commits the shadow set
0x010-0x019 ``CFG0``-``CFG9``       RW     see below  shadow configuration set
0x020-0x029 ``ACTIVE0``-``ACTIVE9`` RO     see below  committed configuration set
=========== ======================= ====== ========== ======================================================================

The configuration words are those of *Lane units and number formats*: ``CFG0`` to ``CFG7`` hold the waveform ``s[0]`` to ``s[7]``,
``CFG8`` the noise power and ``CFG9`` the power floor.
Their reset values are 0 for ``CFG0`` to ``CFG7`` and 0x00000001 for ``CFG8`` and ``CFG9``, in both sets and in every lane.
``CFG`` and ``ACTIVE`` keep all 32 bits of each word.

``STATUS`` bits 15:8 are set for every beam at a commit, and bit ``8+k`` clears within four ``clk`` cycles after lane ``k`` takes the commit with its marked pulse's first beat.
``STATUS`` bit ``k`` rises at the ((``k`` mod 4) + 4)th ``clk`` edge after lane ``k`` takes a pulse's first beat and falls at the ((``k`` mod 4) + 4)th edge after the pulse's last result beat leaves the lane.
``ERROR`` bit ``k`` is set when lane ``k`` meets a pivot at or below zero. A write of 1 in the same cycle as a new event leaves the bit set.

Configuration commit
--------------------

Writes to ``CFG0`` to ``CFG9`` change only the shadow set. They never wait.
A write to ``COMMIT`` copies the whole shadow set to the committed set, sends it to every lane, and marks every beam as pending.
The first pulse of each beam whose first beat is accepted at the beam pins after ``reg_ack`` rises for the commit takes the committed set.
A pulse whose first beat is accepted during the commit's access, between the rise of ``reg_req`` and the rise of ``reg_ack``, takes either the old or the new set, whole.
It keeps that set for all three passes, so no pulse sees part of a set.
Pulses accepted before take the set that their beam used before, so a lane's pulse in flight is never disturbed.

A second ``COMMIT`` while an earlier commit's marked pulse has been accepted at the pins but not yet by its lane waits until that lane takes it, then proceeds.
A beam that received no pulse since the earlier commit simply takes the newer set.
An idle beam therefore never blocks the register port.

Conflicts and their outcomes:

* A ``CFG`` write during a pending commit changes only the shadow set. The committed set is unchanged until the next ``COMMIT``.
* A read of ``ACTIVE`` returns the committed set. A read of ``CFG`` returns the shadow set.
* Two accesses never overlap, since the port takes one request at a time.

Lane link behaviour
-------------------

``apc_lane`` has the beam and result links of the top, without ``beam_id`` and ``result_id``, and these signals of its own:

=============== ========= ===== ========================================================================
port            direction width meaning
=============== ========= ===== ========================================================================
``beam_commit`` in        1     with the first beat of a pulse: the pulse takes the lane's committed set
``cfg_valid``   in        1     write ``cfg_data`` to the lane's committed word ``cfg_addr``
``cfg_addr``    in        4     word address, 0 to 9 used
``cfg_data``    in        32    word
``stat_busy``   out       1     the lane holds a pulse
``stat_error``  out       1     one-cycle pulse for each pivot at or below zero
``test_mode``   in        1     scan mode
``scan_en``     in        1     scan shift enable
``scan_in``     in        K     scan chain inputs
``scan_out``    out       K     scan chain outputs
=============== ========= ===== ========================================================================

Each of the lane's two sample banks has its own copy of the configuration set.
When the first beat of a pulse is accepted by the lane, that bank's set is loaded from the lane's committed words if ``beam_commit`` is high, and otherwise from the set of the lane's previous pulse.
This load is the moment the lane takes a commit.
A lane accepts a beat at most every second cycle, since a beat is written to its bank in two cycles, and it offers a result beat at most every second cycle.
A configuration word applies to a pulse whose first beat transfers at a later edge than the word. At the same edge the old value is used.
``stat_busy`` rises at the second ``clk`` edge after the edge at which the first beat transfers, and falls at the second edge after the edge at which the last result beat transfers.
The lane's link inputs are registered at its pins and its outputs come from registers.
The lane uses ``rst_n`` synchronously: from the first edge at which ``rst_n`` is low, ``beam_ready`` and ``result_valid`` are low, and a beat taken at that edge is dropped with the rest of the lane's state.
The top gates its own link ports with its reset synchronizers, so that outside the design no transfer completes once ``rst_n`` has fallen.

Resets
------

``rst_n`` alone, in mid-traffic:

* ``beam_ready`` and ``result_valid`` go low when ``rst_n`` falls, without waiting for a clock edge, and stay low until the core leaves reset.
* Every lane drops its pulses. Their remaining result beats are never sent, and each lane starts empty.
* Both configuration sets, every lane's sets, ``ERROR`` and the pending marks return to their reset values.
* The element bus keeps running.
* ``reg_ack`` goes low when ``rst_n`` falls and stays low until the core leaves reset.
  A request held high through the reset completes afterwards, exactly once.
  If its acknowledge had crossed to the port's clock before the reset, which is one ``reg_clk`` cycle before ``reg_ack`` rises, the access is not performed again, and ``reg_ack`` rises after the reset (a read then returns the data read before).
  Otherwise the access is performed after the reset. A write that the core performed just before the reset, whose acknowledge had not yet crossed, is undone by the reset and performed again.
  A request raised while ``rst_n`` is low is performed after the reset.

``reg_rst_n`` alone:

* ``reg_ack`` goes low when ``reg_rst_n`` falls and stays low until the port leaves reset. A request in flight is dropped.
  If its access had already reached the core it has taken effect, otherwise it has not. The requester must repeat the request.
* The configuration sets and the lanes keep running with their values.

In the first ``reg_clk`` cycle after the port leaves reset, and in the first ``clk`` cycle after the core leaves reset, every port works normally.
A request raised then completes, and a beat offered then is taken as soon as ``beam_ready`` is high.

Test
----

============== ========= ===== ==============================================================================
port           direction width meaning
============== ========= ===== ==============================================================================
``test_mode``  in        1     0 in functional mode, 1 in shift and capture
``scan_en``    in        1     1 in shift
``test_clk``   in        1     2.5 ns test clock
``scan_in``    in        M     scan chain inputs
``scan_out``   out       M     scan chain outputs, low while ``scan_en`` is low
``test_phase`` out       1     high in the ``test_clk`` cycle that ends with the rising edge of shift phase 0, and high while ``test_mode`` is low
============== ========= ===== ==============================================================================

In ``shift`` and ``capture`` each lane's ``clk`` and the top's registers are clocked by one of four 100 MHz phases made from ``test_clk``.
Phase ``k`` clocks lanes ``k`` and ``k+4`` and the top's registers over their column. In ``shift`` the phases rise 2.5 ns apart, in ``capture`` together.
``test_clk`` must be stopped while ``test_mode`` or ``scan_en`` changes.
In ``shift`` and ``capture``, change ``rst_n`` and ``reg_rst_n`` only while ``test_clk`` is stopped low, at least 2.5 ns after its last edge, and start ``test_clk`` again no sooner than 40 ns after the change.
The design's timing guarantees that the change has reached every register it resets by then.
Each scan chain lies in one phase, and its ``scan_in`` and ``scan_out`` are timed against that phase, which ``test_phase`` shows at the boundary.
The chain and phase of every scan port are listed in the hand-off view of the chains.
