"""Entiat-APC number formats"""

import os

# APC_CF_MANT overrides the mantissa for error runs only. The RTL, the
# testbench and the committed cases are built for the default.
CF_MANT = int(os.environ.get("APC_CF_MANT", "28"))
CF_EXP_BITS = 8
if CF_MANT < 18 or 2 * CF_MANT + CF_EXP_BITS > 64:
    raise ValueError("no %d-bit mantissa: 18 bits is the least, and two mantissas and the exponent"
                     " must fit the 64-bit store word" % CF_MANT)
CF_EXP_MIN = -128
CF_EXP_MAX = 127
CF_MAG = CF_MANT - 1
CF_BITS = 2 * CF_MANT + CF_EXP_BITS
CF_DIGITS = (CF_BITS + 3) // 4

PF_MANT = 10
PF_EXP_MIN = -512
PF_EXP_MAX = 511

CF_ZERO = (0, 0, CF_EXP_MIN)
PF_ZERO = (0, PF_EXP_MIN)


def bitlen(value):
    """Magnitude bits of a two's complement value."""
    return value.bit_length() if value >= 0 else (~value).bit_length()


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def cf_normalize(real, imag, exponent):
    """Round (real + j imag) * 2^exponent to a normalized cfloat, truncating toward minus infinity."""
    length = max(bitlen(real), bitlen(imag))
    if length == 0:
        return CF_ZERO
    shift = length - CF_MAG
    if shift > 0:
        real >>= shift
        imag >>= shift
    else:
        real <<= -shift
        imag <<= -shift
    exponent += shift

    # saturate or flush outside the exponent range
    if exponent > CF_EXP_MAX:
        top = (1 << CF_MAG) - 1
        real = 0 if real == 0 else (top if real > 0 else -top - 1)
        imag = 0 if imag == 0 else (top if imag > 0 else -top - 1)
        return (real, imag, CF_EXP_MAX)
    if exponent < CF_EXP_MIN:
        return CF_ZERO
    return (real, imag, exponent)


def cf_value(entry):
    real, imag, exponent = entry
    return complex(real, imag) * 2.0 ** exponent


def cf_pack(entry):
    real, imag, exponent = entry
    mask = (1 << CF_MANT) - 1
    exponent_mask = (1 << CF_EXP_BITS) - 1
    return ((exponent & exponent_mask) << (2 * CF_MANT)) | ((imag & mask) << CF_MANT) | (real & mask)


def cf_unpack(word):
    real = sign_extend(word, CF_MANT)
    imag = sign_extend(word >> CF_MANT, CF_MANT)
    exponent = sign_extend(word >> (2 * CF_MANT), CF_EXP_BITS)
    return (real, imag, exponent)


def pf_normalize(mantissa, exponent):
    """Round a non-negative mantissa * 2^exponent to a normalized pfloat, truncating."""
    if mantissa <= 0:
        return PF_ZERO
    shift = mantissa.bit_length() - PF_MANT
    mantissa = mantissa >> shift if shift > 0 else mantissa << -shift
    exponent += shift
    if exponent > PF_EXP_MAX:
        return ((1 << PF_MANT) - 1, PF_EXP_MAX)
    if exponent < PF_EXP_MIN:
        return PF_ZERO
    return (mantissa, exponent)


def pf_value(power):
    mantissa, exponent = power
    return mantissa * 2.0 ** exponent


def pf_pack(power):
    mantissa, exponent = power
    return ((exponent & 0x3FF) << 10) | (mantissa & 0x3FF)


def pf_unpack(word):
    return (word & 0x3FF, sign_extend(word >> 10, 10))


def sample_unpack(word):
    """A 32-bit sample word {Q, I} as a complex integer pair."""
    return (sign_extend(word, 16), sign_extend(word >> 16, 16))
