#!/usr/bin/env python3
"""Net activity of a simulated window, checked against the bench's figures and for unknown nets, written per pin.

The simulator writes the activity of each net of the flat netlist, and the power analysis annotates pins
only, so each net's durations are given to every pin on it, with the instance names of the DEF.
"""

import argparse
import re
import sys


class Failed(Exception):
    pass


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (-?\d+)$", line.strip())
            if match:
                found[match.group(1)] = int(match.group(2))
    return found


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unknown_time(durations):
    match = re.search(r"\(TX (\d+)\)", durations)
    return int(match.group(1)) if match else 0


def read_net_saif(path, scope):
    """Durations of the nets right under the scope, by plain name, and the window's length."""
    nets = {}
    duration = None
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append("(NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack[-1:] == ["(NET"] and ".".join(stack[:-1]) == scope:
                match = re.match(r"\((\S+) (\(.*\))\)$", text)
                if not match:
                    raise Failed(f"{path}: cannot read {text[:60]}")
                nets[unescape(match.group(1))] = match.group(2)
    if duration is None:
        raise Failed(f"{path} has no DURATION")
    return nets, duration


def read_def_connections(path):
    """Pins of each net in the DEF: (instance, pin) pairs, instance None for a port."""
    connections = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                words = text.split(None, 2)
                current = words[1]
                connections[current] = []
                text = words[2] if len(words) > 2 else ""
            if current is None:
                continue
            # connections come before the first '+', after which come routes and their coordinates
            head, plus, _ = text.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections[current].append((None if instance == "PIN" else instance, pin))
            if plus or head.rstrip().endswith(";"):
                current = None
    if not connections:
        raise Failed(f"{path} has no NETS")
    return connections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="bench run, whose FIGUREs NAME_start_ns and NAME_end_ns bound it")
    parser.add_argument("--figures", required=True, help="log of the whole run")
    parser.add_argument("--window-log", required=True, help="log of the run that recorded the window")
    parser.add_argument("--net-saif", required=True)
    parser.add_argument("--scope", required=True, help="the netlist's instance in the bench, as the simulator names it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--unknown-limit", type=int, required=True,
                        help="most nets of the DEF that may be unknown for any part of the window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        whole = figures(args.figures)
        start, end = whole.get(f"{args.name}_start_ns"), whole.get(f"{args.name}_end_ns")
        if start is None or end is None or end <= start:
            raise Failed(f"{args.figures} gives no window {args.name}_start_ns to {args.name}_end_ns")
        with open(args.figures) as handle:
            if not re.search(r"^BENCH PASS$", handle.read(), re.M):
                raise Failed(f"the whole run in {args.figures} did not pass")

        # The recording run repeats the whole one up to the window's end, where it is stopped.
        with open(args.window_log) as handle:
            window_text = handle.read()
        if re.search(r"BENCH FAIL|%Error|^ERROR|error:", window_text, re.M):
            raise Failed(f"{args.window_log} reports a failure")
        window = figures(args.window_log)
        if (window.get(f"{args.name}_start_ns"), window.get(f"{args.name}_end_ns")) != (start, end):
            raise Failed(f"the recording run's window differs from the whole run's {start} to {end} ns")

        nets, duration = read_net_saif(args.net_saif, args.scope)
        # The bench prints its window in whole nanoseconds, so the recording may differ by up to 1 ns.
        if abs(duration - (end - start) * 1000) > 1000:
            raise Failed(f"activity covers {duration} ps, not the window's {(end - start) * 1000} ps")
        toggling = sum(1 for text in nets.values() if not re.search(r"\(TC 0\)", text))
        if toggling == 0:
            raise Failed(f"no net toggles between {start} and {end} ns")

        connections = read_def_connections(args.def_file)
        by_instance = {}
        ports = []
        missing = 0
        unknown_throughout = []
        unknown_partly = []
        for net, pins in connections.items():
            durations = nets.get(unescape(net))
            if durations is None:
                missing += 1
                continue
            unknown = unknown_time(durations)
            if unknown >= duration:
                unknown_throughout.append(unescape(net))
            elif unknown > 0:
                unknown_partly.append(unescape(net))
            for instance, pin in pins:
                if instance is None:
                    ports.append((pin, durations))
                else:
                    by_instance.setdefault(instance, []).append((pin, durations))
        if missing > 0.01 * len(connections):
            raise Failed(f"{missing} of {len(connections)} nets of the DEF have no activity")
        unknown_count = len(unknown_throughout) + len(unknown_partly)
        if unknown_count > args.unknown_limit:
            examples = ", ".join(sorted(unknown_throughout or unknown_partly)[:4])
            raise Failed(f"{unknown_count} of {len(connections)} nets are unknown in the window, "
                         f"{len(unknown_throughout)} of them throughout (limit {args.unknown_limit}), such as {examples}")
    except (Failed, OSError, ValueError) as error:
        print(f"activity FAIL: {error}")
        return 1

    def saif_name(name):
        return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)

    top, dut = args.scope.split(".")[0], args.scope.split(".")[-1]
    with open(args.out, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {top}\n(INSTANCE {dut}\n(NET\n")
        for pin, durations in ports:
            handle.write(f"({saif_name(pin)} {durations})\n")
        handle.write(")\n")
        for instance, pins in by_instance.items():
            handle.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, durations in pins:
                handle.write(f"({saif_name(pin)} {durations})\n")
            handle.write("))\n")
        handle.write("))\n)\n")
    print(f"activity {args.name}: {start} to {end} ns, {len(nets)} nets of which {toggling} toggle, "
          f"{sum(len(pins) for pins in by_instance.values())} cell pins on {len(by_instance)} instances, "
          f"{missing} DEF nets without activity, {len(unknown_throughout)} unknown throughout and "
          f"{len(unknown_partly)} for part of the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
