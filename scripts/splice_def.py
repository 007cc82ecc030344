#!/usr/bin/env python3
"""Puts the routed changed nets of a metal-only change into the edited layout's DEF."""

import argparse
import sys


def net_entries(path):
    """Entries of the NETS section by net name, each a list of lines."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                entries[current] = []
            if current is not None:
                entries[current].append(line)
    return entries


# The edited DEF holds every net, the changed ones without wires. The routing DEF holds the changed nets
# with the wires routed while every other net stood as fixed shapes. Every other line is kept as it is.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed", help="names of the changed nets, one a line, as the DEF writes them")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    routed = net_entries(args.routed)
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit("splice_def: the routing DEF lacks %d changed nets, such as %s" % (len(missing), missing[:3]))
    unrouted = [name for name in changed if len(routed[name]) < 2 and "ROUTED" not in "".join(routed[name])]
    if unrouted:
        sys.exit("splice_def: %d changed nets have no wires, such as %s" % (len(unrouted), unrouted[:3]))

    replaced = 0
    inside = False
    skipping = False
    with open(args.edited) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                skipping = name in changed
                if skipping:
                    out.writelines(routed[name])
                    replaced += 1
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            out.write(line)
    if replaced != len(changed):
        sys.exit("splice_def: replaced %d of %d changed nets" % (replaced, len(changed)))
    print("splice_def: %d nets rerouted" % replaced)


if __name__ == "__main__":
    main()
