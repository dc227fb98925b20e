#!/usr/bin/env python3
"""Power unit and result packer vectors"""

import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))

from apc_numerics import CF_DIGITS, CF_MAG, CF_ZERO, cf_normalize, cf_pack, pf_pack  # noqa: E402
from apc_power_model import decode_row, pack_beat, power_rows  # noqa: E402

READ_LATENCY = 3
WRITE_DRAIN = 6


def random_result(rng, top):
    """A cfloat result near 2^top, with some zeros, unnormalized and extreme values."""
    kind = rng.random()
    if kind < 0.05:
        return CF_ZERO
    if kind < 0.10:
        return (rng.randint(-5, 5), rng.randint(-5, 5), rng.randint(-128, 127))
    if kind < 0.15:
        return cf_normalize(rng.randint(-2 ** CF_MAG, 2 ** CF_MAG), rng.randint(-2 ** CF_MAG, 2 ** CF_MAG), rng.randint(-128, 127))
    exponent = top - rng.choice([0, 0, 1, 3, 6, 8, 10, 12, 16, 20, 30])
    return cf_normalize(rng.randint(-2 ** CF_MAG, 2 ** CF_MAG), rng.randint(-2 ** CF_MAG, 2 ** CF_MAG), max(exponent, -128))


def random_floor(rng):
    kind = rng.random()
    if kind < 0.15:
        return 0
    if kind < 0.25:
        return 0x00000001
    return rng.randint(1, 0xFFFF) | ((rng.randint(-100, 60) & 0xFF) << 16)


class Power:
    """One line a cycle: control, floor, result and read, then the expected power_cells."""

    def __init__(self):
        self.lines = []
        self.checks = {}
        self.count = 0

    def cycle(self, start=0, kind=0, wr_sel=0, rd_sel=0, floor=0, x=None, cell=0, read=None):
        control = (start << 7) | (kind << 5) | (wr_sel << 4) | (rd_sel << 3)
        control |= (1 << 2) if x is not None else 0
        control |= (1 << 1) if read is not None else 0
        value = cf_pack(x) if x is not None else 0
        row = read[0] if read is not None else 0
        self.lines.append([control, floor, cell, value, row])
        if read is not None:
            self.checks[len(self.lines) - 1 + READ_LATENCY] = read[1]

    def write(self, path):
        with open(path, "w") as out:
            for index, (control, floor, cell, value, row) in enumerate(self.lines):
                expected = self.checks.get(index)
                check = 1 if expected is not None else 0
                out.write("%02x %08x %03x %0*x %02x %x %020x\n" % (
                    control, floor, cell, CF_DIGITS, value, row, check, expected if check else 0))
                self.count += check


def decoded_row(row_word):
    cells = decode_row(row_word)
    return sum(pf_pack(power) << (20 * index) for index, power in enumerate(cells))


def power_pass(vectors, rng, kind, wr_sel, rd_sel, floor, results, reads):
    """A pass that writes the results and reads the rows of the pass before, in random order."""
    # read the last row of the pass before at once, seven cycles after its last result
    pending = list(reads)
    first = pending.pop() if pending else None
    vectors.cycle(start=1, kind=kind, wr_sel=wr_sel, rd_sel=rd_sel, floor=floor, read=first)
    rng.shuffle(pending)
    gap_bias = rng.random()
    for cell, entry in enumerate(results):
        while rng.random() < gap_bias * 0.7:
            read = pending.pop() if pending and rng.random() < 0.5 else None
            vectors.cycle(kind=kind, wr_sel=wr_sel, rd_sel=rd_sel, floor=floor, read=read)
        read = pending.pop() if pending and rng.random() < 0.5 else None
        vectors.cycle(kind=kind, wr_sel=wr_sel, rd_sel=rd_sel, floor=floor, x=entry, cell=cell, read=read)
    while pending:
        vectors.cycle(kind=kind, wr_sel=wr_sel, rd_sel=rd_sel, floor=floor, read=pending.pop())
    for cycle in range(WRITE_DRAIN):
        vectors.cycle(kind=kind, wr_sel=wr_sel, rd_sel=rd_sel, floor=floor)


def power_vectors(path, seed):
    rng = random.Random(seed)
    vectors = Power()
    for cycle in range(4):
        vectors.cycle()
    stored = {}
    # tiny powers under a zero floor, saturating powers, then random pulses
    setups = [(0, -110, 16), (random_floor(rng), 115, 16)]
    setups += [(random_floor(rng), rng.randint(-120, 110), rng.choice([1, 2, 5, 16, 128])) for pulse in range(6)]
    for floor, top, beats in setups:
        cells = 8 * beats
        passes = [[random_result(rng, top) for cell in range(cells)] for kind in range(3)]

        # pass 0 writes P0, pass 1 reads P0 and writes P1, pass 2 reads P1
        stored[0] = power_rows(passes[0], floor)
        stored[1] = power_rows(passes[1], floor)
        power_pass(vectors, rng, 0, 0, 1, floor, passes[0], [])
        power_pass(vectors, rng, 1, 1, 0, floor, passes[1],
                   [(row, decoded_row(word)) for row, word in enumerate(stored[0])])
        power_pass(vectors, rng, 2, 0, 1, floor, passes[2],
                   [(row, decoded_row(word)) for row, word in enumerate(stored[1])])

        # pass 2 must leave P0 alone as well
        for row, word in enumerate(stored[0]):
            vectors.cycle(kind=2, rd_sel=0, floor=floor, read=(row, decoded_row(word)))
    for cycle in range(8):
        vectors.cycle()
    vectors.write(path)
    return len(vectors.lines), vectors.count


def pack_vectors(folder, seed):
    """Results in order, one a line, and the beats that they give."""
    rng = random.Random(seed)
    cases = []
    for trial in range(2000):
        top = rng.choice([rng.randint(-60, 40), rng.randint(-128, 127)])
        cases.append([random_result(rng, top) for index in range(8)])
    cases.append([CF_ZERO] * 8)
    cases.append([((1 << CF_MAG) - 1, -(1 << CF_MAG), 127)] * 8)
    cases.append([(1, -1, -128)] * 8)
    cases.append([(-1, 0, 20)] + [CF_ZERO] * 6 + [((1 << (CF_MAG - 1)), 5, 36)])
    with open(os.path.join(folder, "pack_in.vec"), "w") as out:
        for entries in cases:
            out.writelines("%0*x\n" % (CF_DIGITS, cf_pack(entry)) for entry in entries)
    with open(os.path.join(folder, "pack_out.vec"), "w") as out:
        for entries in cases:
            result_exp, data = pack_beat(entries)
            out.write("%02x %064x\n" % (result_exp, data))
    return 8 * len(cases), len(cases)


if __name__ == "__main__":
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    cycles, checks = power_vectors(os.path.join(folder, "power.vec"), seed)
    print("power: %d cycles, %d row reads" % (cycles, checks))
    results, beats = pack_vectors(folder, seed)
    print("result_pack: %d results, %d beats" % (results, beats))
