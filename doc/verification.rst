Verification
============

The top-level testbench ``tb/entiat_apc_tb.sv`` checks ``entiat_apc`` at its ports against *Interface* and against the reference model's vectors in ``tests/cases``.
It was written from those documents alone, without reference to the RTL's internals.
It instantiates the design once, as ``dut``, overrides no parameter, reaches into no hierarchy and writes no file.
Each run is selected by a plusarg and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator and runs each entry of the bench's ``plusargs`` in ``design.json``, four at a time, from the project's root.
It adds ``+period_ns=1`` to every run, as the sign-off tool does, and prints each run's verdict, its time and any ``FIGURE`` line.
You can name runs to build and run only those:

.. code-block:: text

   tb/run_bench.sh                 # every run
   tb/run_bench.sh regs commit     # two runs

The build and the logs go to ``/var/cache/entiat-apc/bench`` (``BENCH_BUILD`` moves them).
The script compiles ``rtl/models/fakeram_256x64.sv`` and ``tb/models/asap7_cells.sv``, the project's models of the kit cells that the RTL instantiates, written from their Liberty functions.
``BENCH_MODELS`` replaces them with a list of your own.
The kit's own Verilog files model their flip-flops with user-defined primitives, which Verilator steps as one flip-flop along a chain on one edge.
A two-stage reset synchronizer built from them releases an edge early, and every run then fails its reset-release check.
The sign-off tool models kit cells from their Liberty functions, as ``tb/models/asap7_cells.sv`` does.

Runs that are known to fail stand in ``signoff/pending``, one a line with the reason.
``cases`` and ``shift`` both passed on the 26-bit RTL at ``1500d56`` (26.7 s and 1 s).

Plusargs
--------

====================== ================ ================================================================
plusarg                default          use
====================== ================ ================================================================
``+test=NAME``         ``workload``     the run
``+period_ns=N``       1.0              period of ``clk``
``+seed=N``            1                seed of ``$urandom``
``+pulses=N``          2                pulses a beam in ``workload`` (the listed run gives 1)
``+shift_cycles=N``    400              ``test_clk`` cycles in ``shift``
``+capture_cycles=N``  100              ``test_clk`` cycles in ``capture``
``+watchdog_cycles=N`` see below        ``clk`` cycles before the run is stopped as hung
``+cases=DIR``         ``tests/cases``  folder of the reference vectors
====================== ================ ================================================================

How the bench works
-------------------

``reg_clk`` runs at 20 ns and starts 3.137 ns after ``clk``, and ``test_clk`` runs at 2.5 ns from 0.613 ns while the run shifts, so that no edge of one clock meets an edge of another.
The bench drives every input of a clock domain at that clock's falling edge and samples the outputs there, where they are stable.
A transfer on a link is counted for the next rising edge when ``valid`` and ``ready`` are both high at the falling edge.
Each run is stopped after 400,000 ``clk`` cycles, or ``(pulses + 1) x 600,000`` in ``workload``.

The beam sender interleaves the beams' beats on the link, holds a beat while ``beam_ready`` is low, and keeps at most two pulses outstanding on each beam (one being processed and one buffered), so that one full lane does not stall the others.
The element bus is driven with random data in every cycle of every run and checked bit by bit four edges later, from the fifth edge after power-up.
In the test modes it is driven at every falling edge of ``test_clk`` instead.
In ``capture`` the four stages load together, so ``elem_out`` must equal ``elem_in`` of four capture edges before.
In ``shift`` each stage is clocked by its own phase, and only the edge at which ``elem_out`` moves is checked (see *What is not checked*).

Each case in ``tests/cases`` (see *Test cases*) gives a configuration set, a pulse and its result beats.
Because a lane's results depend only on its pulse and its set, the bench may send a case on any beam.
It writes and commits a case's set before sending its pulse, and records which set each pulse took from the time that its first beat was taken at the pins.
The result monitor compares every result beat bit for bit (``result_exp`` and ``result_data``), with ``result_last`` on the last beat and the beats of each beam in order.
A pulse sent under a set whose waveform words are all zero is expected to give zero results and ``result_exp`` 0, since every filter is then zero.
The accuracy cases are the exception. Their results are judged cell by cell against double precision, not bit for bit (see *Accuracy against double precision*).

A pulse taken at the pins while a commit is in flight (between ``reg_req`` and the bench seeing ``reg_ack``) may show either set, but all of its beats must show the same one, and once a beam has shown the new set it must never show the old one again.

``STATUS`` is compared only where the bench can know each bit.
A busy bit must be set when its lane holds a pulse taken 50 ns or more before the read whose results have not begun, and clear when the lane's last pulse left 50 ns or more before the read.
A commit mark must be set from the commit's acknowledge until the beam's next pulse is taken, and clear 50 ns after a marked pulse entered a lane with a free buffer.

Register accesses must complete within 64 ``reg_clk`` cycles, except a commit that may wait for a pulse, which has 20,000.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 64 16 6

   * - run
     - what it checks
     - covers
     - time
   * - workload
     - One pulse of the 1,024-cell case ``workload`` on each of the eight beams (``+test=workload +pulses=1``), every beat compared.
       Prints ``FIGURE pulse_cycles N``, beam 0's latency from the transfer of its first beat to that of its last result beat,
       which bounds the steady-state interval from above. With ``+pulses=2`` (``make throughput``, in CI) the run also prints
       ``FIGURE pulse_interval N``, the cycles between the last result beats of beam 0's two pulses, and fails if it exceeds the latency.
       Its activity is the functional workload for power.
     - R1, throughput
     - 50 s
   * - regs
     - Reset value of every register, ID, read-only registers ignoring writes, ``ERROR`` ignoring writes of ones while clear,
       every bit of ``CFG0`` to ``CFG9`` in a random pattern and its complement, ``ACTIVE`` unchanged until a commit and equal to the shadow set after it,
       ``COMMIT`` reading 0, marks of idle beams, and 18 unlisted addresses reading 0 and changing nothing (including aliases of ``COMMIT`` and ``CFG0``).
     - register table
     - 6 s
   * - commit
     - ``wave_old`` and ``wave_new``: a commit in mid-traffic on all eight beams, with two pulses a beam taken before it.
       A configuration write while a marked pulse is buffered in lane 0 behind another.
       A commit while a marked pulse waits at the pins behind a full lane, which must wait for the lane.
       A commit and writes with beam 7 idle, which must not wait, and beam 7 then taking the newest set.
     - R5, S3, S4, commit rule
     - 15 s
   * - rst_core
     - ``rst_n`` alone in mid-traffic: port outputs low from the falling edge until the second rising edge after release,
       lanes empty and every set at reset values afterwards.
       A 5 ns pulse while ``reg_ack`` is high for a write (not repeated) and for a read (same data).
       A request raised just before and one raised during the reset, each completed once after it.
       A beat offered on the edge where ``rst_n`` falls.
       A beat and a request in the first cycle of each domain after reset, the beat under the reset set.
     - R6, S2, reset rules
     - 5 s
   * - rst_reg
     - ``reg_rst_n`` alone in mid-traffic during a read and while ``reg_ack`` is high for a write:
       ``reg_ack`` low, lanes running with every result exact, the sets kept, and a read in the first ``reg_clk`` cycle after release.
     - reset rules
     - 3 s
   * - backpressure
     - Three pulses a beam of ``short_a``, then of ``len1``, with random gaps on ``beam_valid``, random stalls of ``result_ready`` and one 600-cycle stall.
       Then one pulse of ``short_c`` a beam with a 6,000-cycle stall once results flow, which is longer than the merge and the lanes can buffer,
       so every lane must hold its final pass. Its results must be complete within 25,000 cycles of the stall's start.
       Results exact and in order, and a stalled beat and its sideband unchanged.
     - link rules
     - 9 s
   * - elem
     - The element bus across a 23 ns core reset and a 41 ns register-port reset.
     - element bus
     - 1 s
   * - cases
     - ``storm``, ``echo60``, ``adjacent``, ``zero``, ``noise0``, ``len1`` and ``pivot`` on beams 0 to 6, each under its own set.
       ``pivot`` holds an isolated echo 85.5 dB above the noise, above the specified range, whose truncated matrices give a pivot at or below zero.
       ``saturate`` on all eight beams, whose full-scale samples and high ``FLOOR`` saturate the covariance entries off the diagonal.
       ``tap7`` on all eight beams, whose first two cells have one diagonal entry about 2^130 above every other entry.
       ``diag_walk`` on all eight beams after ``tap7``, whose largest matrix entry moves over every diagonal in turn,
       and whose cell 7 in pass 2 has diagonal 6 alone largest together with pivots at or below zero.
       ``far_entry`` and ``small_wave`` on all eight beams after ``diag_walk``, in the order of ``tap7``.
       In ``far_entry`` entry ``(1, 4)`` of cells 0 to 2 lies 2^47 below the largest entry in pass 2.
       In ``small_wave`` every matrix entry lies below 2^12 (largest exponent -15 in pass 2).
       Neither meets a pivot at or below zero since the builder scales the waveform products to full scale (see below).
       The ``NOISE`` mantissa sweeps ``noise_bit0`` to ``noise_bit15`` and ``noise_half0`` to ``noise_half15`` on beams 1 to 7, one commit each.
       Every beam also takes, for each of bits 0 to 14, the sweep case in which a mantissa length off by four shows:
       ``noise_half`` for bits 0 to 2 and 7 to 10 and ``noise_bit`` for the others. Beam 0 takes them after ``storm``.
       The fifteen accuracy cases on beams 1 to 7 in turn, every result cell within its allowance of double precision (see *Accuracy against double precision*).
       Each beam takes its own cases in the order listed, and a case waits only for its own beam to have room.
       The beam with the most work left is served first, and otherwise a case under the committed set goes first, so one commit serves every beam that waits for that set.
       ``ERROR`` shows exactly the lanes whose case meets a zero pivot, and clears only where ones are written, also for half of the set bits.
       The accuracy cases leave a lane's bit open, because the reference does not say whether the lane meets a zero pivot.
     - R2, R3, S1, result accuracy
     - 29 s
   * - twopulse
     - ``short_a`` then ``short_b`` on beam 0, the reverse on beam 1, and ``short_c`` then ``short_a`` on beam 2, each pair back to back.
     - R4
     - 6 s
   * - shift
     - Shift mode entered and left with ``test_clk`` stopped, 400 ``test_clk`` cycles of random ``scan_in`` and ``elem_in``,
       ``test_phase`` high in exactly one cycle in four, and ``elem_out`` moving only after the edge of phase 3.
       Then 100 cycles of capture mode, with ``test_phase`` as in shift and ``elem_out`` equal to ``elem_in`` of four capture edges before.
       Then shift left with the counter at 2, 200 cycles of functional mode with ``test_clk`` stopped,
       8 pulses of shift and, after functional mode again, 8 pulses of capture entered from functional mode.
       Every pulse is checked against the bench's own counter (see *Test-clock counter*).
       A short case exact after both resets.
       Its activity is the shift workload for power.
     - R8, S5, element bus
     - 2 s

The times in the table are those of the sign-off's bench check (``signoff run signoff/apc_lane.toml --only bench``), which starts every run at once in Verilator
and adds up each run's own time, at about 5,000 ``clk`` cycles a second a run.

================= =============== ======== =============== ========
run               cycles, before  s        cycles, after   s
================= =============== ======== =============== ========
workload          249,000         54.0     249,000         50.0
cases             180,000         38.0     142,000         28.8
commit            83,000          19.0     83,000          14.9
backpressure      52,000          14.0     52,000          9.6
regs              27,000          6.4      27,000          5.0
rst_core          25,000          5.6      25,000          5.0
rst_reg           25,000          6.9      15,000          2.7
twopulse          26,000          6.7      24,000          4.3
shift             9,000           2.2      9,000           1.6
elem              5,000           1.4      5,000           0.9
all               681,000         154.1    631,000         122.7
================= =============== ======== =============== ========

"Before" is the bench at ``5ee6609`` with eight 16-beat accuracy cases, "after" the bench with fifteen 7-beat ones, measured one after the other on a shared machine.
The sign-off's own notes read 148 s and 122 s for the two, and 143 s in the whole sign-off of lane run 17.
The machine was busier during the first, so part of the difference in seconds is load, and the cycles are the firmer comparison.
The runs stay above the 40 s that the sign-off advises, and above 99 s, for three reasons.

* ``workload`` needs one whole 1,024-cell pulse on every beam for ``pulse_cycles`` and for the power workload, about 250,000 cycles.
  On the 28-bit RTL it reads a latency of 247,783 cycles and ``make throughput`` an interval of 243,702 cycles.
  A copy of the bench whose latency was taken 5,000 cycles short failed ``make throughput`` as it should (interval 243,702 against 242,783).
* ``cases`` is as long as beam 0's queue, which the lane's gate-level runs see in their netlist lane:
  ``storm`` (32 beats, about 62,000 cycles), then ``saturate``, ``tap7``, ``diag_walk``, ``far_entry``, ``small_wave`` and the 15 one-beat ``NOISE`` cases,
  each one-beat pulse taking about 3,400 cycles. Every other beam takes the same 20 cases, and beside them the accuracy cases and the rest of the sweep.
* ``commit`` sends the 4-beat ``wave_old`` on beam 0 four times in a row, and three times on every beam before that, because each commit is checked with pulses in flight.

Four changes took the time down, and none of them drops a check.

* The job sender lets a case wait only for its own beam, serves the beam with the most work left first, and otherwise keeps to the committed set.
  It used to send the jobs strictly in order, so a case for a full beam held every case behind it, and beam 0 stood idle for about 45,000 cycles.
* The accuracy cases hold 7 beats instead of 16 (see *Accuracy against double precision*).
* ``rst_reg`` sends two pulses a beam instead of four, which still keeps every lane busy through both resets of ``reg_rst_n``.
* ``test_clk``'s generator sleeps while the clock is stopped, where it woke every 1.25 ns before. Those wakes took about 6% of every run in the simulator's evaluation.

A further cut would drop checks. Without the per-beam ``NOISE`` sweep on beams 1 to 7, and with ``storm`` on a beam of its own, ``cases`` would take about 100,000 cycles,
but a fault in the ``NOISE`` conversion of one of those lanes would then be seen for only four or five of the 15 mantissa lengths.
The checks of the test modes add no measurable time, and the second shift and capture add about 600 cycles to ``shift``.

Each check of the bench was seen to fail once: against a behavioural stand-in of the top with one fault at a time
(element latency of five on one bit, a period of three on ``test_phase``, ungated ``beam_ready``, a repeated access, sets kept through ``rst_n``, sets lost at ``reg_rst_n``, a wrong ID, an aliased ``COMMIT``, ``ERROR`` set by writes, a commit taken by buffered pulses, writes reaching the committed set, a commit waiting for idle beams, a commit not waiting for a marked pulse, a stalled beat that changes, a result that depends on the previous pulse, ``result_last`` one beat early and busy bits stuck at 0),
and against vector folders with a missing case, a short file and an unreadable line.
The checks of the test modes and the new cases were seen to fail on copies of the RTL with one fault each:
the enable of phase gate 1 or 2 tied low (``capture``, ``elem_out`` wrong), phase gate 3 enabled in the cycle of phase 2 (``shift``, ``elem_out`` moving early),
bit 0 of a saturated imaginary mantissa inverted in the covariance normalization (``saturate``),
and the length of the ``NOISE`` mantissa off by four for bit 3 (``noise_bit3``) and for bit 0 (``noise_half0``).
They also fail on a vector folder with one wrong result bit in ``saturate``, ``noise_bit5`` or ``noise_half11``.

Mutants
-------

The sign-off's mutant check runs the bench on copies of the RTL with one change each.
A mutant that passes every run is met with a better test, and the design is never changed to remove one.
Each check below was seen to fail on a copy of the RTL with the mutant made by hand, and to pass on the RTL, before the mantissas grew to 28 bits.

========================================================= ============ =============================================================================
mutant                                                    run          failure
========================================================= ============ =============================================================================
sequencer's ``hold_q`` tied to 0                          backpressure ``time-out: results of short_c after the stall missing``
``larger`` always its left input in ``max_first``, lane 0 cases        ``tap7`` on beam 0: ``result_exp 63, expected 0``
``NOISE`` length off by four for bit 5 in lane 3          cases        ``noise_bit5`` on beam 3: ``result_exp 5, expected 0``
``NOISE`` length off by four for bit 9 in lane 0          cases        ``noise_half9`` on beam 0: ``sample 0 I 1576 Q -1424, expected I 754 Q -533``
group 6 of ``max_first`` takes its left input             cases        ``diag_walk`` on every beam: ``sample 3 I -136 Q 62, expected I 0 Q 0``
``normal_keep`` of builder entry 11 stuck at 1, lane 5    cases        ``far_entry`` on beam 5: ``sample 0 I -1 Q -1, expected I 0 Q 0``
write of ``max_first[6]`` sent to ``max_first[4]``        cases        ``small_wave`` on every beam: ``sample 0 I -32768 Q 32767, expected I -32768 Q -32768``
========================================================= ============ =============================================================================

The mutant of group 6 changes only the offset of a cell whose diagonal 6 alone is largest, which it lowers by that entry's margin over the next.
The reciprocal of a positive pivot follows the offset, but a pivot at or below zero takes the fixed value ``(2^27 - 1, 0, 127)``,
so only such a pivot can make a result depend on the offset, and only where its products with that value do not saturate.
``diag_walk`` therefore gives that cell pivots at or below zero (cell 7 of pass 2, two of them).
Both mutants of ``max_first`` were made by hand in all eight lanes of a copy of the RTL, and ``cases`` with the vectors of ``1500d56`` failed on every beam with the lines above.
``model/store_fault_probe.py`` runs both cases with these faults in the lane model and fails when either case stops showing its fault.
It failed on the cases written for 20-bit entries, which at 26 bits showed neither, and it fails on ``diag_walk`` with 28-bit mantissas.
Under a one-chip waveform every pivot stays positive, and a pulse that walks the largest entry over the diagonals that way leaves the mutant unseen.

The following mutants change no port under the inputs that *Interface* allows, and no test is written for them.
Each was made by hand in a copy of the RTL, in the instance that the mutant check names, and passed every run.

* A slot write of the result packer while it holds eight results (``apc_result_pack.sv`` line 52).
  It acts only when a result reaches a full packer, which the packer would otherwise drop.
  The sequencer raises ``x_hold`` one cycle after both beat registers are taken (lines 199 to 203). The packer then holds only the results of the next beat that came during the
  ten-cycle conversion, and the at most two cells that the solver has started add two more, so the case never arises.
* The load of a new head into ``last_flag[0]`` taken also in a cycle that pops (``apc_sequencer.sv`` line 165, ``pop`` stuck at 0 where it gives the ``if`` priority over the ``else if``).
  It differs only when a beat ends with ``last_count`` at 0 in a cycle that pops. A pop needs a converted beat in the packer, which was counted at its end, so ``last_count`` is then at least 1.
  A copy of the RTL with a monitor on this condition and on a result that meets a full packer passed every run without a hit,
  and results of pass 2 never came closer than 116 cycles, the period of the two-MAC schedule.
* The read register of ``apc_sram_256x64`` loaded in every cycle (line 32). It differs only after a write, or in a cycle that both reads and writes.
  Its users take it only in the cycle after a read has loaded it: ``window_row`` in ``apc_solver.sv`` (lines 178 to 180, ``fetch_pending[1]``) and
  ``power_cells`` in ``apc_power.sv`` (line 425, ``rd_valid_d2``). A bank is written only while it is empty or filling and read only while it is busy (``apc_ingress.sv``).
  Pass 0 writes P0 and reads no power, pass 1 reads P0 and writes P1, and pass 2 only reads P1. The last write of a pass comes six cycles after its
  last result, and the next pass starts at least ten cycles later (``PASS_GAP``), so no read meets a write of the same SRAM.
* ``s3_sel`` cleared while ``s2_valid`` is low (``apc_power.sv`` line 221). It is read only under ``s3_valid`` (line 258), which is ``s2_valid`` of the cycle before.
* A reset value of 2 for ``settle`` in the matrix store (line 115). ``settle`` is seen only through ``matrix_ready`` (line 183), which is low while ``builder_full`` is low.
  ``builder_full`` is reset low and rises only at a column take, which also clears ``settle``.

The mutant check of the 26-bit lane has one more survivor, the lost reset of the reciprocal's ``busy`` flag (``apc_reciprocal.sv`` line 95).
A unit that powers up busy counts to its last step within ten cycles of reset and then offers one result under its power-up tag, long before a pulse's first pivot.
Where that result goes was not traced, it was not made by hand, and no test shows it.

Two mutants of the matrix store's normalization changed no result of the earlier cases, and ``far_entry`` and ``small_wave`` were written for them.
Both cases met their pivots at or below zero only because the builder then kept no more bits of an entry than its leading term's ``M_k W`` had,
which under a waveform of one to a few hundred LSB truncated the matrices far enough to make them indefinite.
Since the builder scales the products to full scale (*Covariance columns*), neither case meets such a pivot, the largest entry of ``far_entry``'s pass 2 fell from 2^95 to 2^3 units,
and neither shows its mutant any more: ``model/store_fault_probe.py`` fails on ``small_wave``, and ``far_entry`` was not run with its fault.
A search of the model over about 5,500 random pulses of ``small_wave``'s form (chips of -1 to 1, one or two strong samples) found 88 with pivots at or below zero, none of which showed the fault at power-up values -1 and 0.
Both mutants are open until new cases show them. The paragraphs below tell how the cases were found.
The reference model with 26-bit mantissas was run with each fault on 2,000 random pulses of one to three beats with random waveforms, ``NOISE`` and ``FLOOR`` words.
The fault of ``max_first`` above changes 62 of them, and these two change none.
Both are seen only together with a pivot at or below zero, so each case comes from a search of the model over pulses shaped for its fault.

* Builder entry 11, ``(1, 4)``, kept with exponent -128 when it lies more than 2^128 below the largest entry (line 210).
  The mutant check's netlist numbers the unpacked ``normal_keep`` from its far end and calls this bit ``normal_keep[24]``.
  Register 81 takes load code 11 and is the only register that loads the entry.
  Its only use is ``a(4,1)``, whose accumulator's LSB lies 30 bits below the larger of diagonals 1 and 4.
  The kept mantissa there adds 0, or -1 in a negative part, because the alignment truncates toward minus infinity.
  ``far_entry`` (chips in taps 1, 4 and 7 with ``FLOOR`` at 0x0098A2D5, about 2^-89) shows it in sample 0.
  The mutant was made by hand in lane 5, where the mutant check puts it, by forcing the keep bit of entry 11 in ``load_value``.
* The write of ``max_first[6]`` sent to ``max_first[4]`` (Yosys's write port of group 6, address bit 1).
  The offset then misses group 4, entries ``(1, 5)`` to ``(4, 5)``, which are off the diagonal and never hold the largest exponent alone,
  and takes the power-up value of ``max_first[6]``, which is never written.
  That value changes the results only where it lies above the largest exponent of a cell's matrix, which is at least -26 since ``sigma^2`` is at least 1.0.
  In the model no case but ``small_wave`` and ``diag_walk`` shows a value below 93 (``python3 model/store_fault_probe.py --all``).
  The mutant check starts every register without a reset value at all ones, which gives -1 here.
  ``small_wave`` (a waveform of one LSB per part, one sample in cell 0, ``NOISE`` and ``FLOOR`` at reset) has its largest exponent at -15 in pass 2,
  and in the model it shows every value from -14 to 86 and from 102 up, whichever write takes precedence at address 4.
  ``diag_walk`` shows every value from 4 up, so every value from -14 up is seen by one of the two.
  The mutant was made by hand in all eight lanes, with group 6's write taking precedence at address 4,
  and ``cases`` was run both with unreset registers at zero and with ``+verilator+rand+reset+1``. Both runs fail on every beam.

Scan shift simulation
---------------------

The scan shift simulation runs a level's netlist in shift mode and checks every chain bit by bit at its ``scan_out``.
CI runs it on the placed netlists, and ``make signoff`` on the final ones (``SCAN_STAGE=final``).
``make scan-shift-lane`` writes the lane's netlist, traces each chain of the stitching listing through it with ``scripts/scan_chains.py``,
and then simulates ``tests/scan/scan_shift_tb.sv`` from X with the kit's cell models.
``make scan-shift-top`` does the same for the top, with the lane's netlist of the same stage in all eight lane places, and runs the lane's check first.

The trace follows each chain from ``scan_in`` through buffers and inverters to every listed flip-flop's ``SI`` and on to ``scan_out``.
At the top it passes a scan output gate only if the gate's other input lies on the buffer tree of ``scan_en``.
``make scan-gate-case`` runs the trace on two small chains in ``tests/cases/scan_gate``, and it must refuse the one whose gate is enabled from ``test_mode``.
It fails when a listed flip-flop is missing or not reached, when a port has no chain, or when a scan flip-flop of the netlist is on no chain.
ASAP7's scan flip-flop has only an inverted output, and the router adds inverter pairs on some chains, so the trace counts the inversions and gives each chain its expected polarity.
At the top, a port that feeds a lane is followed into the lane's chain and back out, with the length and polarity that the lane's trace found.

The testbench sets ``test_mode`` and ``scan_en`` with the clocks stopped.
At the lane it shifts on ``clk`` at 10 ns. At the top it enters shift with ``test_clk`` stopped since power-up, requires ``test_phase`` high before the first pulse, and then runs ``test_clk`` at 2.5 ns,
so the four phases come from the design's own counter and gates.
Each chain gets a pattern twice as long as the longest chain, in pairs of equal bits for the first half and random bits after that.
Every bit must come back after exactly as many shifts as the chain has flip-flops, with the chain's polarity and never unknown.
At the top, ``scan_out`` is also sampled after each phase, and a chain must change only after the edge of its own phase (``k`` for lanes ``k`` and ``k+4``, the listing's phase for the top's chains).
``test_phase`` must be high only in the cycle before phase 0.

The run prints one line a chain and ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.
``make scan-shift-lane-bad`` ties the scan input of one flip-flop low (chain 7, position 115) in a copy of the lane's netlist.
The trace and the simulation must both refuse that chain and no other.

Four-state reset simulation
---------------------------

``make xcheck`` runs a short testbench for each level on the RTL, in four states, from X in every register (``tests/xcheck``).
The resets are asserted between clock edges, held for four ``clk`` edges at the lane and three ``reg_clk`` edges at the top, and released.
The inputs stay idle and legal, and ``test_clk`` stays stopped at the top, since it is used only in the test modes.
Every control output is then checked at each falling edge of ``clk``, for 600 cycles from the first edge after release at the lane and for 1,000 cycles from the second edge after release at the top.

===== ====================================================================================================
level outputs that must never be unknown
===== ====================================================================================================
lane  ``beam_ready``, ``result_valid``, ``stat_busy``, ``stat_error``, ``scan_out``, and ``result_last`` and ``result_exp`` while ``result_valid`` is high
top   ``beam_ready``, ``result_valid``, ``reg_ack``, ``test_phase``, ``scan_out``, ``elem_out``, ``result_id``, ``result_last`` and ``result_exp`` while ``result_valid`` is high, and ``reg_rdata`` while ``reg_ack`` is high
===== ====================================================================================================

While the reset is asserted, ``beam_ready`` and ``result_valid`` must also be low, and at the top ``reg_ack`` too, as *Interface* states.
``make xcheck-bad`` runs both testbenches with one reset removed: the lane's sequencer and the core side of the top's registers are held out of reset.
Each run must fail and name an unknown link or port output.

========================= ====== ===================================================================
target                    time   result (scan shift on the final netlists of lane run 15 and top run 31, reset on the RTL of ``4b56559``)
========================= ====== ===================================================================
``scan-shift-lane``       3 s    96 chains of 184 to 185 flip-flops pass; on the placed and the final lane of run 18, 100 chains of 370 bits each pass
``scan-shift-lane-bad``   5 s    chain 7 refused by the trace and the simulation, no other chain (placed lane of run 10)
``scan-shift-top``        8 s    814 chains of 182 to 185 flip-flops pass through their scan output gates, 768 through the lanes and 46 of the top's own
``scan-gate-case``        0.1 s  both chains of the gated case pass, and the copy's gate enabled from ``test_mode`` is refused
``xcheck-lane``           0.2 s  passes
``xcheck-top``            0.2 s  passes (it found ``test_phase`` unknown before that output was gated by ``test_mode``)
``xcheck-bad``            0.4 s  both bad cases refused
========================= ====== ===================================================================

Lane assertions
---------------

Three immediate assertions in the lane's RTL check invariants that no port shows at once:
a sample bank is never written and read in one cycle (``apc_lane``), neither power SRAM is (``apc_power``), and no result is offered to a full result packer (``apc_sequencer``).
Each is enabled only after the lane has seen ``rst_n`` low, because at the top a lane's ``rst_n`` comes from a column stage without reset and can start high.
They are built only in simulation (outside ``SYNTHESIS``), so the netlists do not contain them, and they run in every bench run on the RTL and in the top's gate-level runs, whose lanes are RTL.
``make assertions`` (``tests/assertions``, in CI) forces each conflict for eight cycles before any reset, where no assertion may fire, and for one cycle after reset, where its own assertion must fire once; a run without a conflict must pass.

Accuracy against double precision
---------------------------------

The lane must keep weak echoes beside a storm core visible across the 70 dB between the core and the noise floor.
The accuracy cases check this against the double-precision reference, ``rmmse`` in ``model/apc_reference.py``, whose second adaptive pass gives the truth ``x_dp`` of each cell.
A result ``x`` passes when ``|x - x_dp| <= 0.1 |x_dp| + a0``, where ``a0`` is the amplitude that an echo at the noise level gives at the results
(``echo_amplitude(0, wave)`` in ``model/apc_scenes.py``, 1.18e-4 for a waveform of amplitude 12,000).
This holds whether or not the lane flags a zero pivot.

Each case holds beats 1 to 7 (cells 8 to 63) of a 16-beat scene with a point echo in cell 32, so the echo lies in cell 24 of the pulse.
The results of cells 22 to 42 of the scene then depend on exactly the samples that they depend on in the whole pulse,
and every cell that a lane has failed in these scenes lies among them, beside the point echo.
The storm core from cell 64 and the weak echo beside it are left out, since no lane has failed there. The model's accuracy run judges them.
Each case was chosen to fail on a lane whose numbers fell short, as the table gives.
``python3 model/gen_accuracy_cases.py --lane`` judges the bit-accurate lane model on every case and lists the cells outside the allowance,
and ``APC_CF_MANT=26`` or ``APC_CF_MANT=20`` in its environment gives the older lanes.

================================= ============================================================ ============================================================================
case                              scene                                                        fails on (cells of the pulse outside the allowance, pivots at or below zero)
================================= ============================================================ ============================================================================
``accuracy55``                    error-run scene 0 at 55 dB, polyphase code, amplitude 12,000 20-bit lane (14 cells, 17 pivots)
``accuracy60``                    the same scene at 60 dB                                      20-bit lane (15 cells, 21 pivots)
``accuracy70``                    the same scene at 70 dB                                      20-bit lane (10 cells, 27 pivots)
``accuracy_ext55``                the external scene of ``tests/fixtures/scene55``             20-bit lane (5 cells, no pivot)
``accuracy_barker_alt67``         scene 0 at 67 dB, code + + + - - - + -, amplitude 12,000     26-bit lane (cell 25, no pivot)
``accuracy_binary70``             scene 1 at 70 dB, random binary code, amplitude 12,000       26-bit lane (8 cells, 1 pivot)
``accuracy_ext_barker70``         the external scene of ``tests/fixtures/barker70_c``          26-bit lane (cell 23, no pivot)
``accuracy_ext_barker70_flagged`` the external scene of ``tests/fixtures/barker70_d``          26-bit lane (11 cells, 7 pivots)
``accuracy60_a100``               scene 0 at 60 dB, polyphase code, amplitude 100              28-bit lane (cell 25, no pivot)
``accuracy70_a150``               scene 0 at 70 dB, polyphase code, amplitude 150              28-bit lane (9 cells, 10 pivots)
``accuracy_barker_alt70_a300``    scene 1 at 70 dB, code + + + - - - + -, amplitude 300        28-bit lane (13 cells, 9 pivots)
``accuracy_barker_alt70_a500``    scene 0 at 70 dB, code + + + - - - + -, amplitude 500        28-bit lane (6 cells, 1 pivot)
``accuracy_real70_a300``          scene 2 at 70 dB, random real code, amplitude 300            28-bit lane (cell 22, no pivot)
``accuracy_ext_barker70_a300``    the external scene of ``tests/fixtures/barker70_e``          28-bit lane (cell 23, no pivot)
``accuracy_ext65_a100``           the external scene of ``tests/fixtures/polyphase65_f``       28-bit lane (8 cells, 4 pivots)
================================= ============================================================ ============================================================================

Every scene has ``NOISE`` 0x00000002, ``FLOOR`` 0x00D80001 and Gaussian noise of 1 LSB r.m.s. in each part.
The scene numbers are those of ``model/error_run.py``, whose echoes scale with the waveform, so a scene of small amplitude keeps the levels of its samples above the noise.
The last seven cases fail on the current RTL, whose matrix entries keep too few bits when the waveform's amplitude is small.
They must pass once the covariance builder is mended, and until then the ``cases`` run fails on them.
On the RTL of ``5ee6609`` the bench finds exactly the cells that the lane model lists (1, 9, 13, 6, 1, 1 and 8 cells in the order of the table) and nothing else fails.
On the builder that scales the waveform products (``13ed47e``) every one of the fifteen cases passes, in the lane model and in the bench, and so does ``cases``.
``model/gen_accuracy_cases.py`` writes the fifteen folders, and ``make check-model`` compares them with a fresh run, with ``truth.hex`` allowed 16 units of 2^-48.
It uses only the double-precision reference, so the cases stay valid when the lane's word lengths change.
Each folder holds ``config.hex``, ``pulse.hex`` and ``beats.hex`` as the other cases do, and ``truth.hex`` in place of ``result.hex``.
``truth.hex`` has one line a cell with three signed 64-bit fields in units of 2^-48: the real part of ``x_dp``, its imaginary part and the allowance.
The bench decodes each result as *Interface* gives, ``(I + jQ) * 2^(result_exp - 32)``, and prints a ``FAIL accuracy:`` line for every cell outside its allowance,
with the case, beam, cell, result, truth and allowance. Each case then fails the run once with the count of such cells.

The run also fails on a vector folder with a short ``truth.hex``, an unreadable line in one and an accuracy case missing,
and ``make check-model`` fails when a field of a committed ``truth.hex`` is changed.

Test-clock counter
------------------

*Specification*, Clocks and modes, holds the two-bit counter on ``test_clk`` at 0 while ``test_mode`` is low, so the first ``test_clk`` pulse after entering a test mode must always fire phase 0 in shift and be the capture edge in capture.
The bench keeps its own copy of that counter: 0 while ``test_mode`` is low, one count a ``test_clk`` pulse while it is high.
After each pulse, at the falling edge of ``test_clk``, it checks two things at the ports.

* ``test_phase`` is high exactly when the bench's count is 0, which is the cycle that ends with the edge of phase 0.
* ``elem_out`` changes only after a pulse of phase 3 in shift, where element stage 4 is clocked, and only after a capture edge in capture.

The shift run enters shift straight from power-up, so its first pulse must be phase 0 whatever the counter's power-up state, as the gate-level runs start from random states.
It then leaves shift with the counter at 2 (six pulses), runs the design in functional mode with ``test_clk`` stopped, and enters shift again and later capture.
The mode inputs change only with ``test_clk`` stopped low: ``test_mode`` before ``scan_en`` on the way in, ``scan_en`` before ``test_mode`` on the way out.

What is not checked
-------------------

* The accuracy cases run on lanes 1 to 7, so the lane's own gate-level runs, which put the netlist in lane 0, do not see them, and ``ERROR`` is not judged after them.
* ``test_phase`` before the first ``test_clk`` pulse after power-up is not checked by the bench, since a two-state start gives the counter's asynchronous set no edge. The top's scan shift simulation checks it in four states.
* ``scan_out`` is not compared. The RTL has no chains, so the shift run checks only ``test_phase``, the element bus and the design after the test modes. The scan shift simulation of the netlist checks the chains.
* *Interface* gives the element bus's latency in ``clk`` edges only. In ``shift`` its stages are scan flip-flops, which carry chain data in the netlist, so no latency from ``elem_in`` is checked there. The bench checks only that ``elem_out`` moves after the edge of phase 3, which the netlist must meet too.
* A ``NOISE`` mantissa whose length is off by four for bits 0 to 2 or 7 to 10 gives the same value above the floor, so only the sweep at half the floor sees it, through the floor decision.
* The matrices of ``saturate`` are not positive definite after saturation, and 96 of the 256 pivots of its adaptive passes are at or below zero. The case checks the results bit for bit, but they have no meaning.
* ``beam_ready`` is sampled once a cycle, so its independence of ``beam_valid`` within a cycle is not checked.
* Every pulse ends with ``beam_last``. The end of a pulse at its 128th beat without ``beam_last`` is not exercised.
* A ``reg_rst_n`` during a commit, a write of 1 to ``ERROR`` in the same cycle as a new zero pivot, and the access time of five ``reg_clk`` cycles are not checked.
* ``reg_ack``, ``beam_ready`` and ``result_valid`` are checked 1 ps after the reset input falls, in a simulation without delays.
* The element bus's unknown output in the four cycles after power-up cannot be seen in two-state simulation.
* Throughput is measured only with ``result_ready`` held high.
* No case shows a pulse under two sets other than ``wave_old`` and ``wave_new``, so a commit in mid-traffic is checked with that pulse only.
* No case has a cell with a pivot at or below zero whose entries all lie below 2^12, so a stale ``max_first[6]`` is not caught (``small_wave`` no longer shows it).
* No case has an entry ``(1, 4)`` more than 2^128 below the largest since ``far_entry``'s gap fell to 2^47.
* The accuracy cases run on lanes 1 to 7, so the lane's own sign-off, whose netlist stands in ``u_lane0``, simulates them only in RTL lanes.
  Beam 0 already holds the longest queue (``storm``, then its own ``NOISE`` sweep), so on beam 0 they would lengthen ``cases`` by about 220,000 cycles.
* The accuracy cases hold no storm core, and no weak echo beside one. The model's accuracy run judges those cells.
* ``ERROR`` is not judged for a lane after an accuracy case until ones are written to its bit.
* ``test_phase`` is not checked before the first ``test_clk`` pulse of a test mode, where it comes from a register that ``test_clk`` has not yet clocked in that mode.
