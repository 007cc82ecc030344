#!/usr/bin/env python3
"""Feed points for the IR drop run, and the run's drop per supply net held to a limit."""

import argparse
import re
import sys

REPORT = re.compile(
    r"Net\s*:\s*(\S+).*?Total power\s*:\s*(\S+) W.*?Supply voltage\s*:\s*(\S+) V.*?"
    r"Worstcase IR drop:\s*(\S+) V.*?Percentage drop\s*:\s*(\S+) %", re.S)


def sources(args):
    """One vsrc file a net from the grid's feed points (layer, x, y in um)."""
    text = open(args.points).read()
    for net, volts in (("VPWR", args.supply), ("VGND", 0.0)):
        found = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
        points = re.findall(r'\["met5", ([\d.]+), ([\d.]+)\]', found.group(1)) if found else []
        if not points:
            sys.exit(f"ir_report: no met5 feed points of {net} in {args.points}")
        with open(f"{args.out}/{net}.vsrc", "w") as handle:
            for x, y in points:
                handle.write(f"{x}, {y}, {args.size}, {volts}\n")
        print(f"ir_report: {len(points)} feed points on {net}")


def judge(args):
    reports = {match[0]: match[1:] for match in REPORT.findall(open(args.log).read())}
    lines = []
    failed = 0
    for net in args.nets:
        if net not in reports:
            lines.append(f"FAIL {net}: the run gave no IR report")
            failed += 1
            continue
        power, supply, drop, percent = (float(value) for value in reports[net])
        share = 100.0 * drop / args.supply
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict} {net}: worst drop {1000 * drop:.2f} mV, {share:.2f}% of {args.supply} V "
                     f"(limit {args.limit}%), {1000 * power:.1f} mW in all")
    lines.append(f"IR drop {'FAIL' if failed else 'PASS'}: {len(args.nets) - failed} of {len(args.nets)} nets within the limit")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    feed = commands.add_parser("sources")
    feed.add_argument("points", help="power_sources.toml of the floorplan stage")
    feed.add_argument("--out", required=True)
    feed.add_argument("--supply", type=float, required=True)
    feed.add_argument("--size", type=float, required=True, help="side of each feed point in um")
    held = commands.add_parser("judge")
    held.add_argument("log")
    held.add_argument("--supply", type=float, required=True)
    held.add_argument("--limit", type=float, required=True, help="largest drop in percent of the supply")
    held.add_argument("--nets", nargs="+", required=True)
    held.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "sources":
        sources(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
