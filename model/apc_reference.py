"""Double-precision RMMSE reference"""

import numpy as np

TAPS = 8


def word_value(word):
    """A NOISE or FLOOR word as a double: unsigned mantissa 15:0, signed exponent 23:16."""
    exponent = (word >> 16) & 0xFF
    exponent -= 256 if exponent & 0x80 else 0
    return (word & 0xFFFF) * 2.0 ** exponent


def windows(samples):
    """Row l holds y(l) to y(l+7), zero beyond the pulse."""
    cells = len(samples)
    padded = np.concatenate([samples, np.zeros(TAPS, complex)])
    return np.array([padded[cell:cell + TAPS] for cell in range(cells)])


def shifted_waves(wave):
    """s_n for n = -7..7: the waveform moved down by n, zero filled."""
    shifted = {}
    for n in range(-TAPS + 1, TAPS):
        vector = np.zeros(TAPS, complex)
        for index in range(TAPS):
            if 0 <= index - n < TAPS:
                vector[index] = wave[index - n]
        shifted[n] = vector
    return shifted


def matched_filter(wave, samples):
    """Unit-gain matched filter: s^H y(l) / (s^H s), zero for an all-zero waveform."""
    energy = np.vdot(wave, wave).real
    if energy == 0:
        return np.zeros(len(samples), complex)
    return windows(samples) @ wave.conj() / energy


def adaptive_pass(wave, samples, rho, sigma2):
    cells = len(samples)
    rows = windows(samples)
    shifted = shifted_waves(wave)
    outers = {n: np.outer(vector, vector.conj()) for n, vector in shifted.items()}
    results = np.zeros(cells, complex)
    for cell in range(cells):
        matrix = sigma2 * np.eye(TAPS, dtype=complex)
        for n in range(-TAPS + 1, TAPS):
            if 0 <= cell + n < cells:
                matrix += rho[cell + n] * outers[n]
        weights = rho[cell] * np.linalg.solve(matrix, wave)
        results[cell] = np.vdot(weights, rows[cell])
    return results


def rmmse(wave, samples, sigma2, floor):
    """Matched filter, then two adaptive passes. Returns x0, x1 and x2."""
    wave = np.asarray(wave, complex)
    samples = np.asarray(samples, complex)
    x0 = matched_filter(wave, samples)
    x1 = adaptive_pass(wave, samples, np.maximum(np.abs(x0) ** 2, floor), sigma2)
    x2 = adaptive_pass(wave, samples, np.maximum(np.abs(x1) ** 2, floor), sigma2)
    return x0, x1, x2
