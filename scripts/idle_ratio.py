#!/usr/bin/env python3
"""Idle over workload power of the standard cells, clock tree included and macros left out."""

import argparse
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
# Share of the pins that must take their activity from the simulation rather than the default.
ANNOTATED_SHARE = 0.95


class Failed(Exception):
    pass


def read_power(path):
    """Internal, switching, leakage and total watts of each group of the power report."""
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in GROUPS:
                groups[words[0]] = [float(value) for value in words[1:5]]
    if set(groups) != set(GROUPS):
        raise Failed(f"{path} lacks the groups {sorted(set(GROUPS) - set(groups))}")
    return groups


def read_annotation(path):
    """Pins annotated from the activity file, and pins left to defaults."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        raise Failed(f"{path} shows no pin annotated from the activity file")
    return counts["saif"], counts.get("unannotated", 0)


def standard_cells(groups):
    return groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="power report of the workload window")
    parser.add_argument("--idle", required=True, help="power report of the idle window")
    parser.add_argument("--limit", type=float, required=True, help="largest ratio, as a fraction")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    cells = {}
    try:
        for name, path in (("workload", args.workload), ("idle", args.idle)):
            groups = read_power(path)
            annotated, unannotated = read_annotation(path + ".annotation")
            share = annotated / max(1, annotated + unannotated)
            if share < ANNOTATED_SHARE:
                failures.append(f"{name}: only {100 * share:.1f}% of the pins have simulated activity")
            cells[name] = standard_cells(groups)
            lines.append(f"{name}: standard cells {1e3 * cells[name]:.3f} mW, clock tree {1e3 * groups['Clock'][3]:.3f} mW, "
                         f"total {1e3 * groups['Total'][3]:.3f} mW; {annotated} pins annotated, {unannotated} not")
            for group in GROUPS:
                internal, switching, leakage, total = groups[group]
                lines.append(f"  {group:14} internal {1e3 * internal:9.4f}  switching {1e3 * switching:9.4f}  "
                             f"leakage {1e3 * leakage:9.4f}  total {1e3 * total:9.4f} mW")
        if cells["workload"] <= 0:
            raise Failed("the workload's standard cells draw no power")
        ratio = cells["idle"] / cells["workload"]
        lines.append(f"idle over workload, standard cells: {100 * ratio:.2f}% (limit {100 * args.limit:.0f}%)")
        if ratio > args.limit:
            failures.append(f"idle power is {100 * ratio:.2f}% of the workload's, over {100 * args.limit:.0f}%")
    except (Failed, OSError, ValueError) as error:
        failures.append(str(error))

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"idle ratio {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
