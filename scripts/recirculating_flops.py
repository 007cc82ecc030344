#!/usr/bin/env python3
"""Flops per unit, and those that hold their value through a multiplexer from their own output."""

import argparse
import collections
import os
import re
import sys

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]")
CHANNEL_PARTS = {
    "u_baseline": "baseline",
    "u_restorer": "restorer",
    "u_polezero": "pole-zero",
    "u_fir": "FIR",
    "u_hit_finder": "hit finder",
    "u_window_writer": "window writer",
    "u_histogram": "histogram",
    "u_front_gate": "front clock gate",
    "u_window_ram": "window RAM",
    "u_hist_ram": "histogram RAM",
}
TOP_UNITS = {
    "u_separator": "separator",
    "u_template_ram": "template RAM",
    "u_hit_merge": "hit merge",
    "u_regs": "register bank",
    "u_ring_node": "ring node",
    "u_timebase": "timebase",
    "u_core_reset_sync": "reset synchronizers",
    "u_ring_reset_sync": "reset synchronizers",
}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        end = tokens.index(")", position + 2)
        arguments = [""]
        for item in tokens[position + 2:end]:
            if item == ",":
                arguments.append("")
            else:
                arguments[-1] += item.strip('"')
        arguments = [item for item in arguments if item]
        if end + 1 < count and tokens[end + 1] == "{":
            group = Group(token, arguments)
            stack[-1].children.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes.setdefault(token, arguments)
            position = end + 1
    return root


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.group = group
        self.pins = {}
        self.directions = {}
        for bus in group.find("bus"):
            for pin in bus.find("pin"):
                match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin.arguments[0])
                if match:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.directions[f"{match.group(1)}[{bit}]"] = bus.attributes.get("direction", pin.attributes.get("direction"))
        for pin in group.find("pin"):
            self.pins[pin.arguments[0]] = pin
            self.directions[pin.arguments[0]] = pin.attributes.get("direction")
        self.flop = (group.find("ff") or [None])[0]
        self.latch = (group.find("latch") or [None])[0]
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.functions = {name: pin.attributes["function"] for name, pin in self.pins.items()
                          if pin.attributes.get("direction") == "output" and "function" in pin.attributes}
        self.inputs = [name for name, direction in self.directions.items() if direction == "input"]
        self.outputs = [name for name, direction in self.directions.items() if direction == "output"]

    @property
    def sequential(self):
        return (self.flop is not None or self.latch is not None) and not self.clock_gate

    @property
    def combinational(self):
        return not self.sequential and not self.clock_gate and bool(self.functions) and len(self.functions) == len(self.outputs)

    def follower(self):
        """(input, inverted) when the cell is a buffer or an inverter, else None."""
        if not self.combinational or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        name = self.inputs[0]
        table = parse_function(self.functions[self.outputs[0]], {name: 0b10}, 0b11)
        if table == 0b10:
            return name, False
        if table == 0b01:
            return name, True
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path).find("library"):
            for group in library.find("cell"):
                cell = Cell(group)
                cell.voltage = float(library.attributes.get("nom_voltage", "nan"))
                cells[group.arguments[0]] = cell
    return cells


def table_value(group, slew):
    values = [float(item) for item in group.attributes["values"][0].split(",")]
    if "index_1" not in group.attributes:
        return values[0]
    index = [float(item) for item in group.attributes["index_1"][0].split(",")]
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            fraction = (slew - low) / (high - low)
            return values[position] + fraction * (values[position + 1] - values[position])
    return values[0]


def clock_energy(cell, slew):
    """Energy (pJ) of one clock cycle at the flop's clock pin, internal and pin load."""
    pin = cell.pins[cell.flop.attributes.get("clocked_on", "CLK").strip("!() ")]
    groups = pin.find("internal_power")
    if len(groups) != 1:
        sys.exit(f"{cell.name}: clock pin internal power with {len(groups)} conditions is not handled")
    internal = sum(table_value(child, slew) for child in groups[0].children if child.kind in ("rise_power", "fall_power"))
    return internal + float(pin.attributes["capacitance"]) * cell.voltage ** 2


def default_liberty():
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(kit, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")


def parse_function(text, variables, all_ones):
    """Evaluate a Liberty function; variables maps pin names to truth-table integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = negated()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value &= negated()
        return value

    def negated():
        if peek() == "!":
            take()
            return all_ones & ~negated()
        value = primary()
        while peek() == "'":
            take()
            value = all_ones & ~value
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
            return value
        if token == "1":
            return all_ones
        if token == "0":
            return 0
        return variables[token]

    return either()


def read_verilog(path):
    """Leaf instances of a flat netlist as (name, cell, {pin: net}), and the ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    widths = {}
    ports = {}
    instances = []
    position = 0
    count = len(tokens)

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(start):
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = expression(index)
                bits.extend(part)
            return bits, index + 1
        if token == ")":
            return [], start
        net = name(token)
        if start + 1 < count and tokens[start + 1] == "[":
            bit = tokens[start + 2]
            if tokens[start + 3] == ":":
                high, low = int(bit), int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)], start + 6
            return [f"{net}[{bit}]"], start + 4
        if net in widths:
            high, low = widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)], start + 1
        return [net], start + 1

    while position < count:
        token = tokens[position]
        if token in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if token == "module" else position + 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            span = None
            index = position + 1
            while index < end:
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                    continue
                if tokens[index] != ",":
                    net = name(tokens[index])
                    if span:
                        widths[net] = span
                    if token != "wire":
                        ports[net] = token
                index += 1
            position = end + 1
            continue
        if token == "assign":
            sys.exit(f"{path}: assign statements are not handled")
        cell = token
        instance = name(tokens[position + 1])
        index = position + 3
        connections = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            pin = tokens[index + 1]
            bits, index = expression(index + 3)
            index += 1
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        instances.append((instance, cell, connections))
        position = index + 2
    return instances, ports


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) < 2:
        return None
    match = re.fullmatch(r"u_ch(\d)", parts[0])
    if match:
        part = CHANNEL_PARTS.get(parts[1], "channel level")
        return f"channel {match.group(1)} {part}"
    return TOP_UNITS.get(parts[0])


def unit_order(name):
    match = re.match(r"channel (\d) (.*)", name)
    if match:
        parts = list(CHANNEL_PARTS.values()) + ["channel level"]
        return (0, int(match.group(1)), parts.index(match.group(2)) if match.group(2) in parts else 99)
    tops = list(dict.fromkeys(TOP_UNITS.values()))
    if name in tops:
        return (1, tops.index(name), 0)
    return (2, 0, name)


class Netlist:
    def __init__(self, instances, ports, cells):
        self.instances = {name: (cell, connections) for name, cell, connections in instances}
        self.cells = cells
        self.ports = ports
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, cell, connections in instances:
            directions = cells[cell].directions if cell in cells else {}
            for pin, net in connections.items():
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])

    def root(self, net, inverters=True):
        """Source of a net behind buffers (and inverters) and its polarity."""
        inverted = False
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            instance, _ = self.drivers[net]
            cell = self.cell(instance)
            follower = cell.follower() if cell else None
            if follower is None or (follower[1] and not inverters):
                break
            net = self.instances[instance][1][follower[0]]
            inverted ^= follower[1]
        return net, inverted


def hold_pattern(netlist, instance, depth_limit, leaf_limit):
    """How the next state depends on the own output: mux, set/clear, always or None."""
    cell = netlist.cell(instance)
    connections = netlist.instances[instance][1]
    next_state, internal = cell.flop.attributes["next_state"], cell.flop.arguments
    own = {}
    for pin in cell.outputs:
        function = cell.functions.get(pin, "").replace(" ", "").strip("()")
        if pin in connections and function in internal:
            own[connections[pin]] = function == internal[-1]
    used = set(re.findall(r"[A-Za-z_]\w*", next_state))

    def build(depth, inverters):
        leaves = {}

        def literal(net, level):
            net, inverted = netlist.root(net, inverters)
            if net in own:
                return ("own", inverted ^ own[net])
            driver = netlist.drivers.get(net)
            if driver and level < depth:
                driver_cell = netlist.cell(driver[0])
                if driver_cell and driver_cell.combinational and len(driver_cell.outputs) == 1:
                    inputs = {pin: literal(netlist.instances[driver[0]][1][pin], level + 1)
                              for pin in driver_cell.inputs}
                    return ("gate", inverted, driver_cell.functions[driver[1]], inputs)
            leaves.setdefault(net, len(leaves))
            return ("leaf", inverted, net)

        # Scan enable is held low, so that a scan flop is judged in functional mode.
        tree = {pin: ("low",) if cell.pins[pin].attributes.get("nextstate_type") == "scan_enable"
                else literal(connections[pin], 0)
                for pin in cell.inputs if pin in connections and pin in used}
        return tree, leaves

    # Two families of cuts through the cone: inverters passed for free, and inverters taken as a level.
    found = (None, None)
    for inverters in (True, False):
        for depth in range(1, depth_limit + 1):
            tree, leaves = build(depth, inverters)
            if len(leaves) + 1 > leaf_limit:
                break
            pattern, select = classify(tree, leaves, next_state, internal)
            if pattern == "mux":
                return pattern, select
            found = found if found[0] else (pattern, select)
    return found


def classify(tree, leaves, next_state, internal):
    size = len(leaves) + 1
    span = 1 << size
    all_ones = (1 << span) - 1
    patterns = []
    for variable in range(size):
        block = 1 << variable
        unit = ((1 << block) - 1) << block
        pattern = 0
        for start in range(0, span, 2 * block):
            pattern |= unit << start
        patterns.append(pattern)
    own_pattern = patterns[-1]

    def evaluate(node):
        if node[0] == "low":
            return 0
        if node[0] == "own":
            value = own_pattern
        elif node[0] == "leaf":
            value = patterns[leaves[node[2]]]
        else:
            inputs = {pin: evaluate(child) for pin, child in node[3].items()}
            value = parse_function(node[2], inputs, all_ones)
        return all_ones & ~value if node[1] else value

    values = {pin: evaluate(node) for pin, node in tree.items()}
    values[internal[0]] = own_pattern
    if len(internal) > 1:
        values[internal[1]] = all_ones & ~own_pattern
    function = parse_function(next_state, values, all_ones)
    shift = 1 << (size - 1)
    high = function & own_pattern
    low = ((function & ~own_pattern & all_ones) << shift) & own_pattern
    hold = high & ~low
    inverse = low & ~high
    if not hold or inverse:
        return None, None
    rest = own_pattern & ~hold
    if not rest:
        return "always", None
    select = None
    for net, index in leaves.items():
        if hold == patterns[index] & own_pattern:
            select = (net, True)
        elif hold == ~patterns[index] & own_pattern:
            select = (net, False)
    loaded = high & rest
    if loaded in (0, rest):
        return "set/clear", select
    return "mux", select


def clock_source(netlist, net):
    seen = set()
    while net in netlist.drivers and net not in seen:
        seen.add(net)
        instance, _ = netlist.drivers[net]
        cell = netlist.cell(instance)
        if cell is None:
            return None
        if cell.clock_gate:
            return instance
        follower = cell.follower()
        if follower is None:
            return None
        net = netlist.instances[instance][1][follower[0]]
    return None


def survey(netlist, depth_limit, leaf_limit):
    rows = collections.defaultdict(collections.Counter)
    drivers = collections.Counter()
    held = collections.defaultdict(list)
    for instance, (cell_name, connections) in netlist.instances.items():
        cell = netlist.cells.get(cell_name)
        if cell is None or not cell.sequential:
            continue
        unit = unit_of(instance) or "other"
        row = rows[unit]
        if cell.latch is not None:
            row["latches"] += 1
            continue
        row["flops"] += 1
        clock_pin = cell.flop.attributes.get("clocked_on", "CLK").strip("!() ")
        if clock_pin in connections and clock_source(netlist, connections[clock_pin]):
            row["gated"] += 1
        pattern, _ = hold_pattern(netlist, instance, depth_limit, leaf_limit)
        tagged = "$_DFFE_" in instance or "$_SDFFE_" in instance
        row["enable-tagged"] += tagged
        if pattern is None:
            continue
        row[pattern] += 1
        row["tagged mux"] += tagged and pattern == "mux"
        if pattern == "mux":
            held[unit].append(instance)
            source, _ = netlist.root(connections.get("D", ""))
            driver = netlist.drivers.get(source)
            drivers[netlist.instances[driver[0]][0] if driver else "port or flop"] += 1
    return rows, drivers, held


def read_activity(path, keep):
    """Toggle density (1/s) and share of time high of the pins that keep() accepts."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if keep(name):
                    activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_estimate(held, cells, final_path, activity_path, slew, depth_limit, leaf_limit):
    final = Netlist(*read_verilog(final_path), cells)
    selects = {}
    for names in held.values():
        for name in names:
            # Internal net names of the routed netlist differ from the synthesized one, so the hold is found again there.
            pattern, select = hold_pattern(final, name, depth_limit, leaf_limit)
            if pattern != "mux" or select is None:
                continue
            if select[0] in final.drivers:
                driver, pin = final.drivers[select[0]]
                selects[name] = (f"{driver}.{pin}", select[1])
            elif select[0] in final.ports:
                selects[name] = (select[0], select[1])
    wanted = {f"{name}.{pin}" for names in held.values() for name in names for pin in ("CLK", "Q")}
    wanted.update(key for key, _ in selects.values())
    activity = read_activity(activity_path, wanted.__contains__)
    estimate = {}
    energies = {}
    for unit, names in held.items():
        row = estimate[unit] = collections.Counter()
        row["nets"] = len({selects[name][0] for name in names if name in selects and selects[name][0] in activity})
        for name in names:
            cell = final.cell(name)
            energy = clock_energy(cell, slew) * 1e-12
            energies.setdefault(cell.name, [energy, 0])[1] += 1
            if f"{name}.CLK" not in activity or f"{name}.Q" not in activity:
                sys.exit(f"{name}: no activity on CLK or Q")
            clock = activity[f"{name}.CLK"][0]
            output = activity[f"{name}.Q"][0]
            power = energy * clock / 2
            row["flops"] += 1
            row["now"] += power
            row["bound"] += energy * max(clock - 2 * output, 0.0) / 2
            if name in selects and selects[name][0] in activity:
                high = activity[selects[name][0]][1]
                row["one net"] += 1
                row["one net now"] += power
                row["one net held"] += power * (high if selects[name][1] else 1.0 - high)
    return estimate, energies


def print_rows(header, body):
    widths = [max(len(str(line[column])) for line in body + [header]) for column in range(len(header))]
    for line in [header] + body:
        print("  ".join(str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                        for column, value in enumerate(line)))


def print_estimate(estimate):
    body = []
    totals = collections.Counter()
    for unit in sorted(estimate, key=unit_order):
        totals.update(estimate[unit])
        body.append(estimate_line(unit, estimate[unit]))
    body.append(estimate_line("total", totals))
    print_rows(["unit", "mux hold", "CLK mW", "at most mW", "one net", "nets", "their CLK mW", "held %", "held mW"], body)


def estimate_line(unit, row):
    share = f"{row['one net held'] / row['one net now'] * 100:.1f}" if row["one net now"] else "-"
    return [unit, row["flops"], f"{row['now'] * 1e3:.3f}", f"{row['bound'] * 1e3:.3f}", row["one net"], row["nets"],
            f"{row['one net now'] * 1e3:.3f}", share, f"{row['one net held'] * 1e3:.3f}"]


def print_table(rows):
    body = []
    totals = collections.Counter()
    for unit in sorted(rows, key=unit_order):
        totals.update(rows[unit])
        body.append(count_line(unit, rows[unit]))
    body.append(count_line("total", totals))
    print_rows(["unit", "flops", "behind gate", "mux hold", "set/clear", "latches"], body)
    return totals


def count_line(unit, row):
    return [unit, row["flops"], row["gated"], row["mux"], row["set/clear"] + row["always"], row["latches"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--liberty", action="append", help="Liberty files of the cells (default: the kit's tt library)")
    parser.add_argument("--depth", type=int, default=3, help="gate levels searched above D")
    parser.add_argument("--leaves", type=int, default=12, help="most inputs of the searched cone")
    parser.add_argument("--patterns", action="store_true", help="also list the cells that drive D of the mux-hold flops")
    parser.add_argument("--final", help="routed netlist, for the flop cells that layout chose")
    parser.add_argument("--activity", help="activity of the power run (Tcl), for the clock estimate")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock transition (ns) for the Liberty lookup")
    parser.add_argument("--clock-mhz", type=float, default=80.0, help="clock frequency for the per-flop figure")
    args = parser.parse_args()

    cells = read_cells(args.liberty or [default_liberty()])
    netlist = Netlist(*read_verilog(args.netlist), cells)
    rows, drivers, held = survey(netlist, args.depth, args.leaves)
    totals = print_table(rows)
    if args.final and args.activity:
        estimate, energies = clock_estimate(held, cells, args.final, args.activity, args.clock_slew, args.depth, args.leaves)
        print("\nClock pins of the mux-hold flops in the run (mW at tt; held % from the one net that decides the hold)")
        print_estimate(estimate)
        print(f"clock pin energy per cycle at a {args.clock_slew} ns clock transition (internal power and pin load):")
        for cell, (energy, count) in sorted(energies.items(), key=lambda item: -item[1][1]):
            print(f"  {cell:28s} {energy * 1e12:.4f} pJ, {energy * args.clock_mhz * 1e12:.2f} uW at {args.clock_mhz:g} MHz "
                  f"({count} mux-hold flops)")
    print(f"\nmux hold among flops that synthesis named as enabled ($_DFFE_, $_SDFFE_): "
          f"{totals['tagged mux']} of {totals['enable-tagged']}; "
          f"mux hold on other flops: {totals['mux'] - totals['tagged mux']}")
    if args.patterns:
        print("\ncells driving D of the mux-hold flops (behind buffers and inverters)")
        for cell, count in drivers.most_common():
            print(f"  {cell:40s} {count}")


if __name__ == "__main__":
    main()
