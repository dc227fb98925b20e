#!/usr/bin/env python3
# Scan chain expectations from a placed netlist

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_OUT_GATE = re.compile(r"^AND2x")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Failure(Exception):
    pass


def plain(name):
    """Drop Verilog and database escapes, so both spell a name alike"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.enable_nets = set()
        self.scan_ports = 0
        self.read(path)

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^module\s", text, re.M)
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules, one flat module was expected")
        width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
        if not width:
            raise Failure(f"{path} has no scan_in bus")
        self.scan_ports = int(width.group(1)) + 1
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    self.read_assign(statement)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise Failure(f"{path}: cannot parse '{statement[:120]}'")
            master, name, body = match.groups()
            name = plain(name)
            self.master[name] = master
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # A bus is listed from its most significant bit down to bit 0.
                    bits = re.findall(r"\\\S+|[^,\s{}]+", net)
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(bit)
                elif net:
                    pins[pin] = plain(net)
            self.pins[name] = pins

    def statements(self, text):
        """Split on semicolons outside escaped names"""
        current = []
        index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                end = index
                while end < length and not text[end].isspace():
                    end += 1
                current.append(text[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(current)
                current = []
            else:
                current.append(char)
            index += 1

    def read_assign(self, statement):
        match = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{self.path}: cannot parse '{statement[:120]}'")
        self.aliases[plain(match.group(1))] = plain(match.group(2))

    def connect(self):
        """Index every pin on its net"""
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("<assign>", target))
        self.enable_nets = self.tree("scan_en")

    def tree(self, net):
        """Nets of the buffer tree that net drives"""
        nets = set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "<assign>":
                    frontier.append(pin)
                elif pin == "A" and BUFFER.match(self.master[name]) and self.pins[name].get("Y"):
                    frontier.append(self.pins[name]["Y"])
        return nets

    def follow(self, net, goal=None, target=None):
        """Search the buffer and inverter tree on net for a load goal(instance, pin) or the net target,
        and count the inversions on the way; a scan output gate passes in shift, where scan_en is high"""
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, inversions = frontier.pop()
            if net == target:
                return inversions
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if goal and goal(name, pin):
                    return inversions
                if name == "<assign>":
                    frontier.append((pin, inversions))
                    continue
                master = self.master[name]
                output = self.pins[name].get("Y")
                if pin != "A" or output is None:
                    continue
                if BUFFER.match(master):
                    frontier.append((output, inversions))
                elif INVERTER.match(master):
                    frontier.append((output, inversions + 1))
                elif SCAN_OUT_GATE.match(master) and self.pins[name].get("B") in self.enable_nets:
                    frontier.append((output, inversions))
        return None


def read_listing(path):
    """Chains from the stitching listing: {chain: (phase, [instances])}"""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[4].isdigit():
            raise Failure(f"{path}:{number}: cannot parse '{line[:120]}'")
        chain, position, instance, _root, phase = int(fields[0]), int(fields[1]), fields[2], fields[3], int(fields[4])
        if fields[5] != f"scan_in[{chain}]" or fields[6] != f"scan_out[{chain}]":
            raise Failure(f"{path}:{number}: chain {chain} names ports {fields[5]} and {fields[6]}")
        entry = chains.setdefault(chain, (phase, []))
        if entry[0] != phase:
            raise Failure(f"{path}:{number}: chain {chain} changes phase")
        if position != len(entry[1]):
            raise Failure(f"{path}:{number}: chain {chain} position {position} is out of order")
        entry[1].append(plain(instance))
    if not chains:
        raise Failure(f"{path} lists no chains")
    return chains


def trace_chain(netlist, index, flops):
    """Walk one chain as listed; return (inversions, problems)"""
    problems = []
    inversions = 0
    net = f"scan_in[{index}]"
    previous = f"scan_in[{index}]"
    for position, flop in enumerate(flops):
        if flop not in netlist.master:
            problems.append(f"position {position}: {flop} is not in the netlist")
            return inversions + len(flops) - position, problems
        if not SCAN_FLOP.match(netlist.master[flop]):
            problems.append(f"position {position}: {flop} is a {netlist.master[flop]}, not a scan flop")
        found = netlist.follow(net, lambda name, pin, flop=flop: name == flop and pin == "SI")
        if found is None:
            problems.append(f"position {position}: {flop} SI is not reached from {previous}")
        else:
            inversions += found
        inversions += 1
        net = netlist.pins[flop].get("QN", "")
        previous = flop
    port = f"scan_out[{index}]"
    found = netlist.follow(net, target=port)
    if found is None:
        problems.append(f"{port} is not reached from {previous}")
    else:
        inversions += found
    return inversions, problems


def trace_block_chain(netlist, port_index, block_chains):
    """Follow a top scan_in port into a block's chain and back out; return (row, problems)"""
    start = f"scan_in[{port_index}]"
    target = {}

    def goal(name, pin):
        master = netlist.master.get(name)
        if master in block_chains and re.fullmatch(r"scan_in\[\d+\]", pin):
            target["instance"] = name
            target["pin"] = pin
            return True
        return False

    entering = netlist.follow(start, goal)
    if entering is None:
        return None, [f"{start} reaches no block's scan_in"]
    instance = target["instance"]
    chain = int(re.search(r"\d+", target["pin"]).group())
    master = netlist.master[instance]
    if chain not in block_chains[master]:
        return None, [f"{start} enters {instance} at scan_in[{chain}], which has no chain"]
    length, inside = block_chains[master][chain]
    pin = f"scan_out[{chain}]"
    inner_net = netlist.pins[instance].get(pin)
    if inner_net is None:
        return None, [f"{instance} {pin} is not connected"]
    port = f"scan_out[{port_index}]"
    leaving = netlist.follow(inner_net, target=port)
    if leaving is None:
        return None, [f"{instance} {pin} does not reach {port}"]
    return (instance, chain, length, entering + inside + leaving), []


def read_expectations(path):
    """Rows of an expectation file: {chain: (length, inversions)}"""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 5 or not all(field.lstrip("-").isdigit() for field in fields[:5]):
            raise Failure(f"{path}:{number}: cannot parse '{line[:120]}'")
        chain, length, inverted, _phase, traced = (int(field) for field in fields[:5])
        if traced != 1:
            raise Failure(f"{path}: chain {chain} of the block was not traced")
        rows[chain] = (length, inverted)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Trace each listed scan chain through a placed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--listing", required=True, help="chain listing from the stitching")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "EXPECTATIONS"),
                        help="a hardened block and its own expectation file")
    parser.add_argument("--block-phases", default="", help="phase of each block instance, as NAME=PHASE,...")
    parser.add_argument("--out", required=True)
    parser.add_argument("--balance", type=float, default=0.05,
                        help="largest spread of chain lengths, longest over shortest less one, over every chain traced")
    args = parser.parse_args()

    try:
        block_chains = {}
        for module, path in args.block:
            block_chains[module] = {chain: (length, inverted) for chain, (length, inverted)
                                    in read_expectations(path).items()}

        print(f"scan_chains: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        netlist.connect()
        listing = read_listing(args.listing)
        print(f"scan_chains: {len(netlist.master)} instances, {len(listing)} chains listed")
    except Failure as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    phases = {}
    for entry in filter(None, args.block_phases.split(",")):
        name, _, phase = entry.partition("=")
        if not phase.isdigit():
            print(f"scan_chains: FAIL cannot read the block phase '{entry}'")
            return 1
        phases[name] = int(phase)

    rows = []
    failures = 0
    for port in range(netlist.scan_ports):
        if port in listing:
            phase, flops = listing[port]
            inversions, problems = trace_chain(netlist, port, flops)
            origin = "own"
            length = len(flops)
        elif block_chains:
            found, problems = trace_block_chain(netlist, port, block_chains)
            phase, length, inversions, origin = 0, 0, 0, "-"
            if found is not None:
                instance, chain, length, inversions = found
                origin = f"{instance}.{chain}"
                if instance in phases:
                    phase = phases[instance]
                else:
                    problems.append(f"{instance} has no phase")
        else:
            problems = ["no chain is listed for this port"]
            phase, length, inversions, origin = 0, 0, 0, "-"
        for problem in problems:
            print(f"scan_chains: chain {port}: {problem}")
        failures += bool(problems)
        rows.append((port, length, inversions % 2, phase, int(not problems), origin))

    # Every scan flop of the level must be on a listed chain
    for chain in sorted(set(listing) - set(range(netlist.scan_ports))):
        print(f"scan_chains: chain {chain} is listed but the netlist has no scan_in[{chain}]")
        failures += 1
    listed = {flop for _phase, flops in listing.values() for flop in flops}
    if len(listed) != sum(len(flops) for _phase, flops in listing.values()):
        print("scan_chains: a flop is listed more than once")
        failures += 1
    unlisted = sorted(name for name, master in netlist.master.items() if SCAN_FLOP.match(master) and name not in listed)
    for name in unlisted[:10]:
        print(f"scan_chains: {name} is a scan flop on no listed chain")
    if unlisted:
        print(f"scan_chains: {len(unlisted)} scan flops are on no listed chain")
        failures += 1

    with open(args.out, "w") as out:
        out.write("# chain length inverted phase traced origin\n")
        for row in rows:
            out.write(" ".join(str(field) for field in row) + "\n")

    lengths = [row[1] for row in rows if row[1]]
    inverted = sum(row[2] for row in rows)
    print(f"scan_chains: {len(rows)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{inverted} inverted, written to {args.out}")
    # Chains are balanced within the limit over the whole level, blocks' chains included
    if lengths and max(lengths) > (1 + args.balance) * min(lengths):
        print(f"scan_chains: the longest chain is {100 * (max(lengths) / min(lengths) - 1):.1f}% longer than the "
              f"shortest, over {100 * args.balance:g}%")
        failures += 1
    elif lengths:
        print(f"scan_chains: the longest chain is {100 * (max(lengths) / min(lengths) - 1):.1f}% longer than the "
              f"shortest, within {100 * args.balance:g}%")
    if failures:
        print(f"scan_chains: FAIL {failures} faults against the listing")
        return 1
    print(f"scan_chains: every chain follows the listing, and all {len(listed)} scan flops are on chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
