#!/usr/bin/env python3
"""Flops behind the SRAM macros' input pins, none of which may have an asynchronous clear or set."""

import argparse
import collections
import glob
import os
import re
import sys

CELL_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
MACRO_LIBERTY = "sky130A/libs.ref/sky130_sram_macros/lib"
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
MACRO_INPUTS = ("csb0", "web0", "wmask0", "addr0", "din0", "clk0", "csb1", "addr1", "clk1")
ASYNC_PINS = ("RESET_B", "SET_B")

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')
VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],.;:=#*]")


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def fail(message):
        raise CheckError(f"{path}: {message} near token {position}")

    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced }")
            stack.pop()
            position += 1
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if token in "{();:,":
            fail(f"unexpected {token!r}")
        name = token
        position += 1
        if position >= count:
            fail("file ends in a statement")
        if tokens[position] == ":":
            position += 1
            value = []
            while position < count and tokens[position] not in (";", "}"):
                value.append(tokens[position])
                position += 1
            if position < count and tokens[position] == ";":
                position += 1
            stack[-1].attributes[name] = " ".join(item.strip('"') for item in value)
        elif tokens[position] == "(":
            position += 1
            args = []
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            elif position < count and tokens[position] == ";":
                position += 1
            elif position < count and tokens[position] == "}":
                pass
            else:
                fail(f"complex attribute {name} without ;")
        else:
            fail(f"statement {name} is neither an attribute nor a group")
    if len(stack) != 1:
        raise CheckError(f"{path}: unclosed group {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.async_pins = []


def cell_models(library, path):
    types = {}
    for group in library.children("type"):
        try:
            types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError, IndexError):
            raise CheckError(f"{path}: type {group.args} without bit_from and bit_to")
    cells = {}
    for group in library.children("cell"):
        cell = Cell(group.args[0])
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise CheckError(f"{path}: pin {cell.name}/{pin.args[0]} has no direction")
            if direction != "internal":
                cell.pins[pin.args[0]] = direction
        for bus in group.children("bus"):
            direction = bus.attributes.get("direction")
            bus_type = bus.attributes.get("bus_type")
            if direction not in ("input", "output", "inout") or bus_type not in types:
                raise CheckError(f"{path}: bus {cell.name}/{bus.args[0]} has no direction or type")
            cell.buses[bus.args[0]] = (direction,) + types[bus_type]
        storage = group.children("ff") + group.children("latch")
        cell.sequential = bool(storage) or bool(group.children("statetable"))
        cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
        for element in storage:
            for key in ("clear", "preset"):
                if key in element.attributes:
                    cell.async_pins.append(element.attributes[key])
        for pin in ASYNC_PINS:
            if pin in cell.pins and not any(pin in expression for expression in cell.async_pins):
                cell.async_pins.append("!" + pin)
        if cell.sequential and not cell.clock_gate and not storage:
            raise CheckError(f"{path}: {cell.name} has a state table but neither flop nor latch")
        cells[cell.name] = cell
    return cells


def load_cells(kit):
    cells = {}
    cell_path = os.path.join(kit, CELL_LIBERTY)
    if not os.path.isfile(cell_path):
        raise CheckError(f"cell library {cell_path} is missing")
    cells.update(cell_models(parse_liberty(cell_path), cell_path))
    for macro in MACROS:
        found = sorted(glob.glob(os.path.join(kit, MACRO_LIBERTY, f"{macro}_TT_1p8V_25C.lib")))
        if not found:
            raise CheckError(f"no Liberty file of {macro} under {os.path.join(kit, MACRO_LIBERTY)}")
        models = cell_models(parse_liberty(found[0]), found[0])
        if macro not in models:
            raise CheckError(f"{found[0]} does not describe {macro}")
        cells[macro] = models[macro]
    return cells


# Netlist

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.instances_by_name = {}
        self.drivers = {}


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def parse_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    leftover = VERILOG_TOKEN.sub(" ", text).split()
    if leftover:
        raise CheckError(f"{path}: cannot read {leftover[0]!r}")
    netlist = Netlist()
    state = {"position": 0}

    def peek():
        return tokens[state["position"]] if state["position"] < len(tokens) else None

    def take(expected=None):
        token = peek()
        if token is None:
            raise CheckError(f"{path}: file ends early")
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {token!r} in module {netlist.module}")
        state["position"] += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"{path}: expected a name, found {token!r}")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise CheckError(f"{path}: expected a number, found {token!r}")
        return int(token)

    def declare(kind):
        msb = lsb = None
        if peek() == "[":
            take("[")
            msb = number()
            take(":")
            lsb = number()
            take("]")
        while True:
            name = identifier()
            if msb is not None:
                netlist.vectors[name] = (msb, lsb)
            if kind != "wire":
                netlist.ports[name] = kind
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    def constant_bits(token):
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            if not digits.isdigit():
                raise CheckError(f"{path}: unknown decimal constant {token}")
            bits = bin(int(digits))[2:]
        else:
            step = {"b": 1, "o": 3, "h": 4}[base]
            bits = ""
            for digit in digits:
                if digit in "xz?":
                    bits += "x" * step
                else:
                    bits += bin(int(digit, 16))[2:].zfill(step)
        bits = bits[-width:].rjust(width, "0")
        return [f"'{bit}" for bit in bits]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            if peek() is not None and peek().isdigit():
                count = number()
                take("{")
                inner = expression_list("}")
                take("}")
                return inner * count
            bits = expression_list("}")
            take("}")
            return bits
        if not token.startswith("\\") and "'" in token:
            take()
            return constant_bits(token)
        name = identifier()
        if peek() == "[":
            take("[")
            high = number()
            low = high
            if peek() == ":":
                take(":")
                low = number()
            take("]")
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        if name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expression_list(closing):
        bits = []
        while True:
            bits.extend(expression())
            if peek() == ",":
                take(",")
                continue
            if peek() != closing:
                raise CheckError(f"{path}: expected {closing!r}, found {peek()!r}")
            return bits

    def drive(bit, driver):
        if bit.startswith("'"):
            raise CheckError(f"{path}: a constant is driven by {driver}")
        if bit in netlist.drivers:
            raise CheckError(f"{path}: net {bit} has two drivers, {netlist.drivers[bit]} and {driver}")
        netlist.drivers[bit] = driver

    take("module")
    netlist.module = identifier()
    if peek() == "(":
        take("(")
        while True:
            identifier()
            if peek() == ")":
                break
            take(",")
        take(")")
    take(";")
    assigns = []
    while True:
        token = peek()
        if token is None:
            raise CheckError(f"{path}: module {netlist.module} has no endmodule")
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "inout", "wire"):
            take()
            declare(token)
        elif token == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)} bits")
            assigns.extend(zip(left, right))
        elif token in ("module", "reg", "always", "initial", "parameter", "localparam", "generate", "supply0",
                       "supply1", "tri", "defparam", "function", "task"):
            raise CheckError(f"{path}: {token} is not expected in a gate-level netlist")
        else:
            cell_name = identifier()
            if cell_name not in cells:
                raise CheckError(f"{path}: cell {cell_name} is in no Liberty file read")
            cell = cells[cell_name]
            if peek() == "#":
                raise CheckError(f"{path}: instance of {cell_name} with parameters")
            instance = identifier()
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = identifier()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                if pin in connections:
                    raise CheckError(f"{path}: pin {instance}/{pin} connected twice")
                connections[pin] = bits
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((instance, cell_name, connections))
    if peek() is not None:
        raise CheckError(f"{path}: more than one module; the check reads a flat netlist only")

    for name, kind in netlist.ports.items():
        if kind in ("input", "inout"):
            if name in netlist.vectors:
                msb, lsb = netlist.vectors[name]
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    drive(bit_name(name, index), ("port", name))
            else:
                drive(name, ("port", name))
    for left, right in assigns:
        drive(left, ("assign", right))

    names = set()
    for instance, cell_name, connections in netlist.instances:
        if instance in names:
            raise CheckError(f"{path}: instance {instance} twice")
        names.add(instance)
        cell = cells[cell_name]
        pins = {}
        for pin, bits in connections.items():
            if pin in cell.pins:
                direction = cell.pins[pin]
                width = [pin]
            elif pin in cell.buses:
                direction, high, low = cell.buses[pin]
                step = -1 if high >= low else 1
                width = [f"{pin}[{index}]" for index in range(high, low + step, step)]
            else:
                raise CheckError(f"{path}: {cell_name} has no pin {pin} (instance {instance})")
            if bits and len(bits) != len(width):
                raise CheckError(f"{path}: {instance}/{pin} takes {len(width)} bits, connected to {len(bits)}")
            if direction == "inout":
                raise CheckError(f"{path}: {instance}/{pin} is bidirectional")
            for pin_bit, net in zip(width, bits):
                pins[pin_bit] = (direction, net)
                if direction == "output":
                    drive(net, ("cell", instance, pin_bit))
        netlist.instances_by_name[instance] = (cell_name, pins)
    return netlist


# Cones

def check(netlist, cells):
    sram = [(name, cell_name, pins) for name, (cell_name, pins) in sorted(netlist.instances_by_name.items())
            if cell_name in MACROS]
    if not sram:
        raise CheckError("the netlist holds no SRAM macro")
    flops_checked = set()
    comb_seen = set()
    violations = []
    pin_count = 0
    endpoints = collections.defaultdict(set)
    cones = set()

    for name, cell_name, pins in sram:
        cell = cells[cell_name]
        for pin in MACRO_INPUTS:
            if pin in cell.pins:
                pin_bits = [pin]
            elif pin in cell.buses:
                _, high, low = cell.buses[pin]
                step = -1 if high >= low else 1
                pin_bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
            else:
                raise CheckError(f"{cell_name} has no pin {pin}")
            for pin_bit in pin_bits:
                if pin_bit not in pins:
                    raise CheckError(f"{name}/{pin_bit} is not connected")
                pin_count += 1
                cones.add(pins[pin_bit][1])
                bad = []
                seen = set()
                stack = [pins[pin_bit][1]]
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    if net.startswith("'"):
                        endpoints["constant"].add(net)
                        continue
                    driver = netlist.drivers.get(net)
                    if driver is None:
                        raise CheckError(f"net {net} in the cone of {name}/{pin_bit} has no driver")
                    if driver[0] == "port":
                        endpoints["port"].add(net)
                        continue
                    if driver[0] == "assign":
                        stack.append(driver[1])
                        continue
                    instance = driver[1]
                    source_cell_name, source_pins = netlist.instances_by_name[instance]
                    source = cells[source_cell_name]
                    if source_cell_name in MACROS:
                        endpoints["macro output"].add(net)
                        continue
                    if source.sequential and not source.clock_gate:
                        flops_checked.add(instance)
                        if source.async_pins:
                            bad.append(f"{instance} ({source_cell_name}, {' '.join(source.async_pins)})")
                        continue
                    # Combinational cells and clock gates, whose every input (GATE, SCE, CLK) is followed
                    inputs = [source_net for direction, source_net in source_pins.values() if direction == "input"]
                    if not inputs:
                        endpoints["constant"].add(net)
                        continue
                    comb_seen.add(instance)
                    stack.extend(inputs)
                for flop in sorted(bad):
                    violations.append((f"{name}/{pin_bit}", flop))

    for pin, flop in violations:
        print(f"sram_pin_drivers: FAIL {pin} <- {flop}")
    print(f"sram_pin_drivers: {len(sram)} SRAM instances, {pin_count} input pins, {len(cones)} cones, "
          f"{len(comb_seen)} combinational cells and clock gates, {len(flops_checked)} flops and latches checked, "
          f"ends at {len(endpoints['port'])} port bits, {len(endpoints['macro output'])} macro outputs and "
          f"{len(endpoints['constant'])} constants")
    pins_failing = len({pin for pin, _ in violations})
    flops_failing = len({flop for _, flop in violations})
    if violations:
        print(f"sram_pin_drivers: FAIL {pins_failing} pins reach {flops_failing} flops with an asynchronous "
              f"clear or set")
        return 1
    print("sram_pin_drivers: PASS no SRAM input pin reaches a flop with an asynchronous clear or set")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"),
                        help="kit root holding sky130A (default $PDK_ROOT)")
    args = parser.parse_args()
    try:
        if not args.pdk_root:
            raise CheckError("PDK_ROOT is not set")
        cells = load_cells(args.pdk_root)
        netlist = parse_netlist(args.netlist, cells)
        return check(netlist, cells)
    except CheckError as error:
        print(f"sram_pin_drivers: ERROR {error}")
        return 2
    except (OSError, UnicodeDecodeError) as error:
        print(f"sram_pin_drivers: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
