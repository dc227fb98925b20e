#!/usr/bin/env python3
"""Matrix store offset faults against the cases"""

import argparse
import sys

import apc_lane_model as lane
import apc_scenes as scenes
import apc_solver_model as solver
from gen_cases import case_list

GROUPS = 9
DIAGONAL6 = solver.entry_index(6, 6)
POWER_UP = range(-24, 128)

# Each case must show its fault at the power-up values that the mutant check (-1) and the bench (0) start from.
REQUIRED = {"diag_walk": ["left6"], "small_wave": ["write6", "write4"]}
REQUIRED_POWER_UP = (-1, 0)


def faulty_handoff(fault, power_up):
    """The store's hand-off with max_first of the RTL and one fault in it."""
    def handoff(entries, noise):
        exponents = [entry[2] for entry in entries]
        groups = [max(exponents[4 * group:4 * group + 4]) for group in range(GROUPS)]

        # group 6 holds entries (3, 6) to (6, 6), and its left input is the larger of (3, 6) and (4, 6)
        if fault == "left6":
            groups[6] = max(exponents[DIAGONAL6 - 3:DIAGONAL6 - 1])
        elif fault == "write6":
            groups[4] = groups[6]
            groups[6] = power_up
        elif fault == "write4":
            groups[6] = power_up
        offset = max(groups)

        normalized = []
        for real, imag, exponent in entries:
            exponent -= offset
            if (real == 0 and imag == 0) or exponent < solver.CF_EXP_MIN:
                normalized.append(solver.CF_ZERO)
            else:
                normalized.append((real, imag, exponent))
        return (normalized, offset, noise)
    return handoff


def results(config, beats, fault=None, power_up=0):
    lane.handoff = faulty_handoff(fault, power_up) if fault else solver.handoff
    try:
        return lane.run_pulse(config, beats)["beats"]
    finally:
        lane.handoff = solver.handoff


def shown(config, beats, good, fault):
    """Power-up values at which the fault changes a result, or whether it does for left6."""
    if fault == "left6":
        return results(config, beats, fault) != good
    return [value for value in POWER_UP if results(config, beats, fault, value) != good]


def describe(values):
    if isinstance(values, bool):
        return "shown" if values else "not shown"
    if not values:
        return "not shown"
    if values == list(range(values[0], values[-1] + 1)):
        return "shown at %d to %d" % (values[0], values[-1])
    return "shown at %d values from %d to %d" % (len(values), values[0], values[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="these cases instead of diag_walk and small_wave")
    parser.add_argument("--all", action="store_true", help="every case, which takes about 15 minutes")
    args = parser.parse_args()
    names = None if args.all else (args.cases or list(REQUIRED))

    print("store fault probe: left6 (group 6 takes its left input), write6 and write4 (the write of max_first[6] "
          "sent to max_first[4], the named group's write taking precedence) at power-up values %d to %d" % (
              POWER_UP[0], POWER_UP[-1]))
    failures = []
    seen = []
    for name, purpose, config, words in case_list():
        if names is not None and name not in names:
            continue
        seen.append(name)
        beats = scenes.beats_of(words)
        good = results(config, beats)
        found = {fault: shown(config, beats, good, fault) for fault in ("left6", "write6", "write4")}
        print("%-14s %s" % (name, ", ".join("%s %s" % (fault, describe(values)) for fault, values in found.items())),
              flush=True)

        # check the faults that the case was written for
        for fault in REQUIRED.get(name, []):
            values = found[fault]
            if fault == "left6":
                if not values:
                    failures.append("%s does not show left6" % name)
                continue
            missing = [value for value in REQUIRED_POWER_UP if value not in values]
            if missing:
                failures.append("%s does not show %s at %s" % (name, fault, ", ".join(map(str, missing))))
    for name in REQUIRED:
        if name not in seen and (names is None or name in names):
            failures.append("%s is not among the cases" % name)
    for line in failures:
        print("FAIL %s" % line)
    print("STORE FAULTS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
