#!/usr/bin/env python3
# Layout targets that the sign-off command does not measure

import argparse
import csv
import fnmatch
import itertools
import sys

SLVT_LIMIT_PCT = 35.0
HOLD_AREA_LIMIT_PCT = 8.0
SKEW_LIMIT_PS = 100.0


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL {path}:{number}: cannot parse {line.strip()!r}")
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: {fields[1]!r} is not a number")
    return figures


def read_arrivals(path):
    clocks = {}
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != ["pin", "clock", "early_ps", "late_ps"]:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 4:
                sys.exit(f"FAIL {path}:{number}: cannot parse {row}")
            try:
                early, late = float(row[2]), float(row[3])
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: arrival is not a number in {row}")
            clocks.setdefault(row[1], []).append((row[0], early, late))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, help="cell and hold-buffer figures of the layout")
    parser.add_argument("--arrivals", required=True, action="append",
                        help="clock arrivals at register clock pins, MODE=FILE")
    parser.add_argument("--phases", default="", help="mode whose clocks are the shift phases")
    parser.add_argument("--skew-clocks", action="append", default=[],
                        help="MODE=PATTERN[,PATTERN]: clocks held to the skew limit in MODE, all by default")
    parser.add_argument("--lane-figures", help="figures of one lane, for the whole design's SLVT share")
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    figures = read_figures(args.figures)
    needed = ["cells_rvt", "cells_lvt", "cells_slvt", "cell_area_um2", "hold_buffers", "hold_buffer_area_um2"]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"FAIL {args.figures}: missing {', '.join(missing)}")

    skew_clocks = {}
    for item in args.skew_clocks:
        mode, _, patterns = item.partition("=")
        if not patterns:
            sys.exit(f"FAIL --skew-clocks {item}: give MODE=PATTERN")
        skew_clocks[mode] = patterns.split(",")

    # Threshold voltage mix
    cells = figures["cells_rvt"] + figures["cells_lvt"] + figures["cells_slvt"]
    if cells == 0:
        sys.exit("FAIL no cells counted")
    slvt = 100.0 * figures["cells_slvt"] / cells
    judge("slvt_share", slvt <= SLVT_LIMIT_PCT,
          f"{slvt:.1f}% of {cells:,.0f} cells are SLVT (limit {SLVT_LIMIT_PCT:.0f}%)")
    if args.lane_figures:
        lane = read_figures(args.lane_figures)
        missing = [name for name in needed[:3] if name not in lane]
        if missing:
            sys.exit(f"FAIL {args.lane_figures}: missing {', '.join(missing)}")
        whole = cells + args.lanes * (lane["cells_rvt"] + lane["cells_lvt"] + lane["cells_slvt"])
        whole_slvt = figures["cells_slvt"] + args.lanes * lane["cells_slvt"]
        print(f"INFO slvt_share of the whole design: {100.0 * whole_slvt / whole:.1f}% of {whole:,.0f} cells "
              f"are SLVT, with {args.lanes} lanes")

    # Hold buffers
    hold = 100.0 * figures["hold_buffer_area_um2"] / figures["cell_area_um2"]
    judge("hold_buffer_area", hold < HOLD_AREA_LIMIT_PCT,
          f"{figures['hold_buffers']:,.0f} hold buffers, {figures['hold_buffer_area_um2']:.1f} um2, "
          f"{hold:.2f}% of {figures['cell_area_um2']:.1f} um2 of cells (limit {HOLD_AREA_LIMIT_PCT:.0f}%)")

    # Skew and insertion delay of each clock in each mode
    for item in args.arrivals:
        mode, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL --arrivals {item}: give MODE=FILE")
        clocks = read_arrivals(path)
        if not clocks:
            sys.exit(f"FAIL {path}: no clock arrivals")
        patterns = skew_clocks.get(mode, ["*"])
        for pattern in patterns:
            if not fnmatch.filter(clocks, pattern):
                judge(f"skew {mode} {pattern}", False, f"no clock of {path} matches")
        windows = {}
        for clock, pins in sorted(clocks.items()):
            earliest = min(pins, key=lambda pin: pin[1])
            latest = max(pins, key=lambda pin: pin[2])
            skew = latest[2] - earliest[1]
            mean = sum(pin[1] + pin[2] for pin in pins) / (2 * len(pins))
            text = (f"{len(pins):,} clock pins, insertion {earliest[1]:.1f} to {latest[2]:.1f} ps "
                    f"(mean {mean:.1f}), skew {skew:.1f} ps")
            if not any(fnmatch.fnmatchcase(clock, pattern) for pattern in patterns):
                print(f"INFO insertion {mode} {clock}: {text}")
                continue
            windows[clock] = (earliest[1], latest[2])
            judge(f"skew {mode} {clock}", skew <= SKEW_LIMIT_PS,
                  f"{text} (limit {SKEW_LIMIT_PS:.0f}); earliest {earliest[0]}, latest {latest[0]}")
            # The judged skew sets each pin's late arrival against another's early one, and gives no credit
            # for the clock path that two pins share; the spread of one kind of arrival is shown beside it.
            early_spread = max(pin[1] for pin in pins) - earliest[1]
            late_spread = latest[2] - min(pin[2] for pin in pins)
            print(f"INFO spread {mode} {clock}: early arrivals {early_spread:.1f} ps, late arrivals {late_spread:.1f} ps")

        # Shift phases must never clock at once
        if mode == args.phases:
            for first, second in itertools.combinations(sorted(windows), 2):
                (first_start, first_end), (second_start, second_end) = windows[first], windows[second]
                apart = first_end < second_start or second_end < first_start
                judge(f"phase windows {first} {second}", apart,
                      f"{first} {first_start:.1f} to {first_end:.1f} ps, "
                      f"{second} {second_start:.1f} to {second_end:.1f} ps")

    failed = [name for name, passed in results if not passed]
    print(f"{args.level}: {len(results) - len(failed)} of {len(results)} layout targets met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
