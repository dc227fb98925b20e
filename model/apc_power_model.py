"""Power rows and result beats"""

from apc_numerics import (CF_MAG, CF_MANT, CF_ZERO, PF_EXP_MIN, PF_MANT, PF_ZERO,
                          bitlen, pf_normalize, sign_extend)

# the power unit squares the upper 12 bits of each mantissa
POWER_KEEP_BITS = 12
POWER_TRUNC = CF_MANT - POWER_KEEP_BITS
ROW_EXP_MIN = -128
ROW_EXP_MAX = 127
ROW_SHIFT_MAX = 15
ROW_MANT_MAX = (1 << PF_MANT) - 1

RESULT_BITS = 16
RESULT_BIAS = 32
RESULT_EXP_MAX = 63
RESULT_HEADROOM = CF_MAG - (RESULT_BITS - 1)


def power_of(entry):
    """|x|^2 of a cfloat as a pfloat, from mantissas cut to their upper 12 bits."""
    real, imag, exponent = entry
    real >>= POWER_TRUNC
    imag >>= POWER_TRUNC
    return pf_normalize(real * real + imag * imag, 2 * (exponent + POWER_TRUNC))


def floor_of(word):
    """The FLOOR word as a pfloat."""
    return pf_normalize(word & 0xFFFF, sign_extend(word >> 16, 8))


def pf_max(first, second):
    # normalized pfloats order by exponent, then mantissa
    return first if (first[1], first[0]) >= (second[1], second[0]) else second


def floored_power(entry, floor):
    return pf_max(power_of(entry), floor)


def ceil_scaled(mantissa, shift):
    """ceil(mantissa * 2^shift) for an integer shift of either sign."""
    if shift >= 0:
        return mantissa << shift
    quotient = mantissa >> -shift
    return quotient + (1 if quotient << -shift != mantissa else 0)


def row_exponent(powers):
    largest = max(exponent for mantissa, exponent in powers)
    return min(max(largest, ROW_EXP_MIN), ROW_EXP_MAX)


def encode_row(powers, floor):
    """Four floored pfloats to a 64-bit power row."""
    row_exp = row_exponent(powers)

    # smallest mantissa at the largest shift that is not below the floor
    floor_mant, floor_exp = floor
    floor_code = ceil_scaled(floor_mant, floor_exp - row_exp + ROW_SHIFT_MAX)
    floor_code = min(floor_code, ROW_MANT_MAX)

    word = (row_exp & 0xFF) << 56
    for index, (mantissa, exponent) in enumerate(powers):
        distance = row_exp - exponent
        if distance < 0:
            shift, code = 0, ROW_MANT_MAX
        elif distance <= ROW_SHIFT_MAX:
            shift, code = distance, mantissa
        else:
            below = distance - ROW_SHIFT_MAX
            shift = ROW_SHIFT_MAX
            code = mantissa >> below if below < PF_MANT else 0
            code = max(code, floor_code)
        word |= ((shift << 10) | code) << (14 * index)
    return word


def decode_row(word):
    """A power row to the four pfloats the covariance builder reads."""
    row_exp = sign_extend(word >> 56, 8)
    cells = []
    for index in range(4):
        field = (word >> (14 * index)) & 0x3FFF
        shift = field >> 10
        code = field & 0x3FF
        cells.append(pf_normalize(code, row_exp - shift))
    return cells


def power_rows(results, floor_word):
    """Results of one pass, in cell order, to the list of power rows."""
    floor = floor_of(floor_word)
    powers = [floored_power(entry, floor) for entry in results]
    return [encode_row(powers[start:start + 4], floor)
            for start in range(0, len(powers), 4)]


def result_exponent(entries):
    largest = max(exponent for real, imag, exponent in entries)
    return min(max(largest + RESULT_HEADROOM, -RESULT_BIAS),
               RESULT_EXP_MAX - RESULT_BIAS)


def to_result(value, shift):
    """A cfloat mantissa scaled by 2^-shift to 16 bits, saturating."""
    top = (1 << (RESULT_BITS - 1)) - 1
    if value != 0 and bitlen(value) > RESULT_BITS - 1 + shift:
        return top if value > 0 else -top - 1
    return value >> shift if shift >= 0 else value << -shift


def pack_beat(entries):
    """Eight cfloat results to (result_exp, result_data)."""
    common = result_exponent(entries)
    data = 0
    for index, (real, imag, exponent) in enumerate(entries):
        shift = common - exponent
        word = ((to_result(imag, shift) & 0xFFFF) << 16) | (to_result(real, shift) & 0xFFFF)
        data |= word << (32 * index)
    return (common + RESULT_BIAS, data)


def unpack_beat(result_exp, data):
    """A result beat to eight complex values."""
    scale = 2.0 ** (result_exp - RESULT_BIAS)
    values = []
    for index in range(8):
        word = data >> (32 * index)
        values.append(complex(sign_extend(word, 16), sign_extend(word >> 16, 16)) * scale)
    return values


def row_value(power):
    mantissa, exponent = power
    return 0.0 if exponent == PF_EXP_MIN else mantissa * 2.0 ** exponent

