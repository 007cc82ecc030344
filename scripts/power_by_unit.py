#!/usr/bin/env python3
"""Power of a sign-off run by unit, by kind of standard cell, and by SRAM port."""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

from recirculating_flops import (Netlist, default_liberty, print_rows, read_activity, read_cells, read_verilog,
                                 unit_of, unit_order)

EXTRA_ROWS = ["port buffers", "reset tree and scan lock-up", "spares", "fill, tap and diodes", "clock tree", "other"]
PHYSICAL = re.compile(r"(FILLER|TAP|PHY|DECAP)_")


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_by_unit: {path} has an unexpected header {header}")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return power


def clock_ports(sdc_path):
    with open(sdc_path) as handle:
        return re.findall(r"create_clock .*\[get_ports \{?([^}\]]+)\}?\]", handle.read())


def label(name):
    unit = unit_of(name)
    if unit:
        return unit
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(reset_tree|reset_branch|reset_inverter|scan_lockup)", name):
        return "reset tree and scan lock-up"
    return None


def driven_nets(netlist, instance):
    connections = netlist.instances[instance][1]
    return [connections[pin] for pin in netlist.cell(instance).outputs if pin in connections]


def input_nets(netlist, instance):
    connections = netlist.instances[instance][1]
    return [connections[pin] for pin in netlist.cell(instance).inputs if pin in connections]


def clock_tree(netlist, ports):
    """Cells that carry a clock from the ports: buffers, inverters, clock gates."""
    members = set()
    nets = list(ports)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell(instance)
            if cell is None or instance in members or not (cell.combinational or cell.clock_gate):
                continue
            if cell.clock_gate and pin != "CLK":
                continue
            members.add(instance)
            for driven in driven_nets(netlist, instance):
                if driven not in seen:
                    seen.add(driven)
                    nets.append(driven)
    return members


def clock_shares(netlist, members, units, macros):
    """Share of each clock-tree cell by unit, in proportion to the clock pins it reaches."""
    memo = {}

    def sinks(net):
        if net not in memo:
            total = collections.Counter()
            for instance, _ in netlist.loads.get(net, []):
                cell = netlist.cell(instance)
                if instance in members:
                    for driven in driven_nets(netlist, instance):
                        total.update(sinks(driven))
                elif cell is None or cell.sequential or cell.name in macros:
                    total[units.get(instance) or "other"] += 1
            memo[net] = total
        return memo[net]

    shares = {}
    for instance in members:
        reached = collections.Counter()
        for driven in driven_nets(netlist, instance):
            reached.update(sinks(driven))
        count = sum(reached.values())
        shares[instance] = {unit: value / count for unit, value in reached.items()} if count else {"clock tree": 1.0}
    return shares


def tree_source(netlist, members, instance):
    while True:
        cell = netlist.cell(instance)
        connections = netlist.instances[instance][1]
        net = connections.get("CLK") if cell.clock_gate else next(iter(input_nets(netlist, instance)), None)
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"port {net}" if net in netlist.ports else "other"
        if driver[0] not in members:
            return "other"
        if netlist.cell(driver[0]).clock_gate:
            return driver[0]
        instance = driver[0]


def attribute(netlist, power, members):
    """Unit of each cell by name, else by the units of its loads, else of its drivers."""
    units = {}
    methods = {}
    pending = set()
    for instance in power:
        if instance not in netlist.instances:
            units[instance] = "fill, tap and diodes" if PHYSICAL.match(instance) else "other"
            continue
        cell = netlist.cell(instance)
        name = label(instance)
        if name:
            units[instance] = name
        elif cell is None or not cell.outputs:
            units[instance] = "fill, tap and diodes" if cell is not None else "other"
        elif instance not in members:
            pending.add(instance)

    def neighbours(instance, direction):
        if direction == "loads":
            nets = driven_nets(netlist, instance)
            found = [units.get(load) for net in nets for load, _ in netlist.loads.get(net, []) if load not in members]
            found += ["port buffers" for net in nets if net in netlist.ports]
        else:
            found = [units.get(netlist.drivers[net][0]) for net in input_nets(netlist, instance)
                     if net in netlist.drivers and netlist.drivers[net][0] not in members]
        return collections.Counter(unit for unit in found if unit and unit != "fill, tap and diodes")

    for direction in ("loads", "drivers"):
        while pending:
            found = {}
            for instance in pending:
                counts = neighbours(instance, direction)
                if counts:
                    found[instance] = max(sorted(counts, key=row_order), key=lambda unit: counts[unit])
            if not found:
                break
            units.update(found)
            methods.update((instance, f"by their {direction}") for instance in found)
            pending -= set(found)
    for instance in pending:
        units[instance] = "other"
        methods[instance] = "left to other"
    return units, methods


def row_order(unit):
    if unit in EXTRA_ROWS:
        return (3, EXTRA_ROWS.index(unit), "")
    return unit_order(unit)


def port_of(pin):
    match = re.match(r"[a-z]+([01])(\[|$)", pin)
    return match.group(1) if match else "shared"


def sram_split(power, cells, activity, adders):
    """Port power from each clock pin's Liberty energy and toggles; switching split by output toggles."""
    rows = []
    for instance, (cell_name, internal, switching, leakage, total) in power.items():
        if cell_name not in adders:
            continue
        cell = cells[cell_name]
        port_internal = collections.Counter()
        for pin_name, pin in cell.pins.items():
            energies = set()
            for group in pin.find("internal_power"):
                values = [float(child.attributes["values"][0].split(",")[0])
                          for child in group.children if child.kind in ("rise_power", "fall_power")]
                energies.add(sum(values) / len(values))
            if not energies:
                continue
            if len(energies) > 1:
                sys.exit(f"power_by_unit: {cell_name}/{pin_name} has state-dependent internal energy")
            density = activity.get(f"{instance}.{pin_name}", (0.0, 0.0))[0]
            port_internal[port_of(pin_name)] += energies.pop() * 1e-12 * density
        toggles = collections.Counter()
        for pin_name, direction in cell.directions.items():
            if direction == "output":
                toggles[port_of(pin_name)] += activity.get(f"{instance}.{pin_name}", (0.0, 0.0))[0]
        ports = {}
        for port in ("0", "1"):
            share = toggles[port] / sum(toggles.values()) if sum(toggles.values()) else 0.5
            chip_select = activity.get(f"{instance}.csb{port}")
            ports[port] = {
                "internal": port_internal[port],
                "power": port_internal[port] + switching * share,
                "selected": 1.0 - chip_select[1] if chip_select else None,
            }
        rows.append({
            "instance": instance, "cell": cell_name, "ports": ports, "leakage": leakage, "liberty": total,
            "internal_error": sum(port_internal.values()) - internal, "adder": adders[cell_name] * 1e-3,
        })
    return sorted(rows, key=lambda row: row["instance"])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off run folder (power/, activity/, report.json)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout that was signed off")
    parser.add_argument("--limits", default="signoff/hawaiite_fex.limits.toml", help="limits with the SRAM power adder")
    args = parser.parse_args()

    power_folder = os.path.join(args.signoff, "power")
    power = read_instances(os.path.join(power_folder, "instances.tsv"))
    with open(args.limits, "rb") as handle:
        adders = tomllib.load(handle)["power"]["macro_mw"]
    macro_libraries = sorted(os.path.join(power_folder, name) for name in os.listdir(power_folder)
                             if re.fullmatch(r"macro\d+\.lib", name))
    cells = read_cells([default_liberty()] + macro_libraries)
    netlist = Netlist(*read_verilog(args.netlist), cells)

    missing = [name for name in power if name not in netlist.instances and not PHYSICAL.match(name)]
    extra = [name for name in netlist.instances if name not in power]
    if missing or extra:
        print(f"note: {len(missing)} instances of the power run (fill and tap cells aside) are not in the netlist, "
              f"{len(extra)} of the netlist are not in the power run, such as {(missing + extra)[:3]}")

    # Standard cells by unit and kind
    clocks = clock_ports(os.path.join(power_folder, "mode.sdc"))
    members = clock_tree(netlist, clocks)
    units, methods = attribute(netlist, power, members)
    shares = clock_shares(netlist, members, units, adders)
    table = collections.defaultdict(collections.Counter)
    parts = collections.Counter()
    assigned = collections.Counter()
    sram_liberty = 0.0
    for instance, (cell_name, internal, switching, leakage, total) in power.items():
        parts.update(internal=internal, switching=switching, leakage=leakage)
        cell = cells.get(cell_name)
        if cell_name in adders:
            sram_liberty += total
        elif instance in members:
            for unit, share in shares[instance].items():
                table[unit]["clock"] += total * share
        else:
            kind = "sequential" if cell is not None and cell.sequential else "combinational"
            table[units.get(instance, "other")][kind] += total
            assigned[methods.get(instance, "by name")] += total

    print("Standard cells by unit (mW at tt; each clock-tree cell shared by the clock pins it reaches)")
    body = []
    totals = collections.Counter()
    for unit in sorted(table, key=row_order):
        row = table[unit]
        totals.update(row)
        body.append([unit] + [milliwatts(row[kind]) for kind in ("sequential", "clock", "combinational")]
                    + [milliwatts(sum(row.values()))])
    cells_total = sum(totals.values())
    body.append(["standard cells"] + [milliwatts(totals[kind]) for kind in ("sequential", "clock", "combinational")]
                + [milliwatts(cells_total)])
    print_rows(["unit", "sequential", "clock tree", "combinational", "total"], body)
    print("cells outside the clock tree assigned to a unit " + ", ".join(
        f"{method} {milliwatts(value)} mW" for method, value in sorted(assigned.items())))

    # Clock tree by gate
    sources = collections.defaultdict(collections.Counter)
    for instance in members:
        source = "clock gate cells" if netlist.cell(instance).clock_gate else tree_source(netlist, members, instance)
        sources[source]["cells"] += 1
        sources[source]["power"] += power[instance][4] if instance in power else 0.0
    print("\nClock tree by source (mW at tt)")
    print_rows(["source", "cells", "power"], [[source, values["cells"], milliwatts(values["power"])]
                                              for source, values in sorted(sources.items(), key=lambda item: -item[1]["power"])])

    # SRAMs by port
    prefixes = tuple(name + "." for name, entry in power.items() if entry[0] in adders)
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), lambda name: name.startswith(prefixes))
    rows = sram_split(power, cells, activity, adders)
    print("\nSRAMs by port (mW at tt; leakage and the adder are not split)")
    body = []
    sums = collections.Counter()
    idle = collections.Counter()
    for row in rows:
        line = [row["instance"], row["cell"].replace("sky130_sram_", "")]
        for port in ("0", "1"):
            values = row["ports"][port]
            line += [milliwatts(values["power"]), "-" if values["selected"] is None else f"{values['selected'] * 100:.1f}"]
            sums[port] += values["power"]
            if values["selected"] is not None:
                memory = row["instance"].split(".u_sram")[0].split(".")[-1]
                idle[(memory, port)] += values["internal"] * (1.0 - values["selected"])
        line += [milliwatts(row["leakage"]), milliwatts(row["liberty"]), milliwatts(row["adder"]),
                 milliwatts(row["liberty"] + row["adder"])]
        sums.update(leakage=row["leakage"], liberty=row["liberty"], adder=row["adder"])
        body.append(line)
    body.append(["SRAMs", "", milliwatts(sums["0"]), "", milliwatts(sums["1"]), "", milliwatts(sums["leakage"]),
                 milliwatts(sums["liberty"]), milliwatts(sums["adder"]), milliwatts(sums["liberty"] + sums["adder"])])
    print_rows(["instance", "cell", "port 0", "selected %", "port 1", "selected %", "leakage", "Liberty", "adder", "total"], body)
    print("clock pin power of the ports while deselected (Liberty): " + ", ".join(
        f"{memory} port {port} {milliwatts(value)}" for (memory, port), value in sorted(idle.items()))
        + f", total {milliwatts(sum(idle.values()))} mW")
    worst = max(abs(row["internal_error"]) for row in rows)
    print(f"port internal power from the Liberty energies and clock toggles differs from the run by at most "
          f"{worst * 1e3:.6f} mW per SRAM")

    # Reconciliation
    with open(os.path.join(args.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    checks = [
        ("sequential", totals["sequential"], "sequential_power_mw"),
        ("clock tree", totals["clock"], "clock_power_mw"),
        ("combinational", totals["combinational"], "combinational_power_mw"),
        ("SRAM Liberty + adder", sram_liberty + sums["adder"], "macro_power_mw"),
        ("internal", parts["internal"], "internal_power_mw"),
        ("switching", parts["switching"], "switching_power_mw"),
        ("leakage", parts["leakage"], "leakage_power_mw"),
        ("total", cells_total + sram_liberty + sums["adder"], "power_mw"),
    ]
    body = []
    for name, value, key in checks:
        reported = figures.get(key)
        body.append([name, milliwatts(value), "-" if reported is None else f"{reported:.3f}",
                     "-" if reported is None else f"{value * 1e3 - reported:+.3f}"])
    print("\nReconciliation with report.json (mW)")
    print_rows(["figure", "instances.tsv", "report.json", "difference"], body)
    print(f"standard cells {milliwatts(cells_total)}, SRAM Liberty {milliwatts(sram_liberty)}, "
          f"SRAM adder {milliwatts(sums['adder'])} ({len(rows)} SRAMs)")
    if abs((cells_total + sram_liberty + sums["adder"]) * 1e3 - figures["power_mw"]) > 0.005:
        sys.exit("power_by_unit: the instances and the adder do not add up to power_mw")


if __name__ == "__main__":
    main()
