#!/usr/bin/env python3
"""Print the README's table of results from the whole sign-off runs and the own checks of each revision."""
import argparse
import json
import re
import sys
from pathlib import Path

REVISIONS = [
    ("Base", "hawaiite_fex", "build/hawaiite_fex"),
    ("Final", "hawaiite_fex_restorer", "build/hawaiite_fex_restorer"),
    ("Metal", "hawaiite_fex_restorer_metal", "build/hawaiite_fex_restorer_metal"),
    ("Low-power", "hawaiite_fex_lowpower", "build/hawaiite_fex_lowpower"),
    ("Speed grade", "hawaiite_fex_fast", "build/hawaiite_fex_fast"),
    ("Derivative", "hawaiite_fex_h256", "build/hawaiite_fex_h256"),
]


class Missing(Exception):
    pass


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise Missing(f"{report['name']}: no item {check}/{name}")


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"{report['name']}: no figure {name}")
    return report["figures"][name]


def first_number(text, pattern):
    found = re.search(pattern, text)
    if not found:
        raise Missing(f"no match for {pattern!r} in {text!r}")
    return found.group(1)


def read_text(path):
    if not path.exists():
        raise Missing(f"{path} is missing")
    return path.read_text()


def pins_over(report):
    total = 0
    items = report["checks"].get("electrical", {}).get("items", [])
    if not items:
        raise Missing(f"{report['name']}: no electrical items")
    for entry in items:
        if entry["name"].startswith(("slew/func/", "capacitance/func/", "fanout/func/")):
            total += int(first_number(entry["text"], r"^(\d+) pins? over"))
    return str(total)


def skew(build):
    text = read_text(build / "checks" / "clock_skew.txt")
    values = []
    for corner in ("ss", "tt", "ff"):
        values.append(first_number(text, rf"(?m)^{corner}\s+clk\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)"))
    return " / ".join(values)


def region_max(build):
    text = read_text(build / "place" / "summary.txt")
    densities = [float(value) for value in re.findall(r"(?m)^density .*?([\d.]+) %", text)]
    if not densities:
        raise Missing(f"{build}: no densities in the placement summary")
    return f"{max(densities):.1f}%"


def row_values(label, name, build):
    report = json.loads(read_text(Path("build/signoff") / name / "report.json"))
    build = Path(build)
    mutants = item(report, "mutants", "all")
    control = item(report, "mutants", "control")
    idle = read_text(build / "checks" / "idle_ratio.txt")
    return {
        "Verdict": report["verdict"],
        "Setup at ss, func (ns)": f"{figure(report, 'setup_slack_ns'):+.3f}",
        "Hold at ff, func (ns)": f"{figure(report, 'hold_slack_ns'):+.3f}",
        "Scan shift setup / hold (ns)": f"{figure(report, 'setup_slack_shift_ss_100C_1v60_ns'):+.3f} / "
                                        f"{figure(report, 'hold_slack_shift_ff_n40C_1v95_ns'):+.3f}",
        "Pins over slew, load, fanout, func": pins_over(report),
        "IR drop VPWR / VGND": "{:.2f} / {:.2f} %".format(
            float(first_number(item(report, "ir", "drop/VPWR"), r"^([\d.]+) %")),
            float(first_number(item(report, "ir", "drop/VGND"), r"^([\d.]+) %"))),
        "Workload power at tt (mW)": f"{figure(report, 'power_mw'):.1f}",
        "Synthesized cells": f"{figure(report, 'synth_cells'):,}",
        "Coverage lines / branches": "{:.1f} / {:.1f} %".format(
            float(first_number(item(report, "coverage", "lines"), r"^([\d.]+) %")),
            float(first_number(item(report, "coverage", "branches"), r"^([\d.]+) %"))),
        "Mutants all / control": first_number(mutants, r"(\d+ of \d+) caught") + " / "
                                 + first_number(control, r"(\d+ of \d+) caught"),
        "Own: clock skew ss / tt / ff (ns)": skew(build),
        "Own: idle power ratio": first_number(idle, r"standard cells: ([\d.]+%)"),
        "Own: largest region at placement": region_max(build),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.parse_args()
    columns = []
    try:
        for label, name, build in REVISIONS:
            columns.append((label, row_values(label, name, build)))
    except (Missing, KeyError, ValueError) as error:
        print(f"status_table: {error}", file=sys.stderr)
        return 1

    names = list(columns[0][1])
    widths = [max(len(name) for name in names)] + [
        max(len(label), *(len(values[name]) for name in names)) for label, values in columns]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Result"] + [label for label, _ in columns], widths)))
    print(rule)
    for name in names:
        cells = [name] + [values[name] for _, values in columns]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
