#!/usr/bin/env python3
"""Prepare an eqcheck run that proves a changed gate netlist equal to the netlist it came from."""

import argparse
import os
import shutil
import sys

from equiv_job import drop_output


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the run (no symbolic link on its path)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="the netlist before the change")
    parser.add_argument("--candidate", required=True, help="the changed netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty, the first one setting the units")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="INPUT=LEVEL held for the whole proof")
    parser.add_argument("--free-registers", action="store_true",
                        help="pair registers by behaviour, for a layout's netlist with lockup latches and gate copies")
    parser.add_argument("--drop-output", action="append", default=[], help="output port left out of both netlists")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600", help="seconds")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs beside the job, so the inputs go one folder down.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for old in ("job.yaml", "report.json", "eqcheck.log", "verdict.txt"):
        if os.path.exists(os.path.join(work, old)):
            os.remove(os.path.join(work, old))
    for source, name in ((args.golden, "golden.v"), (args.candidate, "candidate.v")):
        with open(source) as handle:
            text = handle.read()
        for port in args.drop_output:
            text = drop_output(text, args.top, port)
        with open(os.path.join(inputs, name), "w") as handle:
            handle.write(text)

    # Both netlists keep every register under its own name, so they are compared register by register
    # from the first cycle, without a reset. A layout's netlist adds lockup latches and copies of clock gates,
    # which have no partner, and is compared with registers paired by behaviour instead. A clock gate is read
    # as the enable of the flops behind it, since a change may move a register from one gate to another.
    lines = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: settled" if args.free_registers else "registers: paired",
        "clock_gates: as_enables",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        held = ", ".join(f"{name}: {level}" for name, level in (item.split("=", 1) for item in args.constant))
        lines.append(f"constants: {{{held}}}")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist_equiv_job: {os.path.join(work, 'job.yaml')}", file=sys.stderr)


if __name__ == "__main__":
    main()
