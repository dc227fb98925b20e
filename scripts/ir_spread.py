#!/usr/bin/env python3
# Judge of the top's static drop with each lane's power spread over tiles of its outline
#
# Reads the reports that flow/scripts/ir_spread.tcl writes, one a supply net, and holds the worst drop on
# the die to the share in the limits file. A report that is missing, incomplete or unreadable fails.

import argparse
import sys
import tomllib
from pathlib import Path

KEYS = ("net", "supply_v", "tiles", "lane_power_mw", "power_mw", "bump_points", "pins")


def read_report(path):
    """Return the report's settings and its drop rows, or a list of faults."""
    faults = []
    settings = {}
    drops = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, None, [f"cannot read {path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] in KEYS and len(fields) == 2:
            settings[fields[0]] = fields[1]
        elif fields[0] == "drop" and len(fields) == 7:
            try:
                drops[fields[1]] = (float(fields[2]), float(fields[3]), fields[4], float(fields[5]), float(fields[6]))
            except ValueError:
                faults.append(f"{path}:{number}: unreadable drop row: {line}")
        else:
            faults.append(f"{path}:{number}: unreadable line: {line}")
    for key in KEYS:
        if key not in settings:
            faults.append(f"{path}: no {key} line")
    for place in ("die", "top"):
        if place not in drops:
            faults.append(f"{path}: no drop row for the {place}")
    try:
        for key in ("supply_v", "lane_power_mw", "power_mw"):
            if key in settings and float(settings[key]) <= 0:
                faults.append(f"{path}: {key} is {settings[key]}, not above zero")
        for key in ("tiles", "bump_points", "pins"):
            if key in settings and int(settings[key]) < 1:
                faults.append(f"{path}: {key} is {settings[key]}, not at least one")
    except ValueError as error:
        faults.append(f"{path}: {error}")
    return settings, drops, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, help="the level's limits file, which gives ir_drop_pct")
    parser.add_argument("--tiles", type=int, required=True, help="the tile count that each report must use")
    parser.add_argument("--nets", type=lambda text: text.split(","), required=True,
                        help="the supply nets that must each have a report, joined by commas")
    parser.add_argument("reports", nargs="+", help="one drop report a supply net")
    args = parser.parse_args()

    try:
        limit = float(tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL limits: cannot read ir_drop_pct from {args.limits}: {error}")
        return 1

    failed = False
    nets = set()
    for path in args.reports:
        settings, drops, faults = read_report(path)
        if faults:
            for fault in faults:
                print(f"FAIL report: {fault}")
            failed = True
            continue
        net = settings["net"]
        if net in nets:
            print(f"FAIL report: {path} repeats net {net}")
            failed = True
            continue
        nets.add(net)
        if int(settings["tiles"]) != args.tiles:
            print(f"FAIL report: {path} spreads each lane over {settings['tiles']} x {settings['tiles']} tiles, not {args.tiles} x {args.tiles}")
            failed = True
            continue
        millivolts, percent, inst, x, y = drops["die"]
        top_millivolts, top_percent = drops["top"][:2]
        lane_rows = {place: row for place, row in drops.items() if place not in ("die", "top")}
        worst_lane = max(lane_rows.items(), key=lambda item: item[1][0]) if lane_rows else None
        text = (f"{net}: {percent:.3f}% ({millivolts:.2f} mV of {settings['supply_v']} V) at {inst} ({x:.1f}, {y:.1f}) um, "
                f"{settings['power_mw']} mW with each lane's {settings['lane_power_mw']} mW over "
                f"{settings['tiles']} x {settings['tiles']} tiles; top cells {top_percent:.3f}%")
        if worst_lane:
            text += f", worst lane {worst_lane[0]} {worst_lane[1][1]:.3f}%"
        text += f"; limit {limit}%"
        if percent > limit:
            print(f"FAIL ir_spread {text}")
            failed = True
        else:
            print(f"PASS ir_spread {text}")
    for net in args.nets:
        if net not in nets:
            print(f"FAIL report: no readable report for {net}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
