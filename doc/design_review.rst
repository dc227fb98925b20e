Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it (R1 to R9).
A second reading of the plan and the requirements added cases S1 to S5.
Case L1 was found in a layout run, not by a review, and its change of the floorplan has not been reviewed.
Each row gives the failing case, its severity, the fix in this design and the test or run that covers it.
Runs named ``test=NAME`` are the top-level testbench's runs, described in *Verification*.
Whether each run passes today is in the README's table of results.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one cell in the solver a pulse takes 300,000 to 367,000 cycles (2.7 to 3.3 kHz), against 285,714.
     - high
     - Two cells interleaved on a third matrix copy, no back substitution, and a cycle-accurate schedule in the model.
     - ``test=workload`` (``FIGURE pulse_cycles`` against 285,714); ``model/apc_schedule.py``
   * - R2
     - One block exponent per pass stores rain 55 dB below a storm core as zero, so its filter and its echo are erased.
     - high
     - One exponent per power row of four cells, a power floor, and ``result_exp`` on every result beat.
     - ``model/error_run.py``; case ``storm`` in ``test=cases``
   * - R3
     - 18-bit fixed-point entries give a pivot of 1.42 for 7.86 beside a 60 dB echo, and zero at 70 dB.
     - high
     - An exponent for each matrix entry with 28-bit mantissas, products aligned in the multiplier pipeline, and a saturating reciprocal that raises ``stat_error``.
     - ``model/error_run.py`` over 0 to 70 dB; cases ``echo60``, ``zero``, ``noise0``, ``pivot``, ``saturate``, ``far_entry`` and ``small_wave`` in ``test=cases``
   * - R4
     - The builder shifts a matrix that the solver has overwritten, or the previous pass's last matrix.
     - medium
     - The builder's own unfactored copy, loaded with ``sigma^2 I`` and primed over cells -7 to -1 at each pass.
     - ``test=twopulse``; gate-level runs from random starts (sign-off ``gatesim``)
   * - R5
     - A configuration change tears across lanes and pulses.
     - medium
     - Shadow and committed sets, and a commit taken by each beam at its next pulse into a set of the pulse's own bank.
     - ``test=commit`` (cases ``wave_old`` and ``wave_new``)
   * - R6
     - A short core reset replays a register access in flight, and ``beam_ready`` retires a beat at the edge where ``rst_n`` falls.
     - medium
     - ``rst_n`` is synchronized into ``reg_clk`` too, a completed flag keeps the access from being repeated, and port outputs are gated by the synchronizers, which assert at once.
     - ``test=rst_core``
   * - R7
     - The lane does not fit 140 x 105 um at 53%.
     - medium
     - The outline is set from the first synthesis with scan flip-flops.
     - ``scripts/check_floorplan`` in CI
   * - R8
     - Registering ``scan_en`` and ``test_mode`` at the lane pins breaks capture.
     - medium
     - Clock, reset and test controls are not registered at the lane pins, and are fixed by case analysis.
     - ``test=shift`` with its capture pulse; ``make scan-shift-top SCAN_STAGE=final``, every chain of the final netlists of lane run 12 and top run 18
   * - R9
     - A scan chain ends on a synchronizer's first stage.
     - low
     - Stitching keeps a synchronizer's stages together and never last in a chain.
     - sign-off ``crossings``; the chain check
   * - S1
     - A power row with one exponent and 14-bit mantissas spans 42 dB, so an echo 50 dB below a storm core in the next cell stores as zero and is lost.
     - high
     - Each cell's 14 bits are a 4-bit shift and a 10-bit mantissa, and the floor is applied so that it survives encoding.
     - case ``adjacent`` in ``test=cases``; ``model/error_run.py``
   * - S2
     - A core reset during a register access leaves the requester waiting for ``reg_ack`` and the design waiting for ``reg_req`` low.
     - medium
     - A completed flag in the ``reg_clk`` domain survives ``rst_n``, and a held request is performed after the reset unless it was performed before.
     - ``test=rst_core``
   * - S3
     - A configuration write after a commit leaks into a pulse that is buffered in its lane but not yet started.
     - medium
     - Each sample bank has its own set, loaded at the pulse's first beat, which is the moment the lane takes the commit.
     - ``test=commit``
   * - S4
     - One idle beam blocks the register port after a commit.
     - medium
     - The committed set is kept apart from the shadow set, so writes never wait, and a second commit waits only for marked pulses between the pins and their lane.
     - ``test=commit``
   * - S5
     - The scan ports run on divided clocks whose phase is not visible at the boundary, so a tester can shift on the wrong edge.
     - medium
     - Output ``test_phase`` shows phase 0 at the boundary, scan ports are timed against their phase, and ``test_clk`` is stopped while ``test_mode`` changes.
     - ``test=shift``; constraints of the test modes
   * - L1
     - With the 28-bit lane, the east strip of about 20 um holds the output slot and arbiter where both rows' result buses meet, and the routed top's ECO overflowed there (top runs 35a to 35c).
     - high
     - West and east strips of 30 um, so the top grows to 942.300 x 471.150 um, still 2:1, with channels of 12 um.
     - top run 36; ``make top-channels``
