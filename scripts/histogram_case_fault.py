#!/usr/bin/env python3
"""Copy the histogram case with one fault in its files, for the bench runs that must fail on it."""

import argparse
import os
import shutil
import sys

ADDRESS_HIST_CFG = 0x0004
HIST_BINS = 512
# A count this far off is past the bound on what the write to the last bin replaced, which allows
# about 26 records of the train.
COUNT_ERROR = 32


class CaseFiles:
    """The word lines of the case's hex files, edited in place so every other line stays as written."""

    def __init__(self, folder):
        self.folder = folder

    def lines(self, name):
        with open(os.path.join(self.folder, name)) as handle:
            return handle.readlines()

    def words(self, name):
        return [int(line.split()[0].replace("_", ""), 16) for line in self.lines(name)
                if line.strip() and not line.startswith("/")]

    def rewrite(self, name, changes):
        """Replace word i with changes[i], or drop its line where that is None."""
        lines = []
        index = 0
        for line in self.lines(name):
            if line.strip() and not line.startswith("/"):
                if index in changes:
                    value = changes[index]
                    if value is not None:
                        lines.append(f"{value:0{len(line.strip())}x}\n")
                    index += 1
                    continue
                index += 1
            lines.append(line)
        with open(os.path.join(self.folder, name), "w") as handle:
            handle.writelines(lines)

    def settings(self):
        meta = self.words("meta.hex")
        bins = meta[15] or HIST_BINS
        shift = 6
        for word in self.words("config.hex"):
            if word >> 32 == ADDRESS_HIST_CFG:
                shift = word & 0xF
        return meta, bins, shift

    def last_bin_entries(self):
        """Position in hist.hex of every channel's last bin."""
        _, bins, _ = self.settings()
        entries = {}
        for index, word in enumerate(self.words("hist.hex")):
            if (word >> 32) & 0x1FF == bins - 1:
                entries[word >> 62] = index
        return entries


def clamp_missing(case):
    os.remove(os.path.join(case.folder, "clamp.hex"))


def clamp_past_end(case):
    # the last record line on the line after the case's last
    case.rewrite("clamp.hex", {1: case.words("meta.hex")[0]})


def train_short(case):
    # a train half as long, shorter than the accesses at the last bin take
    first, last = case.words("clamp.hex")
    case.rewrite("clamp.hex", {1: (first + last) // 2})


def train_early(case):
    # one train length earlier, into the long revolutions where the last bin takes no records
    first, last = case.words("clamp.hex")
    case.rewrite("clamp.hex", {0: 2 * first - last, 1: first})


def train_at_end(case):
    lines = case.words("meta.hex")[0]
    case.rewrite("clamp.hex", {0: lines - 2, 1: lines - 1})


def last_bin_count(case, error):
    index = case.last_bin_entries()[0]
    word = case.words("hist.hex")[index]
    case.rewrite("hist.hex", {index: word + error})


def last_bin_low(case):
    last_bin_count(case, -COUNT_ERROR)


def last_bin_high(case):
    last_bin_count(case, COUNT_ERROR)


def unclamped(case):
    # the last bin counts only the records at x = bins - 1, as if those past it were dropped
    _, bins, shift = case.settings()
    counts = [0] * 4
    for record in case.words("expect.hex"):
        if (record & 0x7FFFFF) >> shift == bins - 1:
            counts[record >> 62] += 1
    words = case.words("hist.hex")
    changes = {}
    for channel, index in case.last_bin_entries().items():
        changes[index] = words[index] & ~0xFFFFFFFF | counts[channel]
    case.rewrite("hist.hex", changes)


def last_bin_unlisted(case):
    meta, _, _ = case.settings()
    case.rewrite("hist.hex", {case.last_bin_entries()[3]: None})
    case.rewrite("meta.hex", {11: meta[11] - 1})


FAULTS = {
    "case_clamp_missing": clamp_missing,
    "case_clamp_past_end": clamp_past_end,
    "case_train_short": train_short,
    "case_train_early": train_early,
    "case_train_at_end": train_at_end,
    "case_last_bin_low": last_bin_low,
    "case_last_bin_high": last_bin_high,
    "case_unclamped": unclamped,
    "case_last_bin_unlisted": last_bin_unlisted,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("cases", help="the case set to copy from")
    parser.add_argument("out", help="case set to write, holding the histogram case only")
    args = parser.parse_args()

    folder = os.path.join(args.out, "histogram")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(args.cases, "histogram"), folder)
    case = CaseFiles(folder)
    if len(case.last_bin_entries()) != 4 or len(case.words("clamp.hex")) != 2:
        sys.exit(f"{folder}: no listed last bin in every channel or no train, so the fault {args.fault} cannot be made")
    FAULTS[args.fault](case)


if __name__ == "__main__":
    main()
