"""Covariance builder model checks"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from apc_numerics import CF_MAG, CF_ZERO, PF_ZERO, cf_normalize, cf_value, pf_normalize, pf_value
from apc_covariance_model import (NOISE_FLOOR, column_terms, init_noise, initial_matrix, new_column,
                                  pass_columns, product_shift, samples, shift_in, wave_products)

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    print(("PASS " if condition else "FAIL ") + name + (" (" + detail + ")" if detail else ""))
    if condition:
        passed += 1
    else:
        failed += 1


def noise_word(mantissa, exponent):
    return ((exponent & 0xFF) << 16) | (mantissa & 0xFFFF)


def random_wave(rng, amplitude=32767):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for tap in range(8)]


def random_power(rng, low, high, zero_share=0.1):
    if rng.random() < zero_share:
        return PF_ZERO
    return pf_normalize(rng.randint(512, 1023), rng.randint(low, high))


def exact_matrix(powers, wave, sigma, cell):
    """C(cell) from its definition in double precision."""
    pairs = [complex(re, im) for re, im in samples(wave)]

    def sample(index):
        return pairs[index] if 0 <= index < 8 else 0

    def rho(index):
        return pf_value(powers[index]) if 0 <= index < len(powers) else 0.0

    matrix = [[0j] * 8 for row in range(8)]
    for row in range(8):
        for col in range(8):
            total = cf_value(sigma) if row == col else 0j
            for source in range(cell - 7, cell + 8):
                total += rho(source) * sample(row + cell - source) * sample(col + cell - source).conjugate()
            matrix[row][col] = total
    return matrix


def within_bound(entry, terms, exact):
    """Truncation leaves the entry at most 8 units of the accumulator and one output LSB below exact."""
    live = [term for term in terms if term[0] or term[1]]
    if not live:
        return entry == CF_ZERO and exact == 0
    unit = 2.0 ** max(exponent for re, im, exponent in live)
    lsb = 2.0 ** entry[2]
    value = cf_value(entry)
    for got, want in ((value.real, exact.real), (value.imag, exact.imag)):
        error = want - got
        if not (-unit * (1 + 1e-9) <= error <= 8 * unit + lsb + abs(want) * 1e-12):
            return False
    return True


# sigma^2 from NOISE
cases = [
    (0, NOISE_FLOOR),
    (noise_word(1, 0), NOISE_FLOOR),
    (noise_word(3, -1), (3 << (CF_MAG - 2), 0, -(CF_MAG - 1))),
    (noise_word(5, -20), NOISE_FLOOR),
    (noise_word(0xFFFF, 127), (0xFFFF << (CF_MAG - 16), 0, 127 + 16 - CF_MAG)),
    (noise_word(1000, 0) | 0xFF000000, cf_normalize(1000, 0, 0)),
]
for word, expected in cases:
    check("sigma^2 of NOISE %08x" % word, init_noise(word) == expected, "%s" % (init_noise(word),))
check("sigma^2 floor is exactly 1.0", cf_value(NOISE_FLOOR) == 1.0)

# products are exact and entry (7,7) is real
rng = random.Random(11)
wave = random_wave(rng)
products = wave_products(wave)
pairs = [complex(re, im) for re, im in wave]
exact_products = all(complex(*products[row, tap]) == pairs[row - tap] * pairs[7 - tap].conjugate()
                     for row in range(8) for tap in range(row + 1))
check("36 waveform products are exact", len(products) == 36 and exact_products)


def exact_entry(row, window, products, sigma):
    exact = sum((pf_value(window[tap]) * complex(*products[row, tap]) for tap in range(row + 1)), 0j)
    if row == 7:
        exact += cf_value(sigma)
    return exact


# columns against double precision
rng = random.Random(12)
worst = 0.0
bounded = True
diagonal_real = True
for trial in range(3000):
    wave = random_wave(rng, rng.choice([32767, 4000, 30]))
    if trial % 5 == 0:
        wave[rng.randrange(8)] = (0, 0)
    top = rng.randint(-300, 280)
    window = [random_power(rng, top - rng.choice([0, 8, 40, 200]), top) for tap in range(8)]
    noise = noise_word(rng.randint(0, 0xFFFF), rng.randint(-128, 127))
    column = new_column(window, wave, noise)
    sigma = init_noise(noise)
    products = wave_products(wave)
    for row in range(8):
        exact = exact_entry(row, window, products, sigma)
        entry = column[row]
        if -128 < entry[2] < 127:
            terms = column_terms(row, window, products, sigma, product_shift(wave))
            bounded &= within_bound(entry, terms, exact)
            if max(abs(re) for re, im in wave) > 16000 and exact != 0:
                worst = max(worst, abs(cf_value(entry) - exact) * 2.0 ** -entry[2])
    diagonal_real &= column[7][1] == 0 and cf_value(column[7]).real >= 1.0
check("entries stay within the truncation bound", bounded)
check("full-scale waveforms: entries within 2 output LSBs of exact", worst < 2.0, "worst %.3g LSB" % worst)
check("entry (7,7) is real and at least 1.0", diagonal_real)

# scaled products fill the multiplier's range
rng = random.Random(15)
lengths = set()
for trial in range(500):
    amplitude = rng.choice([1, 2, 100, 300, 12000, 32767])
    wave = random_wave(rng, amplitude)
    wave[rng.randrange(8)] = (rng.choice([amplitude, -amplitude - 1]), 0)
    shift = product_shift(wave)
    parts = [part << shift for product in wave_products(wave).values() for part in product]
    lengths.add(max(abs(part) for part in parts).bit_length())
check("the largest scaled product has 29 to 32 magnitude bits", lengths <= {29, 30, 31, 32}, "%s" % sorted(lengths))
check("an all-zero waveform takes the largest shift", product_shift([(0, 0)] * 8) == 30)

# small waveforms keep the precision of full-scale ones
rng = random.Random(14)
worst = {}
for trial in range(2000):
    amplitude = rng.choice([1, 30, 100, 300, 1000, 3000])
    wave = random_wave(rng, amplitude)
    wave[rng.randrange(8)] = (amplitude, -amplitude - 1)
    top = rng.randint(-300, 280)
    window = [random_power(rng, top - rng.choice([0, 8, 40, 200]), top, 0.0) for tap in range(8)]
    noise = noise_word(rng.randint(0, 0xFFFF), rng.randint(-128, 127))
    column = new_column(window, wave, noise)
    sigma = init_noise(noise)
    products = wave_products(wave)
    for row in range(8):
        exact = exact_entry(row, window, products, sigma)
        entry = column[row]
        if -128 < entry[2] < 127 and exact != 0:
            error = abs(cf_value(entry) - exact) * 2.0 ** -entry[2]
            worst[amplitude] = max(worst.get(amplitude, 0.0), error)
check("waveforms of amplitude 1 to 3,000: entries within 2 output LSBs of exact", max(worst.values()) < 2.0,
      ", ".join("%d: %.3g LSB" % (amplitude, error) for amplitude, error in sorted(worst.items())))

# largest sums fit the accumulator
full = [(-32768, -32768)] * 8
column = new_column([(1023, 50)] * 8, full, noise_word(0xFFFF, 75))
expected = cf_normalize(8 * 1023 * 2 ** 31 + (0xFFFF << 25), 0, 50)
check("full-scale column with the largest NOISE at the products' scale", column[7] == expected, "%s" % (column[7],))
column = new_column([(1023, 0)] * 8, full, 0)
check("full-scale column with NOISE zero", column[7] == cf_normalize(8 * 1023 * 2 ** 31 + 1, 0, 0))

# exponent range ends
high = new_column([(1023, 200)] * 8, full, 0)
check("entries above the cfloat range saturate", all(entry[2] == 127 for entry in high[:7]) and high[7] == ((1 << CF_MAG) - 1, 0, 127))
low = new_column([(1023, -400)] * 8, full, 0)
check("entries below the cfloat range flush", all(entry == CF_ZERO for entry in low[:7]) and low[7] == NOISE_FLOOR)

# a zero tap must not set the entry's exponent
def zero_tap_error(build, wave, window):
    products = wave_products(wave)
    column = build(window, wave, 0)
    worst = 0.0
    for row in range(8):
        exact = sum((pf_value(window[tap]) * complex(*products[row, tap]) for tap in range(row + 1)), 0j)
        if row == 7:
            exact += 1.0
        if exact != 0:
            worst = max(worst, abs(cf_value(column[row]) - exact) / abs(exact))
    return worst


def window_maximum_column(rho_window, wave, noise):
    """The rejected rule, aligning every entry to the window's largest exponent, for the negative check."""
    products = wave_products(wave)
    sigma = init_noise(noise)
    top = max(exponent for mantissa, exponent in rho_window)
    column = []
    for row in range(8):
        terms = column_terms(row, rho_window, products, sigma)
        entry_top = max(top, sigma[2] - 22) if row == 7 else top
        column.append(cf_normalize(sum(re >> (entry_top - exponent) for re, im, exponent in terms),
                                   sum(im >> (entry_top - exponent) for re, im, exponent in terms), entry_top))
    return column


trailing = [(20000, -3000), (-15000, 9000), (7000, 7000), (-12000, 500), (30000, -1), (9000, 100)] + [(0, 0)] * 2
strong_first = [(1023, 100), (1023, 100)] + [(600 + 50 * tap, 0) for tap in range(6)]
leading = [(0, 0)] * 3 + [(20000, -3000), (-15000, 9000), (7000, 7000), (-12000, 500), (30000, -1)]
strong_middle = [(600, 0), (700, 0), (800, 0), (1023, 100), (1023, 100), (900, 0), (950, 0), (1000, 0)]
for name, wave, window in (("trailing", trailing, strong_first), ("leading", leading, strong_middle)):
    error = zero_tap_error(new_column, wave, window)
    check("strong cells at %s zero taps leave the other entries exact to 2^-17" % name, error < 2.0 ** -17,
          "%.3g" % error)
    error = zero_tap_error(window_maximum_column, wave, window)
    check("window-maximum alignment loses entries with %s zero taps" % name, error > 0.5, "%.3g" % error)

# whole passes against the definition of C(l)
rng = random.Random(13)
for trial, cells in enumerate((8, 16, 24)):
    wave = random_wave(rng)
    powers = [random_power(rng, -40, 20, 0.2) for cell in range(cells)]
    noise = noise_word(rng.randint(0, 4000), rng.randint(-4, 4))
    sigma = init_noise(noise)
    matrix = initial_matrix(sigma)
    worst = 0.0
    hermitian = True
    order = []
    for cell, rho, column in pass_columns(powers, wave, noise):
        order.append(cell)
        matrix = shift_in(matrix, column)
        reference = exact_matrix(powers, wave, sigma, cell)
        scale = max(abs(reference[row][row]) for row in range(8))
        for row in range(8):
            for col in range(row, 8):
                worst = max(worst, abs(cf_value(matrix[row][col]) - reference[row][col]) / scale)
            hermitian &= matrix[row][row][1] == 0
        if rho != (powers[cell] if cell >= 0 else PF_ZERO):
            hermitian = False
    check("pass of %d cells: cells -7 to N-1 in order" % cells, order == list(range(-7, cells)))
    check("pass of %d cells: shifted copy equals C(l)" % cells, worst < 2.0 ** -17 and hermitian,
          "worst %.3g" % worst)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
