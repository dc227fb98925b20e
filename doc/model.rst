Reference model
===============

The reference model gives every result of the design bit for bit, from the beats of a pulse and the configuration set that the pulse takes.
It is plain Python with NumPy, in ``model/``, and it is built from one value model for each unit of the lane, joined in the order that the lane runs them.
The testbench takes its expected results from the vectors that the model writes (*Test vectors* below).

Modules
-------

============================ ======================================================================================
module                       contents
============================ ======================================================================================
``apc_numerics.py``          ``cfloat`` and ``pfloat`` formats, normalization and packing
``apc_solver_model.py``      matched filter, store hand-off and the solution of one adaptive cell
``apc_covariance_model.py``  noise power and the new column of each cell
``apc_power_model.py``       power of a result, floor, power rows and result beats
``apc_lane_model.py``        one pulse through the lane's three passes
``apc_top_model.py``         steering by ``beam_id``, configuration registers and the commit rule
``apc_reference.py``         double-precision RMMSE
``apc_scenes.py``            waveforms, echo scenes and noise for the error run and the vectors
============================ ======================================================================================

The numeric rules behind the first four are in *Lane units and number formats* and in the numerics pages of the solver, the covariance builder and the power unit.

Lane
----

``lane_pulse(config, beats)`` in ``apc_lane_model.py`` takes the ten words ``CFG0`` to ``CFG9`` and the ``beam_data`` of each beat.
It returns the result beats as ``(result_exp, result_data)`` pairs and whether a pivot at or below zero was seen in either adaptive pass.
``run_pulse`` gives the same run with every intermediate value, for the error run.
A pulse runs as follows:

1. The beats are written to bank rows as the ingress writes them (beat ``b`` fills rows ``2b`` and ``2b+1``, four samples a row), and the samples are read back from the rows. Samples at or beyond ``N`` are zero.
2. Pass 0 forms the unit-gain ``x0(l)`` for every cell with the solver's matched filter, from one ``R_s`` for the pulse.
3. The power unit's rules turn the results into power rows, which stand for P0. The next pass reads them decoded, so it sees each power after the floor and the row encoding.
4. Pass 1 loads the builder's copy with ``sigma^2 I`` and shifts in the columns of cells -7 to ``N-1``. For each cell from 0 on, the copy is handed to the solver as the store does it, normalized to its largest exponent, and the solver gives ``x1(l)``.
5. The results of pass 1 become the rows of P1, and pass 2 repeats step 4 on them.
6. The results of pass 2 are packed eight to a beat.

The builder's copy holds the upper triangle (column 7 is the new column, entry ``(i,7)``), and the solver takes the lower triangle.
The model forms each lower entry ``C[j][i]`` as the exact conjugate ``(I, -Q, E)`` of the upper entry ``C[i][j]``, without renormalization, as the store does.
An upper entry with ``Q = -2^27`` therefore gives ``Q = 2^27`` below the diagonal, which the solver's MAC takes without loss.

Top
---

``Top`` in ``apc_top_model.py`` takes the register writes and the accepted beam beats in the order that they happen at the pins.
A write to ``COMMIT`` copies the shadow set and marks every beam.
The first beat of a pulse of a marked beam takes the committed set and clears the mark, and every later pulse of that beam keeps it until the next commit.
A pulse ends at ``beam_last`` or at its 128th beat.
The model keeps the result beats of each beam in a list of their own, since the merge order between beams is free. Beats of one beam keep their order.
A pulse that meets a zero pivot sets its lane's bit in ``ERROR``.
``python3 model/apc_top_model_test.py`` checks these rules, and also checks that a model taking the set at a pulse's last beat fails them.

Checks
------

These commands check the model's own parts. Each of the first three also runs a wrong variant that it must reject.

========================================= ============================================================
command                                   checks
========================================= ============================================================
``python3 model/apc_power_model_test.py`` floor, row encoding, the 50 dB step and result beats. The 14-bit format and an encoder without the floor code must fail
``python3 model/apc_lane_model_test.py``  bank rows, beat count, and one adaptive pass against double precision on the same powers (-140.0 dB). A lower triangle without the conjugate must fail
``python3 model/apc_top_model_test.py``   commit rule, shadow and active sets, steering, the 128-beat limit and ``ERROR``. A model that takes the set at the last beat must fail
``python3 model/gen_cases.py --check``    the committed cases against a fresh run of the model
========================================= ============================================================

Double-precision reference
--------------------------

``apc_reference.py`` runs RMMSE in complex double precision on the same samples and waveform:

.. code-block:: text

   x0(l) = s^H y(l) / (s^H s)
   rho(m) = max(|x(m)|^2, FLOOR), with rho = 0 outside the pulse
   C(l) = sigma^2 I + sum over n = -7..7 of rho(l+n) s_n s_n^H
   w = rho(l) C(l)^-1 s,   x(l) = w^H y(l)

It takes ``sigma^2`` as ``max(NOISE, 1.0)`` and the floor as the exact value of the ``FLOOR`` word, and it uses no row encoding.

Error run
---------

``python3 model/error_run.py --stages`` runs the lane model and the reference on the same pulses and prints the error of each pass.
The scenes use an eight-chip polyphase waveform of amplitude 12,000, noise of 1 LSB r.m.s. in each part (``NOISE`` 2), ``FLOOR`` ``0x00D80001`` and pulses of 128 cells.
Each scene holds a point echo in cell 32, a Hann-tapered storm core of 16 cells from cell 64, and an echo 10 dB above the noise in cell 82, two cells clear of the core.
The point echo and the core's peak are 0 to 70 dB above the noise in steps of 10 dB, with two scenes a step.
A level is the echo's sample power over the noise power.
The error at a cell is ``20 log10(|x - x_ref| / |x_ref|)``, and each column gives the worst cell: the point echo, the central eight cells of the core, and the weak echo.
The noise column gives the worst error over cells more than eight cells from any echo, relative to the amplitude of a 0 dB echo.
An error of 0 dB means that the model gave zero.
You can set the mantissa of a run with ``APC_CF_MANT`` (for example ``APC_CF_MANT=24``), pick levels with ``--levels`` and the solver's accumulator with ``--width``.
``model/pivot_probe.py`` sorts the cells that meet a zero pivot by cause. ``runs/numerics_study.rst`` records both at 18 to 26 bits.

The figures below were taken with 26-bit mantissas at ``9509332``, from ``python3 model/error_run.py --stages`` (``make error-run``) over 16 scenes of 128 cells with the unit-gain matched filter.
The matched filter agrees with the reference to -138.4 dB or better at every level, since its sums are exact and only the normalization of each sum,
the reciprocal and the final product round it.

The first adaptive pass follows the reference at every level:

======== ========= ========= ========= =========
level    point     core      weak      noise
======== ========= ========= ========= =========
0 dB     -73.1     -59.6     -86.2     -70.5
10 dB    -90.4     -69.2     -83.2     -71.9
20 dB    -105.7    -74.4     -87.2     -69.8
30 dB    -105.4    -75.2     -71.5     -66.8
40 dB    -114.8    -74.4     -68.9     -69.0
50 dB    -113.1    -73.0     -57.2     -69.0
60 dB    -124.7    -70.5     -64.0     -67.9
70 dB    -115.4    -75.3     -66.8     -44.9
======== ========= ========= ========= =========

The second pass gives the lane's results:

======== ========= ========= ========= =========
level    point     core      weak      noise
======== ========= ========= ========= =========
0 dB     -63.5     -11.3     -83.2     -66.5
10 dB    -84.0     -60.5     -81.0     -68.0
20 dB    -87.4     -72.0     -82.9     -66.5
30 dB    -92.3     -70.7     -68.7     -63.2
40 dB    -88.7     -73.6     -64.4     -65.4
50 dB    -88.9     -75.4     -52.6     -64.4
60 dB    -85.5     -74.7     -54.3     -61.4
70 dB    -85.6     -69.5     -65.0     -48.6
======== ========= ========= ========= =========

The core's -11.3 dB at 0 dB is a relative error at a cell whose reference result is 76 dB below a 0 dB echo,
because the second pass suppresses it. Its absolute error is 87 dB below a 0 dB echo.
No pivot at or below zero was seen at any level, in either adaptive pass.
*Specification*, Accuracy, gives the bound that the lane's results meet against the reference.

Accuracy run
------------

``python3 model/accuracy_run.py`` runs the error run's scene under six kinds of waveform and judges every result of pass 2 by the bound of *Specification*, Accuracy,
``|x - x_dp| <= 0.1 |x_dp| + a0``.
The kinds are the polyphase code, the real codes ``+++--+-+`` and ``+++---+-``, and random binary, random real and random complex codes,
and the levels are 0 to 70 dB in steps of 10 dB, with 65 and 67 dB.
``--amplitude`` sets the amplitude of the waveform's chips (12,000 by default), ``--seeds`` the scenes at each level and kind, and ``--jobs`` the scenes run side by side.
The echoes are set against the noise, so a smaller waveform gives samples of the same size, larger results and a larger ``a0``.

The table gives ``python3 model/accuracy_run.py --seeds 64 --amplitude A --jobs 4`` at ``13ed47e``, 491,520 cells at each amplitude.
No cell lay outside its allowance, and no pivot was at or below zero. The last column gives the largest share of its allowance that a cell used.

========= ========= ======== ================================
amplitude cells     outside  worst cell
========= ========= ======== ================================
100       491,520   0        0.70, ``+++---+-`` at 70 dB
300       491,520   0        0.75, ``+++---+-`` at 70 dB
1,000     491,520   0        0.73, ``+++--+-+`` at 70 dB
3,000     491,520   0        0.82, ``+++---+-`` at 70 dB
12,000    491,520   0        0.82, ``+++---+-`` at 70 dB
32,767    491,520   0        0.75, ``+++--+-+`` at 70 dB
========= ========= ======== ================================

The builder kept no more bits of an entry than its leading term's ``M_k W`` had before it scaled the waveform products (*Covariance columns*).
The same run with ``--seeds 16`` at ``538f232`` but with that rule (``model/apc_covariance_model.py`` of ``5ee6609``), 122,880 cells at each amplitude, failed at small amplitudes:

========= ======== ================ ================ ==================== ==========
amplitude outside  scenes outside   scenes flagged   levels with a fail   worst cell
========= ======== ================ ================ ==================== ==========
100       3,127    258 of 960       240              60 to 70 dB          7.0e13
300       259      28 of 960        22               65 to 70 dB          6.7e13
1,000     1        1 of 960         0                70 dB                1.13
3,000     0        0 of 960         0                none                 0.70
========= ======== ================ ================ ==================== ==========

At 70 dB alone that is 930 cells at amplitude 100 and 240 at amplitude 300. The current rule passes the same 16 scenes at every amplitude.
A flagged scene met a pivot at or below zero, and its results there are far from the reference.

Test vectors
------------

``python3 model/gen_cases.py`` writes ``tests/cases/<case>/`` for every case, and ``tests/cases/README.rst`` lists them with their purpose and size.
Each case is one pulse for one lane and holds:

============= ================================================================
file          contents
============= ================================================================
config.hex    ``CFG0`` to ``CFG9``, one word of 8 hex digits a line
pulse.hex     ``beam_data`` of each beat, 64 hex digits a line, first beat first
result.hex    ``result_exp`` in two hex digits, then ``result_data`` in 64
beats.hex     the beat count ``B`` in hex
error.hex     1 if the pulse meets a pivot at or below zero, else 0
============= ================================================================

The scenes come from ``apc_scenes.py`` with fixed seeds, so a run writes the same files again until the model changes.
Samples are the echoes convolved with the waveform plus Gaussian noise, truncated to 16 bits.
Every file is written from ``lane_pulse``, which is the function that the error run checks.
The cases ``wave_old`` and ``wave_new`` hold the same pulse under two configuration sets, so that a testbench can send it before and after a commit and tell which set it took.
When you change any value model, run ``gen_cases.py`` again and commit the cases with the change.
