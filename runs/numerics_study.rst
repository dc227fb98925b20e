Mantissa width and zero pivots
==============================

A matrix entry is a ``cfloat`` with one 8-bit exponent and ``CF_MANT``-bit two's complement mantissas for I and Q.
The RTL was built for 20 bits when this study was made, and the architecture allowed 18 to 24.
Since ``03b5f2b`` the RTL is built for 26 bits (``CF_MANT`` in ``rtl/apc_numerics_pkg.sv``). At 20 bits the error run
(``model/error_run.py``) meets pivots at or below zero beside echoes 60 and 70 dB above the noise.
This study asked whether a longer mantissa removes them and, where it does not, what does.

Parametric model
----------------

From commit ``ba12b8c`` every width of the value model that depends on the mantissa is derived from ``CF_MANT``.
You can pick the mantissa for a run with the environment variable ``APC_CF_MANT``, for example
``APC_CF_MANT=24 python3 error_run.py`` in ``model/``. The model accepts 18 bits up to the 28 that still fit the
64-bit store word. Without the variable it was then the 20-bit model, and its error run printed the same output as
commit ``6a0790d``, byte for byte. Since ``5452c62`` the default is 26 bits.

=========================== =========================== ================== ======== ========
constant                    file                        rule               20 bits  24 bits
=========================== =========================== ================== ======== ========
``cf_pack`` word            ``apc_numerics.py``         ``2 CF_MANT + 8``  48       56
``PRODUCT_BITS``            ``apc_solver_model.py``     ``2 CF_MANT``      40       48
``ADDEND_BITS``             ``apc_solver_model.py``     ``CF_MANT``        20       24
``ACC_WIDTH``               ``apc_solver_model.py``     ``CF_MANT + 38``   58       62
``RECIP_NUMERATOR_BITS``    ``apc_solver_model.py``     ``2 CF_MAG - 1``   37       45
bound in ``factor_exp``     ``apc_solver_model.py``     ``e + CF_MAG + 1`` ``e+20`` ``e+24``
``SIGMA_SHIFT``             ``apc_covariance_model.py`` ``41 - CF_MAG``    22       18
``POWER_TRUNC``             ``apc_power_model.py``      ``CF_MANT - 12``   8        12
=========================== =========================== ================== ======== ========

The builder's 46-bit accumulator, the solver's input headroom of 4 bits and its fraction of ``W - 8`` bits,
and the 34-bit bound of ``|s|^2`` do not depend on the mantissa.

One dependency is not a width. The z substitution takes the waveform samples ``s_1`` to ``s_7`` as raw 16-bit
addends, and the aligner saturates any addend shifted left by more than ``W - 4 - CF_MANT`` places. A raw sample
needs up to ``W - 27`` places, so above 23 bits it saturates. The model now normalizes ``s_1`` to ``s_7`` at the
hand-off as it already did ``s_0``. At 20 bits a raw sample is never shifted past 31 places against a limit of 34,
so both forms align to the same value.

Each dependency was also put back alone into the 24-bit model of ``ba12b8c`` by hand, for one error run of two scenes a level:

=============================== ==========================================================================
put back                        result at 24 bits
=============================== ==========================================================================
bound ``e + 20``                64 to 180 of the 512 cells of a level fail, at every level from 0 dB
numerator 37                    15-bit reciprocals, and 8, 22 and 46 cells fail at 50, 60 and 70 dB
raw ``s_1`` to ``s_7``          no more failures, but the noise error is +3.0 to +9.7 dB at every level
``ACC_WIDTH`` 58                9 cells fail at 70 dB instead of 7
``SIGMA_SHIFT`` 22              no change
=============================== ==========================================================================

The bound of ``factor_exp`` is enough on its own to give failed pivots at every level.

Runs
----

Every run below was made in ``model/`` on one core. The error runs are from commit ``ba12b8c``
(``APC_CF_MANT=N python3 error_run.py --stages``, then ``--seeds 4 --levels 60 70`` and ``--seeds 16 --levels 60 70``),
and the probe runs from commit ``1371dc4`` (``APC_CF_MANT=N python3 pivot_probe.py --seeds 16 --remedies none``).
The default error run takes 2.2 s at 20 bits and 2.8 s at 24, and a probe of 16 scenes at two levels about a minute.

Each entry gives the zero pivots and the cells that meet them, over both adaptive passes.
No mantissa fails a pivot from 0 to 40 dB.

======== ========= ========= =========== =========== =========== ============ ============
mantissa 50 dB     60 dB     70 dB       60 dB       70 dB       60 dB        70 dB
scenes   2         2         2           4           4           16           16
cells    512       512       512         1,024       1,024       4,096        4,096
======== ========= ========= =========== =========== =========== ============ ============
18       38 in 17  66 in 23  120 in 45   129 in 45   208 in 79   487 in 178   757 in 275
20       0         45 in 19  60 in 22    87 in 36    122 in 44   338 in 147   479 in 177
22       0         5 in 4    44 in 18    12 in 9     91 in 38    19 in 15     364 in 156
23       0         0         34 in 16    0           72 in 33    0            267 in 127
24       0         0         10 in 7     0           29 in 18    0            147 in 84
25       0         0         0           0           4 in 3      0            19 in 14
26       0         0         0           0           0           0            0
======== ========= ========= =========== =========== =========== ============ ============

With 64 scenes at 70 dB (``--seeds 64 --levels 70``, 16,384 cells), 24 bits give 633 zero pivots in 361 cells
and 26 bits none.

The worst error of the result ``x2`` in dB, from the default run of two scenes a level, is given below for 20 bits
(the model of ``6a0790d``) and for 24 bits. Each echo's error is relative to that echo, and the noise column is
relative to a 0 dB echo. A figure above 200 dB is a cell that met a zero pivot.

===== ======== ======== ======== ======== ======== ======== ======== ========
level point 20 core 20  weak 20  noise 20 point 24 core 24  weak 24  noise 24
===== ======== ======== ======== ======== ======== ======== ======== ========
0     -63.5    -11.3    -84.5    -66.5    -63.5    -11.3    -83.2    -66.5
10    -84.0    -61.2    -82.7    -68.0    -84.0    -60.5    -81.0    -68.0
20    -87.4    -72.0    -82.9    -66.5    -87.4    -72.0    -82.9    -66.5
30    -89.0    -70.7    -68.7    -63.2    -92.3    -70.7    -68.7    -63.2
40    -73.5    -73.6    -64.4    -65.4    -88.7    -73.6    -64.4    -65.4
50    -46.8    -75.4    -52.3    -64.4    -85.5    -75.4    -52.6    -64.4
60    225.5    -74.7    -54.3    -46.3    -76.0    -74.7    -54.3    -61.4
70    235.2    -69.5    -64.6    -36.1    229.2    -69.5    -64.6    -54.1
===== ======== ======== ======== ======== ======== ======== ======== ========

At 22 bits the run still fails at 60 dB (point error 213.2 dB), and 23 bits are the shortest mantissa that clears 60 dB in 4,096 cells.

Cause
-----

For every cell that fails, ``pivot_probe.py`` follows three copies of the matrix through the pass: the exact matrix
of the powers that the builder reads, the builder's sums before normalization, and the rounded entries that the
solver receives. It then solves the cell again with 16 more accumulator bits and with 8 more numerator bits. At 24 bits:

.. code-block:: text

   level   cells  exact<=0 summed<=0  rounded<=0 rounded min  LSB/sigma2  wide acc  long rcp
   -----------------------------------------------------------------------------------------
     60 dB      0
     70 dB     84         0         0          64       -4.98        2.00        84        84
   cells whose rounded copy is positive definite but whose pivot fails: 20

The exact matrix and the builder's sums are positive definite in every failing cell, so neither the powers nor the
builder's accumulation is the cause. In 64 of the 84 cells the entries, once truncated to 24 bits, form an
indefinite matrix (smallest eigenvalue down to -4.98 ``sigma^2``), which no solver can factor.
The other 20 are within 1.1 ``sigma^2`` of singular after rounding, and the solver's own truncation of ``L``, ``D``
and ``v`` to 24 bits takes a pivot below zero. Rounding to nearest in the builder alone leaves 7 such cells, and in the
solver too none (see the fix below). A wider accumulator or a longer reciprocal clears none of the 84.

The reason is the size of ``sigma^2`` against the format. At 70 dB one LSB of the cell's largest entry is
2 ``sigma^2`` at 24 bits (8 at 22 bits, 32 at 20), and the truncation errors of 36 entries, each below one LSB and all
biased downward, move the smallest eigenvalue by several ``sigma^2``. At 20 bits the same holds at 60 dB
(LSB 2 ``sigma^2``, 127 of 147 cells indefinite) and at 70 dB (every one of 177 cells indefinite).

Fix
---

The probe repeats the error run over the same scenes with trial changes to the 24-bit model. The load is added to
every diagonal entry at the hand-off, in LSBs of the cell's largest entry (one LSB is 2 ``sigma^2`` at 70 dB).
Rounding to nearest replaces the truncation of ``cf_normalize``. The 16-scene rows are
``APC_CF_MANT=24 python3 pivot_probe.py --seeds 16 --remedies none wide nearest nearest-all load1 load2 load4 load16``,
and the 64-scene rows ``--seeds 64 --levels 70 --remedies none nearest-all nearest-all+load1``.

=============================================== ============ ============ ======= ======= ===============
change at 24 bits                               60 dB cells  70 dB cells  weak    noise   70 dB, 16,384
=============================================== ============ ============ ======= ======= ===============
none                                            0            84           -44.1   -34.2   361
accumulator +16 bits, reciprocal +8 bits        0            84           -44.1   -34.2
nearest rounding in the builder                 0            7            -44.1   -34.2
nearest rounding in the builder and solver      0            0            -44.1   -34.2   3
load of 1 LSB                                   0            36           -39.5   -32.4
load of 2 LSB                                   0            7            -33.2   -28.6
load of 4 LSB                                   0            0            -27.1   -23.5
load of 16 LSB                                  0            0            -15.5   -14.9
nearest rounding everywhere and load of 1 LSB                                                 0 (weak -27.8)
26-bit mantissa, truncating, no load            0            0            -44.1   -34.2   0 (weak -41.2)
=============================================== ============ ============ ======= ======= ===============

The weak and noise columns are the worst errors at 70 dB of the 16-scene run.
Within the 18 to 24 bits the architecture allows, no width removes the failures at 70 dB.
A 26-bit mantissa does, with the errors of the 24-bit run, and its entry still fits the 64-bit store word (60 bits),
but it lies outside that range. At 24 bits, rounding to nearest in every normalization leaves 3 of 16,384 cells and
does not change the errors. Loading removes the rest, but one LSB on top of it raises the weak echo's error from
-41.2 to -27.8 dB against the reference, because the lane then solves with more loading than ``sigma^2``.
Rounding to nearest helps less at shorter mantissas. With ``--remedies nearest-all`` and 16 scenes it leaves 39 and 164
of the 4,096 cells at 60 and 70 dB at 20 bits, and 0 and 68 at 22 bits.
Because the cause is the entries' rounding, neither the accumulator nor the reciprocal needs to change for a longer mantissa.

Not checked
-----------

* During the study the RTL and the testbench stayed at 20 bits, and no simulation was run at any other width.
  The RTL has been at 26 bits since ``03b5f2b`` (``apc_cmac.sv`` with 64 accumulator bits and shift limits of 8 and 34).
* At 20 bits the normalized ``s_1`` to ``s_7`` match the raw addends by the argument above, and the error run,
  ``gen_cases.py --check`` and the solver, builder and power unit case generators give identical output.
* Rounding to nearest and loading exist only as trial changes in the probe. Their logic and timing were not looked at,
  and loading was tried at 24 bits only.
* The one-off runs that put a constant back were made with a script that is not kept.
* Only the error run's scene was used (polyphase waveform, ``NOISE`` of 2.0, levels to 70 dB).
  The solver's own error run (``tests/unit/solver/error_run.py``) was not rerun in the study. Its run at 26 bits is in the solver's numerics page.
* The core error of -11.3 dB at 0 dB is the same from 18 to 26 bits, so it does not come from the mantissa, and it
  was not looked into.
