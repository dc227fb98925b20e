#!/usr/bin/env python3
"""Floorplan and scan check of a placed lane."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

SRAM_MASTER = "fakeram_256x64"
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
BALANCE = 0.05
EDGE_TOLERANCE = 0.5


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.count += 1


def read_config(path):
    """Exported variables of a layout configuration and the files it includes."""
    values = {}
    for line in Path(path).read_text().splitlines():
        include = re.match(r"^\s*include\s+\$\(LANE_FLOW\)/(\S+)", line)
        if include:
            values.update(read_config(Path(path).parent / include.group(1)))
            continue
        setting = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if setting:
            values[setting.group(1)] = setting.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"^\s*MACRO\s+(\S+)", line)
            if start:
                macro = start.group(1)
                continue
            size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if macro and size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
                macro = None
    return sizes


def statements(text, section):
    """The statements of one DEF section, each joined onto one line."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        parts = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if placed:
            location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3))
        design["components"][parts[1]] = (parts[2], location)
    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        entry = {"use": use.group(1) if use else "SIGNAL", "layer": None, "location": None}
        if layer and placed:
            entry["layer"] = layer.group(1)
            entry["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        design["pins"][name] = entry
    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", section_text(text, "SPECIALNETS")))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section_text(text, "NETS")))
    return design


def section_text(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    return match.group(1) if match else ""


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def utilization(design, sizes, core_area):
    used = 0.0
    for master, _ in design["components"].values():
        if master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        used += width * height
    return 100.0 * used / core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed lane")
    parser.add_argument("--floorplan", required=True, help="the lane after floorplan, scan swap and taps")
    parser.add_argument("--config", required=True, help="the lane's layout configuration")
    parser.add_argument("--chains", required=True, help="chain assignment written by the stitching step")
    parser.add_argument("--instances", required=True, help="kept instances by module, from synthesis")
    parser.add_argument("--limits", required=True, help="the lane's locked limits")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = Failures()
    config = read_config(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    sizes = read_lef_sizes(args.lef)
    print(f"reading {args.floorplan} and {args.placed}", flush=True)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    # Utilization
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = utilization(floorplan, sizes, core_area)
    failures.check(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{planned:.2f}% after floorplan, scan swap and taps (target {UTILIZATION}% within {UTILIZATION_TOLERANCE})")
    print(f"INFO utilization after placement and repair: {utilization(placed, sizes, core_area):.2f}%")
    rows_inside = all(core[0] - 1e-6 <= x and end <= core[2] + 1e-6 and core[1] - 1e-6 <= y <= core[3] for x, y, end in placed["rows"])
    failures.check(rows_inside, "core", f"every row inside the core {core}")

    # Pins on the outer edge
    die = placed["die"]
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal_pins.items()
                if pin["location"] is None or abs(pin["location"][1] - die[3]) > EDGE_TOLERANCE]
    failures.check(not off_edge, "pins", f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins on the north edge"
                   + (f", off it: {' '.join(off_edge[:8])}" if off_edge else ""))
    supply_layers = {pin["layer"] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    top_supply = limits["routing"]["top_supply_layer"]
    failures.check(supply_layers == {top_supply}, "supply pins", f"on {sorted(layer for layer in supply_layers if layer)} (planned {top_supply})")

    # SRAM row, orientation and pairing
    srams = sorted(((location[0], name, location) for name, (master, location) in placed["components"].items()
                    if master == SRAM_MASTER and location), key=lambda entry: entry[0])
    failures.check(len(srams) == 6, "SRAM count", f"{len(srams)} placed (planned 6)")
    if len(srams) == 6:
        width, height = sizes[SRAM_MASTER]
        low_row = all(abs(location[1] - core[1]) <= EDGE_TOLERANCE for _, _, location in srams)
        failures.check(low_row, "SRAM row", "all six on the inner (south) edge of the core")
        by_name = sorted(name for _, name, _ in srams)
        planned_pairs = {frozenset(by_name[index:index + 2]) for index in (0, 2, 4)}
        channel = float(config["LANE_SRAM_CHANNEL"])
        for index in (0, 2, 4):
            west, east = srams[index], srams[index + 1]
            pair = frozenset((west[1], east[1]))
            failures.check(pair in planned_pairs, f"SRAM pair {index // 2}", f"{west[1]} with {east[1]}")
            failures.check(west[2][2] == "FN" and east[2][2] == "N", f"SRAM pair {index // 2} orientation",
                           f"{west[2][2]} and {east[2][2]} (planned FN, pins east, and N, pins west)")
            gap = east[2][0] - (west[2][0] + width)
            failures.check(abs(gap - channel) <= EDGE_TOLERANCE, f"SRAM pair {index // 2} channel",
                           f"{gap:.3f} um (planned {channel})")

        # Keep-outs
        halo = float(config["LANE_SRAM_HALO"])
        boxes = [(x - halo, y - halo, x + width + halo, y + height + halo) for _, _, (x, y, _) in srams]
        intruders = []
        for name, (master, location) in placed["components"].items():
            if master == SRAM_MASTER or location is None or master.startswith("TAPCELL"):
                continue
            cell_width, cell_height = sizes[master]
            x, y = location[0], location[1]
            for box in boxes:
                if x < box[2] - 1e-6 and x + cell_width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + cell_height > box[1] + 1e-6:
                    intruders.append(name)
                    break
        failures.check(not intruders, "keep-outs", f"{len(intruders)} cells inside the {halo} um SRAM halos"
                       + (f": {' '.join(intruders[:5])}" if intruders else ""))

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    failures.check(config.get("MAX_ROUTING_LAYER") == top_layer, "routing layers",
                   f"flow routes up to {config.get('MAX_ROUTING_LAYER')} (limit {top_layer})")
    highest = max((layer_number(pin["layer"]) or 0 for pin in signal_pins.values()), default=0)
    failures.check(highest <= layer_number(top_layer), "pin layers", f"signal pins up to M{highest} (limit {top_layer})")
    supply_highest = max((layer_number(layer) or 0 for layer in placed["special_layers"]), default=0)
    failures.check(supply_highest == layer_number(top_supply), "grid layers", f"grid up to M{supply_highest} (limit {top_supply})")

    # Scan chains
    sync_prefixes = []
    for line in Path(args.instances).read_text().splitlines():
        module, _, path = line.partition("\t")
        if module == "apc_sync":
            sync_prefixes.append(path + ".")
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            failures.check(False, "chain file", f"unparsed line: {line}")
            continue
        chain, position, instance, _, phase, scan_in, scan_out = fields
        chains.setdefault(int(chain), []).append((int(position), instance, phase, scan_in, scan_out))
    scan_ports = [name for name in placed["pins"] if name.startswith("scan_in[")]
    failures.check(len(chains) == len(scan_ports) and len(chains) > 0, "chain count",
                   f"{len(chains)} chains for {len(scan_ports)} scan_in ports")
    unchained = [name for name, (master, _) in placed["components"].items() if master.startswith("DFFHQN")]
    failures.check(not unchained, "scan flops", f"{len(unchained)} plain flops outside the chains"
                   + (f": {' '.join(unchained[:5])}" if unchained else ""))
    if chains:
        lengths = [len(members) for members in chains.values()]
        limit = int(config["SCAN_CHAIN_LIMIT"])
        failures.check(max(lengths) <= limit, "chain length", f"{min(lengths)} to {max(lengths)} flops (limit {limit})")
        failures.check(max(lengths) <= (1 + BALANCE) * min(lengths), "chain balance", f"{min(lengths)} to {max(lengths)} flops")
        # Connectivity in the placed DEF
        pin_net = {}
        for net, connections in placed["nets"].items():
            for owner, pin in connections:
                pin_net[(owner, pin)] = net
        # Port and repair buffers, and inverter pairs, may stand anywhere on a scan path, so a net reaches what they drive.
        buffer_output = {}
        for name, (master, _) in placed["components"].items():
            if re.match(r"(BUF|HB|INV)", master) and (name, "A") in pin_net and (name, "Y") in pin_net:
                buffer_output.setdefault(pin_net[(name, "A")], []).append(pin_net[(name, "Y")])

        def reach(net):
            found = {net}
            pending = [net]
            while pending:
                for following in buffer_output.get(pending.pop(), []):
                    if following not in found:
                        found.add(following)
                        pending.append(following)
            return found
        broken = []
        phases_mixed = []
        sync_at_end = []
        sync_apart = []
        for chain, members in sorted(chains.items()):
            members.sort()
            if len({phase for _, _, phase, _, _ in members}) != 1:
                phases_mixed.append(chain)
            scan_in, scan_out = members[0][3], members[0][4]
            source = pin_net.get(("PIN", scan_in))
            for _, instance, _, _, _ in members:
                if source is None or pin_net.get((instance, "SI")) not in reach(source):
                    broken.append(f"{chain}:{instance}")
                    break
                source = pin_net.get((instance, "QN"))
            if source is None or pin_net.get(("PIN", scan_out)) not in reach(source):
                broken.append(f"{chain}:{scan_out}")
            names = [instance for _, instance, _, _, _ in members]
            for end in (names[0], names[-1]):
                if any(end.startswith(prefix) for prefix in sync_prefixes):
                    sync_at_end.append(f"{chain}:{end}")
            for prefix in sync_prefixes:
                positions = [index for index, name in enumerate(names) if name.startswith(prefix)]
                if positions and positions != list(range(positions[0], positions[0] + len(positions))):
                    sync_apart.append(prefix)
        failures.check(not broken, "chain wiring", "scan_in, SI to QN and scan_out connected in order"
                       + (f", broken at {' '.join(broken[:5])}" if broken else ""))
        failures.check(not phases_mixed, "chain phases", "each chain in one phase"
                       + (f", mixed: {phases_mixed}" if phases_mixed else ""))
        failures.check(not sync_at_end, "synchronizer ends", "no chain begins or ends on a synchronizer"
                       + (f": {' '.join(sync_at_end)}" if sync_at_end else ""))
        failures.check(not sync_apart, "synchronizer stages", "every synchronizer's stages consecutive"
                       + (f", apart: {' '.join(sync_apart)}" if sync_apart else ""))

    print(f"{failures.count} checks failed" if failures.count else "floorplan check passed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, AttributeError, tomllib.TOMLDecodeError) as error:
        # A check that cannot read its inputs has not passed.
        print(f"FAIL the check could not run: {error!r}", flush=True)
        sys.exit(2)
