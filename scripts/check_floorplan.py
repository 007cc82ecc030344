#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Utilization may stray this far (absolute) from the target at the first full placement.
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
GAP_TOLERANCE = 0.01
PIN_LAYERS = {"west": "pin_layer_horizontal", "east": "pin_layer_horizontal",
              "south": "pin_layer_vertical", "north": "pin_layer_vertical"}
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf)_\d+$")
CLOCK_PINS = {"CLK", "GATE_N", "GATE", "clk0", "clk1"}
CHECKS = ["outline", "utilization", "macros", "keepouts", "density", "pins", "pin_order", "ports", "chains", "layers"]


class Failed(Exception):
    pass


def read_settings(paths):
    """The plain `set NAME VALUE` lines of the Tcl settings, with $name and $::env(NAME) expanded. A later
    file overrides an earlier one, as when the flow sources an outline's settings after the common ones."""
    values = {}

    def expand(text):
        text = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), text)
        return re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), text)

    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{"):
                        value = value[1:-1]
                    values[match.group(1)] = expand(value)
    return values


def read_lef(path, masters, sites):
    master = None
    pin = None
    site = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and master is None:
                site = words[1]
            elif words[0] == "SIZE" and master is None and site and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is not None and pin is None:
                if words[0] == "CLASS":
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
            elif master is not None:
                if words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


def statements(lines):
    """Statements of a DEF section, each from '-' to the ';' that ends a line."""
    current = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [],
              "signal_layers": set()}
    sections = defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS"):
                    section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    design["special"].append(words[1])
            else:
                sections[section].append(line)
    if "units" not in design or "die" not in design:
        raise Failed(f"{path} has no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]

    for text in statements(sections["COMPONENTS"]):
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    for text in statements(sections["PINS"]):
        words = text.split()
        layer = re.search(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        design["pins"][unescape(words[1])] = {
            "net": unescape(re.search(r"\+ NET (\S+)", text).group(1)),
            "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in text,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }

    for text in statements(sections["NETS"]):
        name = unescape(text.split()[1])
        head = text.split(" + ")[0]
        members = [pair.split() for pair in re.findall(r"\(\s*([^()]*?)\s*\)", head)]
        design["nets"][name] = [(unescape(member[0]), member[1]) for member in members
                                if len(member) == 2 and member[0] != "PIN"]
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))

    for text in statements(sections["BLOCKAGES"]):
        if text.startswith("- PLACEMENT"):
            points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
            for (x1, y1), (x2, y2) in zip(points[::2], points[1::2]):
                design["blockages"].append({"soft": "+ SOFT" in text, "box": (x1, y1, x2, y2)})
    return design


def read_pin_places(path):
    """The die and the signal pins' places of a DEF, read no further than its PINS section."""
    units = None
    die = None
    lines = []
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)][:4]
            elif words[0] == "PINS":
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section:
                lines.append(line)
    if units is None or die is None or not section:
        raise Failed(f"{path} has no UNITS, DIEAREA or PINS")
    places = {}
    for text in statements(lines):
        if "+ SPECIAL" in text:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
        if place is None:
            raise Failed(f"pin {unescape(text.split()[1])} of {path} is not placed")
        places[unescape(text.split()[1])] = (int(place.group(2)) / units, int(place.group(3)) / units)
    return [value / units for value in die], places


class Layout:
    def __init__(self, design, masters, sites, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.die = design["die"]
        self.row_height = sites[settings.get("site", "unithd")][1]
        self.rows = []
        for words in design["rows"]:
            x, y = float(words[3]) / design["units"], float(words[4]) / design["units"]
            count = int(words[7])
            step = float(words[11]) / design["units"]
            self.rows.append((x, y, x + count * step, y + sites[words[2]][1]))
        if self.rows:
            self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                         max(row[2] for row in self.rows), max(row[3] for row in self.rows))
        self.macros = {}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None:
                raise Failed(f"no LEF for {component['master']}")
            if master["class"].startswith("BLOCK"):
                self.macros[name] = self.box(component, master)
        self.hist = {}
        self.windows = {}
        self.template = None
        for name in self.macros:
            match = re.match(r"u_ch(\d)[./]u_(hist|window)_ram[./]", name)
            if match:
                (self.hist if match.group(2) == "hist" else self.windows)[int(match.group(1))] = name
            elif re.match(r"u_template_ram[./]", name):
                self.template = name
        if (sorted(self.hist) != [0, 1, 2, 3] or sorted(self.windows) != [0, 1, 2, 3] or self.template is None
                or len(self.macros) != 9):
            raise Failed(f"the macros are not the nine SRAMs: {sorted(self.macros)}")
        # An outline sized from its channels, not from a utilization and an aspect ratio
        self.channel_sized = "channel_street1" in settings

    def box(self, component, master):
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["origin"]
        return (x, y, x + width, y + height)

    def setting(self, name):
        if name not in self.settings:
            raise Failed(f"the settings have no {name}")
        return self.settings[name]

    def number(self, name):
        return float(self.setting(name))

    def north_row(self):
        """The north row's RAMs from west to east."""
        return sorted((self.hist[0], self.template, self.hist[1]), key=lambda name: self.macros[name][0])

    def streets(self):
        north_bottom = min(self.macros[name][1] for name in (self.hist[0], self.hist[1], self.template))
        middle = [self.macros[self.windows[index]] for index in range(4)]
        south_top = max(self.macros[self.hist[index]][3] for index in (2, 3))
        return ((max(box[3] for box in middle), north_bottom), (south_top, min(box[1] for box in middle)))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def check_outline(layout):
    if not layout.rows:
        raise Failed("no rows")
    die = layout.die
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    goal = layout.number("aspect_ratio")
    size = f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    problems = []
    if abs(ratio / goal - 1) > ASPECT_TOLERANCE:
        problems.append(f"die is {ratio:.3f}:1, not {goal}:1")
    margin = min(layout.core[0] - die[0], layout.core[1] - die[1], die[2] - layout.core[2], die[3] - layout.core[3])
    if margin < layout.number("die_margin") - 1e-6:
        problems.append(f"core comes within {margin:.2f} um of the die edge")
    if not layout.channel_sized:
        if problems:
            raise Failed(problems[0])
        return f"{size} ({ratio:.3f}:1), core margin at least {margin:.2f} um"

    # The channels set the die's size, and the aspect ratio sizes only an outline made from its utilization.
    # The check keeps the same target for both.
    windows = [layout.macros[layout.windows[index]] for index in range(4)]
    south_top = max(layout.macros[layout.hist[index]][3] for index in (2, 3))
    channels = (f"west strip {min(box[0] for box in windows) - layout.core[0]:.2f} um, street 1 "
                f"{layout.macros[layout.template][1] - max(box[3] for box in windows):.2f} um under the template RAM, "
                f"street 2 {min(box[1] for box in windows) - south_top:.2f} um")
    if problems:
        raise Failed(f"{'; '.join(problems)} ({size}, sized from its channels: {channels})")
    return f"{size} ({ratio:.3f}:1), core margin at least {margin:.2f} um, sized from its channels: {channels}"


def check_utilization(layout, routed=False, frozen=False, frozen_low=None):
    if not layout.rows:
        raise Failed("no rows")
    cells = 0.0
    for component in layout.design["components"].values():
        master = layout.masters[component["master"]]
        if master["class"].startswith("BLOCK") or re.search(r"fill|decap", component["master"]):
            continue
        cells += master["size"][0] * master["size"][1]
    core = layout.core
    macros = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout.macros.values())
    value = cells / ((core[2] - core[0]) * (core[3] - core[1]) - macros)
    # An outline sized from its channels has no utilization goal. Its cells must only fit under the density
    # that every part of the floorplan keeps below, at placement and after routing alike.
    if layout.channel_sized:
        stage = "routed" if routed else "placed"
        high = layout.number("region_density_limit")
        if value <= 0:
            raise Failed("no standard cells")
        if value > high:
            raise Failed(f"{100 * value:.2f}% {stage}, over the density limit of {100 * high:.0f}% "
                         f"(outline sized from its channels)")
        return f"{100 * value:.2f}% {stage} (outline sized from its channels, at most {100 * high:.0f}%)"
    goal = layout.number("utilization")
    # The clock tree, the repairs and the antenna diodes add cells after the first placement, so a routed
    # layout lies between that placement's goal and the density that every part of the floorplan keeps below.
    if routed:
        low = goal - UTILIZATION_TOLERANCE
        high = layout.number("region_density_limit")
        if not low <= value <= high:
            raise Failed(f"{100 * value:.2f}% routed, outside {100 * low:.0f}% to {100 * high:.0f}%")
        return f"{100 * value:.2f}% routed (from {100 * low:.0f}% to {100 * high:.0f}%)"
    # A later revision in the same outline lands between the first placement's goal and its own, unless it
    # is given a lower bound of its own because it has fewer cells than the first.
    if frozen:
        low = goal - UTILIZATION_TOLERANCE if frozen_low is None else frozen_low
        high = layout.number("final_utilization") + UTILIZATION_TOLERANCE
        if not low <= value <= high:
            raise Failed(f"{100 * value:.2f}% placed in the frozen outline, outside {100 * low:.0f}% to {100 * high:.0f}%")
        return f"{100 * value:.2f}% placed in the frozen outline (from {100 * low:.0f}% to {100 * high:.0f}%)"
    if abs(value - goal) > UTILIZATION_TOLERANCE:
        raise Failed(f"{100 * value:.2f}% against {100 * goal:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    return f"{100 * value:.2f}% (goal {100 * goal:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f})"


def check_row(layout, names, orient, gap, flush_edge, below_edge=()):
    boxes = [layout.macros[name] for name in names]
    for name in names:
        component = layout.design["components"][name]
        if component["orient"] != orient:
            raise Failed(f"{name} is {component['orient']}, not {orient}")
        if component["status"] not in ("FIXED", "FIRM"):
            raise Failed(f"{name} is {component['status']}, not fixed")
    gaps = gap if isinstance(gap, list) else [gap] * (len(names) - 1)
    for left, right, name, wanted in zip(boxes, boxes[1:], names[1:], gaps):
        if abs(right[0] - left[2] - wanted) > GAP_TOLERANCE:
            raise Failed(f"{name} stands {right[0] - left[2]:.2f} um from its west neighbour, not {wanted}")
    # Whatever lies between a macro and the core's edge must fall in the halo, where no row stays.
    tolerance = layout.number("macro_halo")
    for name, box in zip(names, boxes):
        if name in below_edge:
            continue
        if flush_edge == "north" and abs(box[3] - layout.core[3]) > tolerance:
            raise Failed(f"{name} top edge {box[3]:.2f} um is not on the core edge {layout.core[3]:.2f}")
        if flush_edge == "south" and abs(box[1] - layout.core[1]) > tolerance:
            raise Failed(f"{name} bottom edge {box[1]:.2f} um is not on the core edge {layout.core[1]:.2f}")


def check_macros(layout):
    edge_gap = layout.number("edge_row_gap")
    middle_gap = layout.number("middle_row_gap")
    north = layout.north_row()
    arrangements = ([layout.hist[0], layout.template, layout.hist[1]],
                    [layout.template, layout.hist[0], layout.hist[1]])
    if north not in arrangements:
        raise Failed(f"the north row stands in the order {', '.join(north)}")
    south = [layout.hist[2], layout.hist[3]]
    middle = [layout.windows[index] for index in range(4)]
    north_gaps = [layout.number("template_west_gap"), edge_gap]
    check_row(layout, north, "N", north_gaps, "north", below_edge=[layout.template])
    strip = template_strip(layout)
    if strip < layout.number("template_strip") - 1e-6:
        raise Failed(f"{layout.template} has {strip:.2f} um of rows above it, not {layout.setting('template_strip')}")
    check_row(layout, south, "FS", edge_gap, "south")
    check_row(layout, middle, "N", middle_gap, None)
    core_east = layout.core[2]
    for name in (north[-1], south[-1]):
        if abs(layout.macros[name][2] - core_east) > GAP_TOLERANCE:
            raise Failed(f"{name} does not end on the core's east edge")
    if abs(core_east - layout.macros[middle[-1]][2] - middle_gap) > GAP_TOLERANCE:
        raise Failed(f"{middle[-1]} does not end {middle_gap} um short of the core's east edge")
    if len({round(layout.macros[name][1], 3) for name in middle}) != 1:
        raise Failed("the windows do not stand in one row")
    (street1_low, street1_high), (street2_low, street2_high) = layout.streets()
    if street1_high <= street1_low or street2_high <= street2_low:
        raise Failed("the rows of macros overlap")
    step = layout.number("sram_grid_step")
    offset = layout.number("sram_top_offset")
    tolerance = layout.number("sram_offset_tolerance")
    for name, box in layout.macros.items():
        above = (box[3] - offset + step / 2) % step - step / 2
        if abs(above) > tolerance:
            raise Failed(f"{name} top edge {box[3]:.3f} um is {above + offset:.2f} um above the {step} um grid")
        if not inside(box, layout.die):
            raise Failed(f"{name} leaves the die")
    return (f"rows north {len(north)}, middle {len(middle)}, south {len(south)}; streets "
            f"{street1_high - street1_low:.1f} and {street2_high - street2_low:.1f} um; "
            f"{strip:.2f} um of rows above the template RAM")


def template_strip(layout):
    """Height of the rows that span the template RAM above it."""
    box = layout.macros[layout.template]
    rows = [row for row in layout.rows
            if row[1] >= box[3] - 1e-6 and row[0] <= box[0] + 1e-6 and row[2] >= box[2] - 1e-6]
    if not rows:
        return 0.0
    return max(row[3] for row in rows) - min(row[1] for row in rows)


def check_keepouts(layout):
    halo = layout.number("macro_halo")
    for name, box in layout.macros.items():
        given = layout.design["components"][name]["halo"]
        if given is None or min(given) < halo - 1e-6:
            raise Failed(f"{name} has halo {given}, not {halo} um on every side")
        kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in layout.rows:
            if overlap(row, kept):
                raise Failed(f"a row at y {row[1]:.2f} um enters the halo of {name}")
    hard = [blockage["box"] for blockage in layout.design["blockages"] if not blockage["soft"]]
    soft = [blockage["box"] for blockage in layout.design["blockages"] if blockage["soft"]]
    gaps = []
    for names, edge in ((layout.north_row(), "north"),
                        ([layout.hist[2], layout.hist[3]], "south")):
        for left, right in zip(names, names[1:]):
            a, b = layout.macros[left], layout.macros[right]
            if edge == "north":
                gaps.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            else:
                gaps.append((a[2], layout.core[1], b[0], min(a[3], b[3])))
    for gap in gaps:
        if not any(inside(gap, blockage) for blockage in hard):
            raise Failed(f"the edge row's gap at x {gap[0]:.2f} um has no hard blockage")
        for row in layout.rows:
            if overlap(row, gap):
                raise Failed(f"a row at y {row[1]:.2f} um lies in the edge row's gap at x {gap[0]:.2f} um")
    windows = [layout.macros[layout.windows[index]] for index in range(4)]
    channels = [(a[2], a[1], b[0], a[3]) for a, b in zip(windows, windows[1:])]
    channels.append((windows[-1][2], windows[-1][1], layout.core[2], windows[-1][3]))
    for channel in channels:
        if not any(inside(channel, blockage) for blockage in soft + hard):
            raise Failed(f"the middle row's gap at x {channel[0]:.2f} um has no blockage")
    return f"halo {halo} um round {len(layout.macros)} macros, {len(gaps)} edge-row gaps blocked, {len(channels)} channels kept"


def floorplan_areas(layout):
    """The pockets, the west strip and the streets, each as one box, found from the macros."""
    windows = [layout.macros[layout.windows[index]] for index in range(4)]
    north = [layout.macros[name] for name in (layout.hist[0], layout.template, layout.hist[1])]
    south = [layout.macros[layout.hist[index]] for index in (2, 3)]
    template = layout.macros[layout.template]
    x0, y0, x1, y1 = layout.core
    middle_low = min(box[1] for box in windows)
    middle_high = max(box[3] for box in windows)
    north_low = min(box[1] for box in north)
    south_high = max(box[3] for box in south)
    return {
        "north-west pocket": (x0, north_low, min(box[0] for box in north), y1),
        "street 1": (x0, middle_high, x1, north_low),
        "west strip": (x0, middle_low, min(box[0] for box in windows), middle_high),
        "street 2": (x0, south_high, x1, middle_low),
        "south-west pocket": (x0, y0, min(box[0] for box in south), south_high),
        "template strip": (template[0], template[3], template[2], y1),
    }


def check_density(layout):
    def overlap_area(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    limit = layout.number("region_density_limit")
    hard = [blockage["box"] for blockage in layout.design["blockages"] if not blockage["soft"]]
    cells = []
    for component in layout.design["components"].values():
        master = layout.masters[component["master"]]
        if master["class"].startswith("BLOCK") or re.search(r"fill|decap", component["master"]):
            continue
        if component["origin"] is None:
            raise Failed(f"a cell of {component['master']} is not placed")
        width, height = master["size"]
        cells.append((component["origin"][0] + width / 2, component["origin"][1] + height / 2, width * height))
    found = []
    over = []
    for name, box in floorplan_areas(layout).items():
        room = sum(overlap_area(row, box) for row in layout.rows) - sum(overlap_area(block, box) for block in hard)
        used = sum(area for x, y, area in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
        density = used / room if room > 0 else 1.0
        found.append(f"{name} {100 * density:.1f}%")
        if density >= limit:
            over.append(f"{name} at {100 * density:.1f}%")
    if over:
        raise Failed(f"placed density at or over {100 * limit:.0f}%: {', '.join(over)}")
    return ", ".join(found)


def edge_of(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_side(layout, pin):
    return edge_of(pin["at"], layout.die)


def check_pins(layout):
    pins = {name: pin for name, pin in layout.design["pins"].items() if not pin["special"]}
    sides = defaultdict(list)
    for name, pin in pins.items():
        if pin["at"] is None:
            raise Failed(f"pin {name} is not placed")
        side = pin_side(layout, pin)
        sides[side].append(name)
        layer = layout.setting(PIN_LAYERS.get(side, "pin_layer_horizontal"))
        if pin["layer"] != layer:
            raise Failed(f"pin {name} is on {pin['layer']}, not {layer}")

    samples = [name for name in pins if name.startswith("adc_ch")]
    hits = [name for name in pins if name.startswith("hit_")]
    others = [name for name in pins if name not in samples and name not in hits]
    for group, side in ((samples, "west"), (hits, "east"), (others, "south")):
        for name in group:
            if name not in sides[side]:
                raise Failed(f"pin {name} is on the {pin_side(layout, pins[name])} edge, not the {side}")

    def channel(name):
        return int(re.match(r"adc_ch(\d)", name).group(1))
    by_height = sorted(samples, key=lambda name: -pins[name]["at"][1])
    if [channel(name) for name in by_height] != sorted(channel(name) for name in samples):
        raise Failed("the sample pins are not in channel order from north to south")

    streets = layout.streets()
    for name in hits:
        y = pins[name]["at"][1]
        if not any(low < y < high for low, high in streets):
            raise Failed(f"pin {name} at y {y:.2f} um is not at a street's end")

    pocket = layout.macros[layout.hist[2]][0]
    for name in others:
        if pins[name]["at"][0] >= pocket:
            raise Failed(f"pin {name} at x {pins[name]['at'][0]:.2f} um is east of the south-west pocket")
    if "clk" in others and max(others, key=lambda name: pins[name]["at"][0]) != "clk":
        raise Failed("the clock pin is not at the east end of the south pins")
    return f"{len(samples)} west, {len(hits)} east, {len(others)} south"


def edge_sequences(places, die):
    """Pin names on each edge, west and east from south to north, south and north from west to east."""
    edges = defaultdict(list)
    for name, at in places.items():
        edge = edge_of(at, die)
        along = at[1] if edge in ("west", "east") else at[0]
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def check_pin_order(layout, reference):
    if not reference:
        raise Failed("no layout to hold the pin order to (--order-like)")
    base_die, base_places = read_pin_places(reference)
    places = {}
    for name, pin in layout.design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            raise Failed(f"pin {name} is not placed")
        places[name] = pin["at"]
    edges = edge_sequences(places, layout.die)
    base_edges = edge_sequences(base_places, base_die)
    side = {name: edge for edge, names in edges.items() for name in names}
    base_side = {name: edge for edge, names in base_edges.items() for name in names}

    problems = []
    missing = sorted(set(base_side) - set(side))
    if missing:
        problems.append(f"{len(missing)} of the base's pins missing, such as {missing[0]}")
    added = sorted(set(side) - set(base_side))
    if added:
        problems.append(f"{len(added)} pins not in the base, such as {added[0]}")
    for name in sorted(set(side) & set(base_side)):
        if side[name] != base_side[name]:
            problems.append(f"pin {name} on the {side[name]} edge, the base's on the {base_side[name]}")
    # Order among the pins that both layouts have on the same edge
    for edge in ("west", "east", "south", "north"):
        shared = [name for name in edges.get(edge, []) if base_side.get(name) == edge]
        base_shared = [name for name in base_edges.get(edge, []) if side.get(name) == edge]
        moved = [(name, base_name) for name, base_name in zip(shared, base_shared) if name != base_name]
        if moved:
            shown = ", ".join(f"{name} where the base has {base_name}" for name, base_name in moved[:6])
            more = f" and {len(moved) - 6} more" if len(moved) > 6 else ""
            problems.append(f"{edge} edge out of the base's order at {len(moved)} places: {shown}{more}")
    if problems:
        raise Failed("; ".join(problems))
    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in ("west", "east", "south", "north") if edge in edges)
    return f"{counts} in the order of {reference}"


def nets_of(design):
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            if len(member) == 2:
                pin_net[member] = net
    return pin_net


def check_ports(layout):
    design = layout.design
    unbuffered = []
    clocks = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        members = [member for member in design["nets"].get(pin["net"], []) if len(member) == 2]
        if any(member[1] in CLOCK_PINS for member in members):
            clocks.append(name)
            continue
        masters = [design["components"][member[0]]["master"] for member in members]
        if len(members) != 1 or not BUFFER.search(masters[0]):
            unbuffered.append(name)
    if unbuffered:
        raise Failed(f"{len(unbuffered)} ports without a buffer of their own, such as {unbuffered[0]}")
    return f"every port has its buffer but the clocks ({', '.join(sorted(clocks))}), which the tree buffers"


class Chains:
    def __init__(self, layout):
        self.layout = layout
        self.design = layout.design
        self.pin_net = nets_of(self.design)
        self.lockup = layout.setting("lockup_cell")
        self.net_ports = defaultdict(list)
        for name, pin in self.design["pins"].items():
            self.net_ports[pin["net"]].append(name)

    def master(self, component):
        return self.layout.masters[self.design["components"][component]["master"]]

    def is_scan_flop(self, component):
        return "SCD" in self.master(component)["pins"]

    def is_repeater(self, component):
        """A buffer, inverter or delay cell: one signal input, one output."""
        pins = [data["direction"] for data in self.master(component)["pins"].values() if data["use"] == "SIGNAL"]
        return pins.count("INPUT") == 1 and pins.count("OUTPUT") == 1 and len(pins) == 2

    def output_net(self, component):
        for pin, data in self.master(component)["pins"].items():
            if data["direction"] == "OUTPUT" and (component, pin) in self.pin_net and pin != "Q_N":
                return self.pin_net[(component, pin)]
        return None

    def following(self, net):
        """Scan elements that a net reaches through buffers, inverters and delay cells."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found += [("port", port) for port in self.net_ports.get(net, []) if port.startswith("scan_out")]
            for member in self.design["nets"].get(net, []):
                if len(member) != 2:
                    continue
                component, pin = member
                master = self.design["components"][component]["master"]
                if pin == "SCD" and self.is_scan_flop(component):
                    found.append(("flop", component))
                elif pin == "D" and master == self.lockup:
                    found.append(("lockup", component))
                elif self.is_repeater(component):
                    pending.append(self.output_net(component))
        return found

    def clock_root(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [port for port in self.net_ports.get(net, []) if self.design["pins"][port]["direction"] == "INPUT"]
            if ports:
                return ports[0]
            drivers = [member for member in self.design["nets"][net] if len(member) == 2 and
                       self.master(member[0])["pins"].get(member[1], {}).get("direction") == "OUTPUT"]
            if len(drivers) != 1:
                return net
            driver = drivers[0][0]
            pins = self.master(driver)["pins"]
            source = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if source is None:
                return net
            net = self.pin_net.get((driver, source))
        return net

    def trace(self, index):
        start = self.design["pins"].get(f"scan_in[{index}]")
        if start is None:
            raise Failed(f"no port scan_in[{index}]")
        elements = []
        net = start["net"]
        for _ in range(len(self.design["components"]) + 2):
            found = self.following(net)
            if len(found) != 1:
                raise Failed(f"chain {index} forks or breaks after {len(elements)} elements: {found[:3]}")
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise Failed(f"chain {index} ends at {name}")
                return elements
            elements.append((kind, name))
            net = self.output_net(name)
        raise Failed(f"chain {index} loops")


def synchronizer_first_stages(chains, flops, pattern):
    groups = defaultdict(list)
    for flop in flops:
        parent = re.sub(r"[./][^./]*$", "", flop)
        if re.search(pattern, re.split(r"[./]", parent)[-1]):
            groups[parent].append(flop)
    first = set()
    for members in groups.values():
        outputs = {chains.output_net(member) for member in members}
        for member in members:
            if chains.pin_net.get((member, "D")) not in outputs:
                first.add(member)
    return first


def check_chains(layout, chain_file):
    chains = Chains(layout)
    count = int(layout.number("scan_chains"))
    balance = layout.number("scan_balance")
    traced = [chains.trace(index) for index in range(count)]
    if f"scan_in[{count}]" in layout.design["pins"]:
        raise Failed(f"more than {count} scan inputs")
    spare = layout.setting("spare_prefix")
    flops = [name for name in layout.design["components"] if chains.is_scan_flop(name) and not name.startswith(spare)]
    listed = [name for chain in traced for kind, name in chain if kind == "flop"]
    if sorted(listed) != sorted(flops):
        missing = set(flops) - set(listed)
        raise Failed(f"{len(missing)} scan flops in no chain, {len(listed) - len(set(listed))} in two")
    lengths = [sum(kind == "flop" for kind, _ in chain) for chain in traced]
    if max(lengths) > (1 + balance) * min(lengths):
        raise Failed(f"chains of {min(lengths)} to {max(lengths)} flops differ by over {100 * balance:.0f}%")

    roots = {name: chains.clock_root(name) for name in flops}
    lockups = 0
    for index, chain in enumerate(traced):
        previous = None
        latched = False
        for kind, name in chain:
            if kind == "lockup":
                latched = True
                lockups += 1
                continue
            if previous and roots[previous] != roots[name] and not latched:
                raise Failed(f"chain {index} passes from {roots[previous]} to {roots[name]} without a lockup latch "
                             f"({previous} to {name})")
            previous = name
            latched = False
    first = synchronizer_first_stages(chains, flops, layout.setting("synchronizer_pattern"))
    for index, chain in enumerate(traced):
        if chain[-1][1] in first:
            raise Failed(f"chain {index} ends on the synchronizer's first stage {chain[-1][1]}")

    if chain_file:
        written = defaultdict(list)
        with open(chain_file) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    chain, _, name, _ = line.split()
                    written[int(chain)].append(name)
        for index, chain in enumerate(traced):
            if written[index] != [name for _, name in chain]:
                raise Failed(f"chain {index} in the layout differs from {chain_file}")
    return (f"{count} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, "
            f"{len(first)} synchronizer first stages inside chains")


def check_layers(layout):
    signal = layout.setting("signal_layers")
    if signal != "met1-met4":
        raise Failed(f"signals route on {signal}, not met1-met4")
    low, high = layout.setting("clock_layers").split("-")
    if not (1 <= int(low[3:]) <= int(high[3:]) <= 4):
        raise Failed(f"clocks route on {low}-{high}, outside met1-met4")
    supplies = {layout.setting("power_net"), layout.setting("ground_net")}
    if set(layout.design["special"]) - supplies:
        raise Failed(f"special nets other than the supplies: {set(layout.design['special']) - supplies}")
    above = {layer for layer in layout.design["signal_layers"] if layer == "met5"}
    above |= {pin["layer"] for pin in layout.design["pins"].values() if not pin["special"] and pin["layer"] == "met5"}
    if above:
        raise Failed("a signal uses met5")
    return f"signals {signal}, clocks {low}-{high}, met5 for {' and '.join(sorted(supplies))} only"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings, read in order, so an outline's own settings follow the common ones")
    parser.add_argument("--views", required=True, help="folder of the flow's SRAM LEF copies")
    parser.add_argument("--chains", help="chain order written by the stitch, compared with the layout")
    parser.add_argument("--order-like", help="a layout whose pin sides and order on each edge this one keeps")
    parser.add_argument("--only", nargs="+", choices=CHECKS,
                        help="checks to run; all of them by default, pin_order when --order-like names a layout")
    parser.add_argument("--routed", action="store_true", help="hold utilization to the routed layout's range")
    parser.add_argument("--frozen", action="store_true", help="a later revision in an earlier layout's outline")
    parser.add_argument("--frozen-low", type=float, help="lowest placed utilization of that revision, a fraction")
    args = parser.parse_args()

    results = []
    try:
        settings = read_settings(args.settings)
        masters = {}
        sites = {}
        for path in (settings["tech_lef"], settings["cell_lef"]):
            read_lef(path, masters, sites)
        design = read_def(args.def_file)
        # Macro masters from the layout itself, each read from the flow's copy of its LEF
        for master in sorted({component["master"] for component in design["components"].values()} - set(masters)):
            path = os.path.join(args.views, f"{master}.lef")
            if os.path.exists(path):
                read_lef(path, masters, sites)
        layout = Layout(design, masters, sites, settings)
    except (Failed, OSError, KeyError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    functions = {
        "outline": lambda: check_outline(layout),
        "utilization": lambda: check_utilization(layout, args.routed, args.frozen, args.frozen_low),
        "macros": lambda: check_macros(layout),
        "keepouts": lambda: check_keepouts(layout),
        "density": lambda: check_density(layout),
        "pins": lambda: check_pins(layout),
        "pin_order": lambda: check_pin_order(layout, args.order_like),
        "ports": lambda: check_ports(layout),
        "chains": lambda: check_chains(layout, args.chains),
        "layers": lambda: check_layers(layout),
    }
    chosen = args.only or [name for name in CHECKS if name != "pin_order" or args.order_like]
    for name in chosen:
        try:
            results.append((name, True, functions[name]()))
        except (Failed, OSError, KeyError, ValueError, ZeroDivisionError) as error:
            results.append((name, False, str(error)))
    for name, passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
