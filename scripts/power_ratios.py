#!/usr/bin/env python3
"""Idle and two-tile power against full load on two bases: the estimate from
the bench's RTL activity, and the sign-off command's simulation of the final
netlists. The SRAMs come from their accesses in each run's window."""

import argparse
import json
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


def signoff_cells(folder):
    """Standard-cell power in mW of one of the sign-off command's power runs:
    power_mw less macro_power_mw of its report."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"missing {report}")
    try:
        figures = json.load(open(report))["figures"]
        return figures["power_mw"] - figures["macro_power_mw"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: no power_mw and macro_power_mw")


def full_load(path):
    """Standard cells at full load, in mW, from check-full-load's figures."""
    if not os.path.isfile(path):
        fail(f"missing full-load figures {path}")
    try:
        return float(json.load(open(path))["full_cells_mw"])
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no full_cells_mw")


def estimate(name, root, options):
    """Cells and SRAM of each run of one corner on the estimate: every copy's
    report added up."""
    runs = {}
    for run in options.runs.split(","):
        folder = os.path.join(root, run)
        cells = sum(cell_power(os.path.join(folder, "reports", f"{copy}.rpt")) for copy in options.copies.split(","))
        sram, banks = sram_power(os.path.join(folder, "sram.txt"))
        if banks != options.banks:
            fail(f"{folder}: {banks} SRAM banks, not {options.banks}")
        runs[run] = (cells, sram)
    return runs


def simulation(name, estimated, options):
    """Cells of each run of one corner on the simulation basis: the top's own
    cells from its run, and each tile site from the tile's run of the same
    bench run where that site's tile runs, else from the tile's idle run. The
    SRAMs are those of the estimate, from the same windows."""
    tile_runs = dict(entry.partition("=")[::2] for entry in options.signoff_tile if entry.startswith(f"{name}:"))
    top_runs = dict(entry.partition("=")[::2] for entry in options.signoff_top if entry.startswith(f"{name}:"))
    runs = {}
    for run in options.runs.split(","):
        key = f"{name}:{run}"
        if key not in tile_runs or key not in top_runs:
            fail(f"no sign-off power run of the tile and the top for {run} at {name}")
        running = options.running.get(run, options.sites)
        idle_tile = 0.0
        if running < options.sites:
            if f"{name}:{options.idle}" not in tile_runs:
                fail(f"no sign-off power run of the tile for {options.idle} at {name}")
            idle_tile = signoff_cells(tile_runs[f"{name}:{options.idle}"])
        tile = signoff_cells(tile_runs[key])
        top = signoff_cells(top_runs[key])
        cells = running * tile + (options.sites - running) * idle_tile + top
        runs[run] = (cells, estimated[run][1])
        print(f"{VERDICT} {name} {run}: simulation {running} x {tile:.3f} mW running tile, "
              f"{options.sites - running} x {idle_tile:.3f} mW idle tile, {top:.3f} mW top cells")
    return runs


def shares(name, basis, runs, full_cells, options):
    """Idle and partial shares of full load, in percent, for one corner and basis."""
    for run, (cells, sram) in runs.items():
        print(f"{VERDICT} {name} {basis} {run}: cells {cells:.3f} mW, SRAM {sram:.3f} mW, together {cells + sram:.3f} mW")
    needed = [options.full, options.idle, options.partial]
    missing = [run for run in needed if run not in runs]
    if missing:
        fail(f"no run {', '.join(missing)} at {name}")
    full_sram = runs[options.full][1]
    idle_share = 100.0 * runs[options.idle][0] / full_cells
    partial_share = 100.0 * sum(runs[options.partial]) / (full_cells + full_sram)
    print(f"{VERDICT} {name} {basis}: full load {full_cells:.3f} mW cells and {full_sram:.3f} mW SRAM; "
          f"idle cells {idle_share:.1f}%, {options.partial} cells and SRAM {partial_share:.1f}%")
    return idle_share, partial_share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=FOLDER, with RUN/reports/COPY.rpt and RUN/sram.txt for each run (estimate)")
    parser.add_argument("--full-load", action="append", required=True,
                        help="BASIS:CORNER=FILE of check-full-load's figures, for each basis and corner")
    parser.add_argument("--signoff-tile", action="append", default=[],
                        help="CORNER:RUN=FOLDER of the tile's sign-off power run (simulation)")
    parser.add_argument("--signoff-top", action="append", default=[],
                        help="CORNER:RUN=FOLDER of the top's sign-off power run (simulation)")
    parser.add_argument("--runs", default="workload,dyn_load,idle,two_tiles")
    parser.add_argument("--copies", required=True, help="comma-separated copies whose reports add up")
    parser.add_argument("--banks", type=int, default=10)
    parser.add_argument("--sites", type=int, default=8, help="tile sites")
    parser.add_argument("--running", action="append", default=[],
                        help="RUN=N tile sites running in that run; the others are idle (default: all)")
    parser.add_argument("--full", default="workload", help="the run that full load builds on")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--partial", default="two_tiles")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--partial-limit", type=float, default=35.0)
    parser.add_argument("--basis", default="", help="what the estimate rests on, for the verdict line")
    options = parser.parse_args()
    options.running = {entry.partition("=")[0]: int(entry.partition("=")[2]) for entry in options.running}
    options.running[options.idle] = 0

    full = {}
    for entry in options.full_load:
        key, _, path = entry.partition("=")
        if key.count(":") != 1 or not path:
            fail(f"--full-load {entry} needs BASIS:CORNER=FILE")
        full[key] = full_load(path)

    # Each ratio on both bases at each corner; the larger of each pair at the
    # worse corner is the one judged
    found = {}
    for entry in options.corner:
        name, _, root = entry.partition("=")
        if not root:
            fail(f"--corner {entry} needs NAME=FOLDER")
        estimated = estimate(name, root, options)
        for basis, runs in (("estimate", estimated), ("simulation", simulation(name, estimated, options))):
            if f"{basis}:{name}" not in full:
                fail(f"no full-load figures for {basis} at {name}")
            found[basis, name] = shares(name, basis, runs, full[f"{basis}:{name}"], options)

    for basis in ("estimate", "simulation"):
        for name in [entry.partition("=")[0] for entry in options.corner]:
            idle_share, partial_share = found[basis, name]
            print(f"{VERDICT} {basis} at {name}: idle {idle_share:.1f}%, {options.partial} {partial_share:.1f}%")
    idle_key = max(found, key=lambda key: found[key][0])
    partial_key = max(found, key=lambda key: found[key][1])
    idle_share = found[idle_key][0]
    partial_share = found[partial_key][1]

    summary = (f"idle cells {idle_share:.1f}% of full load ({idle_key[0]} at {idle_key[1]}, limit {options.idle_limit:g}%), "
               f"{options.partial} cells and SRAM {partial_share:.1f}% ({partial_key[0]} at {partial_key[1]}, "
               f"limit {options.partial_limit:g}%)")
    if options.basis:
        summary += f"; estimate: {options.basis}"
    if idle_share > options.idle_limit or partial_share > options.partial_limit:
        fail(summary)
    print(f"{VERDICT} PASS {summary}")


if __name__ == "__main__":
    main()
