"""Radar scenes for the error run and the test vectors"""

import math

import numpy as np

TAPS = 8
WAVE_AMPLITUDE = 12000
NOISE_SIGMA = 1.0
NOISE_WORD = 0x00000002
FLOOR_WORD = 0x00D80001


def sample_word(value):
    real = int(max(-32768, min(32767, math.floor(value.real))))
    imag = int(max(-32768, min(32767, math.floor(value.imag))))
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def word_sample(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    return complex(real - 65536 if real & 0x8000 else real, imag - 65536 if imag & 0x8000 else imag)


def polyphase_wave(start_phase=0.0, amplitude=WAVE_AMPLITUDE):
    """Frank-like code of eight chips, as sample words."""
    chips = [amplitude * np.exp(1j * (math.pi * k * k / TAPS + start_phase)) for k in range(TAPS)]
    return [sample_word(chip) for chip in chips]


def random_wave(rng, amplitude=WAVE_AMPLITUDE):
    """Eight chips of random phase and magnitude."""
    chips = amplitude * rng.uniform(0.3, 1.0, TAPS) * np.exp(2j * math.pi * rng.uniform(0, 1, TAPS))
    return [sample_word(chip) for chip in chips]


def binary_wave(signs, amplitude=WAVE_AMPLITUDE):
    """Real binary phase code of eight chips, one sign a chip, as sample words."""
    return [sample_word(complex(amplitude * sign, 0)) for sign in signs]


def random_binary_wave(rng, amplitude=WAVE_AMPLITUDE):
    """Real binary phase code of eight random signs."""
    return binary_wave(rng.choice((-1, 1), TAPS), amplitude)


def random_real_wave(rng, amplitude=WAVE_AMPLITUDE):
    """Eight real chips of random sign and magnitude."""
    chips = amplitude * rng.uniform(0.3, 1.0, TAPS) * rng.choice((-1, 1), TAPS)
    return [sample_word(complex(chip, 0)) for chip in chips]


# The 7-chip Barker code with one more chip, and the same with its last three chips changed
BARKER8 = (1, 1, 1, -1, -1, 1, -1, 1)
BARKER8_ALT = (1, 1, 1, -1, -1, -1, 1, -1)


def config_words(wave, noise=NOISE_WORD, floor=FLOOR_WORD):
    return list(wave) + [noise, floor]


def noise_power():
    return 2 * NOISE_SIGMA ** 2


def echo_amplitude(level_db, wave):
    """Amplitude of an echo whose samples are level_db above the noise."""
    chip_power = np.mean(np.abs([word_sample(word) for word in wave]) ** 2)
    return math.sqrt(noise_power() * 10 ** (level_db / 10) / chip_power)


def storm_core(amplitude, cells, start, width, peak_db, wave, rng):
    """A Hann-tapered storm core of random phase, peak_db at its centre."""
    taper = np.hanning(width + 2)[1:-1]
    phase = np.exp(2j * math.pi * rng.uniform(0, 1, width))
    amplitude[start:start + width] += echo_amplitude(peak_db, wave) * taper * phase


def point_echo(amplitude, cell, level_db, wave, rng):
    amplitude[cell] += echo_amplitude(level_db, wave) * np.exp(2j * math.pi * rng.uniform(0, 1))


def light_rain(amplitude, start, width, level_db, wave, rng):
    """Rayleigh scatter at level_db."""
    scatter = (rng.normal(0, 1, width) + 1j * rng.normal(0, 1, width)) / math.sqrt(2)
    amplitude[start:start + width] += echo_amplitude(level_db, wave) * scatter


def received(amplitude, wave, rng, noise=True):
    """Samples y = a * s plus noise, truncated to 16 bits, as sample words."""
    s = np.array([word_sample(word) for word in wave])
    cells = len(amplitude)
    y = np.convolve(amplitude, s)[:cells]
    if noise:
        y = y + NOISE_SIGMA * (rng.normal(0, 1, cells) + 1j * rng.normal(0, 1, cells))
    return [sample_word(value) for value in y]


def beats_of(words):
    """Sample words to 256-bit beats, cell 8b+k in bits 32k+31:32k."""
    beats = []
    for start in range(0, len(words), 8):
        beat = 0
        for index, word in enumerate(words[start:start + 8]):
            beat |= word << (32 * index)
        beats.append(beat)
    return beats


def samples_of(beats):
    return np.array([word_sample((beat >> (32 * index)) & 0xFFFFFFFF) for beat in beats for index in range(8)])
