#!/usr/bin/env python3
"""Lane accuracy against the double-precision reference"""

import argparse
import multiprocessing
import sys

import numpy as np

import apc_numerics as numerics
import apc_reference as reference
import apc_scenes as scenes
import error_run
from apc_lane_model import run_pulse
from apc_reference import word_value

# A cell may miss the reference by a tenth of its value plus the amplitude of an echo at the noise level.
RELATIVE = 0.1

LEVELS = sorted(set(error_run.LEVELS) | {65, 67})


def scene_run(job):
    """Ratio of error to allowance in every cell of one scene, and its zero pivots."""
    kind, level, seed, cells, wave_amplitude = job
    wave, amplitude, _ = error_run.scene(level, seed, cells, kind, wave_amplitude)
    rng = np.random.default_rng(7 + 1000 * level + seed)
    beats = scenes.beats_of(scenes.received(amplitude, wave, rng))
    detail = run_pulse(scenes.config_words(wave), beats)
    s = np.array([scenes.word_sample(word) for word in wave])
    sigma2 = max(word_value(scenes.NOISE_WORD), 1.0)
    truth = reference.rmmse(s, scenes.samples_of(beats), sigma2, word_value(scenes.FLOOR_WORD))[2]

    # judge the packed results of the lane
    allowance = RELATIVE * np.abs(truth) + scenes.echo_amplitude(0, wave)
    ratio = np.abs(error_run.pulse_results(detail) - truth) / allowance
    return job, ratio, detail["zero_pivots"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8, help="scenes at each level and kind of waveform")
    parser.add_argument("--cells", type=int, default=128, help="cells a pulse, a multiple of 8 from 64")
    parser.add_argument("--levels", type=int, nargs="+", default=LEVELS, help="levels in dB")
    parser.add_argument("--waves", nargs="+", default=list(error_run.WAVES), choices=list(error_run.WAVES),
                        help="kinds of waveform")
    parser.add_argument("--amplitude", type=int, default=scenes.WAVE_AMPLITUDE,
                        help="amplitude of the waveform's chips, 1 to 32,767")
    parser.add_argument("--jobs", type=int, default=1, help="scenes run side by side")
    args = parser.parse_args()
    if args.cells % 8 or args.cells < 64:
        parser.error("--cells must be a multiple of 8 and at least 64")
    if not 1 <= args.amplitude <= 32767:
        parser.error("--amplitude must lie in 1 to 32,767")

    print("accuracy run: %d-bit mantissas, %d scenes of %d cells a level and kind of waveform, waveform amplitude %d" % (
        numerics.CF_MANT, args.seeds, args.cells, args.amplitude))
    print("a cell passes within %.1f |x_ref| + A0, A0 the amplitude of an echo at the noise level" % RELATIVE)
    jobs = [(kind, level, seed, args.cells, args.amplitude)
            for kind in args.waves for level in args.levels for seed in range(args.seeds)]
    results = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for job, ratio, pivots in pool.imap(scene_run, jobs, chunksize=4):
            results[job] = (ratio, pivots)
    total = 0
    for kind in args.waves:
        for level in args.levels:
            scenes_bad = cells_bad = flagged = 0
            worst = 0.0
            for seed in range(args.seeds):
                ratio, pivots = results[(kind, level, seed, args.cells, args.amplitude)]
                bad = np.flatnonzero(ratio > 1.0)
                for cell in bad:
                    print("  %s, level %d dB, scene %d, cell %d: error %.3g of its allowance%s" % (
                        kind, level, seed, cell, ratio[cell], " (zero pivots)" if pivots else ""))
                cells_bad += len(bad)
                scenes_bad += int(len(bad) > 0)
                flagged += int(pivots > 0)
                worst = max(worst, float(ratio.max()))
            total += cells_bad
            print("%-10s %3d dB: %d of %d scenes bad, %d of %d cells, worst %.3g of the allowance, %d scenes with zero pivots" % (
                kind, level, scenes_bad, args.seeds, cells_bad, args.seeds * args.cells, worst, flagged), flush=True)
    print("ACCURACY %s: %d bad cells" % ("FAIL" if total else "PASS", total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
