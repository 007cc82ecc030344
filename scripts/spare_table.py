#!/usr/bin/env python3
"""RST table of the spare cell groups of a routed layout, read from its DEF and the floorplan's group list."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
GROUP = re.compile(r"^(.*g\d+)_([a-z0-9]+_\d+|tie)_\d+$")


def fail(message):
    sys.exit(f"spare_table: {message}")


def read_spares(path, prefix):
    """Spare instances by group: {group: [(cell, master, x, y, status)]}, places in um."""
    units = None
    groups = defaultdict(list)
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- " + prefix):
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}: spare component line not understood: {line.strip()}")
                name, master, status, x, y, _ = match.groups()
                group = GROUP.match(name)
                if not group:
                    fail(f"{path}: spare {name} names no group")
                groups[group.group(1)].append((name, master, int(x), int(y), status))
    if units is None:
        fail(f"{path} gives no units")
    if not groups:
        fail(f"{path} holds no instance named {prefix}*")
    return {group: [(name, master, x / units, y / units, status) for name, master, x, y, status in cells]
            for group, cells in groups.items()}


def read_used(path, prefix):
    """Spares of a layout wired to a net of the design: {spare: [nets]}. Unused spares sit on their group's ties."""
    used = defaultdict(list)
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if cell.startswith(prefix) and not current.startswith(prefix):
                        used[cell].append(f"{current.replace(chr(92), '')} ({pin})")
    return used


def read_group_list(path):
    """The floorplan's list: group, x, y, part of the floorplan, masters."""
    parts = {}
    masters = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                fail(f"{path}: line not understood: {line.strip()}")
            parts[words[0]] = words[3].replace("_", " ")
            masters[words[0]] = sorted(words[4].split(","))
    return parts, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--groups", required=True, help="group list written by the floorplan stage")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--same-as", action="append", default=[],
                        help="another revision's routed layout, whose spares must stand exactly as in this one")
    parser.add_argument("--used", action="append", default=[], metavar="NAME=DEF",
                        help="a revision whose layout uses spares, listed by cell and net")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    spares = read_spares(args.def_file, args.prefix)
    parts, masters = read_group_list(args.groups)
    if sorted(spares) != sorted(parts):
        fail(f"the layout has groups {len(spares)} and the floorplan's list {len(parts)}, or their names differ")
    for group, cells in spares.items():
        if sorted(master for _, master, _, _, _ in cells) != masters[group]:
            fail(f"{group} in the layout holds other cells than the floorplan placed")
        moved = [name for name, _, _, _, status in cells if status not in ("FIXED", "FIRM")]
        if moved:
            fail(f"{moved[0]} is not fixed")
    for other in args.same_as:
        if read_spares(other, args.prefix) != spares:
            fail(f"the spares of {other} differ from those of {args.def_file}")

    kinds = sorted({master.replace("sky130_fd_sc_hd__", "") for cells in spares.values()
                    for _, master, _, _, _ in cells})
    per_group = defaultdict(int)
    for _, master, _, _, _ in next(iter(spares.values())):
        per_group[master.replace("sky130_fd_sc_hd__", "")] += 1
    rows = []
    for group in sorted(spares, key=lambda name: int(re.search(r"g(\d+)$", name).group(1))):
        cells = spares[group]
        x = min(cell[2] for cell in cells)
        y = min(cell[3] for cell in cells)
        x2 = max(cell[2] for cell in cells)
        rows.append((group, f"{x:.2f}, {y:.2f}", f"{x2 - x:.1f}", str(len({cell[3] for cell in cells})),
                     parts[group]))

    sources = " ".join(["python3 scripts/spare_table.py", args.def_file, "--groups", args.groups]
                       + [f"--same-as {other}" for other in args.same_as] + [f"--used {used}" for used in args.used]
                       + ["-o", args.out])
    lines = [f".. Generated by make spares ({sources}). Do not edit by hand.", "",
             "Spare cells", "===========", "",
             f"The layout holds {len(rows)} groups of spare cells. Every group holds the same "
             f"{sum(per_group.values())} cells, named after the group and the cell: "
             + ", ".join(f"{count} {cell}" for cell, count in sorted(per_group.items()))
             + ". The place is the south-west corner of the group's westernmost cell in its lowest row, from "
               "the die's origin, and the span runs from there to the origin of its easternmost cell.", ""]
    if args.same_as:
        lines += [f"All {len(args.same_as) + 1} revisions hold the same groups in the same places.", ""]
    headers = ("Group", "Place (um)", "Span (um)", "Rows", "Part of the floorplan")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    if len(kinds) != len(per_group):
        fail("the groups do not all hold the same cells")
    for entry in args.used:
        name, _, path = entry.partition("=")
        used = read_used(path, args.prefix)
        if not used:
            fail(f"{path} uses no spare cell")
        lines += [f"Spares used in the {name}", "-" * len(f"Spares used in the {name}"), "",
                  f"The {name} uses {len(used)} spare cells of "
                  f"{len({GROUP.match(cell).group(1) for cell in used})} groups. Each row gives a cell and the "
                  "nets on its pins, and every other spare still sits on its group's ties.", ""]
        used_rows = [(cell, ", ".join(sorted(nets))) for cell, nets in
                     sorted(used.items(), key=lambda item: (int(re.search(r"g(\d+)_", item[0]).group(1)), item[0]))]
        headers = ("Cell", "Nets (pin)")
        widths = [max(len(headers[column]), *(len(row[column]) for row in used_rows)) for column in range(2)]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in used_rows]
        lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
