Entiat-APC specification
========================

Entiat-APC is the pulse-compression engine of a phased-array weather radar processor.
It takes the samples of eight receive beams over one 256-bit link, compresses each beam's pulse in a lane of its own
by reiterative minimum-mean-square-error (RMMSE) estimation, and returns range profiles over a second 256-bit link.
It also carries the recorder's 512-bit element-data bus across the die in four register stages.
It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is in *Interface*.
Formats and signals inside the lane are in *Lane units and number formats*.
The numeric rules of each unit are in the numerics pages, and the review of this plan is in *Design review*.

Levels
------

===== ============== ========================== ================ ======================
level module         instances                  cells (estimate) memories
===== ============== ========================== ================ ======================
lane  ``apc_lane``   ``u_lane0`` to ``u_lane7`` 24,000           six ``fakeram_256x64``
top   ``entiat_apc`` 1                          12,000           none
===== ============== ========================== ================ ======================

The lane is a hardened partition, placed eight times from one abstract.
Its parameter ``SOLVER_MACS`` (1 or 2) sets the number of complex multiply-accumulators in the solver.
It is set in the lane's RTL and never overridden at instantiation.

Algorithm
---------

A pulse holds ``N`` range cells of complex 16-bit samples ``y(0)`` to ``y(N-1)``, with ``N`` a multiple of 8 up to 1,024.
The waveform ``s`` has eight complex samples.
Write ``y(l) = [y(l), ..., y(l+7)]^T`` with samples beyond the pulse taken as zero.

The matched-filter pass gives ``x0(l) = s^H y(l) / (s^H s)``, an estimate of each cell's echo amplitude at unit gain.
Its powers then share the scale of ``sigma^2``, which is the noise power of one sample.
Each adaptive pass uses the powers ``rho(m) = |x(m)|^2`` of the pass before, floored at the configured minimum, with ``rho = 0`` outside the pulse:

.. code-block:: text

   C(l) = sigma^2 I + sum over n = -7..7 of rho(l+n) s_n s_n^H
   C(l) = L D L^H,   L z = s,   L u = y(l)
   x(l) = rho(l) z^H D^-1 u

This equals ``w^H y(l)`` with ``w = rho(l) C(l)^-1 s``, without a back substitution.
Because ``C(l+1)`` restricted to rows and columns 0 to 6 equals ``C(l)`` restricted to 1 to 7,
each cell shifts the matrix and computes only its new last column, 36 products of ``rho`` with waveform terms.
A lane runs one matched-filter pass and two adaptive passes, and sends the second adaptive pass's results.

Accuracy
--------

Matrix entries, intermediate values and results inside the lane are complex floating-point numbers with 28-bit mantissas and 8-bit exponents,
and the solver accumulates in 66 bits. The numerics pages derive each width and give the rules bit for bit.
For echoes 0 to 70 dB above the noise, every result ``x`` of a pulse must lie within ``0.1 |x_dp| + a0`` of the double-precision result ``x_dp`` of the same samples and set,
where ``a0`` is the amplitude that an echo at the noise level gives at the results. This holds whether or not the lane flags a zero pivot.

``python3 model/accuracy_run.py --seeds 64 --jobs 4`` at ``13ed47e`` judged the bit-accurate lane model on 64 scenes of 128 cells
for each level and kind of waveform (the error run's scene of *Reference model*: a point echo and a storm core at the level, and an echo 10 dB above the noise beside the core).
The waveforms are the polyphase code, two real 8-chip binary codes, and random binary, random real and random complex codes, all of amplitude 12,000.
No cell of the 491,520 lay outside its allowance, and none met a zero pivot. The worst cell of each level used this fraction of it:

================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
waveform         0 dB   10 dB  20 dB  30 dB  40 dB  50 dB  60 dB  65 dB  67 dB  70 dB
================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
polyphase        0.0009 0.0012 0.0045 0.0062 0.012  0.029  0.057  0.29   0.22   0.35
``+++--+-+``     0.0009 0.0018 0.0037 0.0072 0.015  0.032  0.14   0.38   0.7    0.76
``+++---+-``     0.0011 0.0029 0.0038 0.011  0.014  0.035  0.17   0.39   0.53   0.82
random binary    0.0014 0.0044 0.011  0.012  0.024  0.079  0.3    0.47   0.47   0.65
random real      0.0011 0.003  0.0059 0.0079 0.032  0.029  0.098  0.29   0.23   0.51
random complex   0.0012 0.0019 0.005  0.0095 0.018  0.038  0.065  0.13   0.17   0.25
================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The same run at amplitudes 100, 300, 1,000, 3,000 and 32,767 also has no cell outside its allowance and no zero pivot (*Reference model*, Accuracy run).
It needs the covariance builder to scale the waveform products to full scale. Without that scaling it failed at amplitudes 100 to 1,000.

Real binary codes come nearest to the bound, because their shifted copies are close to dependent and leave ``C(l)`` nearly singular beside a strong point echo.
Before that scaling, the same run at 60 to 70 dB failed the bound with 26-bit mantissas under each binary code at 70 dB, under two of them at 67 dB and in one random real scene at 70 dB,
and with 27-bit mantissas under two binary codes at 70 dB.
The testbench's accuracy cases check the same bound on the RTL (see *Verification*).

Throughput
----------

The steady-state pulse interval must not exceed 285,714 cycles, which is 3.5 kHz at 1.0 GHz.
An adaptive cell takes about 213 complex operations: 140 for the factorization (including 28 helper products and 28 scalings by ``1/D_j``),
28 for each forward substitution and 17 for the output.
One cell's dependency chain (reciprocal, then the next column's ``L`` and ``D``) is about 150 cycles,
so the solver interleaves two cells, which share one register file for their matrices, to fill one cell's gaps with the other's work.
The matched-filter pass takes 9 complex products a cell (eight for the sum and one for the unit-gain scaling), 4,637 cycles for 1,024 cells on two multiply-accumulators.
A pass primes the builder over cells -7 to -1, so a pulse takes about ``4,637 + 2 x (1,024 + 7) x T`` cycles,
where ``T`` is the number of cycles a cell. The schedule gives ``T = 116`` with two multiply-accumulators, 243,829 cycles a pulse, and ``T = 213`` with one, 448,447 cycles, which misses the limit. ``SOLVER_MACS`` is therefore 2.
The cycle-accurate schedule is in the solver's numerics page.
The workload run sends one 1,024-cell pulse a beam and reports as ``FIGURE pulse_cycles`` beam 0's latency, from the transfer of its first beat to that of its last result beat.
The latency bounds the steady-state interval from above, and ``make throughput`` sends two pulses a beam and checks that the interval between their last result beats does not exceed it.

Clocks and modes
----------------

================================ ================================== ====== ======================
clock                            source                             period modes
================================ ================================== ====== ======================
``clk``                          port ``clk``                       1.0 ns all
``reg_clk``                      port ``reg_clk``                   20 ns  all
``test_clk``                     port ``test_clk``                  2.5 ns all
``shift_clk0`` to ``shift_clk3`` phase gates in ``apc_test_clocks`` 10 ns  ``shift``, ``capture``
================================ ================================== ====== ======================

=========== ============= =========== ================================================================
mode        ``test_mode`` ``scan_en`` clocks at the registers
=========== ============= =========== ================================================================
``func``    0             0           ``clk`` and ``reg_clk``
``shift``   1             1           ``shift_clk0`` to ``shift_clk3``, rising at 0, 2.5, 5 and 7.5 ns
``capture`` 1             0           ``shift_clk0`` to ``shift_clk3``, all rising at 0 ns
=========== ============= =========== ================================================================

A two-bit counter on ``test_clk`` is held at 0 while ``test_mode`` is low.
Four integrated clock gates each pass one ``test_clk`` pulse in four: gate ``k`` opens when the counter is ``k`` in ``shift``, and every gate opens when it is 0 in ``capture``.
The gates latch their enables while ``test_clk`` is low, so a change of ``scan_en`` cannot cut a pulse, and the tester stops ``test_clk`` while ``scan_en`` or ``test_mode`` changes.
Each phase group has a clock mux selected by ``test_mode``. Group ``k`` holds lanes ``k`` and ``k+4`` and the top's registers over column ``k``.
The west strip joins group 0 and the east strip group 3. The ``reg_clk`` registers move to ``shift_clk1`` in the test modes.
The lane's ``clk`` port carries 1.0 ns in ``func`` and 10 ns in ``shift`` and ``capture``.
The phases are staggered to spread the shift current over four edges, because the tester supply and the package cannot take every flip-flop switching on one edge.

Uncertainty is 3% of each period for setup and 10 ps for hold, in every mode and at every corner.
Setup is signed off at SS, hold at SS and FF, with 5% on-chip-variation derates (10% on the SRAMs, which have only a typical view).

Resets
------

``rst_n`` resets the core domain, lanes included, and ``reg_rst_n`` the register port's ``reg_clk`` side.
Each is asserted asynchronously and released through a two-stage synchronizer in each domain that it resets,
and the logic uses the synchronized reset synchronously, so that every functional register can be a scan flip-flop
(no ASAP7 scan flip-flop has an asynchronous reset).
``rst_n`` also has a synchronizer in the ``reg_clk`` domain, which holds the register port's acknowledge low and keeps a request that is held through a core reset, so that it is performed exactly once.
In the test modes the core's and the register port's reset synchronizers are replaced by their reset ports, so that the tester controls those resets directly.
The top's three link reset synchronizers (``u_beam_dist.u_link_reset``, ``u_result_merge.u_link_reset`` and ``u_result_merge.u_link_gate``) are not bypassed. In the test modes they still assert with ``rst_n`` and release through their own stages on phase 0 and phase 3 edges after it rises, as in functional mode: on the beam side the beam pin register, the pulse tracking and the gating of ``beam_ready``, and on the result side the gating of ``result_valid`` and the result output slot and link registers.
The reset synchronizers and the test-clock counter are the only registers outside the scan chains.

Timing budgets
--------------

====================== =============================================================================
path                   budget
====================== =============================================================================
beam link at the top   450 ps outside, against ``clk``
result link at the top 400 ps outside
element bus            500 ps outside on each side
register port          8 ns outside, against ``reg_clk``
lane ports             550 ps outside the lane; inputs registered at the pin, outputs from registers
test ports             40% of the period of their clock outside
====================== =============================================================================

``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in`` are not registered at the lane pins, and ``test_mode`` and ``scan_en`` are fixed by case analysis in each mode.
Port drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF.
A lane input path leaves 1,000 - 30 - 550 = 420 ps inside the lane for the pin register's setup and the wire to it, and the top's side of the same path has the 550 ps.

Floorplan
---------

The lane's outline is set at 53% utilization (cells, taps and SRAMs over the core) from its first synthesis with scan flip-flops.
Its six SRAMs (16.72 x 42 um, 702 um2 each, 4,213 um2 together) form one row along the inner edge in three pairs
(bank A, bank B, and the power SRAMs P0 and P1). The two SRAMs of a pair face their pins (left edge, M4) toward a shared channel of about 10 um,
which holds their address, data and read registers.
Every lane signal pin is on the outer edge (north in orientation R0). The link logic lies along the outer edge, and the matrix store lies between the two multiply-accumulators in the middle.

The top is a 2:1 rectangle. Its lanes form two rows of four. The north row (lanes 0 to 3) is in orientation R0, and the south row (lanes 4 to 7) is mirrored (MX), so every lane's pins face its row's strip.
For a lane of ``w x h`` um, the top is ``(4w + 3c + 2e) x (2h + c + 2n)`` with channels ``c`` of 12 um, west and east strips ``e`` of 30 um and north and south strips ``n`` of about 60 um.
The plan's side strips of about 20 um were widened to 30 um, because the east strip holds the result merge's output slot and arbiter, where both rows' result buses meet, and at 20 um the routed top's ECO overflowed there.
The lane of 83,962 cells (28-bit entries, clock gates, scaled waveform products) keeps the outline of 211.572 x 169.020 um, which gives a top of 942.300 x 471.150 um.
The channels are at the plan's limit of 12 um because at 10 um the channel between lanes 4 and 5 held fewer tracks than the nets that had to cross it.
A strip carries about 800 horizontal signals (256 beam, 256 result, 256 element and control). M4 and M6 give about 36 horizontal tracks a micron, so a 55 um strip is about 40% used.
The west edge holds 774 signal pins and the east edge 780, about 0.43 um apart.

Power
-----

===== ======================================================================================== ===================================================================
level straps                                                                                   pins or sources
===== ======================================================================================== ===================================================================
lane  M1 and M2 rails, M5 vertical straps (also over the SRAMs' M4 pins), M6 horizontal straps lane supply pins on M6
top   M7 vertical straps joining the lanes' and the top's M6, M8 horizontal, M9 vertical       bumps on a 50 um grid for each rail, VSS offset by 25 um in x and y
===== ======================================================================================== ===================================================================

The static drop limit is 3% of each rail at 1.25 times each workload's power, which is 2.4% at the workload's own power.
It is shared as 0.5% in the lane and 1.9% at the top, since the drops of the two levels add.
Each SRAM counts 2.0 mW in the functional workload and 0.1 mW in the shift workload.
In shift the scan data would ripple through the multipliers, so their operands are held while ``scan_en`` is high.

Test
----

Chains hold at most 250 registers, are within 5% of one another over the whole design, and each lies in one partition and one phase.
The lane has ``K`` chains (``SCAN_CHAINS``) and the top ``M - 8K``. Flip-flops are swapped for scan flip-flops after the floorplan,
and chains are stitched by placement after the first global placement.
A synchronizer's stages are consecutive in one chain and never end it.
At the top every ``scan_out`` leaves through an AND gate with ``scan_en``, so outside shift the scan outputs stay low and carry no timing path.
The chain and phase assignment is a hand-off view.
