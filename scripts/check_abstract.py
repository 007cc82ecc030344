#!/usr/bin/env python3
"""Check a block's abstract LEF against its routed DEF and GDS, item by item."""

import argparse
import sys

import klayout.db as db

CLOSED_LAYERS = ("li1", "met1", "met2", "met3", "met4")
OPEN_LAYER = "met5"
SUPPLY_USES = ("POWER", "GROUND")
# DEF orientations as rotations and mirrors about the placement point
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}


class CheckError(Exception):
    pass


def tokens_of(text):
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].split())
    return words


def statements(words):
    """DEF statements of a section, each a list of words without its closing semicolon."""
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        raise CheckError(f"statement without its semicolon: {' '.join(current[:8])}")


def box(x1, y1, x2, y2):
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def describe(region, units, limit=3):
    parts = [f"({microns(b.left, units)} {microns(b.bottom, units)} {microns(b.right, units)} {microns(b.top, units)})"
             for b in sorted((polygon.bbox() for polygon in region.each_merged()), key=lambda b: (b.bottom, b.left))]
    more = f" and {len(parts) - limit} more" if len(parts) > limit else ""
    return ", ".join(parts[:limit]) + more


# Abstract

def read_abstract(path, units):
    words = tokens_of(open(path).read())
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    position = macros[0] + 1
    macro = {"name": words[position], "class": None, "foreign": None, "origin": None, "size": None,
             "pins": {}, "obstructions": {}}
    position += 1

    def number(word):
        return round(float(word) * units)

    def geometry(position, end_word, shapes):
        """LAYER and RECT statements up to END, into shapes {layer: Region}; returns the position after END."""
        layer = None
        while words[position] != end_word:
            word = words[position]
            if word == "LAYER":
                layer = words[position + 1]
                shapes.setdefault(layer, db.Region())
            elif word == "RECT":
                values = words[position + 1:position + 7]
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None:
                    raise CheckError(f"{path}: RECT before any LAYER")
                shapes[layer].insert(box(*(number(value) for value in values[:4])))
            elif word in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: {word} geometry is not read by this check")
            elif word not in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET"):
                raise CheckError(f"{path}: {word} not expected in geometry")
            while words[position] != ";":
                position += 1
            position += 1
        return position + 1

    while True:
        word = words[position]
        if word == "END" and words[position + 1] == macro["name"]:
            break
        if word == "PIN":
            name = words[position + 1]
            pin = {"direction": None, "use": None, "shapes": {}}
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                if words[position] == "PORT":
                    position = geometry(position + 1, "END", pin["shapes"])
                    continue
                if words[position] in ("DIRECTION", "USE"):
                    pin[words[position].lower()] = words[position + 1]
                while words[position] != ";":
                    position += 1
                position += 1
            macro["pins"][name] = pin
            position += 2
        elif word == "OBS":
            position = geometry(position + 1, "END", macro["obstructions"])
        else:
            end = words.index(";", position)
            values = words[position + 1:end]
            if word == "CLASS":
                macro["class"] = " ".join(values)
            elif word == "FOREIGN":
                macro["foreign"] = values
            elif word == "ORIGIN":
                macro["origin"] = tuple(number(value) for value in values)
            elif word == "SIZE":
                macro["size"] = (number(values[0]), number(values[2]))
            position = end + 1
    return macro


# Layout

def read_tech_vias(path, units):
    """Metal boxes of the technology's fixed vias: {name: [(layer, Box)]}."""
    words = tokens_of(open(path).read())
    vias = {}
    position = 0
    while position < len(words):
        if words[position] == "VIARULE":
            name = words[position + 1]
            while not (words[position] == "END" and words[position + 1] == name):
                position += 1
        elif words[position] == "VIA" and words[position + 2] != ";":
            name = words[position + 1]
            boxes = []
            layer = None
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                if words[position] == "LAYER":
                    layer = words[position + 1]
                elif words[position] == "RECT":
                    values = [round(float(value) * units) for value in words[position + 1:position + 5]]
                    boxes.append((layer, box(*values)))
                position += 1
            vias[name] = boxes
        position += 1
    return vias


def def_via(words):
    """Layer boxes of a via of the DEF's VIAS section, from its rule's parameters or its RECTs."""
    boxes = []
    options = {}
    position = 2
    while position < len(words):
        if words[position] != "+":
            raise CheckError(f"via {words[1]}: {words[position]} not understood")
        key = words[position + 1]
        end = position + 2
        while end < len(words) and words[end] != "+":
            end += 1
        values = words[position + 2:end]
        if key == "RECT":
            numbers = [int(value) for value in values if value not in "()"]
            boxes.append((values[0], box(*numbers[-4:])))
        elif key == "POLYGON":
            raise CheckError(f"via {words[1]}: POLYGON is not read by this check")
        else:
            options[key] = values
        position = end
    if "VIARULE" in options:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom, _, top = options["LAYERS"]
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ("0", "0")))
        offset = [int(value) for value in options.get("OFFSET", ("0", "0", "0", "0"))]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offset[0], offset[1]), (top, top_x, top_y, offset[2], offset[3])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            boxes.append((layer, box(x - half_x - enclosure_x, y - half_y - enclosure_y,
                                     x + half_x + enclosure_x, y + half_y + enclosure_y)))
    return boxes


def read_layout(path, tech_lef):
    sections = {"VIAS": [], "PINS": [], "SPECIALNETS": []}
    design = units = die = None
    current = None
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if head == "DESIGN":
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in line.split()[1:] if value not in ("(", ")", ";")]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: the die is no rectangle")
                    die = box(*numbers)
                elif head in sections:
                    current = head
            elif head == "END" and line.split()[1] == current:
                current = None
            else:
                sections[current].append(line)
    if design is None or units is None or die is None:
        raise CheckError(f"{path} gives no DESIGN, UNITS or DIEAREA")

    vias = {words[1]: def_via(words) for words in statements(tokens_of("".join(sections["VIAS"])))}
    tech_vias = None

    def via_boxes(name):
        nonlocal tech_vias
        if name in vias:
            return vias[name]
        if tech_vias is None:
            tech_vias = read_tech_vias(tech_lef, units) if tech_lef else {}
        if name not in tech_vias:
            raise CheckError(f"{path}: via {name} is defined neither in the DEF nor in the technology LEF")
        return tech_vias[name]

    def place_via(name, x, y, shapes):
        for layer, via_box in via_boxes(name):
            shapes.setdefault(layer, db.Region()).insert(via_box.moved(x, y))

    # Pins, each port placed on its own
    pins = {}
    for words in statements(tokens_of("".join(sections["PINS"]))):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": {}}
        port = []
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise CheckError(f"{path}: pin {words[1]}: {words[position]} not understood")
            key = words[position + 1]
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[position + 2:end]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = values[0]
            elif key == "LAYER":
                numbers = [int(value) for value in values if value.lstrip("-").isdigit()]
                port.append(("box", values[0], box(*numbers[-4:])))
            elif key == "VIA":
                numbers = [int(value) for value in values[1:] if value.lstrip("-").isdigit()]
                port.append(("via", values[0], numbers[-2:]))
            elif key == "POLYGON":
                raise CheckError(f"{path}: pin {words[1]}: POLYGON is not read by this check")
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = int(values[1]), int(values[2])
                placement = db.Trans(ORIENTATIONS[values[4]], x, y)
                for kind, name, shape in port:
                    if kind == "box":
                        pin["shapes"].setdefault(name, db.Region()).insert(shape.transformed(placement))
                    else:
                        point = placement * db.Point(*shape)
                        place_via(name, point.x, point.y, pin["shapes"])
                port = []
            position = end
        if port:
            raise CheckError(f"{path}: pin {words[1]} has a port without a place")
        pins[words[1]] = pin

    # Special wiring: paths, vias and via arrays, RECTs
    supply = {}
    for words in statements(tokens_of("".join(sections["SPECIALNETS"]))):
        name = words[1]
        shapes = {}
        use = None
        position = 2
        while position < len(words) and words[position] != "+":
            position += 1
        while position < len(words):
            key = words[position + 1]
            position += 2
            if key == "USE":
                use = words[position]
                position += 1
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    position += 1
                position = read_wiring(words, position, shapes, place_via)
                continue
            elif key == "RECT":
                numbers = [int(value) for value in words[position + 1:position + 11] if value.lstrip("-").isdigit()]
                shapes.setdefault(words[position], db.Region()).insert(box(*numbers[:4]))
            elif key == "POLYGON":
                raise CheckError(f"{path}: net {name}: POLYGON is not read by this check")
            elif key == "VIA":
                raise CheckError(f"{path}: net {name}: + VIA is not read by this check")
            while position < len(words) and words[position] != "+":
                position += 1
        if use in SUPPLY_USES:
            supply[name] = {"use": use, "shapes": shapes}
    for pin in pins.values():
        if pin["use"] in SUPPLY_USES:
            entry = supply.setdefault(pin["net"], {"use": pin["use"], "shapes": {}})
            for layer, region in pin["shapes"].items():
                entry["shapes"].setdefault(layer, db.Region()).insert(region)
    return {"design": design, "units": units, "die": die, "pins": pins, "supply": supply}


def read_wiring(words, position, shapes, place_via):
    """One wiring statement of a special net, up to the next attribute; returns its position."""
    while True:
        layer, width = words[position], int(words[position + 1])
        position += 2
        points = []
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif word in ("+", "NEW"):
                break
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                points.append((x, y, extension))
                position = end + 1
            elif word == "MASK":
                position += 2
            else:
                x, y = points[-1][:2]
                position += 1
                columns = rows = 1
                step_x = step_y = 0
                if position < len(words) and words[position] == "DO":
                    columns, rows = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]), int(words[position + 6])
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        place_via(word, x + column * step_x, y + row * step_y, shapes)
        half = width // 2
        for (x1, y1, start), (x2, y2, end) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                low, high = (start, end) if x1 < x2 else (end, start)
                shape = db.Box(min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
            elif x1 == x2 and y1 != y2:
                low, high = (start, end) if y1 < y2 else (end, start)
                shape = db.Box(x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
            elif x1 == x2 and y1 == y2:
                continue
            else:
                raise CheckError(f"a special wire on {layer} is neither horizontal nor vertical")
            shapes.setdefault(layer, db.Region()).insert(shape)
        if position < len(words) and words[position] == "NEW":
            position += 1
            continue
        return position


def read_gds_layer(path, design, layer, datatype, units):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.cell(design)
    if top is None:
        raise CheckError(f"{path} has no cell {design}")
    index = layout.find_layer(layer, datatype)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    scale = layout.dbu * units
    if abs(scale - 1.0) > 1e-9:
        region = region.transformed(db.ICplxTrans(scale))
    return region.merged()


# Items

def check(abstract_path, def_path, gds_path, tech_lef, gds_layer):
    layout = read_layout(def_path, tech_lef)
    units = layout["units"]
    macro = read_abstract(abstract_path, units)
    die = layout["die"]
    die_region = db.Region(die)
    um = lambda value: microns(value, units)
    results = []

    def item(name, problems, detail):
        results.append((name, problems, detail))

    # Outline
    problems = []
    if macro["name"] != layout["design"]:
        problems.append(f"MACRO {macro['name']}, the layout is {layout['design']}")
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']}")
    if not macro["foreign"] or macro["foreign"][0] != layout["design"]:
        problems.append(f"FOREIGN {macro['foreign']}")
    if macro["origin"] != (-die.left, -die.bottom):
        origin = " ".join(um(value) for value in macro["origin"]) if macro["origin"] else "missing"
        problems.append(f"ORIGIN {origin}, the die starts at ({um(die.left)} {um(die.bottom)})")
    if macro["size"] != (die.width(), die.height()):
        size = " BY ".join(um(value) for value in macro["size"]) if macro["size"] else "missing"
        problems.append(f"SIZE {size}, the die is {um(die.width())} by {um(die.height())}")
    item("outline", problems, f"MACRO {macro['name']}, CLASS BLOCK, SIZE {um(die.width())} BY {um(die.height())}")

    # li1 to met4 closed over the whole outline
    for layer in CLOSED_LAYERS:
        open_part = die_region - macro["obstructions"].get(layer, db.Region())
        problems = [f"open at {describe(open_part, units)}"] if not open_part.is_empty() else []
        item(f"obstruction {layer}", problems, "the whole outline")

    # met5 of each supply net, which the abstract gives as that net's pin
    gds = read_gds_layer(gds_path, layout["design"], *gds_layer, units)
    supply_met5 = db.Region()
    for net, entry in sorted(layout["supply"].items()):
        expected = entry["shapes"].get(OPEN_LAYER, db.Region()).merged()
        supply_met5 += expected
        pin = macro["pins"].get(net)
        problems = []
        if not (expected - gds).is_empty():
            problems.append(f"the DEF's {OPEN_LAYER} at {describe(expected - gds, units)} is not in the GDS")
        if pin is None:
            item(net, problems + ["no pin in the abstract"], "")
            continue
        if pin["use"] != entry["use"] or pin["direction"] != "INOUT":
            problems.append(f"USE {pin['use']} DIRECTION {pin['direction']}, not USE {entry['use']} DIRECTION INOUT")
        other_layers = sorted(layer for layer, region in pin["shapes"].items()
                              if layer != OPEN_LAYER and not region.is_empty())
        if other_layers:
            problems.append(f"shapes on {' '.join(other_layers)}")
        actual = pin["shapes"].get(OPEN_LAYER, db.Region()).merged()
        if not (expected - actual).is_empty():
            problems.append(f"the layout's {OPEN_LAYER} at {describe(expected - actual, units)} is missing")
        if not (actual - expected).is_empty():
            problems.append(f"{OPEN_LAYER} at {describe(actual - expected, units)} is not the net's in the layout")
        item(net, problems, f"{expected.count()} {OPEN_LAYER} shapes, as in the layout")
    if not layout["supply"]:
        item("supply", ["the layout has no supply net"], "")

    # Any other met5 of the layout is obstructed, and nothing more
    signal_met5 = db.Region()
    for pin in layout["pins"].values():
        if pin["use"] not in SUPPLY_USES:
            signal_met5 += pin["shapes"].get(OPEN_LAYER, db.Region())
    expected = (gds - supply_met5 - signal_met5).merged()
    actual = macro["obstructions"].get(OPEN_LAYER, db.Region()).merged()
    problems = []
    if not (expected - actual).is_empty():
        problems.append(f"the layout's {OPEN_LAYER} at {describe(expected - actual, units)} is not obstructed")
    if not (actual - expected).is_empty():
        problems.append(f"obstruction at {describe(actual - expected, units)} covers no {OPEN_LAYER} of the layout")
    item(f"other {OPEN_LAYER}", problems, f"{expected.count()} shapes in the layout, obstructed as they are")

    # Signal pins: names, directions and shapes as the layout has them
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in SUPPLY_USES}
    supply_names = set(layout["supply"]) | {name for name, pin in layout["pins"].items() if pin["use"] in SUPPLY_USES}
    problems = []
    for name in sorted(set(macro["pins"]) - set(signal_pins) - supply_names):
        problems.append(f"{name} is no pin of the layout")
    for name, pin in sorted(signal_pins.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            problems.append(f"{name} is missing")
            continue
        if lef_pin["direction"] != pin["direction"]:
            problems.append(f"{name} is {lef_pin['direction']}, the layout's {pin['direction']}")
        for layer in sorted(set(pin["shapes"]) | set(lef_pin["shapes"])):
            if not (pin["shapes"].get(layer, db.Region()) ^ lef_pin["shapes"].get(layer, db.Region())).is_empty():
                problems.append(f"{name} differs on {layer}")
    item("signal pins", problems, f"{len(signal_pins)}, with their directions, layers and shapes as in the layout")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-layer", default="72/20", help=f"{OPEN_LAYER} in the GDS, layer/datatype")
    parser.add_argument("--tech-lef", help="technology LEF, for the fixed vias that the DEF names")
    parser.add_argument("--report", help="file for the items' lines as well")
    args = parser.parse_args()

    try:
        gds_layer = tuple(int(value) for value in args.gds_layer.split("/"))
        results = check(args.abstract, args.def_file, args.gds, args.tech_lef, gds_layer)
    except (CheckError, OSError, ValueError, IndexError, KeyError, RuntimeError) as error:
        print(f"check_abstract: FAIL, the check could not run: {error}")
        sys.exit(2)

    lines = [f"check_abstract: {args.abstract} against {args.def_file} and {args.gds}"]
    failed = 0
    for name, problems, detail in results:
        if problems:
            failed += 1
            lines.append(f"FAIL {name}: {'; '.join(problems)}")
        else:
            lines.append(f"PASS {name}: {detail}")
    lines.append(f"check_abstract: {'FAIL' if failed else 'PASS'}, {failed} of {len(results)} items failed")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
