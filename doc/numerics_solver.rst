Solver numerics and schedule
============================

The solver computes every result of the lane on one or two complex multiply-accumulators (MACs) and one reciprocal unit.
Matrix entries and intermediate values are ``cfloat`` numbers with 28-bit mantissas and their own exponent
(see *Lane units and number formats*), while each accumulation runs in a 66-bit fixed-point accumulator
whose exponent is fixed before the accumulation starts.
This page gives the rules bit for bit, so that you can reproduce every result of the solver.
The value model ``model/apc_solver_model.py`` implements them, and the unit testbench compares the RTL with it.
Every rounding truncates toward minus infinity.

Multiply-accumulate
-------------------

An operand is a ``cfloat`` ``(I, Q, E)``.
Samples and waveform samples enter as ``(I, Q, 0)`` and ``rho`` as ``(M, 0, E)``, without normalization.
The MAC forms the exact product ``P = a b`` or ``P = conj(a) b`` of the 28-bit mantissas,
negated for a subtracted term, with exponent ``Ea + Eb``.
Each part of ``P`` has at most 56 magnitude bits, and an addend's mantissa at most 28.

Every accumulation has an accumulator exponent ``F``, the weight of the accumulator's least significant bit.
The multiplier's third pipeline stage aligns the product to it by an arithmetic shift of ``Ea + Eb - F`` places
(to the left when positive), and the addend that opens an accumulation is aligned the same way.
The aligned value is therefore ``floor(P * 2^(Ea + Eb - F))``.
An aligned input must fit ``[-2^62, 2^62)``. A non-zero product shifted left by more than 6 places, or a non-zero addend by more than 34,
saturates to ``2^62 - 1`` or ``-2^62`` with its sign. Each part saturates on its own, and a part that is zero stays zero.
Shorter shifts always fit, so the rule depends on the shift alone.

The accumulator is 66 bits of two's complement and adds one aligned input a cycle without saturation.
No accumulation has more than eight inputs, so the sum of saturated inputs still fits and the accumulator cannot wrap.
At the end the accumulator is normalized with its exponent ``F`` to a ``cfloat``.
A pivot ``D_j`` keeps the real part only: its imaginary part is set to zero before the accumulator is normalized.

=========================================== ====================================================
accumulation                                accumulator exponent ``F``
=========================================== ====================================================
single product                              ``Ea + Eb`` (the product is taken exactly)
matched filter and ``|s|^2``                0 (exact integer sum)
``a_ij`` (``i > j``) and ``D_j``            ``max(e_i, e_j) + 28 - 58``
``z_j`` and ``u_j``                         ``1 + ceil((e_j + 61 - n) / 2) - 58``
output sum ``t``                            ``35 - n - 58``
=========================================== ====================================================

Here ``e_i`` is the exponent of the diagonal entry ``C_ii`` as the solver receives it,
and ``n = E_noise + 26 - offset``, where ``E_noise`` is the exponent of ``col_noise`` and ``offset`` the store's normalization offset.
``2^n`` is then a lower bound of ``sigma^2`` in the solver's scale.
Each rule has the form ``F = B - 58``, where ``2^B`` bounds the exact value of every partial sum.
This leaves a factor of 16 below the saturation level for rounding.
Because every operand of an accumulation is normalized, its product exceeds ``2^(52 + Ea + Eb)`` in magnitude,
so a product within the bound is never shifted left by more than 6 places, and an addend within it never by more than 32.

Matrix hand-off
---------------

When the store copies the builder's matrix into a cell copy, it finds the largest exponent ``offset`` among the non-zero entries
and subtracts it from the exponent of every non-zero entry. An exponent that falls below -128 gives zero.
A zero entry stays zero, and an all-zero matrix has ``offset = -128``.
The largest entry of the cell copy then has exponent 0, and every entry's mantissa is unchanged.
The builder delivers the upper triangle, and the solver's entry ``(i, j)`` below the diagonal is the exact conjugate ``(I, -Q, E)`` of the builder's ``(j, i)``.
Its imaginary mantissa can therefore be ``2^27``, which the MAC takes without loss.
The store keeps ``offset``, ``col_noise``, ``col_rho`` and the diagonal exponents ``e_i`` with the cell copy.

The store also converts the samples ``y(l) .. y(l+7)`` and the waveform sample ``s_0`` to exact normalized ``cfloat`` values:
a non-zero sample ``(I, Q)`` becomes ``(I 2^k, Q 2^k, -k)`` with ``k = 27 - max(bitlen(I), bitlen(Q))``, and zero stays zero.
Note that a sample ``(-1, -1)`` becomes ``(-2^27, -2^27, -27)`` here, whereas the general normalization turns an accumulator whose parts are both 0 or -1 into zero.
The waveform samples ``s_1 .. s_7`` enter the substitution ``z`` as addends at the top of the mantissa, ``(I 2^12, Q 2^12, -12)``.
They align to the same values as raw samples, but a raw 16-bit addend would need a left shift beyond the aligner's limit of 34.

Matched filter
--------------

The matched filter has unit gain, ``x0(l) = s^H y(l) R_s``, where ``R_s`` is the reciprocal of the real value ``|s|^2``.
At the start of each matched-filter pass (``pass_kind`` 0) the solver forms ``|s|^2 = sum over k of conj(s_k) s_k``
as one accumulation of eight exact products with ``F = 0``, and normalizes its real part to a ``cfloat`` ``(m, 0, E)``.
``R_s`` then follows the pivot's rule (see *Reciprocal*), ``R_s = normalize(floor(2^53 / m), 0, -53 - E)``.

For each cell the sum ``S(l) = sum over k of conj(s_k) y(l+k)`` is formed in the same way and normalized once to a ``cfloat``.
The result is the single product ``x0(l) = S(l) R_s``, rounded as every single product is.
Each product is below ``2^31`` in each part, so both sums are exact before they are normalized.

When ``|s|^2`` is 0 (the reset waveform), ``R_s`` takes the value ``(2^27 - 1, 0, 127)`` of a pivot at zero,
and every ``S(l)`` and so every ``x0(l)`` is zero. A matched-filter pass never raises ``zero_pivot``.

Adaptive cell
-------------

The solver factors ``C = L D L^H`` column by column and runs both forward substitutions beside the factorization.
The unscaled entries ``a_ij = L_ij D_j`` are kept long enough to form the last term of each pivot,
which takes the helper product off the pivot's dependency chain.
In the table, each row is one accumulation (an addend and its terms) or one single product, rounded to a ``cfloat`` at its end.

========================= ==================================================================== ========
value                     operation                                                            products
========================= ==================================================================== ========
``D_0``                   ``C_00``                                                             0
``R_j``                   reciprocal of ``D_j``                                                0
``a_i0``                  ``C_i0``                                                             0
``L_ij`` (``i > j``)      ``a_ij R_j``                                                         28
``v_jk`` (``k < j``)      ``conj(L_jk) D_k``                                                   28
``D_j`` (``j >= 1``)      ``C_jj - sum(k < j-1) L_jk v_jk - conj(a_j,j-1) L_j,j-1``, real part 28
``a_ij`` (``i > j >= 1``) ``C_ij - sum(k < j) L_ik v_jk``                                      56
``z_0``                   the converted ``s_0``                                                0
``z_j`` (``j >= 1``)      ``s_j - sum(k < j) L_jk z_k``                                        28
``u_0``                   the converted ``y(l)``                                               0
``u_j`` (``j >= 1``)      ``y_j - sum(k < j) L_jk u_k``, with ``y_j`` the converted ``y(l+j)`` 28
``w_i`` (``i < 7``)       ``u_i R_i``                                                          7
``p``                     ``conj(z_7) u_7``                                                    1
``t``                     ``sum(i < 7) conj(z_i) w_i + p R_7``                                 8
``x``                     ``t rho``, with exponent ``E_t + E_rho - offset``                    1
========================= ==================================================================== ========

A cell takes 213 products: 140 for the factorization, 28 for each substitution and 17 for the output.
The result ``x(l)`` equals ``rho(l) s^H C(l)^-1 y(l)`` in the builder's scale,
because ``C^-1 = L^-H D^-1 L^-1`` and the offset scaled ``C`` by ``2^-offset``.

Reciprocal
----------

A positive pivot ``D = (m, 0, E)`` has ``2^26 <= m < 2^27``.
Its reciprocal is ``R = normalize(floor(2^53 / m), 0, -53 - E)``.
The quotient lies in ``(2^26, 2^27]``, so ``R`` keeps 27 significant bits.
A pivot at or below zero sets ``R = (2^27 - 1, 0, 127)``, the largest positive value, and raises ``zero_pivot`` for one cycle.
The cell's result is then not meaningful, and the lane reports it on ``stat_error``.

Accumulator bounds
------------------

Take a Hermitian matrix ``C >= sigma^2 I`` in the solver's scale and exact arithmetic.
Every diagonal entry satisfies ``C_ii < 2^(e_i + 27)`` and ``C_ii >= sigma^2 >= 2^n``.

Factorization.
Because ``C_ii = D_i + sum(k < i) |L_ik|^2 D_k`` with every term positive, each ``|L_ik|^2 D_k <= C_ii``.
By the Cauchy-Schwarz inequality every partial sum of ``L_ik conj(L_jk) D_k`` over ``k`` is at most ``sqrt(C_ii C_jj)`` in magnitude,
and so is ``|C_ij|``. Each part of every partial sum of ``a_ij`` is therefore below ``2 max(C_ii, C_jj) < 2^(max(e_i, e_j) + 28)``.
The pivot's partial sums lie between ``D_j > 0`` and ``C_jj``.

Substitutions.
Let ``S = s^H C^-1 s = sum |z_k|^2 / D_k``. Then ``S <= |s|^2 / sigma^2 < 2^(34 - n)``, since eight 16-bit complex samples give ``|s|^2 < 2^34``.
By the Cauchy-Schwarz inequality every partial sum of ``L_jk z_k`` is at most ``sqrt(C_jj S)``, and ``|s_j| <= |s| <= sqrt(C_jj S)``
because ``C_jj >= sigma^2``. Every partial sum of ``z_j`` is thus below ``2 sqrt(2^(e_j + 27) 2^(34 - n))``, which is at most ``2^B`` for the table's ``B``.
The same holds for ``u_j`` with ``y`` in place of ``s``.

Output.
Every partial sum of ``conj(z_i) u_i / D_i`` is at most ``sqrt(S Y)`` with ``Y = y^H C^-1 y``, and both are below ``2^(34 - n)``.

In every accumulation the exact partial sums stay a factor of 16 below the saturation level.
The solver's own values differ from the exact ones by their rounding, so a matrix that is barely positive definite
(for example one whose entries were rounded beside an echo 70 dB above the noise) can still drive an input into saturation or a pivot below zero.
The accumulator never wraps in that case, and a pivot at or below zero is reported.

Word lengths
------------

The accumulator width follows from an error run of the value model against double precision (``tests/unit/solver/error_run.py``).
The run builds profiles of 96 cells from an eight-chip polyphase waveform of amplitude 12,000 and noise of 3 LSB r.m.s. in each part.
Each profile holds a point echo, a second echo 25 dB weaker 11 cells later and a tapered storm core of 24 cells,
with the peak 0 to 70 dB above the noise in 10 dB steps, four profiles a step.
``rho`` is the echo power plus a floor, rounded to a ``pfloat``, and each builder entry is the exact entry truncated to a ``cfloat``.
The reference solves the same rounded matrix in double precision.
The error of a cell is ``|x - x_ref| / max(|x_ref|, A0)``, where ``A0`` is the amplitude of an echo at the noise level.
The table gives the median, the 99th percentile and the largest error over the cells whose rounded matrix is positive definite,
for accumulators of ``W`` bits with ``F = B - (W - 8)``.

======= ======================== ======================== ======================== ======================== ==========
peak    ``W = 58``               ``W = 62``               ``W = 66``               ``W = 70``               indefinite
======= ======================== ======================== ======================== ======================== ==========
0 dB    3.8e-9, 2.7e-8, 3.6e-8   3.8e-9, 2.5e-8, 3.1e-8   3.8e-9, 2.5e-8, 3.1e-8   3.8e-9, 2.5e-8, 3.1e-8   0 of 384
20 dB   5.0e-9, 1.6e-7, 4.6e-7   4.3e-9, 1.6e-7, 4.6e-7   4.2e-9, 1.6e-7, 4.6e-7   4.2e-9, 1.6e-7, 4.6e-7   0 of 384
40 dB   7.2e-9, 1.6e-5, 3.8e-5   7.1e-9, 1.6e-5, 3.8e-5   6.7e-9, 1.6e-5, 3.8e-5   6.7e-9, 1.6e-5, 3.8e-5   0 of 384
50 dB   6.9e-9, 1.6e-4, 3.3e-4   6.5e-9, 1.6e-4, 3.3e-4   6.2e-9, 1.6e-4, 3.3e-4   6.2e-9, 1.6e-4, 3.3e-4   0 of 384
60 dB   2.4e-8, 2.0e-3, 3.3e-3   8.8e-9, 2.0e-3, 3.3e-3   8.2e-9, 2.0e-3, 3.3e-3   6.2e-9, 2.0e-3, 3.3e-3   0 of 384
70 dB   9.0e-8, 2.1e-2, 6.4e-2   1.0e-8, 2.1e-2, 6.4e-2   7.0e-9, 2.1e-2, 6.4e-2   6.7e-9, 2.1e-2, 6.4e-2   0 of 384
======= ======================== ======================== ======================== ======================== ==========

The figures come from ``python3 tests/unit/solver/error_run.py --widths 58,62,66,70 --seeds 4`` with 28-bit mantissas at ``ff8905e``.
Above the median the error does not depend on the width. It comes from the 28-bit rounding of ``L``, ``D`` and the substitutions.
A 70-bit accumulator changes only the median, so the 66-bit accumulator (``ACC_BITS = CF_MANT + 38``) adds little to the error of the intermediate values.

No truncated matrix of the run is indefinite, and no cell meets a pivot at or below zero at any level.
With 26-bit mantissas the same run had 13 indefinite matrices of 384 at 70 dB and 10 more cells with a pivot at or below zero.
The solver cannot repair an indefinite matrix. It reports the pivot and delivers a result without meaning for that cell.

Schedule
--------

The solver hands a new cell to one of its two cell copies every ``T`` cycles and lets each cell run for up to ``2T`` cycles,
so two cells are always in flight and the younger one's work fills the gaps in the older one's dependency chain.
A fixed program, indexed by the phase within the period, says which term each MAC issues and which pivot the reciprocal takes,
and whether it belongs to the younger or the older cell. ``model/apc_schedule.py`` builds the program by list scheduling
and writes it as ``rtl/apc_solver_program.sv`` with its constants in ``rtl/apc_solver_schedule_pkg.sv``, so the RTL follows the schedule cycle for cycle.

The schedule uses these latencies, counted from the cycle in which an operation reads its operands:

============================================ ========
step                                         cycles
============================================ ========
MAC result readable by a dependent operation 8 after the last term
reciprocal result readable                   11
hand-off to the first read of the copy       1
============================================ ========

The eight MAC cycles are two levels of registered operand selection in the store, the multiplier's partial products,
their addition together with the combination of the four products, the negation and alignment of the product,
the accumulator, the magnitude count and the normalization, which writes the store.
The multiplier splits each multiplier mantissa into a signed high half and an unsigned low half of 14 bits,
so its first stage forms eight 28 x 14 products and its second stage adds them. The result is the exact product, as before the split.
The reciprocal takes one cycle to read the pivot and ten radix-8 steps of three quotient bits each,
and at most two pivots may issue within any ten cycles.
Each MAC keeps one accumulator for each cell copy, so terms of the two cells can alternate on one MAC,
while the terms of one cell's accumulation stay in order on one MAC with no other accumulation of that cell between them.
A single product bypasses the accumulator.

A cell's dependency chain is 25 cycles a column (the scaling of ``L_j+1,j``, the last term of ``D_j+1`` and its reciprocal),
which is why the last term of each pivot uses the unscaled entry instead of the helper product.

=============== ========== ========== ==================== =========================== ===========================
``SOLVER_MACS`` ``T``      MACs busy  result of a cell     matched filter, 1,024 cells 1,024-cell pulse
=============== ========== ========== ==================== =========================== ===========================
2               116        92%        cycle 231            4,637                       243,829
1               213        100%       cycle 391            9,241                       448,447
=============== ========== ========== ==================== =========================== ===========================

The pulse column is the matched-filter pass plus ``2 x (1,024 + 7) x T``, counting the builder's seven priming cells at ``T`` each.
With two MACs this is 8% above the 225,000 cycles of the plan's estimate of 107 cycles a cell, and 15% below the limit of 285,714 cycles.
One MAC gives 2.2 kHz instead of 3.5 kHz.
To search the schedule again after a change of latency, run ``python3 model/apc_schedule.py --search``, which tries 400 seeds a period from ``213 / SOLVER_MACS`` upward,
and store the period and seed it finds in ``CHOSEN``.

Cells are started at phase 0 of a period, when the builder's copy holds the next cell's matrix, the sample window holds its samples and ``x_hold`` is low.
The matrix and window conditions are registered, so they must have held in the cycle before, while ``x_hold`` is taken in the hand-off cycle itself.
Otherwise the period runs with an empty younger slot, whose operations are not issued.
When neither slot holds a cell, the phase waits at 0.
The result of each cell leaves in cell order, ``T`` cycles after the one before when the builder keeps up.

The matched filter takes nine products a cell and runs each MAC in frames of nine cycles.
In cycles 0 to 7 of a frame the MAC issues the eight terms of one cell's sum, and in cycle 8 the single product
that scales the sum of the cell from the frame before by ``R_s``.
MAC 1's frames start 4 cycles after MAC 0's, so a cell takes 4.5 cycles on average with two MACs and 9 cycles with one
(``MATCHED_FRAME`` and ``MATCHED_OFFSET`` in the schedule package).

Counting the cycle after ``pass_start`` as cycle 0, MAC 0's first frame forms ``|s|^2``.
Its sum is readable in cycle 15, when the reciprocal takes it, and ``R_s`` is readable from cycle 26.
No cell starts before the eight terms of ``|s|^2`` have issued, so cell 0 starts in cycle 9 and its single product issues in cycle 26.
A frame takes a cell only when the sample window holds its samples and ``x_hold`` is low.
A cell's single product always issues 17 cycles after its first term, so the results leave in cell order.
The last result of 1,024 cells is written in cycle 4,636 with two MACs and in cycle 9,240 with one.

Structure
---------

``apc_solver`` holds the matrix store, the MACs (``apc_cmac``), the reciprocal and the program,
so the builder's column signals of *Lane units and number formats* are ports of ``apc_solver``.
It adds two ports to that page's list:

============= ========= ===== ===================================================================================
port          direction width use
============= ========= ===== ===================================================================================
``scan_en``   in        1     forces the multiplier operands to zero, so that scan data does not ripple through them
``test_mode`` in        1     opens every clock gate of the solver in shift and capture, so that scan reaches every flop
============= ========= ===== ===================================================================================

The stored values of both cells in flight share one register file.
The schedule names each value by a slot of its cell, which orders the in-place updates while the schedule is built:

=========== ======== ===================================================================================
slots       count    contents
=========== ======== ===================================================================================
0 to 27     28       ``C_ij`` (``i > j``) as the builder's conjugate, then ``a_ij``, then ``L_ij``
28 to 35    8        ``C_jj``, then ``D_j`` (real)
36 to 42    7        ``V_k``: ``a_k+1,k``, then ``v_k+1,k``, ``v_k+2,k`` and so on
43 to 50    8        ``R_j`` (real)
51 to 58    8        ``z_0`` to ``z_7``, then ``p`` in slot 58
59 to 66    8        ``y_j``, then ``u_j``, then ``w_j``, and ``t`` in slot 66
=========== ======== ===================================================================================

``model/apc_schedule.py`` then places every value of each copy in a register of the file.
A value holds its register from the cycle after its write to its last read, on a circle of ``2T`` cycles on which copy 1 runs ``T`` cycles behind copy 0,
and a register takes a new value once the last read of the value before it has issued.
A value whose life fits in ``T`` cycles can use one register for both copies.
The allocation tries 64 greedy orders and keeps the one with the fewest cells by its own estimate (flops, read inputs and write sources),
and the script replays six cells in a row to check that every read finds its own cell's value.
Values that no operation reads (the builder's ``C_10`` and the helper ``v_7,6``) get no register, and the term that forms ``v_7,6`` is not issued.
``z_0`` is the converted ``s_0``, which stays fixed through the pulse, so the MACs read it from the store's own register as they read ``s_1`` to ``s_7`` and ``rho``.

=============== ========= ======== ============================
``SOLVER_MACS`` registers bits     read inputs on the MAC ports
=============== ========= ======== ============================
2               94        5,484    238
1               76        4,528    126
=============== ========= ======== ============================

A register that holds only ``C_jj``, ``D_j`` or ``R_j`` stores the exponent and the real part (36 bits).
The builder always delivers its diagonal with ``Q = 0``, so the store keeps no imaginary part for the builder's diagonal either.

Each register is wired only to the sources that write it: the hand-off with one builder entry or sample for each copy, MAC 0, MAC 1 and the reciprocal.
The schedule never lets two of them meet on one register in one cycle.
Every register has its own clock gate (``apc_clock_gate``), which opens only in a cycle that writes it, so a register with one source needs no multiplexer.
The program gives register numbers directly, and its table is indexed by the phase and the toggle,
because a term of the older cell addresses the copy that the toggle does not name.
Result tags carry the destination register, and the reciprocal's tag carries the register of its ``R_j``.

Each MAC reads three operands (multiplicand, multiplier and addend).
The first registered level selects among the sources that the program reads on that MAC and port for the configured ``SOLVER_MACS``,
and takes the matched-filter operands in their place during a matched-filter pass. The second level only registers the operands for the multipliers.
The builder's copy finds its largest exponent in three registered steps and registers the normalized exponents in a fourth,
so a matrix can be handed off from the sixth cycle after its column arrived.
The register file's wiring is generated with the program (``READS_MACS*``, ``WRITES_MACS*``, ``LOADS_MACS*``, ``REAL_MACS*`` and ``PIVOTS_MACS*``
in the schedule package), so you must run ``python3 model/apc_schedule.py --program rtl`` after any change of the schedule.

The matched filter keeps its values outside the register file. Each MAC's latest sum ``S(l)``, ``|s|^2`` and ``R_s`` have registers of their own,
and the reciprocal takes ``|s|^2`` from its register in place of a pivot.
Each MAC keeps its two accumulators behind clock gates, one for each copy.
Results leave in cell order, so ``x_cell`` is the count of results that the pass has delivered.

The reciprocal has two units that take the pivots in turn and run the ten steps in place.
The schedule keeps at most two pivots within any ten cycles, so a pivot always finds a unit that is free or gives its result in that cycle.

Unit test
---------

The unit testbench (``tests/unit/solver/run.sh``) runs the solver in Verilator on vectors that ``tests/unit/solver/gen_cases.py`` writes from the value model,
and compares every result, its cell number and the count of ``zero_pivot`` pulses with the model.
It runs each case with ``SOLVER_MACS`` at 2 and at 1, some with ``x_hold`` pulsed at random or with a builder that waits up to 250 cycles between columns,
and two of them twice in a row, the second pass starting right after the first one's ``pass_done`` without a reset.
The two 1,024-cell cases run with two MACs only.

======================= ======= ============================================== ============================
case                    cells   contents                                       cycles a cell (2 / 1 MACs)
======================= ======= ============================================== ============================
``matched_small``       24      random samples and waveform                    4.48 / 9.00
``matched_weak``        16      waveform parts of -2 to 2, a small ``|s|^2``   4.47 / 9.00
``matched_zero``        16      the reset waveform, ``|s|^2 = 0``              4.47 / 9.00
``matched_full``        1,024   random samples and waveform                    4.50 / not run
``adaptive_small``      48      echoes 40 dB above the noise                   116.00 / 213.00
``adaptive_strong``     64      echoes 70 dB above the noise, no zero pivot    116.00 / 213.00
``adaptive_full``       1,024   echoes 30 dB above the noise                   116.00 / not run
``zero_pivot``          8       negative pivots, 48 of them                    116.00 / 213.00
``conjugate_edge``      16      builder entries with ``Q = -2^27``             116.00 / 213.00
======================= ======= ============================================== ============================

A 1,024-cell adaptive pass took 118,916 cycles from ``pass_start`` to ``pass_done`` and the matched-filter pass 4,638,
both with a builder that sends its priming columns at once, so a pulse takes 242,470 cycles in simulation.
The cycles a cell match the schedule exactly, and every matched-filter pass ends one cycle after its last result is written
(4,638 cycles against the schedule's 4,637).
