#!/usr/bin/env python3
"""Zero pivots of the error run by cause"""

import argparse
import math
import sys
from fractions import Fraction

import numpy as np

import error_run
import apc_covariance_model as covariance
import apc_lane_model as lane
import apc_numerics as numerics
import apc_scenes as scenes
import apc_solver_model as solver
from apc_numerics import CF_MAG, cf_normalize, cf_value

TAPS = 8


def term_value(real, imag, exponent):
    scale = Fraction(2) ** exponent
    return complex(float(real * scale), float(imag * scale))


def aligned_value(terms):
    """The builder's sum of one entry before normalization."""
    live = [term for term in terms if term[0] or term[1]]
    if not live:
        return 0j
    top = max(exponent for real, imag, exponent in live)
    total_real = sum(real >> (top - exponent) for real, imag, exponent in live)
    total_imag = sum(imag >> (top - exponent) for real, imag, exponent in live)
    return term_value(total_real, total_imag, top)


def exact_value(terms):
    scale = {exponent: Fraction(2) ** exponent for real, imag, exponent in terms}
    real = sum(real * scale[exponent] for real, imag, exponent in terms)
    imag = sum(imag * scale[exponent] for real, imag, exponent in terms)
    return complex(float(real), float(imag))


def hermitian(upper):
    full = np.array(upper, complex)
    for row in range(TAPS):
        for col in range(row):
            full[row, col] = np.conj(full[col, row])
    return full


def shifted(copy, column):
    """The builder's copy after one column, as shift_in does it."""
    result = [[0j] * TAPS for row in range(TAPS)]
    for row in range(TAPS - 1):
        for col in range(row, TAPS - 1):
            result[row][col] = copy[row + 1][col + 1]
    for row in range(TAPS):
        result[row][TAPS - 1] = column[row]
    return result


def smallest(matrix):
    return float(np.linalg.eigvalsh(matrix)[0])


def probe_pass(config, samples, powers, cells, record):
    """One adaptive pass with the exact, the summed and the rounded copy side by side."""
    sigma = covariance.init_noise(config.noise)
    sigma2 = cf_value(sigma).real
    products = covariance.wave_products(config.wave)
    exact = [[sigma2 if row == col else 0j for col in range(TAPS)] for row in range(TAPS)]
    summed = [row[:] for row in exact]
    rounded = covariance.initial_matrix(sigma)

    for cell in range(-(TAPS - 1), cells):
        window = [covariance.rho_at(powers, cell + tap) for tap in range(TAPS)]
        terms = [covariance.column_terms(row, window, products, sigma) for row in range(TAPS)]
        exact = shifted(exact, [exact_value(entry) for entry in terms])
        summed = shifted(summed, [aligned_value(entry) for entry in terms])
        rounded = covariance.shift_in(rounded, [covariance.sum_terms(entry) for entry in terms])
        if cell < 0:
            continue

        # solve the cell as the lane does
        cell_matrix = solver.handoff(lane.lower_entries(rounded), sigma)
        detail = solver.solve_cell_detail(cell_matrix, window[0], config.wave, lane.window(samples, cell))
        if not detail["zero_pivots"]:
            continue

        # compare the three copies in the builder's scale
        offset = cell_matrix[1]
        rounded_values = [[cf_value(entry) for entry in row] for row in rounded]
        largest = max(abs(rounded_values[j][j]) for j in range(TAPS))
        trials = {}
        for name, width, numerator in (("wide", solver.ACC_WIDTH + 16, None),
                                       ("recip", solver.ACC_WIDTH, solver.RECIP_NUMERATOR_BITS + 8)):
            saved = solver.RECIP_NUMERATOR_BITS
            if numerator:
                solver.RECIP_NUMERATOR_BITS = numerator
            trial = solver.solve_cell_detail(cell_matrix, window[0], config.wave, lane.window(samples, cell), width)
            solver.RECIP_NUMERATOR_BITS = saved
            trials[name] = trial["zero_pivots"]
        record.append({
            "cell": cell,
            "pivots": detail["zero_pivots"],
            "exact": smallest(hermitian(exact)) / sigma2,
            "summed": smallest(hermitian(summed)) / sigma2,
            "rounded": smallest(hermitian(rounded_values)) / sigma2,
            "lsb": 2.0 ** offset / sigma2,
            "range": 10 * math.log10(largest / sigma2),
            "wide": trials["wide"],
            "recip": trials["recip"],
        })


def probe(levels, seeds, cells):
    record = []
    for level in levels:
        for seed in range(seeds):
            wave, amplitude, echoes = error_run.scene(level, seed, cells)
            rng = np.random.default_rng(7 + 1000 * level + seed)
            beats = scenes.beats_of(scenes.received(amplitude, wave, rng))
            config = lane.Config(scenes.config_words(wave))
            detail = lane.run_pulse(config, beats)
            start = len(record)
            for rows in (detail["rows0"], detail["rows1"]):
                probe_pass(config, detail["samples"], lane.row_powers(rows), cells, record)
            for entry in record[start:]:
                entry["level"] = level

            # the copies must meet the lane's own pivots
            pivots = sum(entry["pivots"] for entry in record[start:])
            if pivots != detail["zero_pivots"]:
                sys.exit("level %d dB, scene %d: %d zero pivots here, %d in the lane" % (
                    level, seed, pivots, detail["zero_pivots"]))
            print("level %d dB, scene %d: %d zero pivots in %d cells" % (level, seed, pivots, len(record) - start),
                  file=sys.stderr, flush=True)
    return record


def report_causes(record, levels):
    print("cells with a zero pivot, by the smallest eigenvalue of each copy (in units of sigma^2)")
    header = "%-6s %6s %9s %9s %11s %11s %11s %9s %9s" % (
        "level", "cells", "exact<=0", "summed<=0", "rounded<=0", "rounded min", "LSB/sigma2", "wide acc", "long rcp")
    print(header)
    print("-" * len(header))
    for level in levels:
        rows = [entry for entry in record if entry["level"] == level]
        if not rows:
            print("%4d dB %6d" % (level, 0))
            continue
        print("%4d dB %6d %9d %9d %11d %11.2f %11.2f %9d %9d" % (
            level, len(rows),
            sum(entry["exact"] <= 0 for entry in rows),
            sum(entry["summed"] <= 0 for entry in rows),
            sum(entry["rounded"] <= 0 for entry in rows),
            min(entry["rounded"] for entry in rows),
            max(entry["lsb"] for entry in rows),
            sum(entry["wide"] > 0 for entry in rows),
            sum(entry["recip"] > 0 for entry in rows)))
    positive = [entry for entry in record if entry["rounded"] > 0]
    print("cells whose rounded copy is positive definite but whose pivot fails: %d" % len(positive))
    for entry in positive:
        print("  %d dB cell %d: rounded min %.3f sigma^2, range %.1f dB, wide acc %d, long reciprocal %d" % (
            entry["level"], entry["cell"], entry["rounded"], entry["range"], entry["wide"], entry["recip"]))


# Remedies


def nearest_normalize(real, imag, exponent):
    """cf_normalize with rounding to nearest, ties up, for the builder's entries."""
    length = max(numerics.bitlen(real), numerics.bitlen(imag))
    shift = length - CF_MAG
    if shift > 0:
        half = 1 << (shift - 1)
        real = (real + half) >> shift
        imag = (imag + half) >> shift
        return cf_normalize(real, imag, exponent + shift)
    return cf_normalize(real, imag, exponent)


def loaded_handoff(load):
    """The store's hand-off, then load units of 2^0 (an LSB of the largest entry) on every diagonal entry."""
    def handoff(entries, noise):
        normalized, offset, noise = solver.handoff(entries, noise)
        for j in range(TAPS):
            index = solver.entry_index(j, j)
            mantissa, _, exponent = normalized[index]
            if mantissa == 0:
                normalized[index] = cf_normalize(load, 0, 0)
            else:
                normalized[index] = cf_normalize(mantissa + (load << -exponent), 0, exponent)
        return (normalized, offset, noise)
    return handoff


def run_remedy(name, levels, seeds, cells):
    saved = (covariance.cf_normalize, solver.cf_normalize, lane.handoff, solver.RECIP_NUMERATOR_BITS,
             error_run.acc_width)
    for part in name.split("+"):
        if part == "nearest":
            covariance.cf_normalize = nearest_normalize
        elif part == "nearest-all":
            covariance.cf_normalize = nearest_normalize
            solver.cf_normalize = nearest_normalize
        elif part.startswith("load"):
            lane.handoff = loaded_handoff(int(part[4:]))
        elif part == "wide":
            error_run.acc_width = solver.ACC_WIDTH + 16
            solver.RECIP_NUMERATOR_BITS += 8
        elif part != "none":
            sys.exit("unknown remedy %s" % part)

    error_run.LEVELS[:] = levels
    del error_run.pivot_cells[:]
    rows = error_run.run(seeds, cells)
    (covariance.cf_normalize, solver.cf_normalize, lane.handoff, solver.RECIP_NUMERATOR_BITS,
     error_run.acc_width) = saved

    print()
    print("remedy %s: worst error of x2 in dB, zero pivots and the cells that meet them" % name)
    print(error_run.table(rows, "x2"))
    for level in levels:
        count = sum(row[3] for row in rows if row[0] == level and row[2] == "pivots")
        cells_hit = sum(row[3] for row in rows if row[0] == level and row[2] == "pivot cells")
        print("%4d dB: %d zero pivots in %d of %d cells" % (level, count, cells_hit, 2 * seeds * cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=2, help="scenes at each level")
    parser.add_argument("--cells", type=int, default=128, help="cells a pulse, a multiple of 8 from 64")
    parser.add_argument("--levels", type=int, nargs="+", default=[60, 70], help="levels in dB")
    parser.add_argument("--remedies", nargs="*", default=["none", "wide", "nearest", "load4", "load16"],
                        help="error runs with a changed model: none, wide, nearest, nearest-all or loadN, joined by +")
    args = parser.parse_args()

    print("pivot probe: cfloat mantissa %d bits, accumulator %d bits, %d scenes a level, %d cells" % (
        numerics.CF_MANT, solver.ACC_WIDTH, args.seeds, args.cells))
    report_causes(probe(args.levels, args.seeds, args.cells), args.levels)

    # run every remedy over the same scenes
    for name in args.remedies:
        print("remedy %s" % name, file=sys.stderr, flush=True)
        run_remedy(name, args.levels, args.seeds, args.cells)


if __name__ == "__main__":
    main()
