"""Lane model checks"""

import math
import sys

import numpy as np

import apc_lane_model as lane
import apc_reference as reference
import apc_scenes as scenes
from apc_numerics import CF_ZERO, cf_normalize, cf_value, sample_unpack
from apc_power_model import power_rows, row_value

failures = 0


def check(name, passed, detail=""):
    global failures
    print(("PASS " if passed else "FAIL ") + name + (" " + detail if detail else ""))
    if not passed:
        failures += 1


def cf_from(value):
    """A complex double truncated to a cfloat."""
    if value == 0:
        return CF_ZERO
    exponent = math.frexp(max(abs(value.real), abs(value.imag)))[1] - 23
    return cf_normalize(math.floor(value.real * 2.0 ** -exponent), math.floor(value.imag * 2.0 ** -exponent), exponent)


def pass_error(lower_entries):
    """Worst error in dB of one adaptive pass against double precision on the same decoded powers."""
    rng = np.random.default_rng(21)
    wave = scenes.polyphase_wave(0.9)
    amplitude = np.zeros(64, complex)
    scenes.point_echo(amplitude, 20, 20, wave, rng)
    scenes.storm_core(amplitude, 64, 36, 10, 30, wave, rng)
    beats = scenes.beats_of(scenes.received(amplitude, wave, rng))
    config = lane.Config(scenes.config_words(wave))
    s = np.array([scenes.word_sample(word) for word in wave])
    y = scenes.samples_of(beats)

    # powers on the scale of the echo power, as rows
    x0, x1, x2 = reference.rmmse(s, y, 2.0, reference.word_value(config.floor))
    powers = lane.row_powers(power_rows([cf_from(value) for value in x1], config.floor))
    rho = np.array([row_value(power) for power in powers])

    saved = lane.lower_entries
    lane.lower_entries = lower_entries
    try:
        model, pivots = lane.adaptive_pass(config, lane.pulse_samples(beats), powers)
    finally:
        lane.lower_entries = saved
    truth = reference.adaptive_pass(s, y, rho, 2.0)
    echoes = np.flatnonzero(amplitude)
    errors = [abs(cf_value(model[cell]) - truth[cell]) / abs(truth[cell]) for cell in echoes]
    return 20 * math.log10(max(errors))


conjugated = lane.lower_entries


def unconjugated(matrix):
    entries = conjugated(matrix)
    return [(real, -imag, exponent) for real, imag, exponent in entries]


# bank rows as the ingress writes them
beat = sum(((index + 1) | ((0x100 + index) << 16)) << (32 * index) for index in range(8))
rows = lane.buffer_rows([beat])
check("beat 0 fills rows 0 and 1, four samples a row",
      rows == [(0x0101_0002_0100_0001, 0x0103_0004_0102_0003), (0x0105_0006_0104_0005, 0x0107_0008_0106_0007)])
check("samples read back in cell order",
      lane.pulse_samples([beat]) == [sample_unpack((index + 1) | ((0x100 + index) << 16)) for index in range(8)])

# all-zero pulse gives zero beats
beats, zero_pivot = lane.lane_pulse(scenes.config_words(scenes.polyphase_wave(0.0)), [0] * 4)
check("an all-zero pulse gives beats of zeros", beats == [(0, 0)] * 4 and not zero_pivot)

# one beat per eight cells, at every length
short = scenes.beats_of(scenes.received(np.zeros(24, complex), scenes.polyphase_wave(0.0), np.random.default_rng(1)))
beats, zero_pivot = lane.lane_pulse(scenes.config_words(scenes.polyphase_wave(0.0)), short)
check("a pulse of three beats gives three beats", len(beats) == 3)

# one adaptive pass against double precision, and the same without the conjugate
error = pass_error(lane.lower_entries)
check("adaptive pass follows the reference on the same powers", error < -50, "%.1f dB" % error)
error = pass_error(unconjugated)
check("an unconjugated lower triangle is caught", error > -20, "%.1f dB" % error)

print("%d failures" % failures)
sys.exit(1 if failures else 0)
