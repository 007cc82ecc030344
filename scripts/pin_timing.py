#!/usr/bin/env python3
"""Timing at the pins of the block, read from its hand-off Liberty models.

For each corner's model this prints, per group of ports:
  - setup and hold of the inputs, the largest value over every pin of the group, both edges and every
    entry of the constraint tables (the models' range of input and clock transitions);
  - clock to output of the outputs, the smallest and largest over every pin of the group, both edges,
    every clock transition of the table and every arc (early and late), at the load given by --load,
    interpolated linearly between the table's load points.
The groups and the table are those of the integration notes, section What the timing models contain.
Any group that has no pin, or a pin of it without the expected arcs, stops the script with an error.

Usage: pin_timing.py --corner ss:FILE --corner tt:FILE --corner ff:FILE [--load 0.015]
"""

import argparse
import re
import sys

INPUT_GROUPS = [
    ("``adc_ch*_data`` setup / hold", r"adc_ch[0-3]_data\[\d+\]"),
    ("``hit_ready`` setup / hold", r"hit_ready"),
    ("``ring_in_*`` setup / hold", r"ring_in_(data\[\d+\]|frame)"),
    ("``scan_in`` setup / hold", r"scan_in\[\d+\]"),
]
OUTPUT_GROUPS = [
    ("``hit_*`` clock to output", r"hit_data\[\d+\]|hit_valid"),
    ("``ring_out_*`` clock to output", r"ring_out_(data\[\d+\]|frame)"),
    ("``scan_out`` clock to output", r"scan_out\[\d+\]"),
]

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise SystemExit(f"pin_timing: cannot parse Liberty text at: {rest[:60]!r}")
            return
        position = match.end()
        comment, string, punct, word = match.groups()
        if comment:
            continue
        yield string[1:-1] if string is not None else (punct if punct is not None else word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def statement(parent):
        nonlocal index
        name = stream[index]
        index += 1
        if stream[index] == ":":
            value = stream[index + 1]
            index += 2
            if stream[index] == ";":
                index += 1
            parent.attrs[name] = value
            return
        if stream[index] != "(":
            raise SystemExit(f"pin_timing: unexpected token {stream[index]!r} after {name!r}")
        index += 1
        args = []
        while stream[index] != ")":
            if stream[index] != ",":
                args.append(stream[index])
            index += 1
        index += 1
        if index < len(stream) and stream[index] == "{":
            index += 1
            group = Group(name, args)
            while stream[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(stream) and stream[index] == ";":
                index += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    try:
        while index < len(stream):
            statement(root)
    except IndexError:
        raise SystemExit("pin_timing: the Liberty text ends inside a group or statement") from None
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit("pin_timing: expected one library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group):
    values = group.complex.get("values")
    if not values:
        raise SystemExit(f"pin_timing: table {group.kind} has no values")
    return [numbers(row) for row in values[0]]


def pins(library):
    found = {}
    for cell in library.children("cell"):
        for pin in cell.children("pin"):
            found[pin.args[0]] = pin
        for bus in cell.children("bus"):
            for pin in bus.children("pin"):
                found[pin.args[0]] = pin
    if not found:
        raise SystemExit("pin_timing: the model has no pins")
    return found


def templates(library):
    result = {}
    for template in library.children("lu_table_template"):
        result[template.args[0]] = template
    return result


def interpolate(points, values, x):
    if x <= points[0]:
        low = 0
    elif x >= points[-1]:
        low = len(points) - 2
    else:
        low = max(i for i in range(len(points) - 1) if points[i] <= x)
    x0, x1 = points[low], points[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def constraint(pin_map, pattern, timing_type):
    selected = [name for name in pin_map if re.fullmatch(pattern, name)]
    if not selected:
        raise SystemExit(f"pin_timing: no pin matches {pattern}")
    largest = None
    for name in selected:
        arcs = [timing for timing in pin_map[name].children("timing")
                if timing.attrs.get("timing_type") == timing_type]
        if not arcs:
            raise SystemExit(f"pin_timing: {name} has no {timing_type} arc")
        for timing in arcs:
            for kind in ("rise_constraint", "fall_constraint"):
                for group in timing.children(kind):
                    value = max(max(row) for row in table(group))
                    largest = value if largest is None else max(largest, value)
    if largest is None:
        raise SystemExit(f"pin_timing: {pattern} has no constraint tables")
    return largest


def clock_to_output(pin_map, template_map, pattern, load):
    selected = [name for name in pin_map if re.fullmatch(pattern, name)]
    if not selected:
        raise SystemExit(f"pin_timing: no pin matches {pattern}")
    values = []
    for name in selected:
        arcs = [timing for timing in pin_map[name].children("timing")
                if timing.attrs.get("timing_type") == "rising_edge"]
        if not arcs:
            raise SystemExit(f"pin_timing: {name} has no clock to output arc")
        for timing in arcs:
            for kind in ("cell_rise", "cell_fall"):
                groups = timing.children(kind)
                if not groups:
                    raise SystemExit(f"pin_timing: {name} has no {kind} table")
                for group in groups:
                    template = template_map[group.args[0]]
                    variables = (template.attrs.get("variable_1"), template.attrs.get("variable_2"))
                    if variables != ("input_net_transition", "total_output_net_capacitance"):
                        raise SystemExit(f"pin_timing: {name} {kind} has template variables {variables}")
                    index = group.complex.get("index_2") or template.complex["index_2"]
                    loads = numbers(index[0][0])
                    for row in table(group):
                        values.append(interpolate(loads, row, load))
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", action="append", required=True, help="NAME:LIBERTY")
    parser.add_argument("--load", type=float, default=0.015, help="output load in pF")
    options = parser.parse_args()
    corners = []
    for item in options.corner:
        name, _, path = item.partition(":")
        with open(path) as handle:
            library = parse(handle.read())
        corners.append((name, pins(library), templates(library)))
    rows = []
    for label, pattern in INPUT_GROUPS:
        cells = []
        for _, pin_map, _ in corners:
            setup = constraint(pin_map, pattern, "setup_rising")
            hold = constraint(pin_map, pattern, "hold_rising")
            cells.append(f"{setup:.2f} / {hold:.2f}")
        rows.append((label, cells))
    for label, pattern in OUTPUT_GROUPS:
        cells = []
        for _, pin_map, template_map in corners:
            low, high = clock_to_output(pin_map, template_map, pattern, options.load)
            cells.append(f"{low:.2f} to {high:.2f}")
        rows.append((label, cells))
    widths = [31] + [15] * len(corners)
    rule = "  ".join("=" * width for width in widths)
    header = ["At the pins (ns)"] + [name for name, _, _ in corners]
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for label, cells in rows:
        print("  ".join(text.ljust(width) for text, width in zip([label] + cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
