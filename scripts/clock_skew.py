#!/usr/bin/env python3
"""Clock skew and insertion delay of each clock at every corner, from the sink lists of scripts/clock_skew.tcl."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CLOCKS = ["clk", "ring_clk"]


def read_corner(path):
    corner = None
    parasitics = "none"
    missing = []
    sinks = defaultdict(list)
    timer = {}
    unclocked = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "parasitics":
                parasitics = words[1]
            elif words[0] == "parasitics_missing":
                missing.append(f"{words[2]} {words[1].replace('_', ' ')}")
            elif words[0] == "sink":
                sinks[words[1]].append((float(words[3]), words[2]))
            elif words[0] == "timer":
                timer[(words[2], words[1])] = float(words[3])
            elif words[0] == "unclocked":
                unclocked.append(words[1])
    if corner is None:
        raise ValueError(f"{path} names no corner")
    return corner, f"{parasitics} ({', '.join(missing) or 'annotation not reported'} drivers)", sinks, timer, unclocked


def summary(args):
    lines = [f"{'corner':8} {'clock':9} {'sinks':>6} {'min ns':>7} {'mean ns':>7} {'max ns':>7} {'skew ns':>7} "
             f"{'timer setup/hold':>16}"]
    failures = []
    details = []
    for path in args.corners:
        try:
            corner, parasitics, sinks, timer, unclocked = read_corner(path)
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"{path}: {error}")
            continue
        details.append(f"{corner} parasitics: {parasitics}")

        # Sinks that the design holds off, such as a port whose gate is never enabled, must have no clock.
        for pattern in args.held_off:
            held = [sink for sink in unclocked if fnmatch.fnmatchcase(sink, pattern)]
            clocked = [name for clock in CLOCKS for _, name in sinks.get(clock, []) if fnmatch.fnmatchcase(name, pattern)]
            if clocked:
                failures.append(f"{corner}: {len(clocked)} sinks held off by {pattern} have a clock, such as {clocked[0]}")
            elif not held:
                failures.append(f"{corner}: no sink is held off by {pattern}")
            else:
                details.append(f"{corner}: {len(held)} sinks held off by {pattern}, such as {held[0]}")
        unclocked = [sink for sink in unclocked if not any(fnmatch.fnmatchcase(sink, p) for p in args.held_off)]
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} sinks have no clock, such as {unclocked[0]}")
        for clock in CLOCKS:
            if not sinks.get(clock):
                failures.append(f"{corner}: no sink of {clock}")
                continue
            delays = sorted(sinks[clock])
            low, high = delays[0], delays[-1]
            skew = high[0] - low[0]
            mean = sum(delay for delay, _ in delays) / len(delays)
            if (clock, "setup") not in timer or (clock, "hold") not in timer:
                failures.append(f"{corner}: the timer's skew report for {clock} was not read")
            timer_text = f"{timer.get((clock, 'setup'), float('nan')):.3f}/{timer.get((clock, 'hold'), float('nan')):.3f}"
            lines.append(f"{corner:8} {clock:9} {len(delays):6d} {low[0]:7.3f} {mean:7.3f} {high[0]:7.3f} {skew:7.3f} "
                         f"{timer_text:>16}")
            details.append(f"{corner} {clock}: earliest {low[1]}, latest {high[1]}")
            if skew > args.limit:
                failures.append(f"{corner}: {clock} skew {skew:.3f} ns over {args.limit:.3f} ns")
    lines.append("Insertion delay is the rising clock's propagated arrival at each sink without derates; the timer's "
                 "figures are report_clock_skew's, with derates and uncertainty.")
    lines += details
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"clock skew {'FAIL' if failures else 'PASS'}: bound {args.limit:.3f} ns per clock at each corner")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0



def detach(args):
    """A copy of the DEF in which the first clock pin on a net is taken off it."""
    done = False
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            match = None if done else re.search(r"\( (\S+) CLK \) ?", line)
            if match:
                line = line[:match.start()] + line[match.end():]
                name = match.group(1).replace("\\", "")
                print(f"{name}/CLK taken off its net")
                done = True
            target.write(line)
    return 0 if done else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    judge = commands.add_parser("summary", help="judge the sink lists of every corner")
    judge.add_argument("--limit", type=float, required=True, help="largest skew of a clock, ns")
    judge.add_argument("--held-off", action="append", default=[], metavar="PATTERN",
                       help="sinks that must have no clock, left out of the skew")
    judge.add_argument("--report", required=True)
    judge.add_argument("corners", nargs="+", help="one sink list a corner")
    damage = commands.add_parser("detach", help="write a DEF with one clock pin off its net")
    damage.add_argument("--def", dest="def_file", required=True)
    damage.add_argument("--out", required=True)
    args = parser.parse_args()
    return summary(args) if args.action == "summary" else detach(args)

if __name__ == "__main__":
    sys.exit(main())
