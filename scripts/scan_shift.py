#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, against the chain lengths that the stitch wrote."""

import argparse
import re
import subprocess
import sys
from collections import Counter

CHAINS = 8


def chain_lengths(path):
    """Flops and lockup latches in each chain of the stitch's list. A lockup latch adds no shift cycle."""
    lengths = Counter()
    lockups = Counter()
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            chain, _, instance, _ = line.split()
            if instance.startswith("scan_lockup_"):
                lockups[int(chain)] += 1
            else:
                lengths[int(chain)] += 1
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)], [lockups[chain] for chain in range(CHAINS)]


def run(args):
    lengths, lockups = chain_lengths(args.chains)
    if args.length_offset:
        chain, offset = (int(value) for value in args.length_offset.split(":"))
        lengths[chain] += offset
    command = args.command + [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(args.log) as log:
        text = log.read()

    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) measured (-?\d+) checked (\d+) wrong (\d+)$", text, re.M):
        chain, length, measured, checked, wrong = (int(value) for value in match.groups())
        results[chain] = (length, measured, checked, wrong)

    lines = []
    failed = 0
    for chain in range(CHAINS):
        if chain not in results:
            lines.append(f"FAIL chain {chain}: no result")
            failed += 1
            continue
        length, measured, checked, wrong = results[chain]
        # every bit of both patterns must have come out
        passed = length == lengths[chain] and measured == length and wrong == 0 and checked >= 2 * length
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'} chain {chain}: {length} flops and {lockups[chain]} lockup latches "
                     f"expected, walking one out after "
                     f"{measured if measured >= 0 else 'no'} shifts, {checked} bits compared, {wrong} wrong")
    if status != 0:
        lines.append(f"FAIL the simulator exited with {status}")
        failed += 1
    # The kit's SRAM models print each access, and test mode must hold every chip select inactive.
    accesses = len(re.findall(r"^\s*\d+ (Reading|Writing) ", text, re.M))
    if accesses:
        lines.append(f"FAIL {accesses} SRAM accesses while shifting")
        failed += 1
    for match in re.finditer(r"^SCAN FAIL .*$", text, re.M):
        lines.append(f"FAIL {match.group(0)}")
        failed += 1
    lines.append(f"scan shift {'FAIL' if failed else 'PASS'}: {CHAINS} chains of {min(lengths)} to {max(lengths)} "
                 f"flops from {args.chains}, {accesses} SRAM accesses")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def cut(args):
    """A copy of the netlist in which one flop's scan input is tied low, which breaks its chain there."""
    names = []
    with open(args.chains) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chain, position, instance, _ = line.split()
                if int(chain) == args.chain and not instance.startswith("scan_lockup_"):
                    names.append(instance)
    target = names[args.position]
    with open(args.netlist) as handle:
        text = handle.read()
    name = "\\" + target if re.search(r"\W", target) else target
    found = re.search(r" " + re.escape(name) + r"\s+\(", text)
    if not found:
        raise SystemExit(f"{target} is not in {args.netlist}")
    start = found.start()
    end = text.index(";", start)
    cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"{target} has no scan input")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"chain {args.chain} cut at flop {args.position} ({target})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    shift = commands.add_parser("run", help="simulate and judge; the simulator's command follows --")
    shift.add_argument("--chains", required=True, help="chain list written by the stitch")
    shift.add_argument("--log", required=True)
    shift.add_argument("--report", required=True)
    shift.add_argument("--length-offset", help="CHAIN:N expects a chain N flops longer than listed")
    shift.add_argument("command", nargs="+")
    damage = commands.add_parser("cut", help="write a netlist with one chain link cut")
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--chains", required=True)
    damage.add_argument("--chain", type=int, required=True)
    damage.add_argument("--position", type=int, required=True)
    damage.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return run(args) if args.action == "run" else cut(args)
    except (OSError, ValueError) as error:
        print(f"scan shift FAIL: {error}")
        if args.action == "run":
            with open(args.report, "w") as report:
                report.write(f"scan shift FAIL: {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
