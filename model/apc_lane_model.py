"""Lane model"""

from apc_covariance_model import init_noise, initial_matrix, pass_columns, shift_in
from apc_numerics import CF_ZERO, sample_unpack
from apc_power_model import decode_row, pack_beat, power_rows
from apc_solver_model import entry_index, handoff, matched_filter, solve_cell_detail, wave_reciprocal

TAPS = 8
BEAT_CELLS = 8
MAX_BEATS = 128
CONFIG_WORDS = 10


class Config:
    """A configuration set, CFG0 to CFG9."""

    def __init__(self, words):
        if len(words) != CONFIG_WORDS:
            raise ValueError("a configuration set has 10 words, not %d" % len(words))
        self.words = [word & 0xFFFFFFFF for word in words]
        self.wave = [sample_unpack(word) for word in self.words[:TAPS]]
        self.noise = self.words[8]
        self.floor = self.words[9]


RESET_CONFIG = [0] * TAPS + [1, 1]


def buffer_rows(beats):
    """Bank rows of a pulse as (even SRAM word, odd SRAM word): beat b fills rows 2b and 2b+1."""
    rows = []
    for beat in beats:
        for half in range(2):
            words = [(beat >> (32 * (4 * half + index))) & 0xFFFFFFFF for index in range(4)]
            rows.append((words[0] | (words[1] << 32), words[2] | (words[3] << 32)))
    return rows


def pulse_samples(beats):
    """The pulse's samples, read back from its bank rows."""
    if not 1 <= len(beats) <= MAX_BEATS:
        raise ValueError("a pulse has 1 to 128 beats, not %d" % len(beats))
    samples = []
    for even, odd in buffer_rows(beats):
        for word in (even, even >> 32, odd, odd >> 32):
            samples.append(sample_unpack(word))
    return samples


def window(samples, cell):
    """y(l) to y(l+7), zero at or beyond N."""
    return [samples[cell + tap] if cell + tap < len(samples) else (0, 0) for tap in range(TAPS)]


def row_powers(rows):
    """The decoded pfloat of every cell, as the next pass reads them."""
    powers = []
    for word in rows:
        powers.extend(decode_row(word))
    return powers


def conjugate(entry):
    # keep Q = 2^CF_MAG from the conjugate of -2^CF_MAG unnormalized, as the store does
    real, imag, exponent = entry
    return (real, -imag, exponent)


def lower_entries(matrix):
    """The builder's copy (upper triangle) as the 36 lower-triangle entries the solver takes."""
    entries = [CF_ZERO] * (TAPS * (TAPS + 1) // 2)
    for row in range(TAPS):
        for col in range(row + 1):
            entries[entry_index(row, col)] = conjugate(matrix[col][row]) if row != col else matrix[row][row]
    return entries


def adaptive_pass(config, samples, powers):
    """One adaptive pass over the powers of the pass before."""
    sigma = init_noise(config.noise)
    matrix = initial_matrix(sigma)
    results = []
    zero_pivots = 0
    for cell, rho, column in pass_columns(powers, config.wave, config.noise):
        matrix = shift_in(matrix, column)
        if cell < 0:
            continue
        cell_matrix = handoff(lower_entries(matrix), sigma)
        detail = solve_cell_detail(cell_matrix, rho, config.wave, window(samples, cell))
        results.append(detail["x"])
        zero_pivots += detail["zero_pivots"]
    return results, zero_pivots


def run_pulse(config, beats):
    """Every pass of one pulse, for the error run and the vectors."""
    if not isinstance(config, Config):
        config = Config(config)
    samples = pulse_samples(beats)
    cells = len(samples)

    # pass 0: unit-gain matched filter
    recip = wave_reciprocal(config.wave)
    x0 = [matched_filter(config.wave, window(samples, cell), recip=recip) for cell in range(cells)]
    rows0 = power_rows(x0, config.floor)

    # pass 1 reads P0 and writes P1
    x1, pivots1 = adaptive_pass(config, samples, row_powers(rows0))
    rows1 = power_rows(x1, config.floor)

    # pass 2 reads P1 and gives the results
    x2, pivots2 = adaptive_pass(config, samples, row_powers(rows1))
    beats_out = [pack_beat(x2[start:start + BEAT_CELLS]) for start in range(0, cells, BEAT_CELLS)]

    return {
        "samples": samples, "x0": x0, "rows0": rows0, "x1": x1, "rows1": rows1, "x2": x2,
        "zero_pivots": pivots1 + pivots2, "beats": beats_out,
    }


def lane_pulse(config, beats):
    """Result beats (result_exp, result_data) of one pulse, and whether a zero pivot was seen."""
    detail = run_pulse(config, beats)
    return detail["beats"], detail["zero_pivots"] > 0
