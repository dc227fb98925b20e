#!/usr/bin/env python3
# Channel widths between the lanes of the top

import argparse
import re
import sys
from pathlib import Path

CHANNEL_LIMIT_UM = 12.0
TOLERANCE_UM = 0.001


def lef_size(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not found:
        sys.exit(f"FAIL {path}: no SIZE for macro {macro}")
    return float(found.group(1)), float(found.group(2))


def placed_blocks(path, macro):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAIL {path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    blocks = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1), re.M):
        if master == macro:
            blocks[name] = (int(x) / scale, int(y) / scale, orient)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or final DEF")
    parser.add_argument("--lef", required=True, help="the lane abstract's LEF")
    parser.add_argument("--macro", default="apc_lane")
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()

    width, height = lef_size(args.lef, args.macro)
    blocks = placed_blocks(args.def_file, args.macro)
    print(f"top_channels: {len(blocks)} blocks of {width:.3f} x {height:.3f} um in {args.def_file}")
    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    judge("lane count", len(blocks) == args.lanes, f"{len(blocks)} placed (planned {args.lanes})")
    if not blocks:
        sys.exit(1)

    # Group the lanes into rows by their lower edge, then measure each gap along a row and between rows
    rows = {}
    for name, (x, y, _) in blocks.items():
        rows.setdefault(round(y, 3), []).append((x, name))
    judge("rows", len(rows) == 2, f"{len(rows)} rows of lanes (planned 2)")
    widths = []
    for y, members in sorted(rows.items()):
        members.sort()
        for (x_left, left), (x_right, right) in zip(members, members[1:]):
            gap = x_right - (x_left + width)
            widths.append(gap)
            judge(f"channel {left} {right}", 0 < gap <= CHANNEL_LIMIT_UM + TOLERANCE_UM,
                  f"{gap:.3f} um (at most {CHANNEL_LIMIT_UM})")
    if len(rows) == 2:
        (y_low, _), (y_high, _) = sorted(rows.items())
        gap = y_high - (y_low + height)
        widths.append(gap)
        judge("channel between rows", 0 < gap <= CHANNEL_LIMIT_UM + TOLERANCE_UM,
              f"{gap:.3f} um (at most {CHANNEL_LIMIT_UM})")
    if widths:
        print(f"top_channels: channels of {min(widths):.3f} to {max(widths):.3f} um")
    print(f"top_channels: {sum(results)} of {len(results)} checks met")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
