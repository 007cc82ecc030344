#!/usr/bin/env python3
"""Cells, nets and spares of the metal revision's change, found on the final revision's routed netlist."""

import argparse
import array
import collections
import heapq
import random
import re
import sys
import zlib

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
REPEATERS = ("buf_", "inv_", "clkbuf_", "clkinv_")
VECTORS = 4096
ALL_ONES = (1 << VECTORS) - 1


def is_register(cell):
    return re.search(r"__(s?df|sedf|edf|dl|dfb|dfr|dfs)", cell) is not None or "sram" in cell


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name] = (master, pins)
    return cells


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)', text)]
    for index, (start, master) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        pins = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():]
            following = re.search(r'\bpin\s*\(', rest)
            block = rest[:following.start()] if following else rest
            function = re.search(r'function\s*:\s*"([^"]*)"', block)
            if function:
                pins[pin.group(1)] = python_expression(function.group(1))
        functions[master] = pins
    return functions


def python_expression(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for _ in range(3):
        expression = re.sub(r"(\w|\))\s+(\w|\(|~)", r"\1&\2", expression)
    return expression


def read_places(def_path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


class Design:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in SUPPLY_PINS:
                    continue
                if pin in OUTPUT_PINS or pin.startswith("dout"):
                    self.driver[net] = (name, master, pin)
                else:
                    self.loads[net].append((name, master, pin))
        self.forced = {}
        self.values = {}

    def key(self, name):
        return "\\" + name if not name.startswith("\\") and ("." in name or "[" in name) else name

    # registers reached from a net through logic
    def reach(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        for name, master, pin in self.loads.get(net, []):
            if is_register(master):
                found.add(name.lstrip("\\"))
                continue
            for output, target in self.cells[name][1].items():
                if output in OUTPUT_PINS:
                    found |= self.reach(target, memo)
        memo[net] = found
        return found

    # bit-parallel evaluation on random register values
    def variable(self, name):
        for prefix, value in self.forced.items():
            if name.startswith(prefix):
                return value
        return random.Random(zlib.crc32(name.encode())).getrandbits(VECTORS)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return ALL_ONES
        source = self.driver.get(net)
        if source is None or is_register(source[1]):
            result = self.variable(net.lstrip("\\"))
            if source is not None and source[2] == "Q_N":
                result = ALL_ONES ^ self.variable(self.cells[source[0]][1]["Q"].lstrip("\\"))
        else:
            name, master, pin = source
            expression = self.functions[master][pin]
            inputs = {p: self.value(n) for p, n in self.cells[name][1].items()
                      if p not in OUTPUT_PINS and p not in SUPPLY_PINS and re.search(r"\b%s\b" % p, expression)}
            result = eval(expression, {}, inputs) & ALL_ONES
        self.values[net] = result
        return result


def address_runs(bits):
    """Forced values of the captured address for each run: free, all zero, one bit set, and sparse."""
    runs = [{}, {"u_regs.captured_address[": 0}]
    for bit in range(bits):
        runs.append({"u_regs.captured_address[%d]" % b: (ALL_ONES if b == bit else 0) for b in range(bits)})
    for seed in range(4):
        draw = random.Random(seed)
        runs.append({"u_regs.captured_address[%d]" % b: sum(1 << k for k in range(VECTORS) if draw.random() < 0.08)
                     for b in range(bits)})
    return runs


# Synthesized gate and net names carry no meaning, so a net is found by its logic function: every net is
# evaluated on random register values, in runs that hold the address register near zero, and must match
# on every vector. The equivalence checks prove the changed netlist afterwards.
def find_by_function(design, wanted, runs):
    """Nets equal to wanted(value) on every vector of every run, with their polarity."""
    matches = None
    for forced in runs:
        design.forced = forced
        design.values = {}
        target = wanted(lambda name: design.value(design.key(name))) & ALL_ONES
        found = set()
        for net in list(design.driver):
            if net.startswith("spare_"):
                continue
            try:
                value = design.value(net)
            except (KeyError, NameError):
                continue
            if value == target:
                found.add((net, True))
            elif value == ALL_ONES ^ target:
                found.add((net, False))
        matches = found if matches is None else matches & found
    design.forced = {}
    design.values = {}
    return sorted(matches)


def repeater_tree(design, root):
    """Nets of the repeater tree below root, each with its polarity (True where it carries root)."""
    tree = [(root, True)]
    index = 0
    while index < len(tree):
        net, positive = tree[index]
        index += 1
        for name, master, pin in design.loads.get(net, []):
            short = master.replace("sky130_fd_sc_hd__", "")
            if short.startswith(REPEATERS) and not is_register(master):
                output = [n for p, n in design.cells[name][1].items() if p in OUTPUT_PINS][0]
                tree.append((output, positive != short.startswith(("inv_", "clkinv_"))))
    return tree


def restorer_loads(design, root, prefix):
    """Loads of the repeater tree below root that reach only registers under prefix, taken at the
    highest point of the tree: a repeater whose whole subtree serves only those registers is moved
    as one load."""
    memo = {}
    tree = repeater_tree(design, root)
    polarity = dict(tree)

    def subtree_only(net):
        reached = design.reach(net, memo)
        return bool(reached) and all(r.startswith(prefix) for r in reached)

    moved, kept = [], []

    def visit(net):
        for name, master, pin in design.loads.get(net, []):
            outputs = [n for p, n in design.cells[name][1].items() if p in OUTPUT_PINS]
            short = master.replace("sky130_fd_sc_hd__", "")
            if is_register(master):
                kept.append((name, pin, net))
            elif subtree_only(outputs[0]):
                moved.append((name, pin, net, polarity[net]))
            elif short.startswith(REPEATERS):
                visit(outputs[0])
            else:
                kept.append((name, pin, net))

    visit(root)
    return tree, moved, kept


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_macros(def_path, lefs):
    """Footprints of the placed macros, in um."""
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    boxes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                boxes.append((x, y, x + width, y + height))
    return boxes


class RouteGrid:
    """Wire length between two points around the macros, on a coarse grid of the die."""

    def __init__(self, die, boxes, step, widen):
        self.step = step
        self.columns = int(die[0] / step) + 1
        self.rows = int(die[1] / step) + 1
        self.blocked = bytearray(self.columns * self.rows)
        gaps = []
        for left in boxes:
            for right in boxes:
                overlap = (max(left[1], right[1]), min(left[3], right[3]))
                if 0 < right[0] - left[2] <= widen and overlap[1] - overlap[0] > 0:
                    gaps.append((left[2], overlap[0], right[0], overlap[1]))
        # Cells wholly inside a macro or a closed gap are blocked, so that a point on an edge stays free.
        for x0, y0, x1, y1 in boxes + gaps:
            for column in range(max(0, int(x0 / step) + 1), min(self.columns, int(x1 / step))):
                for row in range(max(0, int(y0 / step) + 1), min(self.rows, int(y1 / step))):
                    self.blocked[row * self.columns + column] = 1
        self.fields = {}

    def cell(self, point):
        return (min(self.rows - 1, int(point[1] / self.step)) * self.columns
                + min(self.columns - 1, int(point[0] / self.step)))

    def field(self, point):
        """Grid distance from point to every cell, breadth first."""
        start = self.cell(point)
        if start in self.fields:
            return self.fields[start]
        far = len(self.blocked) * 2
        field = array.array("i", [far]) * len(self.blocked)
        field[start] = 0
        queue = collections.deque([start])
        columns = self.columns
        while queue:
            index = queue.popleft()
            column = index % columns
            for neighbour in (index - 1 if column else -1, index + 1 if column + 1 < columns else -1,
                              index - columns, index + columns):
                if 0 <= neighbour < len(field) and field[neighbour] == far and not self.blocked[neighbour]:
                    field[neighbour] = field[index] + 1
                    queue.append(neighbour)
        self.fields[start] = field
        return field

    def length(self, a, b):
        return self.field(a)[self.cell(b)] * self.step


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spares", required=True, help="group list of the floorplan stage")
    parser.add_argument("--channels", type=int, default=4)
    parser.add_argument("--first-hop", type=float, default=130.0,
                        help="farthest a register drives a spare buffer, um")
    parser.add_argument("--hop", type=float, default=450.0, help="longest wire a spare buffer drives, um")
    parser.add_argument("--hop-cost", type=float, default=150.0, help="a repeater's delay as wire length, um")
    parser.add_argument("--hop-square", type=float, default=700.0,
                        help="length at which a hop's square term equals its length, um")
    parser.add_argument("--tap-margin", type=float, default=50.0,
                        help="how much farther an inverted net of the tree may pass than the moved loads' net, um")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their footprints")
    parser.add_argument("--grid-step", type=float, default=10.0, help="grid of the wire length estimate, um")
    # The gaps between the macros of a row carry every route between the streets and have no tracks to
    # spare, so the estimate closes every gap between two macros side by side up to this width.
    parser.add_argument("--gap-closure", type=float, default=100.0, help="widest gap closed, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    design = Design(read_netlist(args.netlist), read_functions(args.liberty))
    places = read_places(args.def_path)
    die = None
    for line in open(args.def_path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            break
    grid = RouteGrid(die, read_macros(args.def_path, args.lef), args.grid_step, args.gap_closure)
    groups = []
    for line in open(args.spares):
        fields = line.split()
        if fields:
            groups.append((fields[0], (float(fields[1]), float(fields[2]))))
    used = set()
    edits = []
    table = []

    def spare(kind, near):
        """The free spare of this kind in the group nearest to near."""
        for group, place in sorted(groups, key=lambda g: distance(g[1], near)):
            for index in range(2):
                name = "%s_%s_%d" % (group, kind, index)
                if name in design.cells and name not in used:
                    used.add(name)
                    return name, group, distance(place, near)
        sys.exit("metal_eco_plan: no free spare %s" % kind)

    def net_distance(net, point):
        """Distance from point to the nearest cell on the net."""
        names = [design.driver[net][0]] + [name for name, _, _ in design.loads.get(net, [])]
        return min(distance(places[name.lstrip("\\")], point) for name in names)

    # ID revision 3: bit 0 of the read word is also set on a read of ID. The register's own input gate is
    # weak and drives no long wire, so the change enters at that gate's B1 input instead: with x the read
    # of ID, NOT((A1 | A2) & B1 & NOT x) = D | x.
    flop = [name for name in design.cells if name.startswith("\\u_regs.response_read_data[0]$")]
    if len(flop) != 1:
        sys.exit("metal_eco_plan: no single register u_regs.response_read_data[0]")
    flop = flop[0]
    data_gate, data_master, _ = design.driver[design.cells[flop][1]["D"]]
    if not data_master.endswith(("o21ai_0", "o21ai_1", "o21ai_2", "o21ai_4")):
        sys.exit("metal_eco_plan: response_read_data[0] is driven by %s, not an o21ai" % data_master)
    data_enable = design.cells[data_gate][1]["B1"]

    def id_read(q):
        address = ALL_ONES
        for bit in range(16):
            address &= ~q("u_regs.captured_address[%d]" % bit)
        return ~q("u_regs.engine_state[1]") & q("u_regs.engine_state[0]") & ~q("u_regs.captured_write") & address

    def request_pending(q):
        return q("u_regs.pending") & q("u_regs.u_request_sync.sync_stage2")

    runs = address_runs(16)
    decode = [net for net, positive in find_by_function(design, id_read, runs) if not positive]
    pending = [net for net, positive in find_by_function(design, request_pending, runs) if not positive]
    if not decode or not pending:
        sys.exit("metal_eco_plan: the ID read decode or the pending request has no inverted net (%s, %s)"
                 % (decode, pending))
    near = places[data_gate.lstrip("\\")]
    decode = min(decode, key=lambda net: net_distance(net, near))
    pending = min(pending, key=lambda net: net_distance(net, near))
    gate, group, reach = spare("o21ai_2", near)
    inverter = "%s_inv_2_0" % group
    if inverter in used:
        sys.exit("metal_eco_plan: %s is taken" % inverter)
    used.add(inverter)
    edits.append(("connect", gate, "A1", decode))
    edits.append(("connect", gate, "A2", pending))
    edits.append(("connect", gate, "B1", data_enable))
    edits.append(("connect", gate, "Y", "id_revision_enable_n"))
    edits.append(("connect", inverter, "A", "id_revision_enable_n"))
    edits.append(("connect", inverter, "Y", "id_revision_enable"))
    edits.append(("move", data_gate, "B1", "id_revision_enable"))
    table.append(("ID revision 3", "%s, %s" % (gate, inverter), "%.0f" % reach,
                  "id_revision_enable = %s AND NOT (read of ID), NOT %s OR NOT %s; into %s/B1"
                  % (data_enable, decode, pending, data_gate.lstrip("\\"))))

    # Restorer: each sample taken while the finder arms holds the average off like a hit start
    channels = []
    for channel in range(args.channels):
        hit = design.key("u_ch%d.u_hit_finder.hit_found" % channel)
        arm = design.key("u_ch%d.u_hit_finder.arm_count[4]" % channel)
        if hit not in design.driver or arm not in design.driver:
            sys.exit("metal_eco_plan: channel %d has no hit_found or arm_count[4] register" % channel)
        tree, moved, kept = restorer_loads(design, hit, "u_ch%d.u_restorer." % channel)
        if not moved:
            sys.exit("metal_eco_plan: channel %d: no load of hit_found reaches only the restorer" % channel)
        if any(not positive for _, _, _, positive in moved):
            sys.exit("metal_eco_plan: channel %d: a restorer load takes the inverted hit, which needs an inverter"
                     % channel)
        load_places = [places[name.lstrip("\\")] for name, _, _, _ in moved]
        centre = (sum(p[0] for p in load_places) / len(load_places), sum(p[1] for p in load_places) / len(load_places))
        gate, group, reach = spare("nand2_2", centre)
        used_cells = [gate]
        below = set()
        for name, _, _, _ in moved:
            outputs = [n for p, n in design.cells[name][1].items() if p in OUTPUT_PINS]
            below |= {net for net, _ in repeater_tree(design, outputs[0])}

        # The inverted hit is taken from the net that fed the moved loads, by a spare inverter beside the
        # gate, unless an inverted net of the tree passes nearer. A far tap would load a weak repeater.
        inverted = [net for net, positive in tree if not positive and net not in below]
        cut = sorted({net for _, _, net, _ in moved}, key=lambda net: net_distance(net, places[gate]))[0]
        if inverted:
            inverted = min(inverted, key=lambda net: net_distance(net, places[gate]))
        if not inverted or net_distance(inverted, places[gate]) > net_distance(cut, places[gate]) + args.tap_margin:
            inverter = "%s_inv_2_%d" % (group, 0 if "%s_inv_2_0" % group not in used else 1)
            if inverter in used:
                sys.exit("metal_eco_plan: channel %d: no free inverter in %s" % (channel, group))
            used.add(inverter)
            used_cells.append(inverter)
            inverted = "restart_hit_n_ch%d" % channel
            edits.append(("connect", inverter, "A", cut))
            edits.append(("connect", inverter, "Y", inverted))
        arm_place = places[design.driver[arm][0].lstrip("\\")]
        channels.append(dict(channel=channel, arm=arm, gate=gate, used=used_cells, reach=reach, moved=moved,
                             kept=kept, inverted=inverted, far=grid.length(arm_place, places[gate]), point=arm_place))

    # The arming register may stand a millimetre away, so its copy is carried in hops of spare repeaters,
    # a buffer or else two inverters of a group. The farthest channel chooses first.
    def repeaters(group):
        if "%s_buf_4_0" % group not in used:
            return ["%s_buf_4_0" % group]
        pair = ["%s_inv_2_0" % group, "%s_inv_2_1" % group]
        if not any(name in used for name in pair):
            return pair
        return None

    for entry in sorted(channels, key=lambda entry: -entry["far"]):
        channel, gate, point = entry["channel"], entry["gate"], entry["point"]
        target = places[gate]
        arming = entry["arm"]
        # Cheapest chain of groups by Dijkstra: each hop costs its wire, a share for its length squared and
        # a buffer's delay in wire, and a register drives the first hop only a short way.
        def cost(length):
            return args.hop_cost + length + length * length / args.hop_square

        start, finish = ("start",), ("finish",)
        nodes = [name for name, _ in groups if repeaters(name)]
        where = dict(groups)
        where[start], where[finish] = point, target
        best = {start: 0.0}
        previous = {}
        pending = [(0.0, start)]
        while pending:
            spent, node = heapq.heappop(pending)
            if node == finish:
                break
            if spent > best.get(node, float("inf")):
                continue
            limit = args.first_hop if node == start else args.hop
            for other in nodes + [finish]:
                if other == node or other == start:
                    continue
                length = grid.length(where[node], where[other])
                if length > limit:
                    continue
                total = spent + (length if other == finish else cost(length))
                if total < best.get(other, float("inf")):
                    best[other] = total
                    previous[other] = node
                    heapq.heappush(pending, (total, other))
        if finish not in previous:
            sys.exit("metal_eco_plan: channel %d: no chain of spare repeaters reaches the gate" % channel)
        chain = []
        node = previous[finish]
        while node != start:
            chain.append(node)
            node = previous[node]
        chain.reverse()
        hops = 0
        for group in chain:
            hops += 1
            for index, cell in enumerate(repeaters(group)):
                used.add(cell)
                entry["used"].append(cell)
                copy = "restart_arm_ch%d_%d_%d" % (channel, hops, index)
                output = "X" if "_buf_" in cell else "Y"
                edits.append(("connect", cell, "A", arming))
                edits.append(("connect", cell, output, copy))
                arming = copy
        entry["far"] = grid.length(entry["point"], target)
        hold = "restart_hold_ch%d" % channel
        edits.append(("connect", gate, "A", entry["inverted"]))
        edits.append(("connect", gate, "B", arming))
        edits.append(("connect", gate, "Y", hold))
        for name, pin, net, _ in entry["moved"]:
            edits.append(("move", name, pin, hold))
        moved, kept = entry["moved"], entry["kept"]
        table.append(("restorer, channel %d" % channel, ", ".join(entry["used"]), "%.0f" % entry["reach"],
                      "%s = NAND(%s, %s), %d repeater hops over %.0f um from %s; %d loads moved from %s, %d kept (%s)" % (
                          hold, entry["inverted"], arming, hops, entry["far"], entry["arm"].lstrip("\\"), len(moved),
                          " ".join(sorted({net for _, _, net, _ in moved})), len(kept),
                          " ".join(sorted("%s/%s" % (n.lstrip("\\"), p) for n, p, _ in kept)))))

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/metal_eco_plan.py from %s. Do not edit by hand.\n" % args.netlist)
        out.write("set metal_edits {\n")
        for edit in edits:
            out.write("  {%s}\n" % " ".join("{%s}" % field.lstrip("\\") for field in edit))
        out.write("}\n")
    with open(args.table, "w") as out:
        for row in table:
            out.write("\t".join(row) + "\n")
    for row in table:
        print("metal_eco_plan: %s: %s (%s um from its group): %s" % row)


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    main()
