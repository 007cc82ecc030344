#!/usr/bin/env python3
"""Proves surviving mutants of one unit equal to the RTL, or shows that they differ, with eqcheck."""

import argparse
import os
import shutil
import subprocess
import sys

CELLS = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

SRAM_512 = "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# Units that hold a macro or have no reset: the macros' Liberty and the reset input (None for none)
UNITS = {
    "fex_sram_512x32": ([SRAM_512], None),
}

# name, unit, file, text in the RTL, text in the mutant, equal to the RTL
MUTANTS = [
    ("histogram_gate_test_enable", "fex_histogram", "rtl/fex_histogram.sv",
     "        .scan_en   (scan_en),", "        .scan_en   (1'b1),", True),
    ("separator_drop_term", "fex_separator", "rtl/fex_separator.sv",
     "| record_valid | (|event_dropped) | ~rst_n;", "| record_valid | ~rst_n;", True),
    ("separator_step_bound", "fex_separator", "rtl/fex_separator.sv",
     "pop | (product1_valid & (step <= 3'd2));", "pop | (product1_valid & (step <= 3'd3));", False),
    # The histogram's gate needs the request term, so this one must differ.
    ("histogram_request_term", "fex_histogram", "rtl/fex_histogram.sv",
     "sep_valid | request | (fifo_count", "sep_valid | (fifo_count", False),
    # A port gate left open changes no read or write, since the macro ignores a deselected edge. The macro
    # is compared at its pins, so the proof sees clk0 on clk instead of the gated clock and must fail.
    # tests/sram_gate covers this mutant in simulation instead.
    ("sram_port0_gate_open", "fex_sram_512x32", "build/hawaiite_fex_lowpower/src/rtl/fex_sram_512x32.sv",
     "        .enable    (cs0),", "        .enable    (1'b1),", False),
    # The hit finder's record-time group loading on every edge, as its inferred gate tied open. Its outputs
    # change while the valids are low, so the proof at the unit's ports must fail. tests/formal/record_time
    # proves that no record or event that leaves the block changes.
    ("hit_finder_record_time_gate_open", "fex_hit_finder", "rtl/fex_hit_finder.sv",
     "        if (step[8]) begin\n            record_time <= time_value;",
     "        if (1'b1) begin\n            record_time <= time_value;", False),
]


def prove(name, unit, path, original, changed, work, libraries, reset, threads):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "src"))

    # mutant copy
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        raise SystemExit(f"mutant_equiv: {name}: the text to change is not found once in {path}")
    mutant = os.path.join(folder, "src", os.path.basename(path))
    with open(mutant, "w") as handle:
        handle.write(text.replace(original, changed))

    # synthesis of the mutant
    netlist = os.path.join(folder, "net.v")
    stages = os.path.join(folder, "stages")
    libraries_given = [word for library in libraries for word in ("--lib", library)]
    with open(os.path.join(folder, "synth.log"), "w") as log:
        subprocess.run(["gatesyn", "--top", unit, *libraries_given, "--threads", threads, "--same-polarity",
                        "--registers", "keep", *(["--reset", reset] if reset else []), "--stages", stages,
                        "-o", netlist, "rtl/fex_clock_gate.sv", mutant],
                       stdout=log, stderr=subprocess.STDOUT, check=True)

    # reference of the RTL and the job, then the proof from reset
    subprocess.run([sys.executable, "tools/equiv_job.py", "--gatesyn", "gatesyn", "--work", folder, "--top", unit,
                    "--netlist", netlist, *libraries_given, "--clock", "clk",
                    *(["--reset", f"{reset}=0"] if reset else []),
                    "--hints", stages, "--threads", threads, "--wall", "1800",
                    "rtl/fex_clock_gate.sv", path], check=True)
    with open(os.path.join(folder, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    with open(os.path.join(folder, "run.log")) as log:
        verdicts = [line.split("Verdict:", 1)[1].strip() for line in log if "Verdict:" in line]
    return status, verdicts[-1] if verdicts else "no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the runs (resolved, since eqcheck refuses links)")
    parser.add_argument("--threads", default="8")
    parser.add_argument("names", nargs="*", help="mutants to run; all by default")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    failed = 0
    for name, unit, path, original, changed, equal in MUTANTS:
        if args.names and name not in args.names:
            continue
        macros, reset = UNITS.get(unit, ([], "rst_n"))
        libraries = [os.path.join(os.environ["PDK_ROOT"], library) for library in [CELLS] + macros]
        status, verdict = prove(name, unit, path, original, changed, work, libraries, reset, args.threads)
        expected = 0 if equal else 1
        result = "as expected" if status == expected else "UNEXPECTED"
        failed += status != expected
        print(f"{name} ({unit}): exit {status}, {result}: {verdict[:100]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
