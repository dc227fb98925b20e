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
The lane is still 3.9 times its plan. Clock gates over the store's slots remove about 7,900 more cells in a unit synthesis and are not integrated yet.
The matrix store is the lane's largest unit, and no change of ``SOLVER_MACS`` helps: one MAC gives 448,447 cycles a pulse, over the limit of 285,714.
