#!/usr/bin/env python3
"""Fold each inferred clock gate that stands behind a unit's gate into one gate on the unit's own clock."""

import argparse
import collections
import fnmatch
import re
import sys

from clock_gate_groups import BUFFER, CLOCK_GATE, Design, collect, read_netlist

AND_CELL = "sky130_fd_sc_hd__and2_1"
SMALLEST = 8
INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)\s+(\\\S+\s|[\w$]+)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    sys.exit(f"fold_clock_gates: {message}")


def instance_starts(text):
    """Where the text of each cell instance begins, by instance name."""
    starts = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name in starts:
            fail(f"two instances named {name}")
        starts[name] = match.start()
    return starts


def instance_block(text, starts, name):
    """Start and end of an instance's text, from its cell name to its closing ');'."""
    if name not in starts:
        fail(f"no instance named {name}")
    return starts[name], text.index(");", starts[name]) + 2


def clock_source(design, gates, net):
    """The gate whose gated clock reaches a net, back through buffers, or None."""
    drivers = {}
    for cell, name, pins in design.instances:
        if CLOCK_GATE.search(cell):
            drivers[pins.get("GCLK")] = (name, None)
        elif BUFFER.search(cell) and pins.get("X"):
            drivers[pins["X"]] = (None, pins.get("A"))
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        gate, upstream = drivers[net]
        if gate:
            return gate
        net = upstream
    return None


def connections(block):
    """Each pin's net as written, an escaped name with the space that ends it."""
    found = {}
    for pin, net in CONNECTION.findall(block):
        net = net.strip()
        found[pin] = net + " " if net.startswith("\\") else net
    return found


def with_pins(text, starts, changes):
    """The netlist text with the given pins of the given instances on new nets: {instance: {pin: net}}."""
    edits = []
    for name, pins in changes.items():
        start, end = instance_block(text, starts, name)
        block = text[start:end]
        for pin, net in pins.items():
            block, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".{pin}({net})", block, count=1)
            if count != 1:
                fail(f"{name} has no pin {pin}")
        edits.append((start, end, block))
    pieces = []
    position = 0
    for start, end, block in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist from synthesis")
    parser.add_argument("-o", "--output", required=True, help="folded netlist")
    parser.add_argument("--report", required=True, help="gates with the flops they clock, before and after")
    parser.add_argument("--pairs", help="each folded gate with the unit gate whose enable it took, one pair a line")
    parser.add_argument("--scan-views", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="both netlists with the inferred gates' test enable on scan_en, as the floorplan joins them")
    parser.add_argument("--without-unit-enable", metavar="PATTERN",
                        help="leave the unit's enable out of the folds of the matching unit gates, a fault the proof must find")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances, aliases = read_netlist(args.netlist)
    design = Design(instances, aliases)
    gates = {gate["name"]: gate for gate in collect(design)}
    before = {name: len(gate["registers"]) for name, gate in gates.items()}

    # An inferred gate whose clock comes from a gate of the RTL, directly or through buffers
    sources = {}
    for cell, name, pins in instances:
        if name in gates and gates[name]["class"] == "inferred":
            source = clock_source(design, gates, pins.get("CLK"))
            if source and gates[source]["class"] == "RTL":
                sources[name] = source
    folds = sorted(sources.items())
    if not folds:
        fail(f"no inferred gate behind a gate of the RTL in {args.netlist}")

    # Each fold takes the unit gate's clock, and an AND of both enables in front of its own latch.
    starts = instance_starts(text)
    changes = {}
    wires = []
    cells = []
    for name, unit in folds:
        number = re.fullmatch(r"clockgate\$_(\d+)", name)
        if not number:
            fail(f"inferred gate {name} is not named clockgate$_N")
        enable = f"clock_fold_enable_{number.group(1)}"
        unit_pins = connections(text[slice(*instance_block(text, starts, unit))])
        pins = connections(text[slice(*instance_block(text, starts, name))])
        unit_enable = unit_pins["GATE"]
        if args.without_unit_enable and fnmatch.fnmatchcase(unit, args.without_unit_enable):
            unit_enable = pins["GATE"]
        wires.append(f"  wire {enable};\n")
        cells.append(f"  {AND_CELL} clock_fold_and_{number.group(1)} (\n    .A({unit_enable}),\n"
                     f"    .B({pins['GATE']}),\n    .X({enable})\n  );\n")
        changes[name] = {"CLK": unit_pins["CLK"], "GATE": enable}
    folded = with_pins(text, starts, changes)

    # New wires ahead of the first cell, new cells ahead of the end of the module
    first_cell = re.search(r"^\s*sky130_\w+\s", folded, re.M).start()
    folded = folded[:first_cell] + "\n" + "".join(wires) + folded[first_cell:]
    end = folded.rindex("endmodule")
    folded = folded[:end] + "".join(cells) + folded[end:]
    with open(args.output, "w") as handle:
        handle.write(folded)

    if args.pairs:
        with open(args.pairs, "w") as handle:
            handle.write("".join(f"{name} {unit}\n" for name, unit in folds))

    if args.scan_views:
        for netlist, path in zip((text, folded), args.scan_views):
            netlist_starts = instance_starts(netlist)
            opened = {name: {"SCE": "scan_en"} for name, gate in gates.items() if gate["class"] == "inferred"}
            with open(path, "w") as handle:
                handle.write(with_pins(netlist, netlist_starts, opened))

    # Flops behind each gate in the folded netlist, and no gate left behind another
    instances, aliases = read_netlist(args.output)
    after = {gate["name"]: gate for gate in collect(Design(instances, aliases))}
    failures = []
    for name, gate in after.items():
        if gate["class"] == "SRAM port":
            continue
        if gate["class"] == "inferred" and gate["clock"] in after:
            failures.append(f"{name} still stands behind {gate['clock']}")
        if len(gate["registers"]) < SMALLEST:
            failures.append(f"{name} clocks {len(gate['registers'])} flops")
        if gate["children"]:
            failures.append(f"{name} still drives gates such as {gate['children'][0]}")

    folded_units = collections.Counter(unit for _, unit in folds)
    lines = [f"folded {len(folds)} inferred gates behind {len(folded_units)} gates of the RTL", ""]
    lines.append(f"{'gate':44s} {'class':9s} {'clock':32s} {'flops before':>12s} {'after':>6s} folded")
    for name in sorted(after, key=lambda key: (after[key]["class"], key)):
        gate = after[name]
        if gate["class"] == "SRAM port":
            continue
        lines.append(f"{name:44s} {gate['class']:9s} {gate['clock']:32s} {before[name]:12d} "
                     f"{len(gate['registers']):6d} {folded_units.get(name, '')}")
    counted = [len(gate["registers"]) for gate in after.values() if gate["class"] != "SRAM port"]
    lines += ["", f"fewest flops behind a gate: {min(counted)} (at least {SMALLEST})"]
    lines += [f"FAIL {failure}" for failure in failures]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-1 - len(failures):]))
    if failures:
        fail(f"{len(failures)} failed checks")


if __name__ == "__main__":
    main()
