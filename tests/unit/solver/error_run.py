#!/usr/bin/env python3
"""Solver error run against double precision"""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import apc_numerics as numerics
import apc_solver_model as solver

SIZE = 8
WAVE_AMPLITUDE = 12000
NOISE_AMPLITUDE = 3.0


def cf_from_float(value):
    """Truncate a complex double to a cfloat."""
    if value == 0:
        return numerics.CF_ZERO
    scale = max(abs(value.real), abs(value.imag))
    exponent = math.frexp(scale)[1] - numerics.CF_MAG - 4
    real = math.floor(value.real * 2.0 ** -exponent)
    imag = math.floor(value.imag * 2.0 ** -exponent)
    return numerics.cf_normalize(real, imag, exponent)


def pf_from_float(value):
    exponent = math.frexp(value)[1] - numerics.PF_MANT - 4
    return numerics.pf_normalize(math.floor(value * 2.0 ** -exponent), exponent)


def make_wave(rng):
    # polyphase code with unit-magnitude chips
    k = np.arange(SIZE)
    phase = np.pi * k * k / SIZE + rng.uniform(0, 2 * np.pi)
    chips = WAVE_AMPLITUDE * np.exp(1j * phase)
    return [(int(math.floor(c.real)), int(math.floor(c.imag))) for c in chips]


def make_profile(rng, cells, level_db):
    """Echo amplitudes: noise-level scatter, two point echoes and a storm core at level_db."""
    wave_power = SIZE * WAVE_AMPLITUDE ** 2
    noise_power = 2 * NOISE_AMPLITUDE ** 2
    unit = math.sqrt(noise_power / WAVE_AMPLITUDE ** 2)
    amplitude = np.zeros(cells, complex)
    peak = unit * 10 ** (level_db / 20)
    amplitude[cells // 5] = peak
    amplitude[cells // 5 + 11] = peak * 10 ** (-25 / 20)
    core = np.arange(cells // 2, cells // 2 + 24)
    taper = np.hanning(len(core) + 2)[1:-1]
    amplitude[core] = peak * taper * np.exp(1j * rng.uniform(0, 2 * np.pi, len(core)))
    phase = np.exp(1j * rng.uniform(0, 2 * np.pi, cells))
    return amplitude * phase, noise_power, unit


def make_samples(rng, wave, amplitude, noise_power):
    cells = len(amplitude)
    s = np.array([complex(*w) for w in wave])
    y = np.convolve(amplitude, s)[:cells]
    y += rng.normal(0, math.sqrt(noise_power / 2), cells) + 1j * rng.normal(0, math.sqrt(noise_power / 2), cells)
    y = np.clip(np.floor(y.real), -32768, 32767) + 1j * np.clip(np.floor(y.imag), -32768, 32767)
    return y


def builder_matrix(s, rho_values, cell, noise):
    cells = len(rho_values)
    matrix = np.eye(SIZE, dtype=complex) * noise
    for n in range(-SIZE + 1, SIZE):
        m = cell + n
        if m < 0 or m >= cells:
            continue
        shifted = np.zeros(SIZE, complex)
        for i in range(SIZE):
            if 0 <= i - n < SIZE:
                shifted[i] = s[i - n]
        matrix += rho_values[m] * np.outer(shifted, shifted.conj())
    return matrix


def run(widths, seeds, cells, levels):
    results = {width: [] for width in widths}
    quantized_results = []
    for level in levels:
        for seed in range(seeds):
            rng = np.random.default_rng(1000 * level + seed)
            wave = make_wave(rng)
            s = np.array([complex(*w) for w in wave])
            amplitude, noise_power, unit = make_profile(rng, cells, level)
            y = make_samples(rng, wave, amplitude, noise_power)
            floor_power = noise_power / WAVE_AMPLITUDE ** 2 / SIZE
            rho_float = np.abs(amplitude) ** 2 + floor_power
            rho = [pf_from_float(r) for r in rho_float]
            rho_value = np.array([numerics.pf_value(r) for r in rho])
            noise = cf_from_float(complex(noise_power, 0))
            noise_value = numerics.cf_value(noise).real
            for cell in range(cells):
                exact = builder_matrix(s, rho_value, cell, noise_value)
                # the builder delivers the upper triangle, column by column
                builder = [cf_from_float(exact[j, i]) for i in range(SIZE) for j in range(i + 1)]
                quantized = np.zeros((SIZE, SIZE), complex)
                for i in range(SIZE):
                    for j in range(i + 1):
                        value = numerics.cf_value(builder[solver.entry_index(i, j)])
                        quantized[j, i] = value
                        quantized[i, j] = value.conjugate()
                window = np.array([y[cell + k] if cell + k < cells else 0 for k in range(SIZE)])
                samples = [(int(v.real), int(v.imag)) for v in window]
                reference = rho_value[cell] * (s.conj() @ np.linalg.solve(quantized, window))
                exact_reference = rho_value[cell] * (s.conj() @ np.linalg.solve(exact, window))
                definite = np.linalg.eigvalsh(quantized)[0] > 0
                scale = max(abs(reference), unit)
                exact_scale = max(abs(exact_reference), unit)
                matrix = solver.store_handoff(builder, noise)
                for width in widths:
                    detail = solver.solve_cell_detail(matrix, rho[cell], wave, samples, width)
                    value = numerics.cf_value(detail["x"])
                    results[width].append((level, abs(value - reference) / scale, detail["zero_pivots"], definite))
                quantized_results.append((level, abs(reference - exact_reference) / exact_scale, 0, definite))
    return results, quantized_results


def summary(rows):
    errors = np.array([row[1] for row in rows])
    return np.median(errors), np.quantile(errors, 0.99), errors.max()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--widths", default="50,54,58,62")
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--cells", type=int, default=96)
    args = parser.parse_args()
    widths = [int(w) for w in args.widths.split(",")]
    levels = list(range(0, 71, 10))
    print(f"error run: widths {widths}, {args.seeds} profiles a level, {args.cells} cells a profile")
    results, quantized = run(widths, args.seeds, args.cells, levels)
    for level in levels:
        line = f"{level:3d} dB"
        for width in widths:
            rows = [row for row in results[width] if row[0] == level and row[3]]
            median, p99, worst = summary(rows)
            pivots = sum(row[2] for row in rows)
            line += f" | W{width}: {median:.1e} {p99:.1e} {worst:.1e} zp {pivots}"
        rows = [row for row in quantized if row[0] == level]
        median, p99, worst = summary(rows)
        indefinite = sum(1 for row in rows if not row[3])
        line += f" | entries: {median:.1e} {p99:.1e} {worst:.1e} indefinite {indefinite}/{len(rows)}"
        print(line, flush=True)


if __name__ == "__main__":
    main()
