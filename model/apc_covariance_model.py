"""Covariance builder

The lane model uses two functions of this module:

``init_noise(noise_word)``
    The ``NOISE`` word as the real ``cfloat`` sigma^2 that ``col_init`` loads, floored at 1.0.

``new_column(rho_window, wave, noise)``
    The column that completes ``C(l)``, as a list of eight ``cfloat`` tuples ``(I, Q, E)``,
    entry ``i`` being ``C(l)[i][7]``.
    ``rho_window[k]`` is ``rho(l+k)`` for ``k = 0..7`` as a ``pfloat`` tuple ``(M, E)``,
    ``PF_ZERO`` for cells below 0 or at or beyond ``N``.
    ``wave`` holds ``s[0]`` to ``s[7]``, either as 32-bit sample words or as ``(I, Q)`` pairs.
    ``noise`` is the 32-bit ``NOISE`` word.

``pass_columns(powers, wave, noise)`` gives the whole sequence of one adaptive pass,
``(cell, rho, column)`` for cells -7 to ``N-1``, where ``powers`` lists the ``pfloat`` of cells 0 to ``N-1``.
``initial_matrix`` and ``shift_in`` follow the builder's copy in the matrix store.
"""

from apc_numerics import CF_MAG, CF_ZERO, PF_MANT, PF_ZERO, bitlen, cf_normalize, sample_unpack, sign_extend

TAPS = 8
LAST = TAPS - 1

# magnitude bits of a full-scale sample part
SAMPLE_MAG = 15

# a power term M_k * W is below 2^10 * 2^31
TERM_BITS = PF_MANT + 31

# sigma^2 joins entry (7,7) with its mantissa moved up to the products' top bits
SIGMA_SHIFT = TERM_BITS - CF_MAG

# one LSB of the waveform products, a sample LSB squared
NOISE_FLOOR = (1 << (CF_MAG - 1), 0, -(CF_MAG - 1))

# nine terms below 2^TERM_BITS, and a sign
ACCUMULATOR_BITS = TERM_BITS + 5


def samples(wave):
    """The waveform as eight (I, Q) pairs."""
    pairs = [sample_unpack(sample) if isinstance(sample, int) else tuple(sample) for sample in wave]
    if len(pairs) != TAPS:
        raise ValueError("the waveform has %d samples, not 8" % len(pairs))
    return pairs


def wave_products(wave):
    """W[i][k] = s[i-k] * conj(s[7-k]) for 0 <= k <= i <= 7, exact, keyed by (i, k)."""
    pairs = samples(wave)
    products = {}
    for row in range(TAPS):
        for tap in range(row + 1):
            a_re, a_im = pairs[row - tap]
            b_re, b_im = pairs[LAST - tap]
            products[row, tap] = (a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im)
    return products


def product_shift(wave):
    """Twice the left shift that brings the waveform's largest sample part to SAMPLE_MAG magnitude bits."""
    length = max(bitlen(part) for pair in samples(wave) for part in pair)
    return 2 * (SAMPLE_MAG - length)


def init_noise(noise_word):
    """sigma^2 from the NOISE word: unsigned mantissa 15:0, signed exponent 23:16."""
    mantissa = noise_word & 0xFFFF
    exponent = sign_extend(noise_word >> 16, 8)
    sigma = cf_normalize(mantissa, 0, exponent)
    if sigma == CF_ZERO or sigma[2] < NOISE_FLOOR[2]:
        return NOISE_FLOOR
    return sigma


def sum_terms(terms):
    """Align exact terms (re, im, exponent) to the largest exponent of a nonzero one, sum, normalize."""
    live = [term for term in terms if term[0] or term[1]]
    if not live:
        return CF_ZERO
    top = max(exponent for re, im, exponent in live)
    total_re = sum(re >> (top - exponent) for re, im, exponent in live)
    total_im = sum(im >> (top - exponent) for re, im, exponent in live)
    limit = 1 << (ACCUMULATOR_BITS - 1)
    assert -limit <= total_re < limit and -limit <= total_im < limit
    return cf_normalize(total_re, total_im, top)


def column_terms(row, rho_window, products, sigma, shift=0):
    """The exact terms of entry (row, 7): M_k * W[row][k] * 2^shift at exponent E_k - shift, and sigma^2 on the diagonal."""
    terms = []
    for tap in range(row + 1):
        mantissa, exponent = rho_window[tap]
        re, im = products[row, tap]
        terms.append((mantissa * (re << shift), mantissa * (im << shift), exponent - shift))
    if row == LAST:
        terms.append((sigma[0] << SIGMA_SHIFT, 0, sigma[2] - SIGMA_SHIFT))
    return terms


def new_column(rho_window, wave, noise):
    if len(rho_window) != TAPS:
        raise ValueError("the power window has %d cells, not 8" % len(rho_window))
    products = wave_products(wave)
    shift = product_shift(wave)
    sigma = init_noise(noise)
    return [sum_terms(column_terms(row, rho_window, products, sigma, shift)) for row in range(TAPS)]


def rho_at(powers, cell):
    return powers[cell] if 0 <= cell < len(powers) else PF_ZERO


def pass_columns(powers, wave, noise):
    for cell in range(-LAST, len(powers)):
        window = [rho_at(powers, cell + tap) for tap in range(TAPS)]
        yield cell, window[0], new_column(window, wave, noise)


def initial_matrix(sigma):
    """The builder's copy after col_init, C(-8) = sigma^2 I, as an 8x8 list (upper triangle used)."""
    return [[sigma if row == col else CF_ZERO for col in range(TAPS)] for row in range(TAPS)]


def shift_in(matrix, column):
    """The builder's copy after one column: C[i][j] <= C[i+1][j+1], then the new last column."""
    shifted = [[CF_ZERO] * TAPS for row in range(TAPS)]
    for row in range(LAST):
        for col in range(row, LAST):
            shifted[row][col] = matrix[row + 1][col + 1]
    for row in range(TAPS):
        shifted[row][LAST] = column[row]
    return shifted
