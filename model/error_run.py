#!/usr/bin/env python3
"""Lane model error against the double-precision reference"""

import argparse
import math
import sys

import numpy as np

import apc_lane_model as lane
import apc_numerics as numerics
import apc_scenes as scenes
import apc_solver_model as solver
from apc_lane_model import run_pulse
from apc_numerics import cf_value
from apc_power_model import unpack_beat
import apc_reference as reference
from apc_reference import word_value

LEVELS = list(range(0, 71, 10))

# Count the cells, in either adaptive pass, that meet a pivot at or below zero.
pivot_cells = []
solve_cell_detail = lane.solve_cell_detail
acc_width = solver.ACC_WIDTH


def counted_solve(matrix, rho, wave, samples):
    detail = solve_cell_detail(matrix, rho, wave, samples, acc_width)
    if detail["zero_pivots"]:
        pivot_cells.append(detail["zero_pivots"])
    return detail


lane.solve_cell_detail = counted_solve


def db(value):
    return 20 * math.log10(value) if value > 0 else -math.inf


# Kinds of waveform: how each draws its eight chips from the scene's generator
WAVES = {
    "polyphase": lambda rng, amplitude: scenes.polyphase_wave(rng.uniform(0, 2 * math.pi), amplitude),
    "barker": lambda rng, amplitude: scenes.binary_wave(scenes.BARKER8, amplitude),
    "barker_alt": lambda rng, amplitude: scenes.binary_wave(scenes.BARKER8_ALT, amplitude),
    "binary": scenes.random_binary_wave,
    "real": scenes.random_real_wave,
    "complex": scenes.random_wave,
}


def scene(level, seed, cells, wave_kind="polyphase", wave_amplitude=scenes.WAVE_AMPLITUDE):
    """A point echo, and a storm core with a weak echo just past its edge."""
    rng = np.random.default_rng(1000 * level + seed)
    wave = WAVES[wave_kind](rng, wave_amplitude)
    amplitude = np.zeros(cells, complex)
    point = cells // 4
    scenes.point_echo(amplitude, point, level, wave, rng)
    core = cells // 2
    scenes.storm_core(amplitude, cells, core, 16, level, wave, rng)
    weak = core + 16 + 2
    scenes.point_echo(amplitude, weak, 10, wave, rng)
    echoes = {"point": [point], "core": list(range(core + 4, core + 12)), "weak": [weak]}
    return wave, amplitude, echoes


def unit_gain_reference(s, samples, sigma2, floor):
    """RMMSE in double precision after the unit-gain matched filter s^H y / |s|^2."""
    return reference.rmmse(s, samples, sigma2, floor)


def pulse_results(detail):
    values = []
    for result_exp, data in detail["beats"]:
        values.extend(unpack_beat(result_exp, data))
    return np.array(values)


def run(seeds, cells):
    rows = []
    for level in LEVELS:
        for seed in range(seeds):
            wave, amplitude, echoes = scene(level, seed, cells)
            rng = np.random.default_rng(7 + 1000 * level + seed)
            words = scenes.received(amplitude, wave, rng)
            beats = scenes.beats_of(words)
            config = scenes.config_words(wave)

            # bit-accurate lane and double-precision reference on the same samples
            cells_before = len(pivot_cells)
            detail = run_pulse(config, beats)
            s = np.array([scenes.word_sample(word) for word in wave])
            sigma2 = max(word_value(scenes.NOISE_WORD), 1.0)
            truths = unit_gain_reference(s, scenes.samples_of(beats), sigma2, word_value(scenes.FLOOR_WORD))

            stages = {
                "x0": np.array([cf_value(entry) for entry in detail["x0"]]),
                "x1": np.array([cf_value(entry) for entry in detail["x1"]]),
                "x2": pulse_results(detail),
            }
            # every pass is at unit gain, so the noise column is relative to a 0 dB echo
            unit = scenes.echo_amplitude(0, wave)
            echo_cells = np.flatnonzero(amplitude)
            quiet = [cell for cell in range(cells) if np.all(np.abs(echo_cells - cell) > 8)]
            for stage, model in stages.items():
                truth = truths[int(stage[1])]
                error = np.abs(model - truth)
                for group, members in echoes.items():
                    for cell in members:
                        rows.append((level, stage, group, db(error[cell] / abs(truth[cell]))))
                rows.append((level, stage, "noise", db(np.max(error[quiet]) / unit)))
            rows.append((level, "x2", "pivots", detail["zero_pivots"]))
            rows.append((level, "x2", "pivot cells", len(pivot_cells) - cells_before))
            print("level %d dB, scene %d: %d zero pivots in %d cells" % (
                level, seed, detail["zero_pivots"], len(pivot_cells) - cells_before), file=sys.stderr, flush=True)
    return rows


def worst(rows, level, stage, group):
    values = [row[3] for row in rows if row[0] == level and row[1] == stage and row[2] == group]
    return max(values) if values else math.nan


def table(rows, stage):
    header = "%-6s %10s %10s %10s %10s" % ("level", "point", "core", "weak", "noise")
    lines = [header, "-" * len(header)]
    for level in LEVELS:
        lines.append("%4d dB %9.1f %10.1f %10.1f %10.1f" % (
            level, worst(rows, level, stage, "point"), worst(rows, level, stage, "core"),
            worst(rows, level, stage, "weak"), worst(rows, level, stage, "noise")))
    return "\n".join(lines)


def main():
    global acc_width
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=2, help="scenes at each level")
    parser.add_argument("--cells", type=int, default=128, help="cells a pulse, a multiple of 8 from 64")
    parser.add_argument("--stages", action="store_true", help="also print passes 0 and 1")
    parser.add_argument("--width", type=int, help="solver accumulator width of the adaptive passes")
    parser.add_argument("--levels", type=int, nargs="+", help="levels in dB, a subset of 0 to 70 in steps of 10")
    args = parser.parse_args()
    if args.cells % 8 or args.cells < 64:
        parser.error("--cells must be a multiple of 8 and at least 64")
    if args.levels:
        LEVELS[:] = [level for level in LEVELS if level in args.levels]
    if args.width:
        acc_width = args.width
    print("cfloat mantissa %d bits, accumulator %d bits" % (numerics.CF_MANT, acc_width), file=sys.stderr)

    print("error run: %d scenes a level, %d cells a pulse" % (args.seeds, args.cells))
    rows = run(args.seeds, args.cells)
    pivots = sum(row[3] for row in rows if row[2] == "pivots")
    for stage in (["x0", "x1", "x2"] if args.stages else ["x2"]):
        print()
        print("worst error of %s in dB relative to each echo (noise: relative to a 0 dB echo)" % stage)
        print(table(rows, stage))
    print()
    print("zero pivots: %d in %d cells" % (pivots, sum(row[3] for row in rows if row[2] == "pivot cells")))
    for level in LEVELS:
        count = sum(row[3] for row in rows if row[0] == level and row[2] == "pivots")
        cells = sum(row[3] for row in rows if row[0] == level and row[2] == "pivot cells")
        print("%4d dB: %d zero pivots in %d of the %d cells of both adaptive passes" % (
            level, count, cells, 2 * args.seeds * args.cells))


if __name__ == "__main__":
    main()
