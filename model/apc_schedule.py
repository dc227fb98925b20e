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
  read from cycle c + 11. One reciprocal issues a cycle.
* A new cell is handed off every P cycles into the copy freed by the cell
  before the last, so a cell's reads and writes of its copy must all fall in
  cycles 1 to 2P - 1.
"""

import argparse
import random
import sys

SIZE = 8
MAC_LATENCY = 8
RECIP_LATENCY = 11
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

# Slot numbering inside one cell copy
M_BASE = 0
DIAG_BASE = 28
V_BASE = 36
R_BASE = 43
Z_BASE = 51
U_BASE = 59
SLOTS = 67
WAVE_SOURCE = SLOTS
RHO_SOURCE = SLOTS + 8
SOURCES = SLOTS + 9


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
        while cycle % self.period in self.recip_busy:
            cycle += 1
        self.recip_busy.add(cycle % self.period)
        self.recip_issue[value] = cycle
        self.ready[value] = cycle + RECIP_LATENCY
        return True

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


# Program table

RULES = {"single": 0, "factor": 1, "subst": 2, "output": 3, "result": 4}
PROGRAM_BITS = 48


def source_code(value):
    source = source_of(value)
    if source[0] == "slot":
        return source[1]
    if source[0] == "wave":
        return WAVE_SOURCE + source[1]
    return RHO_SOURCE


def raw_entry(value):
    """True for an off-diagonal entry still as the builder delivered it (conjugated)."""
    value = canonical(value)
    return value[0] == "C" or value == ("a", 1, 0)


def issue_records(schedule):
    """Per (phase, MAC) the term that issues, as a dict of fields."""
    records = {}
    for op in schedule.ops:
        for index, (a, b, conj, negate) in enumerate(op.terms):
            cycle = op.cycles[index]
            first = index == 0
            last = index == op.length - 1
            rule = op.rule
            rule_i = op.row if op.rule == "factor" else (op.row if op.rule == "subst" else 0)
            rule_j = op.col if op.rule == "factor" else 0
            if op.kind == "pivot":
                rule_i = op.row
                rule_j = op.row
            addend = op.addend if first else None
            records[cycle % schedule.period, op.mac] = {
                "older": int(cycle >= schedule.period),
                "a": source_code(a),
                "b": source_code(b),
                "c": source_code(addend) if addend is not None else 0,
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
                "dest": slot_of(op.dest) if op.kind != "result" else 0,
                "result": int(op.kind == "result"),
            }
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


def read_masks(schedule):
    """Per MAC and port, the sources that the program reads."""
    masks = [[0, 0, 0] for _ in range(2)]
    for (_, mac), record in issue_records(schedule).items():
        for index, port in enumerate(("a", "b", "c")):
            if port != "c" or record["has_addend"]:
                masks[mac][index] |= 1 << record[port]
    return masks


def write_masks(schedule):
    """Per MAC, the copy slots that its results overwrite."""
    masks = [0, 0]
    for op in schedule.ops:
        if op.kind != "result":
            masks[op.mac] |= 1 << slot_of(op.dest)
    return masks


def packed(values, bits):
    """A packed array literal, highest index first."""
    return "{" + ", ".join(f"{bits}'h{value:x}" for value in reversed(values)) + "}"


def program_text(schedules):
    lines = []
    lines.append("// Generated by model/apc_schedule.py --program; edit the schedule, not this file")
    lines.append("// Solver program")
    lines.append("")
    lines.append("module apc_solver_program #(")
    lines.append("    parameter int SOLVER_MACS = 2")
    lines.append(") (")
    lines.append("    input  logic [7:0]  phase,")
    lines.append(f"    output logic [{PROGRAM_BITS - 1}:0] issue0,")
    lines.append(f"    output logic [{PROGRAM_BITS - 1}:0] issue1,")
    lines.append("    output logic [4:0]  recip")
    lines.append(");")
    lines.append("")
    for schedule in schedules:
        macs = schedule.macs
        records = issue_records(schedule)
        recips = {}
        for value, cycle in schedule.recip_issue.items():
            recips[cycle % schedule.period] = (1 << 4) | (int(cycle >= schedule.period) << 3) | value[1]
        keyword = "if" if macs == schedules[0].macs else "else if"
        lines.append(f"    {keyword} (SOLVER_MACS == {macs}) begin : g_macs{macs}")
        for mac in range(2):
            lines.append("        always_comb begin")
            lines.append(f"            case (phase)")
            for phase in range(schedule.period):
                record = records.get((phase, mac))
                if record is None:
                    continue
                word, width = record_word(record)
                assert width == PROGRAM_BITS
                lines.append(f"                8'd{phase}: issue{mac} = {width}'h{word:x};")
            lines.append(f"                default: issue{mac} = '0;")
            lines.append("            endcase")
            lines.append("        end")
        lines.append("        always_comb begin")
        lines.append("            case (phase)")
        for phase in sorted(recips):
            lines.append(f"                8'd{phase}: recip = 5'h{recips[phase]:x};")
        lines.append("                default: recip = '0;")
        lines.append("            endcase")
        lines.append("        end")
        lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def parameters_text(schedules):
    """Periods, latencies and per-MAC read and write masks, as a package the RTL imports."""
    lines = []
    lines.append("// Generated by model/apc_schedule.py --program; edit the schedule, not this file")
    lines.append("// Solver schedule constants")
    lines.append("")
    lines.append("package apc_solver_schedule_pkg;")
    lines.append("")
    for schedule in schedules:
        lines.append(f"    localparam int PERIOD_MACS{schedule.macs} = {schedule.period};")
    lines.append(f"    localparam int SLOTS = {SLOTS};")
    lines.append(f"    localparam int SOURCES = {SOURCES};")
    lines.append(f"    localparam int WAVE_SOURCE = {WAVE_SOURCE};")
    lines.append(f"    localparam int RHO_SOURCE = {RHO_SOURCE};")
    lines.append(f"    localparam int PROGRAM_BITS = {PROGRAM_BITS};")
    lines.append(f"    localparam int MATCHED_FRAME = {MATCHED_FRAME};")
    lines.append(f"    localparam int MATCHED_OFFSET = {MATCHED_OFFSETS[2][1]};")
    for schedule in schedules:
        reads = read_masks(schedule)
        words = ", ".join(packed(reads[mac], SOURCES) for mac in reversed(range(2)))
        lines.append(f"    localparam logic [1:0][2:0][{SOURCES - 1}:0] READS_MACS{schedule.macs} = {{{words}}};")
    for schedule in schedules:
        writes = write_masks(schedule)
        lines.append(f"    localparam logic [1:0][{SLOTS - 1}:0] WRITES_MACS{schedule.macs} = {packed(writes, SLOTS)};")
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

    if args.program:
        with open(f"{args.program}/apc_solver_program.sv", "w") as handle:
            handle.write(program_text(schedules))
        with open(f"{args.program}/apc_solver_schedule_pkg.sv", "w") as handle:
            handle.write(parameters_text(schedules))
        print(f"wrote {args.program}/apc_solver_program.sv and apc_solver_schedule_pkg.sv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
