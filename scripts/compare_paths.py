#!/usr/bin/env python3
"""Compare the layout flow's timing with sign-off's, one path stage by stage or every endpoint.

A path report is report_checks -format full_clock_expanded -fields {input_pin slew cap fanout}, and the
last one given is the reference. The flow's endpoint list has lines of side (max or min), slack, endpoint
and startpoint, parted by tabs.
"""

import argparse
import re
import statistics
import sys

NUMBER = r"-?\d+\.\d+"
LINE = re.compile(rf"^\s*(?P<numbers>(?:(?:\d+|{NUMBER})\s+)+)(?P<edge>[\^v]\s+)?(?P<text>\S.*?)\s*$")
PIN = re.compile(r"^(\S+)(?:\s+\((\S+)\))?$")


class Path:
    """Totals and stages of one reported path."""

    def __init__(self, label, text):
        self.label = label
        found = re.search(r"^Startpoint: (\S+)", text, re.M)
        self.startpoint = found.group(1) if found else "?"
        found = re.search(r"^Endpoint: (\S+)", text, re.M)
        self.endpoint = found.group(1) if found else "?"
        found = re.search(r"^Path Type: (\S+)", text, re.M)
        self.kind = found.group(1) if found else "max"
        self.totals = {}
        self.stages = {}
        self.tree_ratios = []
        self.read_lines(text)

    def add(self, key, value):
        self.totals[key] = self.totals.get(key, 0.0) + value

    def read_lines(self, text):
        start = text.find("Description")
        if start < 0:
            sys.exit(f"compare_paths: {self.label} holds no path")
        side = "launch"
        edge_time = 0.0
        clock_pin_time = None
        launched = False
        tree = {"launch": {}, "capture": {}}
        for raw in text[start:].splitlines()[2:]:
            match = LINE.match(raw)
            if not match:
                continue
            numbers = [float(word) for word in match.group("numbers").split()]
            words = match.group("text")
            if words.startswith("clock ") and words.endswith(("(rise edge)", "(fall edge)")):
                edge_time = numbers[-1]
                clock_pin_time = edge_time
                continue
            if words == "clock source latency":
                continue
            if words == "data arrival time":
                if side == "launch":
                    self.totals["arrival"] = numbers[-1]
                side = "capture"
                continue
            if words == "data required time":
                self.totals.setdefault("required", numbers[-1])
                continue
            if words.startswith("slack"):
                self.totals["slack"] = numbers[-1]
                break
            if words in ("clock uncertainty", "clock reconvergence pessimism", "output external delay") \
                    or words.startswith("library "):
                key = "library check" if words.startswith("library ") else words
                self.add(key, numbers[0])
                if side == "capture" and "capture clock" not in self.totals and clock_pin_time is not None:
                    self.totals["capture clock"] = clock_pin_time - edge_time
                continue
            if words == "input external delay":
                self.totals["launch clock"] = numbers[-1] - numbers[0] - edge_time
                self.add("input external delay", numbers[0])
                self.totals["clock to output"] = 0.0
                launched = True
                continue
            pin_match = PIN.match(words)
            if not pin_match:
                continue
            pin = pin_match.group(1)
            delay, time = numbers[-2], numbers[-1]
            output = len(numbers) >= 5 or pin_match.group(2) in ("in", "out")
            owner = pin.rsplit("/", 1)[0]
            if side == "capture" and "capture clock" not in self.totals:
                part = "capture"
                clock_pin_time = time
            elif side == "launch" and not launched:
                part = "launch"
                if owner == self.startpoint and "/" in pin:
                    self.totals["launch clock"] = time - edge_time
                    launched = True
                    continue
            else:
                part = "data"
            if part == "data" and output and "clock to output" not in self.totals and "/" in pin:
                self.totals["clock to output"] = delay
                kind = "clock to output"
            else:
                kind = f"{part} {'cells' if output else 'wires'}"
                self.add(kind, delay)
            cap = numbers[1] if len(numbers) >= 5 else None
            self.stages[(side, pin)] = (delay, numbers[-3] if len(numbers) >= 3 else None, cap, kind)
            if part in ("launch", "capture") and output and "/" in pin:
                tree[part][pin] = delay
        for pin, delay in tree["launch"].items():
            if pin in tree["capture"] and delay > 0:
                self.tree_ratios.append(tree["capture"][pin] / delay)


ROWS = ("launch clock", "launch cells", "launch wires", "input external delay", "clock to output", "data cells",
        "data wires", "arrival", "capture clock", "capture cells", "capture wires", "clock uncertainty",
        "clock reconvergence pessimism", "library check", "output external delay", "required", "slack")


def compare_paths(args):
    paths = []
    for item in args.reports:
        label, _, name = item.partition("=")
        if not name:
            label, name = item.rsplit("/", 1)[-1], item
        with open(name) as handle:
            paths.append(Path(label, handle.read()))
    reference = paths[-1]
    for path in paths[:-1]:
        if (path.startpoint, path.endpoint) != (reference.startpoint, reference.endpoint):
            sys.exit(f"compare_paths: {path.label} times {path.startpoint} to {path.endpoint}, "
                     f"{reference.label} {reference.startpoint} to {reference.endpoint}")

    print(f"{reference.kind} path from {reference.startpoint} to {reference.endpoint} (ns)")
    header = f"{'':32}" + "".join(f"{path.label:>14}" for path in paths) \
        + "".join(f"{path.label + ' - ' + reference.label:>24}" for path in paths[:-1])
    print(header)
    for row in ROWS:
        if not any(row in path.totals for path in paths):
            continue
        values = [path.totals.get(row, 0.0) for path in paths]
        line = f"{row:32}" + "".join(f"{value:14.4f}" for value in values)
        line += "".join(f"{1000 * (value - values[-1]):+23.1f}p" for value in values[:-1])
        print(line)
    for path in paths:
        if path.tree_ratios:
            print(f"{path.label}: capture over launch delay of {len(path.tree_ratios)} shared clock cells, "
                  f"median {statistics.median(path.tree_ratios):.4f}")

    if args.stages:
        print(f"\nstages that differ most from {reference.label} (delay ps, load pF)")
        for path in paths[:-1]:
            rows = []
            for key, (delay, _slew, cap, kind) in path.stages.items():
                if key in reference.stages:
                    ref_delay, _ref_slew, ref_cap, _ = reference.stages[key]
                    rows.append((abs(delay - ref_delay), key, kind, delay, ref_delay, cap, ref_cap))
            rows.sort(reverse=True)
            for _, (side, pin), kind, delay, ref_delay, cap, ref_cap in rows[:args.stages]:
                load = "" if cap is None or ref_cap is None else f"  load {cap:.4f} / {ref_cap:.4f}"
                print(f"  {path.label:10} {side:8} {kind:16} {pin:50} {1000 * delay:8.1f} / {1000 * ref_delay:8.1f}{load}")


def flow_ends(name, side):
    found = {}
    with open(name) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and fields[0] == side:
                found[fields[2]] = (float(fields[1]), fields[3])
    return found


def signoff_ends(name, side):
    found = {}
    with open(name) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == side:
                found[fields[5]] = (float(fields[4]), fields[6])
    return found


def compare_ends(args):
    for side, facts, check in (("max", args.signoff_slow, "setup"), ("min", args.signoff_fast, "hold")):
        flow = flow_ends(args.flow, side)
        signoff = signoff_ends(facts, side)
        common = sorted(set(flow) & set(signoff))
        if not common:
            sys.exit(f"compare_paths: no {check} endpoint in both {args.flow} and {facts}")
        gaps = [(flow[end][0] - signoff[end][0], end) for end in common]
        better = [gap for gap in gaps if gap[0] > args.tolerance / 1000]
        worst_flow = min(common, key=lambda end: flow[end][0])
        worst_signoff = min(common, key=lambda end: signoff[end][0])
        print(f"{check}: {len(common)} endpoints in both (flow {len(flow)}, sign-off {len(signoff)})")
        print(f"  worst, flow {flow[worst_flow][0]:.4f} ns at {worst_flow}")
        print(f"  worst, sign-off {signoff[worst_signoff][0]:.4f} ns at {worst_signoff}")
        print(f"  flow minus sign-off from {1000 * min(gaps)[0]:+.1f} to {1000 * max(gaps)[0]:+.1f} ps")
        print(f"  flow reads better by over {args.tolerance} ps at {len(better)} endpoints")
        for gap, end in sorted(better, reverse=True)[:args.list]:
            print(f"    {1000 * gap:+7.2f} ps  {end} from {signoff[end][1]} (sign-off {signoff[end][0]:.4f} ns)")
        if better:
            tightest = min(better, key=lambda item: signoff[item[1]][0])
            print(f"  tightest of those: sign-off {signoff[tightest[1]][0]:.4f} ns, flow {1000 * tightest[0]:+.2f} ps "
                  f"at {tightest[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    path = commands.add_parser("path", help="one path stage by stage")
    path.add_argument("reports", nargs="+", metavar="LABEL=FILE", help="path reports; the last is the reference")
    path.add_argument("--stages", type=int, default=10, help="stages that differ most to list (0: none)")
    ends = commands.add_parser("ends", help="every endpoint")
    ends.add_argument("--flow", required=True, help="the flow's endpoint slacks")
    ends.add_argument("--signoff-slow", required=True, help="sign-off's facts at the slow corner")
    ends.add_argument("--signoff-fast", required=True, help="sign-off's facts at the fast corner")
    ends.add_argument("--tolerance", type=float, default=0.5, help="ps by which the flow may read better")
    ends.add_argument("--list", type=int, default=5, help="endpoints to list where the flow reads better")
    args = parser.parse_args()
    if args.command == "path":
        compare_paths(args)
    else:
        compare_ends(args)


if __name__ == "__main__":
    main()
