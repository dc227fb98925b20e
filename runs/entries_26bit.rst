26-bit matrix entries, test-clock counter, lane assertions and test-mode resets (lane run 15, top run 31)
=========================================================================================================

Lane run 15 and top run 31 lay out both levels once for four changes, and both levels then ran their whole
sign-off. All runs were made at four threads on the machine of this record.

Results beside strong echoes
----------------------------

Beside a point echo 55 to 70 dB above the noise the 20-bit lane gave false echoes. The 20-bit mantissas,
truncated toward minus infinity where the builder's entries and the solver's values are formed, left C(l)
indefinite or barely positive definite; a pivot at or below zero then took the saturated reciprocal and gave
results of 1e9 and more, and a barely positive one gave silent errors 20 dB above the noise. The matrix entries
and every solver value now have 26-bit mantissas (60-bit entries in the 64-bit store word), with every derived
width following ``CF_MANT`` in ``rtl/apc_numerics_pkg.sv`` and in the model. The reciprocal takes radix-8 steps so
that it still gives its quotient in ten steps and the schedule stays at 116 cycles a cell.

The bench's accuracy cases judge every result against double precision (``doc/verification.rst``). On the
20-bit RTL of ``288abf6`` the ``cases`` run failed on all four, in the cells beside the point echo:

================== ======= ====================================================
case               outside worst cell
================== ======= ====================================================
``accuracy55``     14      cell 32 reads 4.8e9 where double precision gives 6.6e-2
``accuracy60``     15      cell 32 reads 2.2e10 where double precision gives 0.118
``accuracy70``     10      cell 32 reads 3.8e10 where double precision gives 0.373
``accuracy_ext55`` 5       cell 35 reads 1.2e-3 where double precision gives 3.2e-5
================== ======= ====================================================

On the 26-bit RTL every cell of the four lies within its allowance. ``model/accuracy_run.py`` exits 1 at
``APC_CF_MANT=20`` (197 bad cells in 8 scenes a level) and finds none in 64 scenes a level at 26 bits.

The widening costs size. The lane's synthesis grew as follows (``make synth-lane``, four threads):

============ ======== ========
unit         20 bits  26 bits
============ ======== ========
covariance   6,992    7,336
sequencer    3,965    4,395
solver       26,520   34,629
store        24,267   28,720
lane         70,494   83,952
registers    15,325   17,671
============ ======== ========

The lane is over the sign-off's synthesized-cell bar of 72,000, which stands open in ``signoff/pending``. The
outline was frozen again from this synthesis at 53% (209.196 x 166.590 um die, against 197.964 x 155.520), and the
top's from the new abstract (912.816 x 456.570 um, against 867.888 x 434.160).

At 81 chains a lane the 26-bit lane's chains held 218 to 219 flip-flops, 17% above the top's own 182 to 185.
With 96 chains a lane they hold 184 to 185 (the scan trace of lane run 15), so the design's chains are within
1.6% of one another. The second synthesis, with the wider scan ports, drew 84,967 cells.

Lane run 15 placed at setup WNS -61.4 ps with ideal clocks; the clock tree's repair took it to met, and after
routing and the hold ECO it has setup +15.8 ps and hold +14.1 ps in the layout's own view, with 102,119 cells,
15,355.8 um2 of cells and 57.48% utilization. Its own targets: SLVT 12.9%, hold buffers 4.01% of the cell area
(7,734), core clock skew 72.9 ps.

Test-clock counter
------------------

The counter and the flag behind ``test_phase`` were cleared only by a ``test_clk`` edge while ``test_mode`` was
low, and ``test_clk`` is stopped in functional mode, so they kept their count from one test session to the next.
They are now the kit's flip-flops with reset and set pins, cleared and set asynchronously while ``test_mode`` is
low. The unit test and the bench's ``shift`` run leave shift with the counter at 2 and enter shift and capture
again after functional mode. On the old RTL the unit test saw the first pulse clock group 2 (shift) and no group
(capture), and the bench's ``shift`` run failed with::

   FAIL shift: test_phase is 1 after test_clk pulse 2, which is phase 1
   FAIL shift: elem_out changed after test_clk pulse 2, which is phase 1, not 3
   FAIL capture: test_phase is 1 after test_clk pulse 2, which is no capture edge
   FAIL capture: elem_out changed after test_clk pulse 3, which is no capture edge

Entered straight from power-up, the old RTL passed from a start of zeros and failed from all ones (gate 3) and
from two random starts (gates 2 and 1). Both pass on the new RTL.

Lane assertions
---------------

The bank-port, power-SRAM and packer assertions, dropped earlier because they fired in the top's gate-level runs
before the core reset reached a lane, are back, each enabled by a simulation-only flag that the lane's reset sets.
``make assertions`` forces each conflict before and after reset: on the RTL without the assertions its three bad
cases failed, and on the present RTL each assertion fires once, after reset.

Test-mode resets
----------------

*Interface* now states the tester's rule for ``rst_n`` and ``reg_rst_n`` in the test modes (``test_clk`` stopped,
2.5 ns after its last edge and 40 ns before its next), which the shift constraints' four-cycle multicycle rests on,
and the bench asserts 40 ns. The crossing check's narrowed test-mode entry is described under top run 31.

Top run 31
----------

Top run 31 placed the top's RTL with the counter's clear on the abstract of lane run 15, in the new outline. The placed
setup repair took it from -595.5 ps to -3.6 ps; after the clock tree, routing, the hold ECO in func, shift and capture,
and the trim of 307 hold buffers, it has setup +28.8 ps and hold +11.6 ps in the layout's own view, 79,103 cells and
9,085.6 um2 of cells. Flat timing with the lanes' netlists and parasitics met 12 of 12 checks (func setup +2.1 ps at SS,
hold +11.6 ps at FF, 306,242 endpoints). The scan shift of the final netlists passed 814 of 814 chains, with
``test_phase`` high before the first pulse. The own targets read SLVT 2.5%, hold buffers 16.25% (17,600) and core clock
skew 226.5 ps (158.2 to 184.3 ps within the phases), the last two open and both worse than run 30's 15.43% and 177.9 ps;
the late arrivals alone spread 129.1 ps against run 30's 70.6 ps. Their cause in the larger outline was not looked into.

The first narrowing of the crossing check's test-mode entry put a reset entry for the link synchronizers ahead of it.
A crossing run on run 31 then took the link synchronizers' four stages as reset crossings and listed what the other
entry still took, all behind the bypassed core, port and port-core synchronizers. The entry now names those registers,
and the crossing check passed 10 of 10 items.

Sign-off runs
-------------

The lane's first whole sign-off, at 81 chains, was stopped when its chain lengths were seen. Its second was killed by
the kernel for memory after 20 minutes, beside the top's layout run, flat timing and a crossing run of the top. The third, at
``1660179`` with six jobs, passed placement, design, structure, grid, LVS, macros, equivalence, crossings, parasitics,
electrical, slack (func setup +21.9 ps at SS, hold +13.8 ps at FF), corners, bench, coverage, clocks, sdc, constrained
and exceptions, and was open on its size (84,626 cells by its count, against 72,000). Of its 80 gate-level runs, 38 passed and none
failed. The workload on the final netlist ended without a verdict at the 100-minute time-out from the all-ones start
and seed 1, where lane run 14's took about 52 minutes (the synthesized netlist's workload from seed 1 passed in 42
minutes of CPU), and the one-pulse power workload had run 44 minutes when it and 40 remaining gate-level runs
were stopped to free the machine for the checks that could still end. Its routing and DRC checks then passed too (6 of 6 and 3 of 3). Its mutant and RTL checks and the rest of its gate-level runs had not ended when the session's work was landed, so it wrote no report.

The bench's runs took 225 s together in that run, and 233 s and 207 s in the local CI run's function checks of the
lane and the top, against 80 to 99 s for the 20-bit lane. The local CI run of ``a8a9040`` passed in 43.3 minutes, most
of it the mutant checks: lane 29 of 30 and 19 of 20, top 29 of 30 and 17 of 20, with a new survivor, the lost reset of
the reciprocal's ``busy`` flag.

The top's whole sign-off was not run. Partial runs at ``a8a9040`` passed slack, electrical, clocks, corners, parasitics,
sdc, constrained and exceptions (func setup +57.1 ps at SS and hold +51.9 ps at FF, with the lanes as their Liberty
views), and lock, size, structure, design, equivalence, RTL, placement, grid, macros, LVS and routing. Crossings passed in a run of their own. Its DRC had reached 90 of 847 windows when it was stopped, so that the lane's DRC could end. The top's
gate-level runs, power and static drop, the shift workloads of both levels and ``make top-ir-spread`` were not run.

Excerpt of the lane's whole sign-off log (run 15, ``1660179``), as it stood when the work was landed::

   OPEN  size         1 of 2 items passed, 109 s
           fail cells: 84626 cells (at most 72000), buffers and ties aside; 48000 planned
   PASS  lvs          7 of 7 items passed, 829 s
   PASS  equiv        6 of 6 items passed, 1114 s
   PASS  crossings    4 of 4 items passed, 1560 s
   PASS  slack        54 of 54 items passed, 1627 s
   PASS  bench        13 of 13 items passed, 2791 s
           note: the runs took 225 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       15 of 15 items passed, 5061 s
   ERROR power        0 of 1 items passed, 8890 s
   ERROR ir           0 of 1 items passed, 8890 s
   PASS  routing      6 of 6 items passed, 10033 s
   PASS  drc          3 of 3 items passed, 10513 s

The power and ir lines are the power run stopped by hand. Excerpt of the top's partial runs (run 31, ``a8a9040``)::

   PASS  slack        72 of 72 items passed, 1623 s
   PASS  clocks       42 of 42 items passed, 6008 s
   PASS  sdc          31 of 31 items passed, 6013 s
   SIGNOFF PARTIAL entiat_apc (not signed off): 8 passed
   PASS  rtl          6 of 6 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 2317 s
   PASS  routing      6 of 6 items passed, 2417 s
   PASS  crossings    10 of 10 items passed, 133 s
