#!/usr/bin/env python3
"""Compare the fan-in cones of every register, macro pin and output between a routed netlist and a newly
synthesized one, and write the patch that brings the routed database to the new netlist as Tcl data."""

import argparse
import random
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS_FALLBACK = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO", "Z"}
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}
# Scan outputs are the layout's own, and synthesis ties them off.
SCAN_OUTPUT = "scan_out["
STATE = re.compile(r"^sky130_fd_sc_hd__(s?e?df|s?dl(x|r|clkp))|^sky130_sram_")
TRANSPARENT = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\]:;,.=#]")


def db_name(token):
    """Name in the layout database: an escaped identifier keeps its characters, with its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", r"\[").replace("]", r"\]")
    return token


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.buses = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self.parse(path)
        self.index()

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position] if position < len(tokens) else ""

        def net_list():
            word = take()
            if word == "{":
                bits = []
                while peek() != "}":
                    bits += net_list()
                    if peek() == ",":
                        take()
                take()
                return bits
            if re.match(r"\d+'", word):
                return ["1'b1" if word.endswith("1") else "1'b0"]
            name = db_name(word)
            if peek() == "[":
                take()
                high = int(take())
                low = high
                if peek() == ":":
                    take()
                    low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            word = take()
            if word == "module":
                while take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = db_name(take())
                    if width:
                        self.buses[name] = width
                    if word != "wire":
                        bits = ([f"{name}[{bit}]" for bit in range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                                  -1 if width[0] >= width[1] else 1)] if width else [name])
                        for bit in bits:
                            self.ports[bit] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = net_list()
                take()
                right = net_list()
                take()
                for target, source in zip(left, right):
                    self.cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
            elif word == "endmodule":
                pass
            else:
                master = word
                if peek() == "#":
                    raise SystemExit(f"{path}: parameters on {master} are not read")
                name = db_name(take())
                take()
                pins = {}
                while peek() != ")":
                    take()
                    pin = take()
                    take()
                    bits = net_list() if peek() != ")" else []
                    take()
                    if len(bits) == 1 and not (master, f"{pin}[0]") in self.directions:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if peek() == ",":
                        take()
                take()
                take()
                self.cells[name] = (master, pins)

    def is_output(self, master, pin):
        if master == "assign":
            return pin == "X"
        direction = self.directions.get((master, pin))
        if direction is None:
            return pin in OUTPUT_PINS_FALLBACK
        return direction == "OUTPUT"

    def index(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def function_of(master):
    """Cell kind without drive strength, a scan flop named as its plain twin"""
    return re.sub(r"__s(e?df)", r"__\1", re.sub(r"_\d+$", "", master))


def read_functions(lib_path):
    """Output functions of the library's cells as Python expressions over a dictionary of pin values"""
    functions = {}
    cell = pin = None
    for line in open(lib_path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", text)
            text = re.sub(r"(?<![\w'])1(?![\w'])", "mask", re.sub(r"(?<![\w'])0(?![\w'])", "0", text))
            functions[(cell, pin)] = compile(f"({text}) & mask", f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net under the same random patterns at the sources of both netlists: ports and the
    outputs of registers, latches, clock gates and macros, each named by its instance and pin."""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.sources = {}
        self.support_bits = {}

    def source(self, key):
        """Half the patterns uniform, a quarter mostly ones and a quarter mostly zeros, so that long carries
        and wide compares are seen too"""
        if key not in self.sources:
            generator = random.Random(key)
            quarter = self.width // 4
            uniform = generator.getrandbits(2 * quarter)
            ones = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
            zeros = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
            self.sources[key] = uniform | ones << (2 * quarter) | zeros << (3 * quarter)
            self.support_bits[key] = 1 << len(self.support_bits)
        return self.sources[key]

    def run(self, netlist):
        """Values and supports (the sources that a net depends on, one bit each) of every net"""
        values = {"1'b0": 0, "1'b1": self.mask}
        supports = {"1'b0": 0, "1'b1": 0}
        for net in list(netlist.driver) + list(netlist.loads):
            if net not in values:
                self.evaluate(netlist, net, values, supports)
        return values, supports

    def evaluate(self, netlist, start, values, supports):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                key = "undriven " + net
            elif driver[0] == "port":
                key = "port " + driver[1]
            elif STATE.match(netlist.cells[driver[0]][0]):
                key = f"{driver[0]} {'Q' if driver[1] == 'Q_N' else driver[1]}"
            else:
                key = None
            if key:
                values[net] = self.source(key)
                if driver and driver[1] == "Q_N":
                    values[net] = ~values[net] & self.mask
                supports[net] = self.support_bits[key]
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if not netlist.is_output(master, p)}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                if len(stack) > 500000:
                    raise SystemExit(f"combinational loop at {net}")
                stack.extend(waiting)
                continue
            stack.pop()
            support = 0
            for input_net in inputs.values():
                support |= supports[input_net]
            supports[net] = support
            if master == "assign":
                values[net] = values[inputs["A"]]
                continue
            code = self.functions.get((master, pin))
            if code is None:
                raise SystemExit(f"no function for {master}/{pin}")
            value = {p: values[n] for p, n in inputs.items()}
            values[net] = eval(code, {"value": value, "mask": self.mask})


def endpoints(netlist, values, supports):
    """Value and support at every input pin of each state element and at each output port"""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if STATE.match(master):
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    result[(name, pin)] = (values.get(net, -1), supports.get(net, -1))
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith(SCAN_OUTPUT):
            result[("port", port)] = (values.get(port, -1), supports.get(port, -1))
    return result


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].rstrip(";")
    return directions


def tcl_word(text):
    if re.search(r"[\s{}\\;$\[\]\"]", text) or text == "":
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True, help="Liberty with the functions of the cells")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--rare", type=int, default=64,
                        help="a value with fewer ones or zeros than this proves nothing by itself")
    parser.add_argument("--changed", help="file of instance names whose input pins count as changed")
    parser.add_argument("--prefix", default="eco_", help="start of the names of copied cells and new nets")
    parser.add_argument("--patch", required=True, help="Tcl data file for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    layout = Netlist(args.layout, directions)
    new = Netlist(args.new, directions)
    if set(layout.ports) != set(new.ports):
        raise SystemExit(f"ports differ: {sorted(set(layout.ports) ^ set(new.ports))[:10]}")

    simulation = Simulation(read_functions(args.lib), args.patterns)
    layout_values, layout_supports = simulation.run(layout)
    new_values, new_supports = simulation.run(new)
    layout_ends = endpoints(layout, layout_values, layout_supports)
    new_ends = endpoints(new, new_values, new_supports)

    def rare(value):
        ones = bin(value).count("1")
        return ones < args.rare or ones > args.patterns - args.rare

    # Lockup latches belong to the layout's scan chains alone.
    base_state = {name for name, (master, _) in layout.cells.items()
                  if STATE.match(master) and not name.startswith("scan_lockup_")}
    new_state = {name for name, (master, _) in new.cells.items() if STATE.match(master)}
    replaced = {name for name in base_state & new_state
                if function_of(layout.cells[name][0]) != function_of(new.cells[name][0])}
    removed = sorted((base_state - new_state) | replaced)
    added = sorted((new_state - base_state) | replaced)
    forced = set()
    if args.changed:
        forced = {line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")}

    # Pins of kept registers, macros, clock gates and outputs whose cone changed: other values or other
    # sources. Equal values that are nearly constant, such as a wide compare, count as changed unless both
    # sides are the same constant.
    kept = (base_state - replaced) | {"port"}
    changed = []
    uncertain = 0
    for key, (value, support) in sorted(new_ends.items()):
        if key[0] not in kept:
            continue
        if key[0] in forced or layout_ends.get(key) != (value, support):
            changed.append(key)
        elif rare(value) and value not in (0, simulation.mask):
            changed.append(key)
            uncertain += 1

    # A net of the layout with the same values and sources, preferably one that no buffer drives
    layout_by_value = {}
    for net, value in layout_values.items():
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port" or rare(value):
            continue
        value = (value, layout_supports[net])
        master = layout.cells[driver[0]][0]
        if master == "assign" or TRANSPARENT.match(master) or TIE.match(master):
            layout_by_value.setdefault(value, net)
        else:
            layout_by_value[value] = net if value not in layout_by_value or \
                TRANSPARENT.match(layout.cells[layout.driver[layout_by_value[value]][0]][0]) else layout_by_value[value]

    def layout_reference(net):
        value = (new_values[net], new_supports[net])
        if rare(value[0]) or value not in layout_by_value:
            return None
        return ("pin",) + layout.driver[layout_by_value[value]]

    references = {}
    copied = {}
    new_nets = set()
    counts = Counter()

    def cell_name(name):
        return name if STATE.match(new.cells[name][0]) else args.prefix + name.lstrip("_")

    def resolve(start, reuse=True):
        """Reference to the net in the patched layout, copying the logic that the layout lacks."""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in references:
                stack.pop()
                continue
            if net.startswith("1'b"):
                raise SystemExit(f"constant {net} on a pin; the netlist should use tie cells")
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"net {net} of the new netlist has no driver")
            name, pin = driver
            if name == "port":
                references[net] = ("port", pin)
                stack.pop()
                continue
            master, pins = new.cells[name]
            if STATE.match(master):
                if name in added and name not in replaced:
                    references[net] = ("new", args.prefix + "n_" + net)
                    new_nets.add(net)
                else:
                    references[net] = ("pin", name, pin)
                stack.pop()
                continue
            found = layout_reference(net) if reuse and not TIE.match(master) else None
            if found:
                references[net] = found
                counts["nets reused"] += 1
                stack.pop()
                continue
            # Copy the cell: every output gets a new net, then its inputs are resolved in turn.
            waiting = [n for p, n in pins.items() if not new.is_output(master, p) and n not in references]
            if name not in copied:
                copied[name] = master
                for output_pin, output_net in pins.items():
                    if new.is_output(master, output_pin):
                        references[output_net] = ("new", args.prefix + "n_" + output_net)
                        new_nets.add(output_net)
            stack.pop()
            stack.extend(waiting)

    # The cones of registers named as changed are copied whole first, since a net whose values matched
    # may be what the simulation missed.
    for name, pin in changed:
        if name in forced:
            resolve(new.cells[name][1][pin], reuse=False)
    for name in added:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if not new.is_output(master, pin):
                resolve(net)
    for name, pin in changed:
        net = pin if name == "port" else new.cells[name][1].get(pin)
        if net is None:
            raise SystemExit(f"pin {name}/{pin} is not connected in the new netlist")
        resolve(net)

    def spec(net):
        return " ".join(tcl_word(word) for word in references[net])

    # New nets that some pin of the patch reads; outputs that nothing reads stay open.
    read = set()
    for name in added + sorted(copied):
        master, pins = new.cells[name]
        read.update(net for pin, net in pins.items() if not new.is_output(master, pin))
    for name, pin in changed:
        read.add(pin if name == "port" else new.cells[name][1][pin])

    def cell_line(name):
        master, pins = new.cells[name]
        words = []
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                if name in replaced:
                    words.append(f"{tcl_word(pin)} keep")
                elif net in new_nets and net in read:
                    words.append(f"{tcl_word(pin)} {{new {tcl_word(args.prefix + 'n_' + net)}}}")
            else:
                role = "clock" if pin in CLOCK_PINS else "data"
                words.append(f"{tcl_word(pin)} {{{role} {spec(net)}}}")
        return f"  {{{tcl_word(cell_name(name))} {master} {{{' '.join(words)}}}}}"

    with open(args.patch, "w") as handle:
        handle.write("# Patch from the comparison of register cones\n")
        handle.write("set eco_removed {\n" + "".join(f"  {tcl_word(name)}\n" for name in removed) + "}\n")
        handle.write("set eco_replaced {\n" + "".join(f"  {tcl_word(name)}\n" for name in sorted(replaced)) + "}\n")
        handle.write("set eco_cells {\n")
        for name in added + sorted(copied):
            handle.write(cell_line(name) + "\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for name, pin in changed:
            net = pin if name == "port" else new.cells[name][1][pin]
            role = "clock" if pin in CLOCK_PINS else "data"
            handle.write(f"  {{{tcl_word(name)} {tcl_word(pin)} {{{role} {spec(net)}}}}}\n")
        handle.write("}\n")

    copied_kinds = Counter(function_of(master).split("__")[-1] for master in copied.values())
    lines = [
        f"registers, clock gates and macros: base {len(base_state)}, new {len(new_state)}",
        f"registers added {len(new_state - base_state)}, removed {len(base_state - new_state)}, "
        f"changed cell {len(replaced)}",
        f"pins of kept registers, macros and outputs with a changed cone: {len(changed)} on "
        f"{len({name for name, _ in changed})} cells, {uncertain} of them nearly constant",
        f"logic cells copied from the new netlist: {len(copied)}",
        f"nets of the layout reused: {counts['nets reused']}",
        f"new nets: {len(new_nets)}",
        "copied cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in copied_kinds.most_common(12)),
    ]
    groups = Counter(re.sub(r"[\[.].*", "", name.replace("\\", "")) for name, _ in changed)
    lines.append("changed pins by top instance: " + ", ".join(f"{g} {c}" for g, c in groups.most_common()))
    groups = Counter(re.sub(r"\\?\[.*", "", name) for name in added)
    lines.append("added registers by group: " + ", ".join(f"{g} {c}" for g, c in groups.most_common(20)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join("eco_cones: " + line for line in lines))


if __name__ == "__main__":
    sys.exit(main())
