#!/usr/bin/env python3
"""RST table of a routed layout's pins by side of the die, read from its DEF."""

import argparse
import re
import sys

SIDES = ["west", "east", "south", "north"]

# A pin counts as on a side when its shape's centre lies within this distance of the die edge (um).
EDGE_TOLERANCE = 2.0

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.special = False
        self.ports = [[[], None]]

    def shapes(self):
        for shapes, place in self.ports:
            if place is None:
                fail(f"pin {self.name} has a shape without a placement")
            x0, y0, orientation = place
            turn = ORIENTATIONS[orientation]
            for layer, (ax, ay, bx, by) in shapes:
                (ax, ay), (bx, by) = turn(ax, ay), turn(bx, by)
                yield layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))

    @property
    def is_supply(self):
        return self.special or self.use in ("POWER", "GROUND")


def tokens_of(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def parse_pin(statement):
    words = tokens_of(statement)
    pin = Pin(words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "DIRECTION":
            pin.direction = words[index + 1]
            index += 2
        elif word == "USE":
            pin.use = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            pin.special = True
            index += 1
        elif word == "PORT":
            if pin.ports[-1][0] or pin.ports[-1][1] is not None:
                pin.ports.append([[], None])
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            numbers = [int(value) for value in words[index:index + 8] if value not in "()"]
            if len(numbers) != 4:
                fail(f"pin {pin.name}: cannot read the shape on {layer}")
            pin.ports[-1][0].append((layer, tuple(numbers)))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                fail(f"pin {pin.name}: unknown orientation {orientation}")
            pin.ports[-1][1] = (x, y, orientation)
            index += 6
        else:
            index += 1
    return pin


def read_def(path):
    scale = None
    die = None
    pins = None
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"PINS\s+\d+", text):
                    in_pins = True
                    pins = []
                continue
            if text.startswith("END PINS"):
                break
            statement.append(text)
            if text.endswith(";"):
                joined = " ".join(statement)
                statement = []
                if joined.startswith("-"):
                    try:
                        pins.append(parse_pin(joined))
                    except (IndexError, ValueError):
                        fail(f"cannot read the pin statement {joined[:60]!r}")

    if pins is None:
        fail(f"{path} has no PINS section")
    if scale is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    if die is None:
        fail(f"{path} has no DIEAREA")
    return scale, die, pins


def side_of(box, die, scale):
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    gaps = {
        "west": x - die[0],
        "east": die[2] - x,
        "south": y - die[1],
        "north": die[3] - y,
    }
    side = min(SIDES, key=lambda name: gaps[name])
    if gaps[side] > EDGE_TOLERANCE * scale:
        return None, None
    along = y if side in ("west", "east") else x
    return side, along / scale


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/hawaiite_fex/final/final.def", help="routed DEF")
    parser.add_argument("-o", "--output", help="RST file to write (standard output if not given)")
    parser.add_argument("--target", default="pins", help="make target that writes the table")
    parser.add_argument("--title", default="Pins", help="the table's title")
    args = parser.parse_args()

    try:
        scale, die, pins = read_def(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error.strerror}")

    signals = [pin for pin in pins if not pin.is_supply]
    supplies = [pin for pin in pins if pin.is_supply]
    if not signals:
        fail(f"{args.def_file} has no signal pins")

    by_side = {side: [] for side in SIDES}
    for pin in signals:
        shapes = list(pin.shapes())
        if not shapes:
            fail(f"pin {pin.name} has no shape")
        layer, box = shapes[0]
        side, along = side_of(box, die, scale)
        if side is None:
            fail(f"pin {pin.name} does not lie on the die boundary")
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin.direction, pin.direction.lower())
        by_side[side].append((pin.name, direction, layer, along))

    # north to south on the vertical edges, west to east on the horizontal ones
    for side, entries in by_side.items():
        entries.sort(key=lambda entry: -entry[3] if side in ("west", "east") else entry[3])

    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    lines = [
        f".. Generated by make {args.target} (python3 scripts/pin_table.py {args.def_file}). Do not edit by hand.",
        "",
    ]
    lines += heading(args.title, "=")
    lines += [
        "",
        f"The die is {width:.2f} x {height:.2f} um with its origin at the south-west corner. A position is "
        "the centre of the pin's shape along its edge, measured from the south edge for the west and east "
        "pins and from the west edge for the south and north pins.",
        "",
    ]

    summary = []
    for side in SIDES:
        entries = by_side[side]
        if not entries:
            continue
        layers = ", ".join(sorted({entry[2] for entry in entries}))
        positions = [entry[3] for entry in entries]
        summary.append([side.capitalize(), len(entries), layers, f"{min(positions):.2f} to {max(positions):.2f}"])
    summary.append(["All", len(signals), ", ".join(sorted({entry[2] for side in SIDES for entry in by_side[side]})), ""])
    lines += table(["Side", "Pins", "Layers", "Positions (um)"], summary)
    lines.append("")

    if supplies:
        rows = []
        for pin in supplies:
            west = east = inner = 0
            layers = set()
            for layer, box in pin.shapes():
                layers.add(layer)
                if box[2] - box[0] >= width * scale / 2:
                    continue
                if box[0] - die[0] <= EDGE_TOLERANCE * scale:
                    west += 1
                elif die[2] - box[2] <= EDGE_TOLERANCE * scale:
                    east += 1
                else:
                    inner += 1
            rows.append([pin.name, ", ".join(sorted(layers)), west, east, inner])
        lines += [
            "The supply pins are straps across the die. The table counts the shapes that end them at the west "
            "and east edges and the shorter pieces that reach neither edge.",
            "",
        ]
        lines += table(["Supply", "Layers", "West ends", "East ends", "Other pieces"], rows)
        lines.append("")

    for side in SIDES:
        entries = by_side[side]
        if not entries:
            continue
        lines += heading(f"{side.capitalize()} edge", "-")
        lines.append("")
        order = "north to south" if side in ("west", "east") else "west to east"
        lines += [f"{len(entries)} pins, {order}.", ""]
        rows = [[f"``{name}``", direction, layer, f"{along:.3f}"] for name, direction, layer, along in entries]
        lines += table(["Pin", "Dir", "Layer", "Position (um)"], rows)
        lines.append("")

    text = "\n".join(lines).rstrip("\n") + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
