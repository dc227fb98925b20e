Lane size and outline
=====================

The first synthesis of the full lane (run 4) gave 104,928 cells and 17,708 registers, against a plan of 24,000 cells and a limit of 48,000.

.. code-block:: text

   u_solver                  84,565 cells   13,617 registers   (matrix store inside)
   u_covariance               7,347              923
   u_ingress                  4,551            1,239
   u_sequencer                3,973            1,017
   u_power                    3,232              522

The plan counted 36 entries a copy in the matrix store. The solver's schedule keeps up to 67 values in each cell's copy (entries, reciprocals, the two substitutions' vectors and the helper products),
and the library has no flip-flop with an enable, so every stored bit also has a hold multiplexer.
The store's first read level selected a source in both copies for each MAC port and picked the copy in the second, which doubled the widest multiplexers.

Fix: the first read level now picks copy and source together, and each MAC port is wired only to the sources that its program reads (run 9).

============ ======== ========
unit         run 4    run 10
============ ======== ========
u_solver     33,401   32,128
u_store      50,870   41,638
lane         104,928  93,686
============ ======== ========

The outline frozen from run 4 read 48.9% once the store had shrunk, so it was frozen again from run 10 at 52.95% (214.920 x 172.530 um die).
The lane was then still 3.9 times its plan.
The matrix store is the lane's largest unit, and no change of ``SOLVER_MACS`` helps: one MAC gives 448,447 cycles a pulse, over the limit of 285,714.

Run 12: one register file for both cells
----------------------------------------

Run 11's sign-off failed its size check at 93,317 cells against 72,000.
The two 67-slot copies were replaced by one register file of 94 registers shared by both cells in flight (commit ``5881068``).
The schedule generator assigns each stored value a register from the unchanged schedule, and checks the assignment by replaying six cells.
Each register is wired only to its writers and to the MAC ports that read it, and has a clock gate of its own, so a register with one writer needs no multiplexer.
The MAC accumulators, matched sums and hand-off samples are gated too, and the reciprocal's ten-stage pipeline became two units that each iterate in place.

============== ======== ========
unit           run 10   run 12
============== ======== ========
u_store        41,638   24,353
u_solver       32,128   26,572
lane           93,686   70,873
registers      18,510   15,325
============== ======== ========

The store and solver rows of run 12 are from the synthesis just before a one-line change of a clock gate's test input, which moved the total from 70,779 to 70,873.
On the old outline the lane read 43.9% and placed at WNS -0.5 ps. The outline was frozen again at 52.99% (197.964 x 155.520 um die), and the top's follows from it (861.894 x 431.190 um).
On the new outline the lane placed at WNS -17.3 ps, TNS -26.5 ps, and after the clock tree, routing and the hold ECO it has +18.7 ps of setup at SS and +14.1 ps of hold at both corners, with 85,466 cells and 57.02% utilization.
Its own targets (``make layout-targets-lane``): 9.2% SLVT, hold buffers 4.76% of cell area, core clock skew 88.7 ps with insertion 254.7 to 343.4 ps.
The sign-off command has not been run on this lane yet.
