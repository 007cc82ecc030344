#!/usr/bin/env python3
"""Clock gates of a flat netlist, the registers behind each of them, and the checks on register groups."""

import argparse
import collections
import re
import sys
import textwrap

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter",
                "localparam", "defparam", "timescale"}
CLOCK_GATE = re.compile(r"__s?dlclkp_")
BUFFER = re.compile(r"__(clk)?(buf|dlybuf\w*)_\d+$|__clkdlybuf\w*$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")
MACRO_CLOCK = {"clk0", "clk1"}
LATCH_CLOCK = {"GATE", "GATE_N"}
PORT_GATE = re.compile(r"\.(u_port[01]_gate)\.u_cell$")
RTL_GATE = re.compile(r"\.u_cell$")

KEEP_TOGETHER = "\x01"

# An inferred gate holds at least this many register bits
SMALLEST_GROUP = 8

# Unit of a register by its instance path, with the order of the tables
CHANNEL_UNITS = [
    ("u_baseline", "baseline"),
    ("u_restorer", "restorer"),
    ("u_polezero", "pole-zero filter"),
    ("u_fir", "FIR"),
    ("u_hit_finder", "hit finder"),
    ("u_window_writer", "window writer"),
    ("u_histogram", "histogram"),
]
TOP_UNITS = [
    ("u_separator", "separator"),
    ("u_hit_merge", "hit merge"),
    ("u_regs", "register bank"),
    ("u_ring_node", "ring node"),
    ("u_timebase", "timebase"),
    ("u_core_reset_sync", "reset synchronizers"),
    ("u_ring_reset_sync", "reset synchronizers"),
]
SRAM_WRAPPERS = ("u_hist_ram", "u_window_ram", "u_template_ram")
UNIT_ORDER = ([label for _, label in CHANNEL_UNITS] + ["channel"]
              + [label for _, label in TOP_UNITS] + ["SRAM wrappers"])

# Registers that load at different times and so must never share a gate. Each pair gives the unit's
# instance pattern and two lists of register names, all from the RTL.
MUST_NOT_SHARE = [
    (
        "hit finder, step 1 against step 8",
        r"u_ch\d+\.u_hit_finder",
        {"event_amplitude", "integral", "event_base_time", "event_marks", "event_first_amplitude",
         "event_window_index"},
        {"record_time", "record_piled_up", "event_first_time"},
    ),
    (
        "separator, event copies against step-loaded working registers",
        r"u_separator",
        {"product1_two_pass", "product1_channel", "product1_odd", "product1_amplitude", "product1_time",
         "product1_integral", "product1_base", "product1_marks", "product1_ceiling", "product1_mask",
         "timing1_two_pass", "timing1_channel", "timing1_first_amplitude", "timing1_first_time",
         "timing1_integral", "timing1_base", "timing1_marks", "timing1_units", "timing1_second_amplitude",
         "timing1_sample", "timing1_residual",
         "product2_two_pass", "product2_channel", "product2_first_amplitude", "product2_first_time",
         "product2_integral", "product2_base", "product2_marks", "product2_units", "product2_second_amplitude",
         "product2_second_time", "product2_ceiling", "product2_sample",
         "timing2_two_pass", "timing2_channel", "timing2_first_time", "timing2_integral", "timing2_base",
         "timing2_marks", "timing2_units", "timing2_second_time", "timing2_mask",
         "emit_channel", "emit_first_amplitude", "emit_second_amplitude", "emit_second_time", "emit_integral",
         "emit_base", "emit_marks"},
        {"sample", "product1_slot", "product1_triple", "product1_scaled", "product1_kinv",
         "timing1_found", "timing1_index", "timing1_remainder", "timing1_divisor", "timing1_divisor3",
         "timing1_quotient", "second_amplitude", "second_ceiling", "second_products", "template_address1",
         "product2_slot", "timing2_partial", "timing2_found", "timing2_index", "timing2_remainder",
         "timing2_divisor", "timing2_divisor3", "timing2_quotient", "emit_triple", "emit_product", "record"},
    ),
    (
        "hit merge, port register against skid buffer",
        r"u_hit_merge",
        {"hit_data"},
        {"skid_data"},
    ),
    (
        "histogram, ring request against hold register",
        r"u_ch\d+\.u_histogram",
        {"ring_address", "ring_is_write"},
        {"hold_data"},
    ),
]


def fail(message):
    sys.exit(f"clock_gate_groups: {message}")


def net_name(tokens):
    """One net from the tokens of a connection, or None for a constant, a concatenation or nothing."""
    if not tokens or tokens[0] == "{" or tokens[0][0].isdigit() or tokens[0][0] == "'":
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name += f"[{tokens[2]}]"
    elif len(tokens) != 1:
        return None
    return name


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and the simple net aliases of assign statements."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = set()
    instances = []
    aliases = []
    statement = []
    for token in tokens:
        if token in ("module", "endmodule") and not statement:
            statement = [token] if token == "module" else []
            continue
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement, []
        if words[0] == "module":
            modules.add(words[1].lstrip("\\"))
        elif words[0] == "assign":
            if "=" in words:
                split = words.index("=")
                left, right = net_name(words[1:split]), net_name(words[split + 1:-1])
                if left and right:
                    aliases.append((left, right))
        elif words[0] not in DECLARATIONS and not words[0].startswith("`"):
            instances.append(read_instance(words))
    cells = {cell for cell, _, _ in instances}
    if cells & modules:
        fail(f"{path} is hierarchical ({sorted(cells & modules)[0]} is defined in it); give a flat netlist")
    return instances, aliases


def read_instance(words):
    cell = words[0].lstrip("\\")
    position = 1
    if words[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            if depth == 0:
                break
        position += 1
    name = words[position].lstrip("\\")
    pins = {}
    position += 2
    while position < len(words) and words[position] == ".":
        pin = words[position + 1]
        depth = 0
        start = position + 2
        position = start
        while True:
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            position += 1
            if depth == 0:
                break
        pins[pin] = net_name(words[start + 1:position - 1])
        if words[position] == ",":
            position += 1
    return cell, name, pins


def strip_suffix(name):
    """A register's RTL name without the cell suffix that synthesis appends ($_DFFE_PP_ and the like)."""
    return name.split("$", 1)[0]


def unit_of(path):
    """(unit label, unit instance) of an instance path."""
    parts = path.split(".")
    match = re.fullmatch(r"u_ch\d+", parts[0])
    if match:
        if len(parts) > 1:
            for instance, label in CHANNEL_UNITS:
                if parts[1] == instance:
                    return label, ".".join(parts[:2])
            if parts[1] in SRAM_WRAPPERS:
                return "SRAM wrappers", ".".join(parts[:2])
        return "channel", parts[0]
    for instance, label in TOP_UNITS:
        if parts[0] == instance:
            return label, instance
    if parts[0] in SRAM_WRAPPERS:
        return "SRAM wrappers", parts[0]
    return "top", ""


def register_base(name, instance):
    """Register name inside its unit, without bit or array indices (u_fir.sum_rows, gen_channel.fir_value)."""
    name = strip_suffix(name)
    if instance and name.startswith(instance + "."):
        name = name[len(instance) + 1:]
    return re.sub(r"\[[^\]]*\]", "", name)


class Design:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.loads = collections.defaultdict(list)
        for index, (cell, _, pins) in enumerate(instances):
            for pin, net in pins.items():
                if net is not None and self.is_clock_input(cell, pin):
                    self.loads[net].append((index, pin))
        self.aliases = collections.defaultdict(list)
        for left, right in aliases:
            self.aliases[right].append(left)

    @staticmethod
    def is_clock_input(cell, pin):
        if CLOCK_GATE.search(cell):
            return pin == "CLK"
        if pin == "CLK" or pin in LATCH_CLOCK or pin in MACRO_CLOCK:
            return True
        return pin == "A" and bool(BUFFER.search(cell) or INVERTER.search(cell))

    def reached(self, net):
        """Clock pins that a net reaches through buffers, inverters and aliases, but not through a gate."""
        sinks = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            pending.extend(self.aliases.get(current, []))
            for index, pin in self.loads.get(current, []):
                cell, _, pins = self.instances[index]
                if pin == "A":
                    output = pins.get("X") or pins.get("Y")
                    if output:
                        pending.append(output)
                else:
                    sinks.append((index, pin))
        return sinks


def gate_class(name):
    if PORT_GATE.search(name):
        return "SRAM port"
    if RTL_GATE.search(name):
        return "RTL"
    return "inferred"


def collect(design):
    """Every clock gate with its class, unit, clock source and the sinks of its gated clock."""
    gates = []
    driver_of = {}
    tied = {}
    for index, (cell, name, pins) in enumerate(design.instances):
        if CLOCK_GATE.search(cell):
            driver_of[pins.get("GCLK")] = name
        elif cell.endswith("__conb_1"):
            tied[pins.get("LO")] = "tied low"
            tied[pins.get("HI")] = "tied high"
    for index, (cell, name, pins) in enumerate(design.instances):
        if not CLOCK_GATE.search(cell):
            continue
        registers = []
        macros = []
        children = []
        for sink, pin in design.reached(pins.get("GCLK")):
            sink_cell, sink_name, _ = design.instances[sink]
            if CLOCK_GATE.search(sink_cell):
                children.append(sink_name)
            elif pin in MACRO_CLOCK:
                macros.append((sink_name, pin))
            else:
                registers.append(sink_name)
        kind = gate_class(name)
        if kind == "inferred":
            counts = collections.Counter(unit_of(strip_suffix(register).rsplit(".", 1)[0]) for register in registers)
            units = [unit for unit, _ in counts.most_common()]
            label, instance = units[0] if units else ("none", "")
            if len(units) > 1:
                label = "mixed"
        else:
            label, instance = unit_of(name)
        source = pins.get("CLK")
        gates.append({
            "name": name,
            "class": kind,
            "unit": label,
            "instance": instance,
            "clock": driver_of.get(source, source),
            "enable": tied.get(pins.get("GATE"), pins.get("GATE")),
            "registers": registers,
            "macros": macros,
            "children": children,
        })
    return gates


def registers_of(design):
    """Every register (a standard cell clocked on CLK, GATE or GATE_N that is not a clock gate) by name."""
    found = {}
    for cell, name, pins in design.instances:
        if not cell.startswith("sky130_fd_sc") or CLOCK_GATE.search(cell):
            continue
        if "CLK" in pins or LATCH_CLOCK & pins.keys():
            found[name] = cell
    return found


def check(gates, registers):
    failures = []
    for gate in gates:
        if gate["class"] == "inferred" and len(gate["registers"]) < SMALLEST_GROUP:
            failures.append(f"{gate['name']} (inferred) clocks {len(gate['registers'])} flops, "
                            f"fewer than {SMALLEST_GROUP}")

    # Each list must name registers that exist, or the pair would pass on a renamed register
    names = collections.defaultdict(set)
    for register in registers:
        path = strip_suffix(register)
        instance, _, base = path.rpartition(".")
        names[re.sub(r"\[[^\]]*\]", "", base)].add(instance)
    for title, pattern, first, second in MUST_NOT_SHARE:
        for listed in (first, second):
            missing = sorted(name for name in listed
                             if not any(re.fullmatch(pattern, instance) for instance in names.get(name, ())))
            if missing:
                failures.append(f"pair '{title}': no register {missing[0]} in {pattern}")

    for gate in gates:
        for title, pattern, first, second in MUST_NOT_SHARE:
            sides = [[], []]
            for register in gate["registers"]:
                instance, _, base = strip_suffix(register).rpartition(".")
                if not re.fullmatch(pattern, instance):
                    continue
                base = re.sub(r"\[[^\]]*\]", "", base)
                if base in first:
                    sides[0].append(strip_suffix(register))
                elif base in second:
                    sides[1].append(strip_suffix(register))
            if sides[0] and sides[1]:
                failures.append(f"{gate['name']} ({gate['class']}) clocks {sides[0][0]} and {sides[1][0]}, "
                                f"which must not share a gate ({title})")
    return failures


def register_list(bases):
    """Names with their bit counts, largest first. A name stays on one line with its count."""
    return ", ".join(f"{name}{KEEP_TOGETHER}{count}"
                     for name, count in sorted(bases.items(), key=lambda item: (-item[1], item[0])))


def gate_contents(gate):
    """Registers (or macro clock pins) behind a gate as {base name: bits}."""
    bases = collections.Counter()
    for register in gate["registers"]:
        bases[register_base(register, gate["instance"])] += 1
    for macro, pin in gate["macros"]:
        bases[f"{macro.rsplit('.', 1)[0].split('.')[-1]}.{pin}"] += 1
    return bases


def simple_table(headers, rows, wrap_last=72):
    """A reStructuredText simple table whose last column wraps onto continuation lines."""
    lines_of = []
    for row in rows:
        last = [line.replace(KEEP_TOGETHER, " ")
                for line in textwrap.wrap(str(row[-1]), wrap_last, break_on_hyphens=False)] or [""]
        lines_of.append([[str(cell) for cell in row[:-1]] + [last[0]]]
                        + [[""] * (len(row) - 1) + [line] for line in last[1:]])
    widths = [len(header) for header in headers]
    for lines in lines_of:
        for line in lines:
            widths = [max(width, len(cell)) for width, cell in zip(widths, line)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for lines in lines_of:
        for line in lines:
            out.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def number(value):
    return f"{value:,}"


def write_document(path, command, netlist, gates, registers):
    by_row = collections.defaultdict(list)
    for gate in gates:
        by_row[(gate["unit"], gate["class"])].append(gate)
    classes = ["RTL", "inferred", "SRAM port"]
    order = {label: position for position, label in enumerate(UNIT_ORDER)}
    rows = []
    for unit, kind in sorted(by_row, key=lambda key: (order.get(key[0], len(order)), classes.index(key[1]))):
        members = by_row[unit, kind]
        instances = {gate["instance"] for gate in members}
        sizes = [len(gate["registers"]) + len(gate["macros"]) for gate in members]
        bases = collections.Counter()
        for gate in members:
            bases.update(gate_contents(gate))
        label = unit if len(instances) == 1 else f"{unit} ({len(instances)})"
        rows.append([label, kind, len(members), number(sum(len(gate["registers"]) for gate in members)),
                     min(sizes), max(sizes), register_list(bases)])

    # Registers on a clock port without any gate
    gated = {register for gate in gates for register in gate["registers"]}
    free = collections.defaultdict(collections.Counter)
    free_instances = collections.defaultdict(set)
    for register in registers:
        if register not in gated:
            unit, instance = unit_of(strip_suffix(register).rsplit(".", 1)[0])
            free[unit][register_base(register, instance)] += 1
            free_instances[unit].add(instance)
    for unit in sorted(free, key=lambda unit: order.get(unit, len(order))):
        count = len(free_instances[unit])
        rows.append([unit if count == 1 else f"{unit} ({count})", "no gate", 0, number(sum(free[unit].values())),
                     "", "", register_list(free[unit])])
    rows.sort(key=lambda row: order.get(row[0].split(" (")[0], len(order)))
    totals = {kind: [gate for gate in gates if gate["class"] == kind] for kind in classes}

    lines = [
        f".. Generated by {command}. Do not edit by hand.",
        "",
        "Clock gates",
        "===========",
        "",
        f"The netlist ``{netlist}`` holds {number(len(gates))} clock gates and {number(len(registers))} registers. "
        "Each gate is listed with the registers that its gated clock reaches directly, through buffers but "
        "not through another gate. A gate of the RTL is one of the design's own gates, an SRAM port gate "
        "stands in an SRAM wrapper, and an inferred gate is one that synthesis made for a register group. "
        "An inferred gate takes the unit of its registers. The register names are those of the RTL inside "
        "the unit, without indices, each with its number of bits summed over the gates of the row.",
        "",
    ]
    lines += simple_table(["Unit", "Class", "Gates", "Flops", "Smallest", "Largest", "Registers"], rows)
    lines += [
        "",
        f"In all, {number(len(totals['RTL']))} gates of the RTL clock "
        f"{number(sum(len(gate['registers']) for gate in totals['RTL']))} flops directly, "
        f"{number(len(totals['SRAM port']))} SRAM port gates clock "
        f"{number(sum(len(gate['macros']) for gate in totals['SRAM port']))} macro clock pins and "
        f"{number(len(totals['inferred']))} inferred gates clock "
        f"{number(sum(len(gate['registers']) for gate in totals['inferred']))} flops. "
        f"The other {number(sum(sum(bases.values()) for bases in free.values()))} registers run on a clock "
        "port without a gate.",
        "",
        "Gates",
        "-----",
        "",
        "The clock column names the gate's source, a clock port or the gate in front of it. Gates that "
        "share an enable net split one register group.",
        "",
    ]
    gate_rows = []
    for gate in sorted(gates, key=lambda gate: (order.get(gate["unit"], len(order)), gate["instance"],
                                                classes.index(gate["class"]), gate_number(gate["name"]))):
        gate_rows.append([gate["name"], gate["class"], gate["instance"] or gate["unit"], gate["clock"],
                          gate["enable"] or "constant", len(gate["registers"]) + len(gate["macros"]),
                          register_list(gate_contents(gate))])
    lines += simple_table(["Gate", "Class", "Unit", "Clock", "Enable", "Pins", "Registers"], gate_rows, 60)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def gate_number(name):
    match = re.search(r"(\d+)$", name)
    return (int(match.group(1)) if match else -1, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("-o", "--output", help="reStructuredText table to write")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    design = Design(instances, aliases)
    gates = collect(design)
    registers = registers_of(design)
    if not gates:
        fail(f"no clock gate in {args.netlist}")

    # Totals
    for kind in ("RTL", "SRAM port", "inferred"):
        members = [gate for gate in gates if gate["class"] == kind]
        pins = sum(len(gate["registers"]) + len(gate["macros"]) for gate in members)
        print(f"{kind}: {len(members)} gates, {pins} clock pins behind them")
    print(f"{len(registers)} registers, {len(instances)} cells")

    failures = check(gates, registers)
    if failures:
        for failure in failures:
            print(f"clock_gate_groups: {failure}", file=sys.stderr)
        fail(f"{len(failures)} failed checks, nothing written")
    print(f"checks passed: every inferred gate clocks {SMALLEST_GROUP} or more flops, "
          f"and no gate mixes the {len(MUST_NOT_SHARE)} pairs of register lists")

    if args.output:
        command = " ".join(["python3", "scripts/clock_gate_groups.py", args.netlist, "-o", args.output])
        write_document(args.output, command, args.netlist, gates, registers)
        print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
