"""Solver value model

Bit-accurate model of one lane's solver: the matched-filter pass and the
adaptive solution of one cell, as the numerics section of the specification
defines them.

Values
   A cfloat is a tuple ``(I, Q, E)`` of integers, worth ``(I + jQ) * 2^E``,
   as in ``apc_numerics``. A pfloat is ``(M, E)``. A sample is ``(I, Q)``
   with 16-bit two's complement parts.

matched_filter(wave, samples)
   ``wave`` holds the eight waveform samples ``s[0..7]`` and ``samples`` the
   eight samples ``y(l) .. y(l+7)``, with zero for samples at or beyond ``N``.
   Returns the unit-gain ``x0(l) = s^H y(l) R_s`` as a cfloat, where
   ``wave_reciprocal(wave)`` gives ``R_s``, the reciprocal of ``|s|^2``.

solve_cell(matrix, rho, wave, samples)
   ``matrix`` is the cell copy that the matrix store hands to the solver, a
   tuple ``(entries, offset, noise)``:

   * ``entries``: the 36 normalized cfloat entries of ``C(l)``, lower triangle
     in row-major order, ``(0,0), (1,0), (1,1), (2,0), ..., (7,7)``. An
     imaginary mantissa may be ``2^CF_MAG`` (``2^25`` at 26 bits), the exact
     conjugate of ``-2^CF_MAG``.
     ``entry_index(i, j)`` gives the position of ``(i, j)`` for ``i >= j``.
   * ``offset``: the exponent that the store subtracted from every entry,
     which is the largest exponent of the builder's copy.
   * ``noise``: ``sigma^2`` as the real cfloat given with ``col_init``, in the
     builder's scale (before the offset).

   ``store_handoff(builder_entries, noise)`` builds this tuple from the
   builder's copy (the upper triangle, ``builder_entries[entry_index(c, r)]``
   holding entry ``(r, c)``) exactly as the store does, and
   ``handoff(entries, noise)`` from lower-triangle entries that are the exact
   conjugates ``(I, -Q, E)`` of the builder's, without renormalization.
   ``rho`` is the cell's pfloat ``col_rho``, and ``wave`` and ``samples`` are
   as for the matched filter.
   Returns ``x(l) = rho(l) z^H D^-1 u`` as a cfloat.

solve_cell_detail(...)
   Same arguments. Returns a dict with every stored intermediate (``L``,
   ``unscaled``, ``V``, ``D``, ``R``, ``z``, ``u``, ``w``, ``p``, ``t``,
   ``x``) and ``zero_pivots``, the number of pivots at or below zero.

``ACC_WIDTH`` is the accumulator width. The three functions above take it as
``width``, so that the error run can try others.

Every width below follows from ``CF_MANT`` in ``apc_numerics``. At its
default of 26 bits they are the widths of the RTL.
"""

try:
    from . import apc_numerics as numerics
except ImportError:
    import apc_numerics as numerics

cf_normalize = numerics.cf_normalize
bitlen = numerics.bitlen
CF_ZERO = numerics.CF_ZERO
CF_MAG = numerics.CF_MAG
CF_EXP_MIN = numerics.CF_EXP_MIN
CF_EXP_MAX = numerics.CF_EXP_MAX

CF_MANT = numerics.CF_MANT
SIZE = 8

# An aligned input keeps width - INPUT_HEADROOM magnitude bits. A product has
# at most 2 * CF_MANT and an addend at most CF_MANT, which sets the longest
# left shifts.
INPUT_HEADROOM = 4
PRODUCT_BITS = 2 * CF_MANT
ADDEND_BITS = CF_MANT

# Grow the accumulator with the mantissa, one bit for one bit. That keeps the
# accumulator LSB as far below a result's LSB as the 58 bits chosen for 20.
ACC_WIDTH = CF_MANT + 38

# quotient in (2^(CF_MAG - 1), 2^CF_MAG] for a normalized pivot
RECIP_NUMERATOR_BITS = 2 * CF_MAG - 1

# The accumulator LSB sits this many bits below the bound of the partial sums.
FRACTION_BELOW_WIDTH = 8

# |s|^2 and |y|^2 of eight 16-bit complex samples stay below 2^34.
VECTOR_BITS = 34


def entry_index(i, j):
    """Position of entry (i, j), i >= j, in the lower-triangle list."""
    return i * (i + 1) // 2 + j


# Store hand-off


def handoff(entries, noise):
    """Normalize a cell's lower-triangle entries to their largest exponent, as the store does.

    Entry ``(i, j)`` is the exact conjugate ``(I, -Q, E)`` of the builder's
    ``(j, i)``, without renormalization, so ``Q`` can reach ``2^CF_MAG``.
    """
    live = [entry for entry in entries if entry[0] != 0 or entry[1] != 0]
    if not live:
        offset = CF_EXP_MIN
    else:
        offset = max(entry[2] for entry in live)
    normalized = []
    for real, imag, exponent in entries:
        exponent -= offset
        if (real == 0 and imag == 0) or exponent < CF_EXP_MIN:
            normalized.append(CF_ZERO)
        else:
            normalized.append((real, imag, exponent))
    return (normalized, offset, noise)


def store_handoff(builder_entries, noise):
    """Cell copy from the builder's copy as it holds the upper triangle.

    ``builder_entries[entry_index(c, r)]`` is the builder's entry ``(r, c)``,
    ``r <= c``, as its columns arrive.
    """
    return handoff([(real, -imag, exponent) for real, imag, exponent in builder_entries], noise)


# Multiply-accumulate


def product(a, b, conj_a=False, negate=False):
    """Exact complex product of two operands: mantissa pair and exponent."""
    ar, ai, ae = a
    br, bi, be = b
    if conj_a:
        ai = -ai
    real = ar * br - ai * bi
    imag = ar * bi + ai * br
    if negate:
        real = -real
        imag = -imag
    return real, imag, ae + be


def align(value, shift, bits, width):
    """Place a mantissa at 2^shift in accumulator LSBs, truncating, saturating past the range."""
    input_bits = width - INPUT_HEADROOM
    if shift > input_bits - bits:
        if value == 0:
            return 0
        return (1 << input_bits) - 1 if value > 0 else -(1 << input_bits)
    if shift >= 0:
        return value << shift
    return value >> -shift


def accumulate(terms, addend, acc_exp, width):
    """One accumulation: addend plus aligned terms, as exact W-bit sums.

    ``terms`` are (a, b, conj_a, negate) operand tuples and ``addend`` a
    cfloat or None. Returns the accumulator (real, imag) in units of 2^acc_exp.
    """
    real = 0
    imag = 0
    count = len(terms) + (0 if addend is None else 1)
    assert 1 <= count <= 8
    if addend is not None:
        cr, ci, ce = addend
        real += align(cr, ce - acc_exp, ADDEND_BITS, width)
        imag += align(ci, ce - acc_exp, ADDEND_BITS, width)
    for a, b, conj_a, negate in terms:
        pr, pi, pe = product(a, b, conj_a, negate)
        real += align(pr, pe - acc_exp, PRODUCT_BITS, width)
        imag += align(pi, pe - acc_exp, PRODUCT_BITS, width)
    bound = 1 << (width - 1)
    assert -bound <= real < bound and -bound <= imag < bound
    return real, imag


def single(a, b, conj_a=False):
    """Single product rounded to a cfloat; the accumulator takes it exactly."""
    real, imag, exponent = product(a, b, conj_a)
    return cf_normalize(real, imag, exponent)


def sample_cfloat(sample):
    """A 16-bit sample as an exact normalized cfloat.

    Unlike cf_normalize, which takes a value whose parts are both 0 or -1 for
    zero, this keeps -1 exact.
    """
    real, imag = sample
    if real == 0 and imag == 0:
        return CF_ZERO
    shift = CF_MAG - max(bitlen(real), bitlen(imag))
    return (real << shift, imag << shift, -shift)


def wave_addend(sample):
    """s_1 to s_7 as the z substitution's addends: the sample at the top of the mantissa.

    A raw 16-bit addend would need a left shift past the aligner's addend limit
    above 23 bits. At the top of the mantissa it needs no longer shift than a
    normalized sample, and it aligns to the same value.
    """
    real, imag = sample
    pad = CF_MANT - 16
    return (real << pad, imag << pad, -pad)


def real_part(entry):
    return cf_normalize(entry[0], 0, entry[2])


# Reciprocal


def reciprocal(pivot):
    """1/D from floor(2^RECIP_NUMERATOR_BITS / mantissa); returns (R, zero_pivot)."""
    mantissa, _, exponent = pivot
    if mantissa <= 0:
        return ((1 << CF_MAG) - 1, 0, CF_EXP_MAX), True
    quotient = (1 << RECIP_NUMERATOR_BITS) // mantissa
    return cf_normalize(quotient, 0, -RECIP_NUMERATOR_BITS - exponent), False


# Accumulator exponents


def fraction_bits(width):
    return width - FRACTION_BELOW_WIDTH


def factor_exp(diag_exp, i, j, width):
    # each part stays below 2 max(C_ii, C_jj) < 2^(e + CF_MAG + 1)
    return max(diag_exp[i], diag_exp[j]) + CF_MAG + 1 - fraction_bits(width)


def substitution_exp(diag_exp, noise_exp, j, width):
    bound = 1 + (diag_exp[j] + CF_MAG + VECTOR_BITS - noise_exp + 1) // 2
    return bound - fraction_bits(width)


def output_exp(noise_exp, width):
    bound = VECTOR_BITS + 1 - noise_exp
    return bound - fraction_bits(width)


def noise_exponent(noise, offset):
    """floor(log2) bound of sigma^2 after the store's offset."""
    return noise[2] + CF_MAG - 1 - offset


# Matched filter


def wave_power(wave, width=ACC_WIDTH):
    """|s|^2 as one exact accumulation, normalized to a real cfloat."""
    terms = []
    for k in range(SIZE):
        s = (wave[k][0], wave[k][1], 0)
        terms.append((s, s, True, False))
    real, _ = accumulate(terms, None, 0, width)
    return cf_normalize(real, 0, 0)


def wave_reciprocal(wave, width=ACC_WIDTH):
    """R_s by the pivot rule. |s|^2 = 0 gives the saturated value, but no zero pivot."""
    recip, _ = reciprocal(wave_power(wave, width))
    return recip


def matched_sum(wave, samples, width=ACC_WIDTH):
    """s^H y(l) as one exact accumulation, normalized to a cfloat."""
    terms = []
    for k in range(SIZE):
        s = (wave[k][0], wave[k][1], 0)
        y = (samples[k][0], samples[k][1], 0)
        terms.append((s, y, True, False))
    real, imag = accumulate(terms, None, 0, width)
    return cf_normalize(real, imag, 0)


def matched_filter(wave, samples, width=ACC_WIDTH, recip=None):
    if recip is None:
        recip = wave_reciprocal(wave, width)
    return single(matched_sum(wave, samples, width), recip)


# Adaptive cell


def solve_cell_detail(matrix, rho, wave, samples, width=ACC_WIDTH):
    entries, offset, noise = matrix
    n = SIZE
    diag_exp = [entries[entry_index(j, j)][2] for j in range(n)]
    noise_exp = noise_exponent(noise, offset)
    s = [sample_cfloat(wave[0])] + [wave_addend(wave[k]) for k in range(1, n)]
    y = [sample_cfloat(samples[k]) for k in range(n)]

    L = {}
    unscaled = {}
    V = {}
    D = [None] * n
    R = [None] * n
    zero_pivots = 0

    # first pivot
    D[0] = real_part(entries[entry_index(0, 0)])
    R[0], flag = reciprocal(D[0])
    zero_pivots += flag
    for i in range(1, n):
        unscaled[i, 0] = entries[entry_index(i, 0)]
        L[i, 0] = single(unscaled[i, 0], R[0])

    # columns 1 to 7
    for j in range(1, n):
        for k in range(j):
            V[j, k] = single(L[j, k], D[k], conj_a=True)

        # pivot, with the last term taken from the unscaled entry
        terms = [(L[j, k], V[j, k], False, True) for k in range(j - 1)]
        terms.append((unscaled[j, j - 1], L[j, j - 1], True, True))
        acc_exp = factor_exp(diag_exp, j, j, width)
        real, _ = accumulate(terms, entries[entry_index(j, j)], acc_exp, width)
        D[j] = cf_normalize(real, 0, acc_exp)
        R[j], flag = reciprocal(D[j])
        zero_pivots += flag

        # column below the pivot
        for i in range(j + 1, n):
            terms = [(L[i, k], V[j, k], False, True) for k in range(j)]
            acc_exp = factor_exp(diag_exp, i, j, width)
            real, imag = accumulate(terms, entries[entry_index(i, j)], acc_exp, width)
            unscaled[i, j] = cf_normalize(real, imag, acc_exp)
            L[i, j] = single(unscaled[i, j], R[j])

    # forward substitutions
    z = [s[0]]
    u = [y[0]]
    for j in range(1, n):
        acc_exp = substitution_exp(diag_exp, noise_exp, j, width)
        terms = [(L[j, k], z[k], False, True) for k in range(j)]
        real, imag = accumulate(terms, s[j], acc_exp, width)
        z.append(cf_normalize(real, imag, acc_exp))
        terms = [(L[j, k], u[k], False, True) for k in range(j)]
        real, imag = accumulate(terms, y[j], acc_exp, width)
        u.append(cf_normalize(real, imag, acc_exp))

    # output
    w = [single(u[i], R[i]) for i in range(n - 1)]
    p = single(z[n - 1], u[n - 1], conj_a=True)
    terms = [(z[i], w[i], True, False) for i in range(n - 1)]
    terms.append((p, R[n - 1], False, False))
    acc_exp = output_exp(noise_exp, width)
    real, imag = accumulate(terms, None, acc_exp, width)
    t = cf_normalize(real, imag, acc_exp)
    rho_operand = (rho[0], 0, rho[1])
    real, imag, exponent = product(t, rho_operand)
    x = cf_normalize(real, imag, exponent - offset)

    return {
        "L": L, "unscaled": unscaled, "V": V, "D": D, "R": R,
        "z": z, "u": u, "w": w, "p": p, "t": t, "x": x,
        "zero_pivots": zero_pivots,
    }


def solve_cell(matrix, rho, wave, samples, width=ACC_WIDTH):
    return solve_cell_detail(matrix, rho, wave, samples, width)["x"]
