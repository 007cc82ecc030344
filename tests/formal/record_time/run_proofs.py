#!/usr/bin/env python3
"""Run the record-time proofs, or their negative cases, and check each verdict."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(FOLDER)))

# sby file, task, expected status, assertions allowed to fail
PROOFS = {
    "positive": [
        ("hit_finder", "open", "PASS", ()),
        ("consumers", "histogram", "PASS", ()),
        ("consumers", "merge", "PASS", ()),
        ("consumers", "separator", "PASS", ()),
    ],
    "negative": [
        ("hit_finder", "early", "FAIL", ("record_kept", "event_kept")),
        ("hit_finder", "unqualified", "FAIL", ("record_unqualified",)),
        ("consumers", "histogram_unmasked", "FAIL", ("step_miter",)),
        ("consumers", "merge_unmasked", "FAIL", ("step_miter",)),
        ("consumers", "separator_unmasked", "FAIL", ("step_miter",)),
    ],
}

# What a pass covers
DEPTH = {
    "hit_finder": ", unbounded from reset (k-induction, base case 40 cycles)",
    "consumers": ", one step from any state shared by both copies, so every cycle by induction",
}

# sby stops an engine after 300 s. This limit catches a run that hangs outside the engine.
WALL_SECONDS = 420


def run(job, task, work):
    folder = os.path.join(work, f"{job}_{task}")
    command = ["sby", "-f", "-j", "1", "-d", folder, os.path.join(FOLDER, f"{job}.sby"), task]
    start = time.monotonic()
    try:
        with open(os.path.join(ROOT, folder + ".log"), "w") as log:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=WALL_SECONDS)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", [], time.monotonic() - start
    seconds = time.monotonic() - start

    status_file = os.path.join(ROOT, folder, "status")
    status = "ERROR"
    if os.path.exists(status_file):
        with open(status_file) as handle:
            words = handle.read().split()
        status = words[0] if words else "ERROR"

    failed = []
    logfile = os.path.join(ROOT, folder, "logfile.txt")
    if os.path.exists(logfile):
        with open(logfile) as handle:
            failed = re.findall(r"failed assertion (\S+) at .*?(?:step (\d+))?$", handle.read(), re.M)
    return status, failed, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the runs, relative to the checkout")
    parser.add_argument("set", choices=sorted(PROOFS))
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-abc") if shutil.which(tool) is None]
    if missing:
        print(f"record-time proofs cannot run: {', '.join(missing)} not found")
        return 1
    os.makedirs(os.path.join(ROOT, args.work), exist_ok=True)

    unexpected = 0
    for job, task, expected, assertions in PROOFS[args.set]:
        status, failed, seconds = run(job, task, args.work)
        good = status == expected
        detail = ""
        if status == "PASS":
            detail = DEPTH[job]
        elif failed:
            name, step = failed[0]
            detail = f" on {name}" + (f" at step {step}" if step else "")

        # A failure counts only with a trace on one of the assertions it is meant to break
        if expected == "FAIL":
            good = good and any(assertion in name for name, _ in failed for assertion in assertions)
        unexpected += not good
        verdict = "as expected" if good else f"UNEXPECTED, expected {expected}"
        print(f"{job} {task}: {status}{detail} in {seconds:.0f} s, {verdict}")

    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
