#!/usr/bin/env python3
"""Idle and two-tile power against full load, from the power reports of the
bench's runs and the SRAM accesses in their windows."""

import argparse
import os
import re
import sys

VERDICT = "power-ratios:"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"([-+0-9.eE]+)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[0-9.]+%$")
SKIP = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+|"
                  r"([0-9.]+%\s*)+)$")

# SRAM power from the specification (mW): accessed every cycle, and deselected
SRAM_ACTIVE = {"data": 4.0, "code": 7.0}
SRAM_IDLE = 0.2


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def cell_power(path):
    """Standard-cell power of one report in mW: the total less macros and pads."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    rows = {}
    for line in open(path):
        line = line.strip()
        if not line or SKIP.match(line):
            continue
        match = ROW.match(line)
        if not match or match.group(1) not in GROUPS:
            fail(f"{path}: line not understood: {line}")
        rows[match.group(1)] = float(match.group(5))
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    return 1000.0 * (rows["Total"] - rows["Macro"] - rows["Pad"])


def sram_power(path):
    """SRAM power in mW from each bank's accesses in the window."""
    if not os.path.isfile(path):
        fail(f"missing SRAM accesses {path}")
    total = 0.0
    banks = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[1] not in SRAM_ACTIVE:
            fail(f"{path}: line not understood: {line.strip()}")
        accesses, cycles = int(words[2]), float(words[3])
        if cycles <= 0 or accesses > cycles:
            fail(f"{path}: {accesses} accesses in {cycles:g} cycles")
        share = accesses / cycles
        total += share * SRAM_ACTIVE[words[1]] + (1.0 - share) * SRAM_IDLE
        banks += 1
    return total, banks


def shares(name, root, options):
    """Idle and partial shares of full load, in percent, for one corner's runs."""
    runs = {}
    for run in options.runs.split(","):
        folder = os.path.join(root, run)
        cells = sum(cell_power(os.path.join(folder, "reports", f"{copy}.rpt")) for copy in options.copies.split(","))
        sram, banks = sram_power(os.path.join(folder, "sram.txt"))
        if banks != options.banks:
            fail(f"{folder}: {banks} SRAM banks, not {options.banks}")
        runs[run] = (cells, sram)
        print(f"{VERDICT} {name} {run}: cells {cells:.3f} mW, SRAM {sram:.3f} mW, together {cells + sram:.3f} mW")

    needed = options.full.split(",") + [options.idle, options.partial]
    missing = [run for run in needed if run not in runs]
    if missing:
        fail(f"no run {', '.join(missing)} at {name}")
    full = max(options.full.split(","), key=lambda run: sum(runs[run]))
    full_cells, full_sram = runs[full]
    idle_share = 100.0 * runs[options.idle][0] / full_cells
    partial_share = 100.0 * sum(runs[options.partial]) / (full_cells + full_sram)
    print(f"{VERDICT} {name}: idle cells {idle_share:.1f}%, {options.partial} cells and SRAM {partial_share:.1f}% "
          f"of full load from {full}")
    return idle_share, partial_share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=FOLDER, with RUN/reports/COPY.rpt and RUN/sram.txt for each run")
    parser.add_argument("--runs", default="workload,dyn_load,idle,two_tiles")
    parser.add_argument("--copies", required=True, help="comma-separated copies whose reports add up")
    parser.add_argument("--banks", type=int, default=10)
    parser.add_argument("--full", default="workload,dyn_load", help="runs of which the higher power is full load")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--partial", default="two_tiles")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=35.0)
    parser.add_argument("--basis", default="", help="what the estimate rests on, for the verdict line")
    options = parser.parse_args()

    # The verdict takes the higher share of the corners for each ratio
    found = {}
    for entry in options.corner:
        name, _, root = entry.partition("=")
        if not root:
            fail(f"--corner {entry} needs NAME=FOLDER")
        found[name] = shares(name, root, options)
    idle_corner = max(found, key=lambda name: found[name][0])
    partial_corner = max(found, key=lambda name: found[name][1])
    idle_share = found[idle_corner][0]
    partial_share = found[partial_corner][1]

    summary = (f"idle cells {idle_share:.1f}% of full load at {idle_corner} (limit {options.idle_limit:g}%), "
               f"{options.partial} cells and SRAM {partial_share:.1f}% at {partial_corner} "
               f"(limit {options.partial_limit:g}%)")
    if options.basis:
        summary += f"; estimate: {options.basis}"
    if idle_share > options.idle_limit or partial_share > options.partial_limit:
        fail(summary)
    print(f"{VERDICT} PASS {summary}")


if __name__ == "__main__":
    main()
