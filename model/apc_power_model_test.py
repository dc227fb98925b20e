"""Power row and result beat checks"""

import random
import sys

from apc_numerics import CF_MAG, CF_MANT, PF_ZERO, cf_normalize, cf_value, pf_normalize, pf_value
from apc_power_model import (POWER_TRUNC, decode_row, encode_row, floor_of, floored_power, pack_beat,
                             power_of, row_value, unpack_beat)

failures = 0


def check(name, passed, detail=""):
    global failures
    print(("PASS " if passed else "FAIL ") + name + (" " + detail if detail else ""))
    if not passed:
        failures += 1


def planned_row(powers, floor):
    """Four 14-bit mantissas under one exponent, for the negative check only."""
    largest = max(exponent + mantissa.bit_length() for mantissa, exponent in powers)
    base = largest - 14
    fields = [(mantissa << exponent >> base) if exponent >= base else mantissa >> (base - exponent)
              for mantissa, exponent in powers]
    return [pf_normalize(field, base) for field in fields]


def real_row(powers, floor):
    return decode_row(encode_row(powers, floor))


def step_survives(row_function, step_db):
    """A storm core and an echo step_db weaker in the next cell, both above the floor."""
    floor = floor_of(0x00F00001)
    worst = 0.0
    for core_mant in (512, 700, 1023):
        core = pf_normalize(core_mant, 40)
        echo = pf_normalize(int(pf_value(core) * 10 ** (-step_db / 10) * 2 ** 20), -20)
        decoded = row_function([floor, core, echo, floor], floor)
        ratio = row_value(decoded[2]) / pf_value(echo)
        worst = max(worst, abs(1 - ratio))
    return worst


# exact fields within 15 octaves
random.seed(1)
exact = True
for trial in range(2000):
    top = random.randint(-120, 120)
    powers = [pf_normalize(random.randint(512, 1023), top - random.randint(0, 15)) for cell in range(4)]
    floor = PF_ZERO
    decoded = real_row(powers, floor)
    exact &= all(row_value(d) == pf_value(p) for d, p in zip(decoded, powers) if p[1] >= max(q[1] for q in powers) - 15)
check("cells within 15 octaves of the row's largest are exact", exact)

# floor survives encoding, and an encoder without the floor code must fail
def floor_survives(row_function):
    random.seed(2)
    survives = True
    for trial in range(5000):
        floor = floor_of(random.randint(1, 0xFFFF) | ((random.randint(-60, 40) & 0xFF) << 16))
        entries = [cf_normalize(random.randint(-2 ** CF_MAG, 2 ** CF_MAG), random.randint(-2 ** CF_MAG, 2 ** CF_MAG),
                                random.randint(-60, 30)) for cell in range(4)]
        powers = [floored_power(entry, floor) for entry in entries]
        decoded = row_function(powers, floor)
        survives &= all(row_value(d) >= pf_value(floor) for d in decoded)
    return survives


def unfloored_row(powers, floor):
    return decode_row(encode_row(powers, PF_ZERO))


check("every decoded power is at or above the floor", floor_survives(real_row))
check("an encoder without the floor code is caught", not floor_survives(unfloored_row))

# zero floor keeps zero
zero_row = real_row([PF_ZERO, pf_normalize(1000, 3), PF_ZERO, PF_ZERO], PF_ZERO)
check("zero floor stores zero powers as zero", row_value(zero_row[0]) == 0.0 and row_value(zero_row[1]) == 8000.0)

# 50 dB step, and the planned format must fail it
error = step_survives(real_row, 50.0)
check("50 dB step between neighbouring cells", error < 0.01, "error %.4f" % error)
planned_error = step_survives(planned_row, 50.0)
check("50 dB step is erased by 14-bit mantissas under one exponent", planned_error > 0.5,
      "error %.4f" % planned_error)
error = step_survives(real_row, 70.0)
check("70 dB step keeps its order of magnitude", error < 0.5, "error %.4f" % error)

# power of a result
for entry, expected in [((1 << (CF_MAG - 1), 0, 0), 2.0 ** (2 * CF_MAG - 2)),
                        (((1 << CF_MAG) - 1, 0, -10), (2047 * 2.0 ** POWER_TRUNC) ** 2 * 2 ** -20),
                        ((0, 0, -128), 0.0), ((-(1 << CF_MAG), -(1 << CF_MAG), 5), 2 * (2.0 ** CF_MAG * 32) ** 2)]:
    got = pf_value(power_of(entry))
    check("power of %s" % (entry,), abs(got - expected) <= expected * 2 ** -9, "%g %g" % (got, expected))

# result beat
beat_ok = True
for trial in range(2000):
    # the largest exponent that packs without saturating, 21 at 26 bits and 19 at 28
    top = random.randint(-40, 47 - CF_MANT)
    entries = [cf_normalize(random.randint(-2 ** CF_MAG, 2 ** CF_MAG), random.randint(-2 ** CF_MAG, 2 ** CF_MAG),
                            top - random.randint(0, 12)) for cell in range(8)]
    result_exp, data = pack_beat(entries)
    values = unpack_beat(result_exp, data)
    scale = 2.0 ** (result_exp - 32)
    for entry, value in zip(entries, values):
        error = value - cf_value(entry)
        beat_ok &= -scale <= error.real <= 1e-30 and -scale <= error.imag <= 1e-30
check("beat values truncate by less than one LSB", beat_ok)

saturated = pack_beat([(2 ** 18, -2 ** 18, 40)] + [(0, 0, -128)] * 7)
check("exponent saturates at 63", saturated[0] == 63 and saturated[1] & 0xFFFFFFFF == 0x80007FFF,
      "%d %08x" % (saturated[0], saturated[1] & 0xFFFFFFFF))
zeros = pack_beat([(0, 0, -128)] * 8)
check("a beat of zeros", zeros == (0, 0))

print("%d failures" % failures)
sys.exit(1 if failures else 0)
