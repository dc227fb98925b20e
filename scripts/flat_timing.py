#!/usr/bin/env python3
# Flat timing judge

import argparse
import math
import os
import sys

NEEDED = ["mode", "corner", "endpoints",
          "setup_worst_slack_ps", "setup_tns_ps", "setup_failing_endpoints",
          "hold_worst_slack_ps", "hold_tns_ps", "hold_failing_endpoints"]


class Unreadable(Exception):
    pass


def finite(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_summary(path):
    summary = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise Unreadable(f"{path}:{number}: cannot parse {line.strip()!r}")
            key, value = fields
            if key not in ("mode", "corner"):
                value = finite(value)
                if value is None:
                    raise Unreadable(f"{path}:{number}: cannot parse {line.strip()!r}")
            summary[key] = value
    missing = [key for key in NEEDED if key not in summary]
    if missing:
        raise Unreadable(f"{path}: missing {', '.join(missing)}")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the MODE_CORNER.timing files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.dir, f"{mode}_{corner}.timing")
            if not os.path.isfile(path):
                judge(f"{mode} {corner}", False, f"missing {path}")
                continue
            try:
                summary = read_summary(path)
            except Unreadable as error:
                judge(f"{mode} {corner}", False, str(error))
                continue
            if (summary["mode"], summary["corner"]) != (mode, corner):
                judge(f"{mode} {corner}", False,
                      f"{path} holds mode {summary['mode']} at the {summary['corner']} corner")
                continue
            for check in ("setup", "hold"):
                slack = summary[f"{check}_worst_slack_ps"]
                tns = summary[f"{check}_tns_ps"]
                failing = summary[f"{check}_failing_endpoints"]
                judge(f"{mode} {corner} {check}", slack >= 0 and tns >= 0 and failing == 0,
                      f"worst slack {slack:.1f} ps, TNS {tns:.1f} ps, "
                      f"{failing:,.0f} of {summary['endpoints']:,.0f} endpoints failing")

    failed = results.count(False)
    print(f"flat timing: {len(results) - failed} of {len(results)} checks met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
