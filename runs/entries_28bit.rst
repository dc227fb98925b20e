28-bit matrix entries, clock gates and the one-pulse workload (lane runs 16 and 17, top runs 34a and 34)
========================================================================================================

Lane runs 16 and 17 and top runs 34a and 34 lay out both levels for the 28-bit matrix entries, the lane's inferred
clock gates, the frozen outlines that follow from them and the top's clock tree of runs 32a to 33
(``top_clock_run32.rst``). All runs were made at four threads in the main checkout.

Results beside point echoes under real binary codes
---------------------------------------------------

The 26-bit lane gave false echoes beside point echoes 67 to 70 dB above the noise when the waveform was a real
binary code. The two external scenes of ``tests/fixtures/barker70_c`` and ``barker70_d`` show it: the first meets no
zero pivot, yet cell 31 reads 1.14e-3 where double precision gives 3.8e-6 (9.7 times the allowance); the second meets
seven pivots at or below zero, and cell 32 reads 5.4e10 where double precision gives 0.373. A real code's shifted
copies are close to dependent, so C(l) beside a strong point echo is nearly singular, and the entries truncated to
26 bits leave it indefinite or barely positive definite. The accuracy run had used polyphase scenes only.

``model/accuracy_run.py`` now draws its scenes under six kinds of waveform (polyphase, the two 8-chip real codes of the
fixtures, random binary, random real and random complex) at 0 to 70 dB with 65 and 67 dB added. At 60 to 70 dB with
64 scenes a level and kind (``--seeds 64 --levels 60 65 67 70``):

============ ================================ ================================ ================================
kind         26 bits                          27 bits                          28 bits
============ ================================ ================================ ================================
polyphase    no cell out, worst 0.95 (70 dB)  no cell out, worst 0.35          no cell out, worst 0.35
+++--+-+     25 scenes out at 70 dB           no cell out, worst 0.83          no cell out, worst 0.76
+++---+-     10 at 67 dB, 64 at 70 dB         14 scenes out at 70 dB           no cell out, worst 0.82
binary       5 at 67 dB, 13 at 70 dB          5 scenes out at 70 dB            no cell out, worst 0.65
real         1 scene out at 70 dB (1.21)      no cell out, worst 0.51          no cell out, worst 0.51
complex      no cell out, worst 0.31          no cell out, worst 0.25          no cell out, worst 0.25
============ ================================ ================================ ================================

The matrix entries and every solver value now have 28-bit mantissas, the most that the 64-bit store word holds
(``CF_MANT`` in ``rtl/apc_numerics_pkg.sv`` and ``model/apc_numerics.py``; every width follows it, and the reciprocal's ten
radix-8 steps give up to 30 quotient bits). Truncation toward minus infinity stays. The whole accuracy run at 28 bits
(``--seeds 64 --jobs 3`` at ``b2417ff``, 0 to 70 dB, 491,520 cells) finds no cell outside the bound and no zero pivot;
the specification's Accuracy section gives the table. The solver's own error run (``tests/unit/solver/error_run.py``),
which had 13 indefinite matrices of 384 and 10 more zero-pivot cells at 70 dB with 26 bits, has none at 28 bits.

The bench judges four more accuracy cases against double precision: the two fixtures and the accuracy run's first
failing scenes of the alternate code at 67 dB and of a random binary code at 70 dB. On the 26-bit RTL (the bench of
``9a05dd2`` with ``CF_MANT = 26``) the ``cases`` run failed all four, and on the 28-bit RTL it passes every cell:

================================= ======= ==========================================
case                              26-bit  28-bit
================================= ======= ==========================================
``accuracy_barker_alt67``         1 cell  every one of 128 cells within the allowance
``accuracy_binary70``             8 cells every one of 128
``accuracy_ext_barker70``         1 cell  every one of 128
``accuracy_ext_barker70_flagged`` 11 cells every one of 128 (no error flag)
================================= ======= ==========================================

At 28 bits the 70 dB echo of the ``pivot`` case and the chips of ``diag_walk`` no longer meet a zero pivot. The model
found them again: ``pivot`` is an isolated echo 85.5 dB above the noise, outside the specified range, and ``diag_walk``
has new chips so that cell 7 of pass 2 has diagonal 6 alone largest with pivots at or below zero
(``model/store_fault_probe.py``: STORE FAULTS PASS).

Size
----

Synthesis of the lane (``make synth-lane``, four threads):

================ ======== ======== ==================
unit             26 bits  28 bits  28 bits, gated
================ ======== ======== ==================
covariance       7,463    7,490    7,057
ingress          4,405    4,259    2,694
power            3,221    3,181    2,774
sequencer        4,447    4,584    3,097
solver           35,388   37,587   37,392
store            28,727   30,392   29,704
lane             84,967   88,811   83,716
================ ======== ======== ==================

The 28-bit lane grew by 3,844 cells. Synthesis now turns the enables of registers that share one into clock gates
(``ICGx1``, at least four bits a gate; 1,181 gates beside the RTL's 106), which saves 5,095 cells of hold multiplexers; the
scan swap ties the new gates' test pins to ``test_mode``, and the equivalence check of the placed lane proves the
gated netlist equal to the RTL. High synthesis effort gave the same netlist, and the kit's smallest cells (``xp``)
made the store and the solver larger. The sign-off counts 83,382 cells against the bar of 72,000, which stays open:
the register file of three 8 x 8 matrices of 64-bit entries takes 9,350 flip-flops and 29,704 cells, and each
multiply-accumulator about 13,500, which the plan's architecture fixes.

Lane runs 16 and 17
-------------------

Lane run 16 placed the gated 28-bit lane in the outline of run 15. It placed at setup -129.2 ps with ideal clocks (the
reciprocal's start from the pivot read) and met after the clock tree; after routing and the hold ECO it read setup
+15.6 ps, 103,533 cells and clock skew 90.2 ps. The floorplan check then read 54.34% utilization after the floorplan
against 53.0 +- 1.0%, so the outline was frozen again at 53.01% (211.572 x 169.020 um die) and the lane laid out once
more as run 17:

=================== ============ ============
figure              run 16       run 17
=================== ============ ============
setup WNS (layout)  +15.6 ps     +17.9 ps
cells               103,533      107,284
utilization         59.08%       58.50%
SLVT                12.6%        14.3%
hold buffers        4.67%        6.29% (12,801)
core clock skew     90.2 ps      118.0 ps
clock insertion     209.5-299.7  301.1-419.1
=================== ============ ============

Run 17's clock tree has nine levels and 2,738 buffers, and its tree builder read 349.3 to 387.4 ps of latency and
97.6 ps between registers with derates; the gates sit 201.6 ps before their last registers. The skew over 100 ps is
open. A trial of the tree with buffers alone (no inverters) read 388.8 to 412.0 ps and 88.3 ps at the tree builder's
estimate, and was not taken further.

Top runs 34a and 34
-------------------

Top run 34a placed the top on the abstract of lane run 16, in run 31's outline and with run 31's clock settings. Flat
timing met 11 of 12 checks (func setup at SS -0.2 ps on one endpoint), and the targets read skew 211.5 ps and hold
buffers 17.94% (19,216). It was not taken, since the lane's outline changed.

Top run 34 placed the top on the abstract of lane run 17 in the outline that follows from it (922.320 x 461.160 um),
with the clock settings of run 33 (``top_clock_run32.rst``). Global routing ended with overflow (GRT-0116)::

   [INFO GRT-9011] Tightest area (453.7, 54.7) (456.0, 57.0) um: 118% of what detailed routing can fill; 0.9% of the die is above 100%.
   [WARNING GRT-1285] 1162 nets must cross the edge of the area from (454.3, 54.1) to (468.0, 222.3) um, but at these
   settings the router counts 1074 tracks across it, so the route can't finish. Macros there: u_lane5, u_lane6.

The same placement with the clock ports at their old place, and with a placement density of 0.36 in place of 0.40,
overflowed too (2,368 and 2,242 nets across the middle channel). About 2,280 repair buffers sat in that channel. A
probe of the placed database traced them to two causes:

* The scan stitching created the 814 scan output gates unplaced, and pin placement, which runs before global
  placement, put every ``scan_out`` pin within 150 um of the middle of the south edge. The north row's chains then
  crossed both lane rows through the middle channel. Run 33 had the same pile-up.
* The result merge's output slot, whose bits take both rows' copies and the beats of lanes 3 and 7, left the east
  side strip (run 33) for the north and south strips over column 3, so its 526 cross-row signals went through the
  lane channels.

The stitching now seeds each scan output gate at its chain end before pin placement
(``flow/scripts/top_scan_stitch.tcl``), so that the pins spread under their chains. On the same placement the global
route's congestion fell from 15,177 to 3,694 tracks, but the channel between lanes 6 and 7 still overflowed (1,083
nets across 1,038 tracks). A region that held the output slot's 263 data registers and their logic in the east strip
let global routing finish with 3 gcell edges over, and detailed routing ended with no violation at setup -173.7 ps
(global route -269.0 ps); the hold ECO in shift then added 1,796 design-rule buffers and 1,720 hold buffers, against
373 and 1,367 on run 33, and its incremental routing overflowed (GRT-0232). That region was not taken. The top has no
routed layout on lane run 17, so its skew, hold buffers, flat timing and sign-off on the new outline are not measured.

Workload
--------

The gate-level workload of two 1,024-cell pulses a beam ran past the sign-off command's time-out on the 26-bit lane.
The workload run now sends one pulse a beam and reports beam 0's latency, from the transfer of its first beat to that
of its last result beat, as ``FIGURE pulse_cycles``: 247,783 cycles on the 28-bit RTL. The latency bounds the
steady-state interval from above; ``make throughput`` (in CI) sends two pulses a beam, reads the interval (243,702
cycles) and fails if it exceeds the latency. A copy of the bench whose latency was taken 5,000 cycles short failed it.
The bench's runs take 140.6 s together on the RTL, against 198.8 s with two pulses.

Sign-off
--------

The lane's whole sign-off of run 17 (``signoff run signoff/apc_lane.toml -j 5 --record``) ran at ``5e6e9eb``. Three
earlier starts did not count: on lane run 16 one was stopped because its power workload still named the two-pulse
run and the next because the lane's outline was frozen again, and the first start on run 17, with ``-j 6`` beside the
top's layout runs and function checks, was killed by the kernel for memory after 24 minutes. The run had not
ended when the session's time ran out and was stopped, so it wrote no report. The checks that had ended::

   PASS  lock, placement, design, structure, grid, equiv, crossings, lvs, macros, coverage, bench, electrical,
         parasitics, slack, corners
   OPEN  size         1 of 2 items passed, 76 s
         fail cells: 83382 cells (at most 72000), buffers and ties aside; 48000 planned [open: ...]
   PASS  bench        13 of 13 items passed, 2041 s
         note: the runs took 143 s in all; over 40 s makes gatesim and mutants slow

The slack check read setup +26.7 ps at SS and hold +13.3 ps at FF in func (the worst paths of its reports). Of the
gate-level runs, those on the synthesized netlist that had ended passed, among them the one-pulse workload from
all four starts in 1,527 to 1,955 s (128 to 163 ns of simulated time a second): 16 runs had passed and none failed.
On the final netlist only two ``regs`` runs had ended, both passed, and they ran at 24 to 28 ns a second, five to
six times slower than on the synthesized netlist, so its four workload starts, which had run 75 minutes, could not
end within the command's 100-minute time-out. On the 26-bit lane of run 15 the final netlist ran about 2.4 times
slower than the synthesized one; the trees of the 1,181 new clock gates are the likely cause of the rest, which was
not tested. The power run's toggle counting on the final netlist had run 96 minutes, and DRC, routing, RTL, mutants
and the timing audits had not ended.

The top's function checks (``make function-checks-top`` at ``93f629e``) passed: bench 15 of 15, coverage 98.94% of
lines and 98.57% of branches, mutants 29 of 30 and 17 of 20 in control, with the four survivors that
``doc/verification.rst`` argues. The top's whole sign-off was not run, because the top has no routed layout on lane
run 17. The parts of CI were run one by one on this work: the model checks, the lane flow through placement with the
floorplan check and its bad cases (at six threads), equivalence of the placed lane (86 s), scan shift of the placed
lane and its bad case, four-state reset and its bad case, the assertions, ``make throughput``, the early sign-off of
both levels and the judges' bad cases. A whole ``.ci/run`` on a clean clone was not run.
