#!/usr/bin/env python3
"""Power and static drop tables of both levels for doc/power.rst, from the
reports of check-power and check-full-load and the sign-off command's power
and drop runs."""

import argparse
import json
import os
import re
import sys

from power_ratios import NUMBER, SKIP, signoff_cells, sram_power

VERDICT = "power-tables:"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
GROUP_ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[0-9.]+%$")
CELL_ROW = re.compile(r"^([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$")
CELL_HEADER = re.compile(r"^(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+)$")
DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
BASES = ["estimate", "simulation"]
# Tile sites that run in each bench run; the others are idle
RUNNING = {"workload": 8, "dyn_load": 8, "idle": 0, "two_tiles": 2}
SITES = 8

RUNS = ["workload", "idle", "two_tiles"]
DROP_LABELS = {
    "tile": {"workload": "Workload", "idle": "Idle", "two_tiles": "Running, beside one more (two_tiles)"},
    "array_top": {"workload": "Workload", "idle": "Idle", "two_tiles": "Two tiles running, six idle"},
}
UNIT_LABELS = {"workload": "Full load", "idle": "Idle", "two_tiles": "Two tiles"}
SIGNOFF_COPY = "u_tile_0"
TILES = [f"u_tile_{index}" for index in range(8)]
LEVEL_TITLES = {"tile": "Tile", "array_top": "Array top with its eight tiles"}

# Units by the first names of their cells' hierarchy. Cells outside every
# unit (the clock tree, unit clock gates, port buffers, hold cells) form a
# row of their own. The SRAM macros stand at the specification's figures.
TILE_UNITS = [
    ("Core", [r"u_core\."]),
    ("FPU", [r"u_fpu\."]),
    ("Static router", [r"u_sw_router\."]),
    ("Static link stages", [r"u_[rt]x_[nesw]_sn\."]),
    ("Dynamic router", [r"u_dyn_router\."]),
    ("Dynamic link stages", [r"u_[rt]x_[nesw]_dn\."]),
    ("Instruction store", [r"u_istore\."]),
    ("Routing store", [r"u_rstore\."]),
    ("Network interface", [r"u_net_if\."]),
]
TOP_UNITS = [
    ("Bank wrappers and arbiters", [r"g_bank\[\d\]\.", r"g_side\[\d\]\.u_code_bank\."]),
    ("Refill engines", [r"g_side\[\d\]\.u_refill\."]),
    ("Memory BIST", [r"u_mbist\."]),
    ("Register port", [r"u_reg_port\."]),
    ("Boundary relays", [r"u_relay_[we][01]_[sd]n\."]),
]
OTHER_UNIT = "Clock tree, buffers and glue"
MACRO = re.compile(r"(^u_tile_\d$|\.u_ram$)")


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def groups(path):
    """Dynamic power of each group and the leakage of all, in mW, less macros and pads."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    rows = {}
    for line in open(path):
        line = line.strip()
        if not line or SKIP.match(line):
            continue
        match = GROUP_ROW.match(line)
        if not match:
            fail(f"{path}: line not understood: {line}")
        rows[match.group(1)] = [1000.0 * float(value) for value in match.group(2, 3, 4, 5)]
    if any(group not in rows for group in GROUPS + ["Total"]):
        fail(f"{path}: rows missing")
    power = {group.lower(): rows[group][0] + rows[group][1] for group in ("Clock", "Sequential", "Combinational")}
    power["leakage"] = sum(rows[group][2] for group in ("Clock", "Sequential", "Combinational"))
    power["cells"] = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    if abs(sum(power[key] for key in ("clock", "sequential", "combinational", "leakage")) - power["cells"]) > 1e-3:
        fail(f"{path}: groups do not add up to the total")
    return power


def add(into, power):
    for key, value in power.items():
        into[key] = into.get(key, 0.0) + value


def units(path, table):
    """Power of each unit in mW from a report_power -instances report."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    patterns = [(name, re.compile("^(" + "|".join(expressions) + ")")) for name, expressions in table]
    sums = {name: 0.0 for name, _ in table}
    sums[OTHER_UNIT] = 0.0
    for line in open(path):
        line = line.strip()
        if not line or CELL_HEADER.match(line):
            continue
        match = CELL_ROW.match(line)
        if not match:
            fail(f"{path}: line not understood: {line[:80]}")
        name = match.group(5).replace("\\", "")
        if MACRO.search(name):
            continue
        unit = next((unit for unit, pattern in patterns if pattern.match(name)), OTHER_UNIT)
        sums[unit] += 1000.0 * float(match.group(4))
    return sums


def level_power(folder, level):
    """Groups, SRAMs and units of one level in one run folder of check-power."""
    reports = os.path.join(folder, "reports")
    power = {}
    if level == "tile":
        add(power, groups(os.path.join(reports, f"{SIGNOFF_COPY}.rpt")))
        power["sram"] = 0.0
        return power, units(os.path.join(reports, f"{SIGNOFF_COPY}.instances.rpt"), TILE_UNITS)
    for copy in TILES + ["array_top"]:
        add(power, groups(os.path.join(reports, f"{copy}.rpt")))
    power["sram"] = sram_power(os.path.join(folder, "sram.txt"))[0]
    own = units(os.path.join(reports, "array_top.instances.rpt"), TOP_UNITS)
    own["Eight tiles"] = sum(groups(os.path.join(reports, f"{copy}.rpt"))["cells"] for copy in TILES)
    return power, own


def full_load(path):
    """R of both levels and the standard cells at full load, from
    check-full-load's figures on one basis at one corner."""
    if not os.path.isfile(path):
        fail(f"missing full-load figures {path}")
    try:
        figures = json.load(open(path))
        return {"tile": float(figures["tile_ratio"]), "array_top": float(figures["top_ratio"]),
                "cells": float(figures["full_cells_mw"]), "tile_cells": float(figures["full_tile_mw"])}
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no tile_ratio, top_ratio and full_cells_mw")


def full_tile(figures, corner):
    """One tile at full load on the simulation basis: its workload power times
    the tile's R, which check-full-load records as full_tile_mw."""
    return figures["simulation", corner]["tile_cells"]



def drops(folder):
    """Power and each net's drop of one sign-off run, or None where it was not run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        print(f"{VERDICT} no run in {folder}", file=sys.stderr)
        return None
    report = json.load(open(path))
    checks = report.get("checks", {})
    if checks.get("power", {}).get("status") != "pass" or "ir" not in checks:
        fail(f"{path}: no passed power check with an ir check")
    found = {"power": checks["power"]["figures"]["power_mw"]["value"]}
    for item in checks["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            fail(f"{path}: drop not understood: {item['text']}")
        found[item["name"][5:]] = (float(match.group(1)), float(match.group(2)), match.group(3),
                                   float(match.group(4)), float(match.group(5)))
    if "VDD" not in found or "VSS" not in found:
        fail(f"{path}: no drop for VDD and VSS")
    return found


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="check-power's folder, with STAGE_CORNER/RUN")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--drop", action="append", default=[],
                        help="LEVEL:CORNER:RUN=FOLDER of a sign-off power and drop run")
    parser.add_argument("--generator", required=True, help="the command, for the file's first line")
    parser.add_argument("--out", required=True, help="power tables")
    parser.add_argument("--drop-out", required=True, help="drop tables")
    options = parser.parse_args()

    power = {}
    unit_power = {}
    full_figures = {}
    ratio = {}
    for corner in options.corner:
        for basis in BASES:
            full_figures[basis, corner] = full_load(os.path.join(options.checks, f"full_load_{options.stage}_{basis}_{corner}.json"))
        # The larger R of the two bases stands
        ratio[corner] = {level: max((full_figures[basis, corner][level], basis) for basis in BASES) for level in LEVEL_TITLES}
        for run in RUNS + ["dyn_load"]:
            folder = os.path.join(options.checks, f"{options.stage}_{corner}", run)
            for level in LEVEL_TITLES:
                power[level, corner, run], unit_power[level, corner, run] = level_power(folder, level)

    lines = [f".. Generated by {options.generator}; do not edit.", ""]

    # Power of each level: full load is the higher of workload and dyn_load,
    # as the targets take it
    for level, title in LEVEL_TITLES.items():
        rows = []
        for corner in options.corner:
            # Full load is check-full-load's on this basis: the workload
            # with every dynamic link busy, and the SRAMs as in the workload
            if level == "array_top":
                full_cells = full_figures["estimate", corner]["cells"]
            else:
                full_cells = full_figures["estimate", corner]["tile_cells"]
            full_all = full_cells + power[level, corner, "workload"]["sram"]
            for run in RUNS:
                label = DROP_LABELS[level][run]
                figures = power[level, corner, run]
                cells = figures["cells"]
                share_cells = 100.0 * cells / full_cells
                share_all = 100.0 * (cells + figures["sram"]) / full_all
                rows.append([label, corner] + [f"{figures[key]:.2f}" for key in
                                               ("clock", "sequential", "combinational", "leakage", "sram")]
                            + [f"{cells + figures['sram']:.2f}", f"{share_cells:.1f}%", f"{share_all:.1f}%"])
        lines += table(f"{title}: power (mW), estimate",
                       ["Run", "Corner", "Clock", "Sequential", "Combinational", "Leakage", "SRAM", "Total",
                        "Cells / full load", "Cells and SRAM / full load"], rows)

    # Units
    for level, listing in (("tile", TILE_UNITS), ("array_top", TOP_UNITS)):
        names = [name for name, _ in listing] + [OTHER_UNIT]
        if level == "array_top":
            names.append("Eight tiles")
        header = ["Unit"] + [f"{UNIT_LABELS[run]}, {corner}" for corner in options.corner for run in RUNS]
        rows = [[name] + [f"{unit_power[level, corner, run][name]:.3f}" for corner in options.corner
                          for run in RUNS] for name in names]
        if level == "array_top":
            rows.append(["SRAMs, at the specification's figures"] + [f"{power[level, corner, run]['sram']:.3f}"
                                                                    for corner in options.corner for run in RUNS])
        title = "Tile units (mW), u_tile_0" if level == "tile" else "Array top groups (mW)"
        lines += table(f"{title}, estimate", header, rows)

    # The same runs on the simulation basis: the sign-off command's power runs
    # of each level (make drop-runs), each tile site at the tile's run of the
    # same bench run where that site's tile runs and at its idle run where it
    # doesn't, the SRAMs as above. Full load is check-full-load's on this basis.
    signoff = {}
    for entry in options.drop:
        key, _, folder = entry.partition("=")
        parts = tuple(key.split(":"))
        if len(parts) == 3:
            signoff[parts] = folder
    for level, title in LEVEL_TITLES.items():
        rows = []
        for corner in options.corner:
            full_cells = full_figures["simulation", corner]["cells"]
            full_all = full_cells + power[level, corner, "workload"]["sram"]
            for run in RUNS:
                needed = [("tile", corner, run), ("tile", corner, "idle")]
                if level == "array_top":
                    needed.append(("array_top", corner, run))
                missing = [key for key in needed if key not in signoff
                           or not os.path.isfile(os.path.join(signoff[key], "report.json"))]
                if missing:
                    rows.append([DROP_LABELS[level][run], corner] + ["not run"] * 6)
                    continue
                tile = signoff_cells(signoff["tile", corner, run])
                if level == "tile":
                    sites, top = tile, 0.0
                    sram = 0.0
                else:
                    idle_tile = signoff_cells(signoff["tile", corner, "idle"])
                    sites = RUNNING[run] * tile + (SITES - RUNNING[run]) * idle_tile
                    top = signoff_cells(signoff["array_top", corner, run])
                    sram = power[level, corner, run]["sram"]
                cells = sites + top
                full_level = full_cells if level == "array_top" else full_tile(full_figures, corner)
                share_all = 100.0 * (cells + sram) / (full_all if level == "array_top" else full_level)
                rows.append([DROP_LABELS[level][run], corner, f"{sites:.2f}", f"{top:.2f}", f"{sram:.2f}",
                             f"{cells + sram:.2f}", f"{100.0 * cells / full_level:.1f}%", f"{share_all:.1f}%"])
        lines += table(f"{title}: power (mW), simulation",
                       ["Run", "Corner", "Tile sites", "Top cells", "SRAM", "Total", "Cells / full load",
                        "Cells and SRAM / full load"], rows)

    with open(options.out, "w") as text:
        text.write("\n".join(lines))
    lines = [f".. Generated by {options.generator}; do not edit.", ""]

    # Static drop of each net from the sign-off runs, and at full load by R
    runs = {}
    for entry in options.drop:
        key, _, folder = entry.partition("=")
        parts = key.split(":")
        if len(parts) != 3 or parts[0] not in LEVEL_TITLES or not folder:
            fail(f"--drop {entry} needs LEVEL:CORNER:RUN=FOLDER")
        runs[tuple(parts)] = (folder, drops(folder))
    for level, title in LEVEL_TITLES.items():
        rows = []
        for corner in options.corner:
            for run in RUNS:
                label = DROP_LABELS[level][run]
                if (level, corner, run) not in runs:
                    continue
                folder, found = runs[level, corner, run]
                name = f"``{os.path.basename(folder.rstrip('/'))}``"
                if found is None:
                    rows.append([label, corner, name, "not run", "not run", "", "not run", ""])
                    continue
                cells = [label, corner, name, f"{found['power']:.2f}"]
                for net in ("VDD", "VSS"):
                    percent, millivolts, where, x, y = found[net]
                    cells += [f"{percent:.3f}% ({millivolts:.2f} mV)", f"``{where}`` ({x:g}, {y:g})"]
                rows.append(cells)
                if run == "workload":
                    scale, basis = ratio[corner][level]
                    rows.append([f"Full load (workload x R, R = {scale:.3f} on the {basis} basis)", corner, name,
                                 f"{scale * found['power']:.2f}"]
                                + [cell for net in ("VDD", "VSS") for cell in
                                   (f"{scale * found[net][0]:.3f}% ({scale * found[net][1]:.2f} mV)", "as above")])
        if rows:
            lines += table(f"{title}: static drop", ["Run", "Corner", "Sign-off run", "Power (mW)", "VDD drop",
                                                     "VDD worst", "VSS rise", "VSS worst"], rows)

    with open(options.drop_out, "w") as text:
        text.write("\n".join(lines))
    print(f"{VERDICT} PASS {options.out} and {options.drop_out}")


if __name__ == "__main__":
    main()
