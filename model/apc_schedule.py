#!/usr/bin/env python3
"""Solver schedule

Cycle-accurate schedule of one adaptive pass with two interleaved cells, and
of the matched-filter pass, for SOLVER_MACS = 1 and 2.

Run it to print the cycles a cell and the cycles of a 1,024-cell pulse.
With --program FOLDER it writes the solver's program table and schedule
constants as SystemVerilog (rtl/apc_solver_program.sv and
rtl/apc_solver_schedule_pkg.sv), and --table prints every issue.

Timing model, relative to a cell's hand-off cycle 0 (the cell copy is loaded
at the end of cycle 0):

* A MAC term issued in cycle c reads its operands in c. A value written by an
  operation whose last term issued in cycle c can be read from cycle c + 8.
* The terms of one accumulation issue in order on one MAC. Each MAC has one
  accumulator for each cell copy, so no other accumulation of the same cell
  may run on that MAC between its first and last term. A single product
  bypasses the accumulator.
* The matched filter runs each MAC in frames of nine cycles: eight terms of
  one cell's sum, then the single product that scales the sum of the cell
  from the frame before by R_s. MAC 1's frames start four cycles after MAC 0's,
  so a cell takes 9 / SOLVER_MACS cycles. MAC 0's first frame forms |s|^2,
  whose reciprocal R_s is read by the first single product.
* A reciprocal issued in cycle c reads its pivot in c, and its result can be
  read from cycle c + 11. One reciprocal issues a cycle, and at most two
  issue within any ten cycles, one for each of the reciprocal's two units.
* A new cell is handed off every P cycles into the copy freed by the cell
  before the last, so a cell's reads and writes of its copy must all fall in
  cycles 1 to 2P - 1.
"""

import argparse
import random
import sys

import apc_numerics as numerics

SIZE = 8
MAC_LATENCY = 8
RECIP_LATENCY = 11
RECIP_UNITS = 2
WRITE_DELAY = MAC_LATENCY - 1
JITTER = 10.0

# Period and seed of the first schedule that fits, from --search
CHOSEN = {1: (213, 5), 2: (116, 36)}
CELLS = 1024
PRIMING_CELLS = 7
PULSE_LIMIT = 285714
MATCHED_FRAME = 9
MATCHED_TERMS = 8
MATCHED_OFFSETS = {1: [0], 2: [0, 4]}

# Slots of one cell's values, which order the in-place updates of the schedule
M_BASE = 0
DIAG_BASE = 28
V_BASE = 36
R_BASE = 43
Z_BASE = 51
U_BASE = 59
SLOTS = 67


def m_index(i, j):
    return i * (i - 1) // 2 + j


def canonical(value):
    """One name for each stored value: loaded values keep their load name."""
    if value is None:
        return None
    if value[0] == "a" and value[2] == 0 and value[1] >= 2:
        return ("C", value[1], 0)
    if value == ("u", 0):
        return ("y", 0)
    if value == ("D", 0):
        return ("Cd", 0)
    return value


def slot_of(value):
    kind = value[0]
    if kind in ("C", "L"):
        return M_BASE + m_index(value[1], value[2])
    if kind == "a":
        i, j = value[1], value[2]
        if i == j + 1:
            return V_BASE + j
        return M_BASE + m_index(i, j)
    if kind == "v":
        return V_BASE + value[2]
    if kind in ("Cd", "D"):
        return DIAG_BASE + value[1]
    if kind == "R":
        return R_BASE + value[1]
    if kind == "z":
        return Z_BASE + value[1]
    if kind in ("y", "u", "w"):
        return U_BASE + value[1]
    if kind == "p":
        return Z_BASE + 7
    if kind == "t":
        return U_BASE + 7
    return None


def source_of(value):
    """Operand source: a slot of the cell's copy or a shared source."""
    kind = value[0]
    if kind == "s":
        return ("wave", value[1])
    if kind == "rho":
        return ("rho", 0)
    return ("slot", slot_of(value))


class Op:
    def __init__(self, name, kind, terms, addend, dest, rule, real=False, row=0, col=0):
        self.name = name
        self.kind = kind
        self.terms = terms
        self.addend = addend
        self.dest = dest
        self.rule = rule
        self.real = real
        self.row = row
        self.col = col
        self.start = None
        self.mac = None
        self.order = None

    @property
    def length(self):
        return len(self.terms)


def cell_ops():
    """The operations of one adaptive cell, as in the numerics page."""
    ops = []
    for i in range(1, SIZE):
        ops.append(Op(("L", i, 0), "scale", [(("a", i, 0), ("R", 0), False, False)], None, ("L", i, 0), "single", row=i, col=0))
    for j in range(1, SIZE):
        for k in range(j):
            ops.append(Op(("v", j, k), "helper", [(("L", j, k), ("D", k), True, False)], None, ("v", j, k), "single", row=j, col=k))
        terms = [(("L", j, k), ("v", j, k), False, True) for k in range(j - 1)]
        terms.append((("a", j, j - 1), ("L", j, j - 1), True, True))
        ops.append(Op(("D", j), "pivot", terms, ("Cd", j), ("D", j), "factor", real=True, row=j, col=j))
        for i in range(j + 1, SIZE):
            terms = [(("L", i, k), ("v", j, k), False, True) for k in range(j)]
            ops.append(Op(("a", i, j), "column", terms, ("C", i, j), ("a", i, j), "factor", row=i, col=j))
            ops.append(Op(("L", i, j), "scale", [(("a", i, j), ("R", j), False, False)], None, ("L", i, j), "single", row=i, col=j))
    for j in range(1, SIZE):
        terms = [(("L", j, k), ("z", k), False, True) for k in range(j)]
        ops.append(Op(("z", j), "subst", terms, ("s", j), ("z", j), "subst", row=j))
        terms = [(("L", j, k), ("u", k), False, True) for k in range(j)]
        ops.append(Op(("u", j), "subst", terms, ("y", j), ("u", j), "subst", row=j))
    for i in range(SIZE - 1):
        ops.append(Op(("w", i), "scale", [(("u", i), ("R", i), False, False)], None, ("w", i), "single", row=i))
    ops.append(Op(("p",), "single", [(("z", SIZE - 1), ("u", SIZE - 1), True, False)], None, ("p",), "single"))
    terms = [(("z", i), ("w", i), True, False) for i in range(SIZE - 1)]
    terms.append((("p",), ("R", SIZE - 1), False, False))
    ops.append(Op(("t",), "output", terms, None, ("t",), "output"))
    ops.append(Op(("x",), "result", [(("t",), ("rho",), False, False)], None, ("x",), "result"))
    return ops


def reciprocals():
    return [("R", j) for j in range(SIZE)]


class Schedule:
    """Modulo schedule of one cell for a period and a MAC count."""

    def __init__(self, macs, period):
        self.macs = macs
        self.period = period
        self.ops = cell_ops()
        self.producer = {op.dest: op for op in self.ops}
        self.recip_issue = {}
        self.mac_busy = {}
        self.spans = [[] for _ in range(macs)]
        self.recip_busy = set()
        self.ready = {}

    # value availability
    def available(self, value):
        kind = value[0]
        if kind in ("C", "Cd", "y", "s", "rho") or value in (("z", 0), ("u", 0), ("D", 0)):
            return 1
        if kind == "a" and value[2] == 0:
            return 1
        return self.ready.get(value)

    def slot_users(self):
        """Per copy slot, the values it holds in order."""
        sequence = {}
        for slot_value in self.all_values():
            slot = slot_of(slot_value)
            if slot is None:
                continue
            sequence.setdefault(slot, [])
            name = canonical(slot_value)
            if name not in sequence[slot]:
                sequence[slot].append(name)
        return sequence

    def all_values(self):
        values = []
        for j in range(SIZE):
            values.append(("Cd", j))
        for i in range(SIZE):
            for j in range(i):
                values.append(("C", i, j))
        values.append(("a", 1, 0))
        for j in range(SIZE):
            values.append(("y", j))
        for op in self.ops:
            values.append(op.dest)
        values += reciprocals()
        return values

    def reads_of(self, value):
        value = canonical(value)
        reads = []
        for op in self.ops:
            if op.start is None:
                continue
            for index, (a, b, _, _) in enumerate(op.terms):
                if value in (canonical(a), canonical(b)):
                    reads.append(op.cycles[index])
            if canonical(op.addend) == value:
                reads.append(op.start)
        for name, cycle in self.recip_issue.items():
            if canonical(("D", name[1])) == value:
                reads.append(cycle)
        return reads

    def readers_pending(self, value, writer):
        value = canonical(value)
        for op in self.ops:
            if op is writer or op.start is not None:
                continue
            uses = [canonical(a) for a, b, _, _ in op.terms] + [canonical(b) for a, b, _, _ in op.terms]
            uses.append(canonical(op.addend))
            if value in uses:
                return True
        for j in range(SIZE):
            if canonical(("D", j)) == value and ("R", j) not in self.recip_issue:
                return True
        return False

    def previous_value(self, value):
        """The value that the same slot held before this one."""
        value = canonical(value)
        slot = slot_of(value)
        if slot is None:
            return None
        order = self.slot_order.get(slot, [])
        if value not in order:
            return None
        index = order.index(value)
        return order[index - 1] if index > 0 else None

    def place_terms(self, op, mac, earliest, ready):
        """Earliest free cycles for the terms, in order, on one MAC."""
        cycles = []
        cycle = earliest
        for index in range(op.length):
            cycle = max(cycle, ready[index])
            while (cycle % self.period, mac) in self.mac_busy:
                cycle += 1
                if cycle > earliest + 4 * self.period:
                    return None
            cycles.append(cycle)
            cycle += 1
        return cycles

    def place_on(self, op, mac, earliest, ready):
        """Place on one MAC, keeping the cell's accumulations on that MAC apart."""
        start = earliest
        while True:
            cycles = self.place_terms(op, mac, start, ready)
            if cycles is None:
                return None
            if op.rule == "single":
                return cycles
            span = (cycles[0], cycles[-1])
            clash = [end for begin, end in self.spans[mac] if begin <= span[1] and span[0] <= end]
            if not clash:
                return cycles
            start = max(clash) + 1

    def place_op(self, op):
        earliest = 1
        ready = []
        for index, (a, b, _, _) in enumerate(op.terms):
            term_ready = 1
            for value in (a, b):
                available = self.available(value)
                if available is None:
                    return False
                term_ready = max(term_ready, available)
            ready.append(term_ready)
        if op.addend is not None:
            available = self.available(op.addend)
            if available is None:
                return False
            earliest = max(earliest, available)

        # the slot's previous value must have been read for the last time
        previous = self.previous_value(op.dest)
        write_floor = None
        if previous is not None:
            if self.readers_pending(previous, op):
                return False
            reads = self.reads_of(previous)
            if reads:
                write_floor = max(reads) - WRITE_DELAY

        # terms in order of readiness; the addend rides with the first
        order = sorted(range(op.length), key=lambda index: ready[index])
        op.terms = [op.terms[index] for index in order]
        ready = [ready[index] for index in order]
        if op.addend is not None:
            ready[0] = max(ready[0], earliest)
        if write_floor is not None:
            ready[-1] = max(ready[-1], write_floor)

        best = None
        for mac in range(self.macs):
            cycles = self.place_on(op, mac, 1, ready)
            if cycles is not None and (best is None or cycles[-1] < best[1][-1]):
                best = (mac, cycles)
        if best is None:
            raise RuntimeError("no slot")
        mac, cycles = best
        op.mac = mac
        op.cycles = cycles
        op.start = cycles[0]
        for cycle in cycles:
            self.mac_busy[cycle % self.period, mac] = op
        if op.rule != "single":
            self.spans[mac].append((cycles[0], cycles[-1]))
        self.ready[op.dest] = cycles[-1] + MAC_LATENCY
        return True

    def place_recip(self, value):
        pivot = ("D", value[1])
        ready = self.available(pivot)
        if ready is None:
            return False
        cycle = ready
        while cycle % self.period in self.recip_busy or not self.recip_unit_free(cycle):
            cycle += 1
        self.recip_busy.add(cycle % self.period)
        self.recip_issue[value] = cycle
        self.ready[value] = cycle + RECIP_LATENCY
        return True

    def recip_unit_free(self, cycle):
        """True while fewer than RECIP_UNITS reciprocals issue in the ten cycles up to this one."""
        window = {(cycle - back) % self.period for back in range(RECIP_LATENCY - 1)}
        return len(window & self.recip_busy) < RECIP_UNITS

    def heights(self):
        """Longest path from each value to the result, for priorities."""
        height = {}
        consumers = {}
        for op in self.ops:
            for a, b, _, _ in op.terms:
                consumers.setdefault(a, []).append(op)
                consumers.setdefault(b, []).append(op)
        def value_height(value):
            if value in height:
                return height[value]
            best = 0
            for op in consumers.get(value, []):
                best = max(best, MAC_LATENCY + op.length - 1 + value_height(op.dest))
            if value[0] == "D":
                best = max(best, RECIP_LATENCY + value_height(("R", value[1])))
            height[value] = best
            return best
        return {op.name: MAC_LATENCY + op.length - 1 + value_height(op.dest) for op in self.ops}

    def run(self, seed=0, jitter=JITTER):
        """List scheduling by readiness and remaining path, with a seeded jitter."""
        self.slot_order = self.slot_users()
        priority = self.heights()
        rng = random.Random(seed)
        noise = {op.name: rng.uniform(0, jitter) for op in self.ops}
        pending = list(self.ops)
        recips = reciprocals()
        self.place_recip(recips.pop(0))

        def operands_known(op):
            values = [v for t in op.terms for v in t[:2]]
            if op.addend is not None:
                values.append(op.addend)
            return all(self.available(v) is not None for v in values)

        def key(op):
            ready = max([self.available(v) for t in op.terms for v in t[:2]] + [1])
            return ready - priority[op.name] - noise[op.name]

        while pending or recips:
            progress = False
            for value in list(recips):
                if self.place_recip(value):
                    recips.remove(value)
                    progress = True
            candidates = sorted((op for op in pending if operands_known(op)), key=key)
            for op in candidates:
                if self.place_op(op):
                    pending.remove(op)
                    progress = True
                    break
            if not progress:
                raise RuntimeError("schedule stuck")
        return self

    # figures
    def last_write(self):
        writes = [op.cycles[-1] + WRITE_DELAY for op in self.ops if op.kind != "result"]
        writes += [cycle + RECIP_LATENCY - 1 for cycle in self.recip_issue.values()]
        return max(writes)

    def last_read(self):
        reads = []
        for op in self.ops:
            reads.append(op.cycles[-1])
        return max(reads)

    def result_cycle(self):
        op = self.producer[("x",)]
        return op.cycles[-1] + WRITE_DELAY

    def fits(self):
        return self.last_write() <= 2 * self.period - 1 and self.last_read() <= 2 * self.period - 1

    def check(self):
        """Recheck every dependency, resource and slot rule of the placed schedule."""
        used = {}
        for op in self.ops:
            for cycle in op.cycles:
                key = (cycle % self.period, op.mac)
                assert key not in used, (op.name, used.get(key))
                used[key] = op.name
            for index, (a, b, _, _) in enumerate(op.terms):
                for value in (a, b):
                    assert self.available(value) <= op.cycles[index], (op.name, value)
            if op.addend is not None:
                assert self.available(op.addend) <= op.start, (op.name, op.addend)
        cycles = [cycle % self.period for cycle in self.recip_issue.values()]
        assert len(cycles) == len(set(cycles))
        for cycle in range(self.period):
            window = {(cycle - back) % self.period for back in range(RECIP_LATENCY - 1)}
            assert len(window & set(cycles)) <= RECIP_UNITS, ("reciprocal units", cycle)
        for mac in range(self.macs):
            spans = sorted(self.spans[mac])
            for first, second in zip(spans, spans[1:]):
                assert first[1] < second[0]
        for slot, values in self.slot_order.items():
            for older, newer in zip(values, values[1:]):
                write = self.write_cycle(newer)
                for read in self.reads_of(older):
                    assert read <= write, (slot, older, newer, read, write)
        assert self.fits()

    def write_cycle(self, value):
        if value[0] == "R":
            return self.recip_issue[value] + RECIP_LATENCY - 1
        op = self.producer[value]
        return op.cycles[-1] + WRITE_DELAY


def try_schedule(macs, period, seed):
    try:
        schedule = Schedule(macs, period).run(seed)
    except RuntimeError:
        return None
    return schedule if schedule.fits() else None


def search(macs, seeds=400):
    """Smallest period, and its first seed, whose schedule fits two cells."""
    period = (213 + macs - 1) // macs
    while True:
        for seed in range(seeds):
            schedule = try_schedule(macs, period, seed)
            if schedule is not None:
                return period, seed
        print(f"  SOLVER_MACS = {macs}: no schedule at {period} cycles", flush=True)
        period += 1


def chosen_schedule(macs):
    period, seed = CHOSEN[macs]
    schedule = try_schedule(macs, period, seed)
    if schedule is None:
        raise RuntimeError(f"stored schedule for SOLVER_MACS = {macs} no longer fits")
    schedule.check()
    return schedule


def matched_starts(macs, cells=CELLS):
    """Issue cycle of each cell's first term, from the pass's first cycle 0.

    A cell starts in the first free frame of a MAC after |s|^2 has issued.
    """
    power_issued = MATCHED_TERMS - 1
    frames = []
    for mac, offset in enumerate(MATCHED_OFFSETS[macs]):
        start = offset + (MATCHED_FRAME if mac == 0 else 0)
        while start <= power_issued:
            start += MATCHED_FRAME
        frames.append(start)
    starts = []
    while len(starts) < cells:
        mac = min(range(macs), key=lambda index: frames[index])
        starts.append(frames[mac])
        frames[mac] += MATCHED_FRAME
    return starts


def matched_schedule(macs, cells=CELLS):
    """Cycles of the matched-filter pass: R_s, and each cell's single product and result."""
    power_ready = MATCHED_TERMS - 1 + MAC_LATENCY
    recip_ready = power_ready + RECIP_LATENCY
    starts = matched_starts(macs, cells)
    singles = [start + MATCHED_FRAME + MATCHED_TERMS for start in starts]
    for start, single in zip(starts, singles):
        assert single >= start + MATCHED_TERMS - 1 + MAC_LATENCY
        assert single >= recip_ready
    results = [single + WRITE_DELAY for single in singles]
    return {"recip_ready": recip_ready, "starts": starts, "singles": singles, "results": results}


def matched_cycles(macs, cells=CELLS):
    """Cycles from the pass's first issue to its last result, inclusive."""
    return matched_schedule(macs, cells)["results"][-1] + 1


def pulse_cycles(period, macs, cells=CELLS):
    matched = matched_cycles(macs, cells)
    adaptive = 2 * (cells + PRIMING_CELLS) * period
    return matched + adaptive


# Register file
#
# The stored values of both cells in flight share one file of registers. Each
# value of a cell in copy c (the copy is the toggle at its hand-off) occupies
# its register from the cycle after its write to its last read, counted on a
# circle of 2P cycles on which copy 1 runs P cycles behind copy 0. A register
# can take another value once the last read of the one before has issued,
# and a value whose life fits in P cycles can keep one register for both
# copies. Every register and every read port is wired only where the
# allocation needs it.

RULES = {"single": 0, "factor": 1, "subst": 2, "output": 3, "result": 4}
PROGRAM_BITS = 48
RECIP_BITS = 16
CODE_BITS = 7
ALLOCATION_SEEDS = 64

# Load codes: builder entries by entry_index(column, row), then the samples
SAMPLE_LOAD = 36
NO_LOAD = 255

# Estimated cells of a register: for each bit a flop with its inverter, half a cell for each read port
# and one for each write source after the first, and a clock gate for the register
FLOP_CELLS = 2.0
READ_CELLS = 0.5
SOURCE_CELLS = 1.0
GATE_CELLS = 2.0
REAL_BITS = numerics.CF_EXP_BITS + numerics.CF_MANT
COMPLEX_BITS = numerics.CF_BITS


def builder_entry(column, row):
    return column * (column + 1) // 2 + row


def load_code(value):
    """The hand-off's source of a loaded value, or None."""
    kind = value[0]
    if kind == "C":
        return builder_entry(value[1], value[2])
    if kind == "Cd":
        return builder_entry(value[1], value[1])
    if value == ("a", 1, 0):
        return builder_entry(1, 0)
    if kind == "y":
        return SAMPLE_LOAD + value[1]
    return None


def real_value(value):
    return value[0] in ("Cd", "D", "R")


def loaded_values():
    values = [("Cd", j) for j in range(SIZE)] + [("y", j) for j in range(SIZE)]
    values += [("C", i, j) for i in range(SIZE) for j in range(i)]
    values.append(("a", 1, 0))
    return values


def shared_value(value):
    """True for a value that the MACs read from outside the register file: s_j, rho and z_0 (the converted s_0)."""
    value = canonical(value)
    return value[0] in ("s", "rho") or value == ("z", 0)


def stored_values(schedule):
    """Each value that is read, with its write cycle, its writer and its reads as (cycle, port)."""
    writes = {}
    for value in loaded_values():
        writes[value] = (0, ("load", load_code(value)))
    for op in schedule.ops:
        if op.kind != "result":
            writes[canonical(op.dest)] = (op.cycles[-1] + WRITE_DELAY, ("mac", op.mac))
    for value, cycle in schedule.recip_issue.items():
        writes[value] = (cycle + RECIP_LATENCY - 1, ("recip", 0))

    reads = {}

    def add_read(value, cycle, port):
        if not shared_value(value):
            reads.setdefault(canonical(value), []).append((cycle, port))

    for op in schedule.ops:
        for index, (a, b, _, _) in enumerate(op.terms):
            add_read(a, op.cycles[index], (op.mac, 0))
            add_read(b, op.cycles[index], (op.mac, 1))
        if op.addend is not None:
            add_read(op.addend, op.start, (op.mac, 2))
    for value, cycle in schedule.recip_issue.items():
        add_read(("D", value[1]), cycle, ("pivot", 0))

    values = {}
    for value, (write, writer) in writes.items():
        if value in reads:
            last = max(cycle for cycle, _ in reads[value])
            assert last > write, (value, write, last)
            values[value] = {"write": write, "last": last, "writer": writer, "reads": reads[value]}
    return values


def register_cells(register):
    width = REAL_BITS if register["real"] else COMPLEX_BITS
    sources = len(register["sources"])
    return width * (FLOP_CELLS + READ_CELLS * len(register["ports"]) + SOURCE_CELLS * (sources - 1)) + GATE_CELLS


def allocate_once(values, period, seed):
    """Greedy allocation, longest lives first, each into the register where it adds the fewest cells."""
    rng = random.Random(seed)
    circle = 2 * period
    lives = []
    for value, life in values.items():
        for copy in (0, 1):
            jitter = rng.uniform(0, 3 * JITTER) if seed else 0.0
            lives.append((-(life["last"] - life["write"]) + jitter, life["write"] + copy * period, value, copy))
    lives.sort(key=lambda item: (item[0], item[1], str(item[2]), item[3]))

    registers = []
    place = {}
    for _, _, value, copy in lives:
        life = values[value]
        begin = life["write"] + copy * period
        busy = {cycle % circle for cycle in range(begin + 1, life["last"] + copy * period + 1)}
        wanted = {"busy": busy, "ports": {port for _, port in life["reads"]},
                  "sources": {life["writer"]}, "real": real_value(value)}
        best = (register_cells(wanted), None)
        for index, register in enumerate(registers):
            if register["busy"] & busy:
                continue
            merged = {"ports": register["ports"] | wanted["ports"],
                      "sources": register["sources"] | wanted["sources"],
                      "real": register["real"] and wanted["real"]}
            added = register_cells(merged) - register_cells(register)
            if added < best[0]:
                best = (added, index)
        if best[1] is None:
            registers.append({"busy": set(), "ports": set(), "sources": set(), "real": True, "loads": [None, None]})
            index = len(registers) - 1
        else:
            index = best[1]
        register = registers[index]
        register["busy"] |= busy
        register["ports"] |= wanted["ports"]
        register["sources"] |= wanted["sources"]
        register["real"] = register["real"] and wanted["real"]
        if life["writer"][0] == "load":
            register["loads"][copy] = life["writer"][1]
        place[value, copy] = index
    return registers, place


def allocate(schedule):
    """The cheapest of a fixed set of greedy allocations, and its check."""
    values = stored_values(schedule)
    best = None
    for seed in range(ALLOCATION_SEEDS):
        registers, place = allocate_once(values, schedule.period, seed)
        cells = sum(register_cells(register) for register in registers)
        if best is None or cells < best[0]:
            best = (cells, registers, place)
    _, registers, place = best
    check_registers(schedule, values, place)
    return {"values": values, "registers": registers, "place": place}


def check_registers(schedule, values, place):
    """Replay six cells in a row and check that every read finds its own cell's value."""
    period = schedule.period
    events = []
    for cell in range(6):
        copy = cell % 2
        for value, life in values.items():
            register = place[value, copy]
            events.append((cell * period + life["write"], 1, register, (value, cell)))
            for cycle, _ in life["reads"]:
                events.append((cell * period + cycle, 0, register, (value, cell)))
    contents = {}
    writes_at = set()
    for time, kind, register, held in sorted(events, key=lambda event: (event[0], event[1])):
        if kind == 1:
            assert (time, register) not in writes_at, ("two writes", time, register)
            writes_at.add((time, register))
            contents[register] = held
        elif held[1] >= 2:
            assert contents.get(register) == held, ("read", time, register, held, contents.get(register))


def source_code(value, copy, allocation, layout):
    source = source_of(value)
    if canonical(value) == ("z", 0):
        return layout["converted"]
    if source[0] == "wave":
        return layout["wave"] + source[1]
    if source[0] == "rho":
        return layout["rho"] + copy
    return allocation["place"][canonical(value), copy]


def raw_entry(value):
    """True for an off-diagonal entry still as the builder delivered it (conjugated)."""
    value = canonical(value)
    return value[0] == "C" or value == ("a", 1, 0)


def issue_records(schedule, allocation, layout):
    """Per (phase, toggle, MAC) the term that issues, as a dict of fields.

    The toggle is the copy of the younger cell, so a term of the older cell
    reads and writes the other copy. A term whose result no one reads is left
    out.
    """
    records = {}
    for op in schedule.ops:
        if op.kind != "result" and canonical(op.dest) not in allocation["values"]:
            continue
        for index, (a, b, conj, negate) in enumerate(op.terms):
            cycle = op.cycles[index]
            older = int(cycle >= schedule.period)
            first = index == 0
            last = index == op.length - 1
            rule_i = op.row if op.rule in ("factor", "subst") else 0
            rule_j = op.col if op.rule == "factor" else 0
            if op.kind == "pivot":
                rule_i = op.row
                rule_j = op.row
            addend = op.addend if first else None
            for toggle in (0, 1):
                copy = toggle ^ older
                records[cycle % schedule.period, toggle, op.mac] = {
                    "older": older,
                    "a": source_code(a, copy, allocation, layout),
                    "b": source_code(b, copy, allocation, layout),
                    "c": source_code(addend, copy, allocation, layout) if addend is not None else 0,
                    "has_addend": int(addend is not None),
                    "conj_a": int(conj) ^ int(raw_entry(a)),
                    "conj_c": int(addend is not None and raw_entry(addend)),
                    "negate": int(negate),
                    "first": int(first),
                    "last": int(last),
                    "single": int(op.rule in ("single", "result")),
                    "real": int(op.real),
                    "rule": RULES[op.rule],
                    "rule_i": rule_i,
                    "rule_j": rule_j,
                    "dest": allocation["place"][canonical(op.dest), copy] if op.kind != "result" else 0,
                    "result": int(op.kind == "result"),
                }
    return records


def recip_records(schedule, allocation):
    """Per (phase, toggle) the pivot register and the register that takes its reciprocal."""
    records = {}
    for value, cycle in schedule.recip_issue.items():
        older = int(cycle >= schedule.period)
        for toggle in (0, 1):
            copy = toggle ^ older
            pivot = allocation["place"][canonical(("D", value[1])), copy]
            dest = allocation["place"][value, copy]
            records[cycle % schedule.period, toggle] = (1 << 15) | (older << 14) | (pivot << 7) | dest
    return records


def record_word(record):
    fields = [
        (1, 1), (record["older"], 1), (record["a"], 7), (record["b"], 7), (record["c"], 7),
        (record["has_addend"], 1), (record["conj_a"], 1), (record["conj_c"], 1), (record["negate"], 1),
        (record["first"], 1), (record["last"], 1), (record["single"], 1), (record["real"], 1),
        (record["rule"], 3), (record["rule_i"], 3), (record["rule_j"], 3), (record["dest"], 7),
        (record["result"], 1),
    ]
    word = 0
    width = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
        width += bits
    return word, width


def source_layout(allocations):
    """Source codes: the registers, then the waveform taps, the converted s_0 and rho of each copy."""
    registers = max(len(allocation["registers"]) for allocation in allocations)
    layout = {"registers": registers, "wave": registers, "converted": registers + SIZE, "rho": registers + SIZE + 1,
              "sources": registers + SIZE + 3}
    assert layout["sources"] <= 1 << CODE_BITS
    return layout


def read_masks(schedule, allocation, layout):
    """Per MAC and port, the sources that the program reads."""
    masks = [[0, 0, 0] for _ in range(2)]
    for (_, _, mac), record in issue_records(schedule, allocation, layout).items():
        for index, port in enumerate(("a", "b", "c")):
            if port != "c" or record["has_addend"]:
                masks[mac][index] |= 1 << record[port]
    return masks


def register_masks(allocation):
    """Per register: its writers (MAC 0, MAC 1, reciprocal), pivot reads, real flag and load codes."""
    writers = [0, 0, 0]
    pivots = 0
    real = 0
    loads = [[], []]
    for index, register in enumerate(allocation["registers"]):
        for kind, number in register["sources"]:
            if kind == "mac":
                writers[number] |= 1 << index
            elif kind == "recip":
                writers[2] |= 1 << index
        if ("pivot", 0) in register["ports"]:
            pivots |= 1 << index
        if register["real"]:
            real |= 1 << index
        for copy in (0, 1):
            code = register["loads"][copy]
            loads[copy].append(NO_LOAD if code is None else code)
    return writers, pivots, real, loads


def read_inputs(schedule, allocation, layout):
    return sum(bin(mask).count("1") for masks in read_masks(schedule, allocation, layout) for mask in masks)


def packed(values, bits):
    """A packed array literal, highest index first."""
    return "{" + ", ".join(f"{bits}'h{value:x}" for value in reversed(values)) + "}"


def program_text(schedules, allocations, layout):
    lines = []
    lines.append("// Generated by model/apc_schedule.py --program; edit the schedule, not this file")
    lines.append("// Solver program")
    lines.append("")
    lines.append("module apc_solver_program #(")
    lines.append("    parameter int SOLVER_MACS = 2")
    lines.append(") (")
    lines.append("    input  logic [7:0]  phase,")
    lines.append("    input  logic        toggle,")
    lines.append(f"    output logic [{PROGRAM_BITS - 1}:0] issue0,")
    lines.append(f"    output logic [{PROGRAM_BITS - 1}:0] issue1,")
    lines.append(f"    output logic [{RECIP_BITS - 1}:0] recip")
    lines.append(");")
    lines.append("")
    for schedule, allocation in zip(schedules, allocations):
        macs = schedule.macs
        records = issue_records(schedule, allocation, layout)
        recips = recip_records(schedule, allocation)
        keyword = "if" if macs == schedules[0].macs else "else if"
        lines.append(f"    {keyword} (SOLVER_MACS == {macs}) begin : g_macs{macs}")
        for mac in range(2):
            lines.append("        always_comb begin")
            lines.append("            case ({toggle, phase})")
            for toggle in (0, 1):
                for phase in range(schedule.period):
                    record = records.get((phase, toggle, mac))
                    if record is None:
                        continue
                    word, width = record_word(record)
                    assert width == PROGRAM_BITS
                    lines.append(f"                9'd{toggle * 256 + phase}: issue{mac} = {width}'h{word:x};")
            lines.append(f"                default: issue{mac} = '0;")
            lines.append("            endcase")
            lines.append("        end")
        lines.append("        always_comb begin")
        lines.append("            case ({toggle, phase})")
        for phase, toggle in sorted(recips, key=lambda key: (key[1], key[0])):
            lines.append(f"                9'd{toggle * 256 + phase}: recip = {RECIP_BITS}'h{recips[phase, toggle]:x};")
        lines.append("                default: recip = '0;")
        lines.append("            endcase")
        lines.append("        end")
        lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def parameters_text(schedules, allocations, layout):
    """Periods, source codes and the register file's wiring, as a package the RTL imports."""
    registers = layout["registers"]
    sources = layout["sources"]
    lines = []
    lines.append("// Generated by model/apc_schedule.py --program; edit the schedule, not this file")
    lines.append("// Solver schedule constants")
    lines.append("")
    lines.append("package apc_solver_schedule_pkg;")
    lines.append("")
    for schedule in schedules:
        lines.append(f"    localparam int PERIOD_MACS{schedule.macs} = {schedule.period};")
    lines.append(f"    localparam int REGISTERS = {registers};")
    lines.append(f"    localparam int SOURCES = {sources};")
    lines.append(f"    localparam int WAVE_SOURCE = {layout['wave']};")
    lines.append(f"    localparam int CONVERTED_SOURCE = {layout['converted']};")
    lines.append(f"    localparam int RHO_SOURCE = {layout['rho']};")
    lines.append(f"    localparam int PROGRAM_BITS = {PROGRAM_BITS};")
    lines.append(f"    localparam int RECIP_BITS = {RECIP_BITS};")
    lines.append(f"    localparam int SAMPLE_LOAD = {SAMPLE_LOAD};")
    lines.append(f"    localparam logic [7:0] NO_LOAD = 8'h{NO_LOAD:x};")
    lines.append(f"    localparam int MATCHED_FRAME = {MATCHED_FRAME};")
    lines.append(f"    localparam int MATCHED_OFFSET = {MATCHED_OFFSETS[2][1]};")
    for schedule, allocation in zip(schedules, allocations):
        macs = schedule.macs
        reads = read_masks(schedule, allocation, layout)
        words = ", ".join(packed(reads[mac], sources) for mac in reversed(range(2)))
        lines.append(f"    localparam logic [1:0][2:0][{sources - 1}:0] READS_MACS{macs} = {{{words}}};")
        writers, pivots, real, loads = register_masks(allocation)
        loads = [codes + [NO_LOAD] * (registers - len(codes)) for codes in loads]
        lines.append(f"    localparam logic [2:0][{registers - 1}:0] WRITES_MACS{macs} = {packed(writers, registers)};")
        lines.append(f"    localparam logic [{registers - 1}:0] PIVOTS_MACS{macs} = {registers}'h{pivots:x};")
        lines.append(f"    localparam logic [{registers - 1}:0] REAL_MACS{macs} = {registers}'h{real:x};")
        words = ", ".join(packed(loads[copy], 8) for copy in reversed(range(2)))
        lines.append(f"    localparam logic [1:0][{registers - 1}:0][7:0] LOADS_MACS{macs} = {{{words}}};")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--program", help="folder for the generated program and constants")
    parser.add_argument("--table", action="store_true", help="print the issue table")
    parser.add_argument("--search", action="store_true", help="search the period and seed again")
    args = parser.parse_args()

    if args.search:
        for macs in (1, 2):
            print(f"SOLVER_MACS = {macs}: search gives period and seed {search(macs)}")
        return 0

    schedules = []
    for macs in (1, 2):
        schedule = chosen_schedule(macs)
        schedules.append(schedule)
        period = schedule.period
        total = pulse_cycles(period, macs)
        busy = len(schedule.mac_busy) / (period * macs)
        print(f"SOLVER_MACS = {macs}: {period} cycles a cell, MACs {busy:.0%} busy,"
              f" result at cycle {schedule.result_cycle()}, last copy write at cycle {schedule.last_write()},"
              f" pulse of {CELLS} cells {total} cycles"
              f" ({'within' if total <= PULSE_LIMIT else 'over'} {PULSE_LIMIT})")
        matched = matched_schedule(macs)
        print(f"  matched filter: R_s readable at cycle {matched['recip_ready']}, first result at cycle"
              f" {matched['results'][0]}, {CELLS} cells in {matched_cycles(macs)} cycles"
              f" ({MATCHED_FRAME / macs:.1f} a cell)")
        if args.table:
            for op in sorted(schedule.ops, key=lambda op: op.start):
                print(f"  {op.start:4d} mac{op.mac} {op.kind:7s} {op.name} x{op.length}")
            for value, cycle in sorted(schedule.recip_issue.items(), key=lambda item: item[1]):
                print(f"  {cycle:4d} recip {value}")

    allocations = [allocate(schedule) for schedule in schedules]
    layout = source_layout(allocations)
    for schedule, allocation in zip(schedules, allocations):
        registers = allocation["registers"]
        bits = sum(REAL_BITS if register["real"] else COMPLEX_BITS for register in registers)
        print(f"SOLVER_MACS = {schedule.macs}: {len(registers)} registers of {bits} bits for both cells,"
              f" {read_inputs(schedule, allocation, layout)} read inputs on the MAC ports")

    if args.program:
        with open(f"{args.program}/apc_solver_program.sv", "w") as handle:
            handle.write(program_text(schedules, allocations, layout))
        with open(f"{args.program}/apc_solver_schedule_pkg.sv", "w") as handle:
            handle.write(parameters_text(schedules, allocations, layout))
        print(f"wrote {args.program}/apc_solver_program.sv and apc_solver_schedule_pkg.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
