#!/usr/bin/env python3
"""The worst setup endpoints of a stage, by unit and by class, as reStructuredText tables.

Reads the list that flow/endpoints.tcl writes. Each endpoint's class comes from its path's two ends:

- gate enable: the endpoint is a clock gate's enable pin;
- crossing: the launch and capture clocks differ;
- port: the path starts at an input port or ends at an output port;
- one-cycle loop: the path starts and ends at the same register or the same SRAM (the histogram's
  read-increment-write), or ends at a loop that LOOP_REGISTERS names;
- SRAM arc: the path starts or ends at any other SRAM pin;
- fixed span: start and end lie in one channel's units between its input register and its hit finder's
  record (tracker, restorer, filters, hit finder), which the specification fixes sample by sample;
- feed-forward: every other path.
"""

import argparse
import collections
import re
import sys

# Registers of the one-cycle recursions inside a channel, by unit
LOOP_REGISTERS = {
    "u_baseline": ("raised", "lowered", "rising", "difference"),
    "u_polezero": ("corrected",),
    "u_restorer": ("average", "holdoff_count", "restored"),
}
SPAN_UNITS = ("u_baseline", "u_restorer", "u_polezero", "u_fir", "u_hit_finder")
CLASSES = ("one-cycle loop", "fixed span", "feed-forward", "gate enable", "port", "SRAM arc", "crossing")


def register(pin):
    """The register or macro of a pin, without its bit index and the synthesis suffix."""
    if "/" not in pin:
        return None
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    return re.sub(r"\[\d+\]$", "", instance)


def unit(pin):
    """The unit of a pin: a channel's unit, a top-level unit, or the port."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    found = re.match(r"u_ch(\d)\.(u_[a-z_]+)", name)
    if found:
        return f"channel {found.group(2)[2:]}"
    found = re.match(r"(u_[a-z_]+)", name)
    if found:
        return found.group(1)[2:]
    return "top" if "/" in pin else "port"


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if end.endswith("/GATE"):
        return "gate enable"
    if row["start clock"] != row["end clock"]:
        return "crossing"
    if "/" not in start or "/" not in end:
        return "port"
    start_register, end_register = register(start), register(end)
    if start_register == end_register:
        return "one-cycle loop"
    found = re.match(r"u_ch(\d)\.(u_[a-z_]+)\.([a-z_]+)", end_register)
    if found and found.group(3) in LOOP_REGISTERS.get(found.group(2), ()):
        return "one-cycle loop"
    if "u_sram/" in start or "u_sram/" in end:
        return "SRAM arc"
    start_found = re.match(r"u_ch(\d)\.(u_[a-z_]+)", start_register)
    if start_found and found and start_found.group(1) == found.group(1) \
            and start_found.group(2) in SPAN_UNITS and found.group(2) in SPAN_UNITS:
        return "fixed span"
    return "feed-forward"


def read(path):
    rows, loops = [], []
    fields = ("slack", "start clock", "end clock", "startpoint", "endpoint", "first arrival", "arrival",
              "required", "stages")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            parts = line.split("\t")
            if parts[0] == "loop":
                if len(parts) != 6:
                    sys.exit(f"endpoint_table: {path}:{number}: a loop line needs 6 fields")
                loops.append({"name": parts[1], "slack": float(parts[2]), "pins": int(parts[3]),
                              "startpoint": parts[4], "endpoint": parts[5]})
                continue
            if len(parts) != len(fields):
                sys.exit(f"endpoint_table: {path}:{number}: {len(parts)} fields, expected {len(fields)}")
            row = dict(zip(fields, parts))
            row["slack"] = float(row["slack"])
            rows.append(row)
    if not rows:
        sys.exit(f"endpoint_table: {path} lists no endpoint")
    return rows, loops


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("endpoints")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed one by one")
    args = parser.parse_args()

    rows, loops = read(args.endpoints)
    rows.sort(key=lambda row: row["slack"])
    if len(rows) < args.count:
        sys.exit(f"endpoint_table: {args.endpoints} lists {len(rows)} endpoints, fewer than {args.count}")
    worst = rows[:args.count]
    for row in worst:
        row["class"] = classify(row)
        row["unit"] = unit(row["endpoint"])

    print(f"Worst {args.count} setup endpoints at ss: {worst[0]['slack']:+.3f} to {worst[-1]['slack']:+.3f} ns\n")
    by_unit = collections.defaultdict(list)
    for row in worst:
        by_unit[row["unit"]].append(row)
    lines = []
    for name, members in sorted(by_unit.items(), key=lambda item: item[1][0]["slack"]):
        counts = collections.Counter(row["class"] for row in members)
        lines.append([name, len(members), f"{members[0]['slack']:+.3f}",
                      ", ".join(f"{kind} {count}" for kind, count in counts.most_common())])
    print(table(["unit (endpoint)", "endpoints", "worst ns", "classes"], lines))
    print()
    lines = []
    for kind in CLASSES:
        members = [row for row in worst if row["class"] == kind]
        lines.append([kind, len(members), f"{members[0]['slack']:+.3f}" if members else "-"])
    print(table(["class", "endpoints", "worst ns"], lines))
    print()
    if loops:
        lines = [[loop["name"], loop["pins"], f"{loop['slack']:+.3f}", loop["startpoint"], loop["endpoint"]]
                 for loop in loops]
        print(table(["loop", "endpoint pins", "worst ns", "startpoint", "endpoint"], lines))
        print()
    lines = [[f"{row['slack']:+.3f}", row["class"], row["startpoint"], row["endpoint"]] for row in worst[:args.worst]]
    print(table(["slack ns", "class", "startpoint", "endpoint"], lines))


if __name__ == "__main__":
    main()
