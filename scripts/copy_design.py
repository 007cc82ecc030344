#!/usr/bin/env python3
"""Write the design description of a patched source copy, its paths relative to the project root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(args.copy, path)
        if not os.path.exists(full):
            sys.exit(f"copy_design: {full} is missing")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # The bench reads its case files from the copy too
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
