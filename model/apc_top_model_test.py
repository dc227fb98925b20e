"""Top model checks"""

import sys

import numpy as np

import apc_scenes as scenes
from apc_lane_model import lane_pulse
from apc_top_model import ACTIVE_BASE, CFG_BASE, REG_COMMIT, REG_ERROR, REG_STATUS, Top

failures = 0


def check(name, passed):
    global failures
    print(("PASS " if passed else "FAIL ") + name)
    if not passed:
        failures += 1
    return passed


class TearingTop(Top):
    """Takes the committed set at the last beat of a pulse, for the negative check only."""

    def beam_beat(self, beam, data, last):
        if last and self.pending[beam]:
            self.beam_set[beam] = list(self.committed)
            self.pending[beam] = False
            if self.open_pulse[beam] is not None:
                self.open_pulse[beam]["config"] = list(self.committed)
        Top.beam_beat(self, beam, data, last)


def write_set(top, words):
    for index, word in enumerate(words):
        top.write(CFG_BASE + index, word)


def pulse(seed, beats):
    rng = np.random.default_rng(seed)
    wave = scenes.polyphase_wave(0.4)
    amplitude = np.zeros(8 * beats, complex)
    scenes.point_echo(amplitude, 3, 30, wave, rng)
    return scenes.beats_of(scenes.received(amplitude, wave, rng))


def expected(config, beats):
    results, zero_pivot = lane_pulse(config, beats)
    return [(result_exp, data, index == len(results) - 1) for index, (result_exp, data) in enumerate(results)]


def commit_in_flight(model):
    """A commit between the first and last beat of a pulse must not reach that pulse."""
    top = model()
    set_a = scenes.config_words(scenes.polyphase_wave(0.4))
    set_b = scenes.config_words(scenes.random_wave(np.random.default_rng(5)), noise=7)
    write_set(top, set_a)
    top.write(REG_COMMIT, 1)
    beats = pulse(1, 2)
    top.beam_beat(0, beats[0], False)
    write_set(top, set_b)
    top.write(REG_COMMIT, 1)
    top.beam_beat(0, beats[1], True)
    return top.results[0] == expected(set_a, beats)


# reset set before any commit
top = Top()
beats = pulse(2, 1)
top.beam_beat(3, beats[0], True)
check("a beam without a commit uses the reset set", top.results[3] == expected([0] * 8 + [1, 1], beats))

# commit, shadow and active sets
set_a = scenes.config_words(scenes.polyphase_wave(0.4))
set_b = scenes.config_words(scenes.random_wave(np.random.default_rng(3)), floor=0x00E00002)
write_set(top, set_a)
top.write(REG_COMMIT, 1)
check("a commit marks every beam", top.read(REG_STATUS) == 0xFF00)
write_set(top, set_b)
check("CFG reads the shadow set", [top.read(CFG_BASE + index) for index in range(10)] == set_b)
check("ACTIVE reads the committed set", [top.read(ACTIVE_BASE + index) for index in range(10)] == set_a)
top.beam_beat(0, beats[0], True)
check("the first pulse after a commit takes the committed set", top.results[0] == expected(set_a, beats))
check("that beam is no longer pending", top.read(REG_STATUS) == 0xFE00)

# pulse in flight, and the same check against a model that tears
check("a pulse in flight keeps its set", commit_in_flight(Top))
check("a model that takes the set at the last beat is caught", not commit_in_flight(TearingTop))

# beats of two beams mixed on the link
top = Top()
write_set(top, set_a)
top.write(REG_COMMIT, 1)
first = pulse(4, 3)
second = pulse(5, 2)
for beam, data, last in [(1, first[0], False), (6, second[0], False), (1, first[1], False),
                         (6, second[1], True), (1, first[2], True)]:
    top.beam_beat(beam, data, last)
check("beats of one beam keep their order", top.results[1] == expected(set_a, first))
check("mixed beams are steered by beam_id", top.results[6] == expected(set_a, second))

# 128 beats end a pulse without beam_last
top = Top()
long_pulse = [0] * 129
for data in long_pulse:
    top.beam_beat(2, data, False)
check("the 128th beat ends a pulse", len(top.results[2]) == 128 and top.results[2][-1][2])
check("the 129th beat opens the next pulse", top.open_pulse[2] is not None and top.read(REG_STATUS) & 0x04)

# zero pivot sets ERROR, and a write of 1 clears it
# The echo of the pivot case, 85.5 dB above the noise, still meets a pivot at or below zero with 28-bit entries.
top = Top()
rng = np.random.default_rng(111)
wave = scenes.polyphase_wave(1.5)
amplitude = np.zeros(16, complex)
scenes.point_echo(amplitude, 6, 85.5, wave, rng)
write_set(top, scenes.config_words(wave))
top.write(REG_COMMIT, 1)
pivot_beats = scenes.beats_of(scenes.received(amplitude, wave, rng))
for index, data in enumerate(pivot_beats):
    top.beam_beat(5, data, index == len(pivot_beats) - 1)
check("a zero pivot sets its lane's ERROR bit", top.read(REG_ERROR) == 0x20)
top.write(REG_ERROR, 0x20)
check("writing 1 clears it", top.read(REG_ERROR) == 0)

print("%d failures" % failures)
sys.exit(1 if failures else 0)
