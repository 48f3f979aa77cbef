#!/usr/bin/env python3
"""Power at full load, with every dynamic link moving one word a cycle, as a
ratio to the workload's power, for the drop limits of the tile and the top."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from power_ratios import GROUPS, ROW, SKIP, SRAM_ACTIVE

VERDICT = "full-load:"
CELL_ROW = re.compile(r"^([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)$")
CELL_HEADER = re.compile(r"^(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+)$")
TOKEN = re.compile(r"\\\S+|\.[A-Za-z_]\w*|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[(){},=]")
SIDES = "nesw"

# Units that move dynamic network words. At the tile: the router, its link
# stages and the unit's clock gate, with the dn ports' buffers. The network
# interface stays out, because it draws more in the workload than in the run
# that loads the links, so its workload figure already covers it. At the top:
# each bank arbiter's request receiver, parser, reply buffer and sender (the
# arbiter's own level also holds the stream engine's bank access, which is
# counted with it) with the buffers from it into its tile, and each relay with
# its port and tile pin buffers.
TILE_DYNAMIC = ["u_dyn_router*", "u_rx_?_dn*", "u_tx_?_dn*", "u_gate_dyn*", "port:?_dn_*"]
TILE_STATIC_STAGES = ["u_rx_?_sn*", "u_tx_?_sn*", "port:?_sn_*"]
TILE_DYNAMIC_STAGES = ["u_rx_?_dn*", "u_tx_?_dn*", "port:?_dn_*"]
ARBITER = re.compile(r"^g_bank\[(\d)\]\.u_arbiter(\.u_request_rx.*|\.u_reply_buffer.*|\.u_reply_tx.*)?$")
ARBITER_PIN = re.compile(r"^u_tile_(\d):n_dn_in_\w+$")
RELAY = re.compile(r"^(?:u_relay_|port:)([we][01])_([sd]n)(?:[._].*)?$")
RELAY_PIN = re.compile(r"^(u_tile_\d):([nesw])_([sd]n)_in_\w+$")

# Each relay sits at one tile's edge (array top, boundary relays)
RELAY_EDGES = {"w0": ("u_tile_0", "w"), "w1": ("u_tile_4", "e"), "e0": ("u_tile_3", "e"), "e1": ("u_tile_7", "w")}
EDGE_RELAYS = {edge: relay for relay, edge in RELAY_EDGES.items()}


def top_part(unit):
    """('arbiter', bank) or ('relay', (relay, network)) for a top unit that
    moves words of a tile link, else None."""
    for pattern in (ARBITER, ARBITER_PIN):
        match = pattern.match(unit)
        if match:
            return "arbiter", match.group(1)
    match = RELAY.match(unit)
    if match:
        return "relay", match.groups()
    match = RELAY_PIN.match(unit)
    if match and match.group(1, 2) in EDGE_RELAYS:
        return "relay", (EDGE_RELAYS[match.group(1, 2)], match.group(3))
    return None


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def wildcard(patterns):
    return re.compile("^(" + "|".join(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                                      for pattern in patterns) + ")$")


def read_lef_pins(paths):
    """Output pins and the macros (CLASS BLOCK) of every LEF cell."""
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        cell = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                cell = words[1]
                outputs.setdefault(cell, set())
            elif words[:1] == ["PIN"] and cell:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:2] == ["CLASS", "BLOCK"] and cell and pin is None:
                blocks.add(cell)
            elif words[:1] == ["DIRECTION"] and cell and pin:
                if words[1] == "OUTPUT":
                    outputs[cell].add(pin)
            elif words[:2] == ["END", cell]:
                cell = pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if not outputs:
        fail(f"no output pins in {' '.join(paths)}")
    return outputs, blocks


def plain(name):
    return name.replace("\\", "")


def read_netlist(path, outputs):
    """Cells as name -> master, and each net's drivers and loads as (cell,
    pin). Ports stand as 'port:NAME' on the nets that they drive or take."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = re.sub(r"//.*", "", open(path).read())
    cells = {}
    drivers = defaultdict(set)
    loads = defaultdict(set)
    aliases = {}

    def root(net):
        while net in aliases:
            net = aliases[net]
        return net

    pending = []
    for number, statement in enumerate(text.split(";")):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("endmodule", "wire", "module", "supply0", "supply1"):
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in [plain(token) for token in tokens[1:] if token not in ",[]"]:
                if re.match(r"^\d", name):
                    continue
                bits = [f"{name}[{bit}]" for bit in range(min(map(int, width.groups())),
                                                          max(map(int, width.groups())) + 1)] if width else [name]
                for bit in bits:
                    (drivers if tokens[0] == "input" else loads)[bit].add(f"port:{name}")
            continue
        if tokens[0] == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{path}: statement {number} not understood: {statement.strip()[:80]}")
            if not re.match(r"^\d", tokens[3]):
                aliases[plain(tokens[3])] = plain(tokens[1])
            continue
        if len(tokens) < 4 or tokens[2] != "(":
            fail(f"{path}: statement {number} not understood: {statement.strip()[:80]}")
        master, name = tokens[0], plain(tokens[1])
        if master not in outputs:
            fail(f"{path}: cell {name} of {master}, which no LEF has")
        pins = []
        index = 3
        while index < len(tokens) - 1:
            if not tokens[index].startswith("."):
                index += 1
                continue
            pin = tokens[index][1:]
            depth = 0
            nets = []
            index += 1
            while index < len(tokens):
                token = tokens[index]
                depth += (token == "(") - (token == ")")
                if depth == 0 and token == ")":
                    break
                if token not in "(){},=" and not re.match(r"^\d", token):
                    nets.append(plain(token))
                index += 1
            pins.append((pin, nets))
        cells[name] = master
        pending.append((name, master, pins))

    for name, master, pins in pending:
        for pin, nets in pins:
            for net in nets:
                (drivers if pin in outputs[master] else loads)[root(net)].add((name, pin))
    for net in list(drivers) + list(loads):
        if net in aliases:
            target = root(net)
            drivers[target] |= drivers.pop(net, set())
            loads[target] |= loads.pop(net, set())
    if not cells:
        fail(f"no cells in {path}")
    return cells, drivers, loads


def assign_units(cells, drivers, loads, blocks):
    """The unit of each cell: its name's hierarchy where it has one, or else
    the unit that most of its loads (then its drivers) belong to, through
    other unnamed cells. A macro's pins and the ports are units of their own."""
    unit = {}
    for name, master in cells.items():
        if master in blocks:
            continue
        if "." in name:
            unit[name] = name.rsplit(".", 1)[0]
    touches = defaultdict(lambda: ([], []))
    for net in set(drivers) | set(loads):
        for driver in drivers.get(net, ()):
            for load in loads.get(net, ()):
                if isinstance(driver, tuple):
                    touches[driver[0]][0].append(load)
                if isinstance(load, tuple):
                    touches[load[0]][1].append(driver)

    def unit_of(end):
        if isinstance(end, str):
            return end
        name, pin = end
        if cells[name] in blocks:
            return f"{name}:{pin}"
        return unit.get(name)

    for side in (0, 1):
        changed = True
        while changed:
            changed = False
            for name in cells:
                if name in unit or cells[name] in blocks:
                    continue
                votes = Counter(found for found in map(unit_of, touches[name][side]) if found)
                if votes:
                    unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
    return unit


def read_cells(path):
    """Each cell's total power in mW from a report_power -instances report."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    power = {}
    for line in open(path):
        line = line.strip()
        if not line or CELL_HEADER.match(line):
            continue
        match = CELL_ROW.match(line)
        if not match:
            fail(f"{path}: line not understood: {line[:80]}")
        power[plain(match.group(5))] = 1000.0 * float(match.group(4))
    if not power:
        fail(f"no cells in {path}")
    return power


def read_signoff(folder, exclude=()):
    """Each instance's power in mW, and the standard-cell total, of one of the
    sign-off command's power runs: power_mw less macro_power_mw of its
    report, and power/instances.tsv. Instances in exclude (macros) are left
    out of the cells."""
    report = os.path.join(folder, "report.json")
    table = os.path.join(folder, "power", "instances.tsv")
    for path in (report, table):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        figures = json.load(open(report))["figures"]
        total = figures["power_mw"] - figures["macro_power_mw"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: no power_mw and macro_power_mw")
    power = {}
    with open(table) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{table}: header not understood: {' '.join(header)}")
        column = header.index("total_w")
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{table}: line not understood: {line.strip()[:80]}")
            name = plain(words[0])
            if name in exclude:
                continue
            try:
                power[name] = 1000.0 * float(words[column])
            except ValueError:
                fail(f"{table}: line not understood: {line.strip()[:80]}")
    if not power:
        fail(f"no cells in {table}")
    return power, total


def read_total(path):
    """Standard-cell power in mW of a report_power summary: the total less macros and pads."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    rows = {}
    for line in open(path):
        line = line.strip()
        if not line or SKIP.match(line):
            continue
        match = ROW.match(line)
        if not match or match.group(1) not in GROUPS:
            fail(f"{path}: line not understood: {line[:80]}")
        rows[match.group(1)] = float(match.group(5))
    if any(group not in rows for group in GROUPS):
        fail(f"{path}: rows missing")
    return 1000.0 * (rows["Total"] - rows["Macro"] - rows["Pad"])


def read_links(path, tiles):
    """Words a cycle on each tile link: (tile, side, network, direction) -> rate."""
    if not os.path.isfile(path):
        fail(f"missing link counts {path}")
    rates = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if (len(words) != 6 or words[0] not in tiles or words[1] not in SIDES or words[2] not in ("sn", "dn")
                or words[3] not in ("in", "out") or not words[4].isdigit()):
            fail(f"{path}: line not understood: {line.strip()}")
        count, cycles = int(words[4]), float(words[5])
        if cycles <= 0 or count > cycles:
            fail(f"{path}: {count} words in {cycles:g} cycles")
        rates[tuple(words[:4])] = count / cycles
    missing = [f"{tile} {side}" for tile in tiles for side in SIDES for network in ("sn", "dn")
               for direction in ("in", "out") if (tile, side, network, direction) not in rates]
    if missing:
        fail(f"{path}: no count for {missing[0]} and {len(missing) - 1} more")
    return rates


def read_sram(path):
    """SRAM power in mW with every bank accessed each cycle, as the drop analysis takes it."""
    if not os.path.isfile(path):
        fail(f"missing SRAM list {path}")
    total = 0.0
    for line in open(path):
        words = line.split()
        if words and (len(words) != 4 or words[1] not in SRAM_ACTIVE):
            fail(f"{path}: line not understood: {line.strip()}")
        if words:
            total += SRAM_ACTIVE[words[1]]
    return total


def fit(points, label):
    """Least-squares slope and intercept of power (mW) against words a cycle."""
    count = len(points)
    mean_words = sum(words for words, _ in points) / count
    mean_power = sum(power for _, power in points) / count
    spread = sum((words - mean_words) ** 2 for words, _ in points)
    if spread <= 0:
        fail(f"{label}: the runs give no spread of words to fit")
    slope = sum((words - mean_words) * (power - mean_power) for words, power in points) / spread
    intercept = mean_power - slope * mean_words
    worst = max(abs(power - intercept - slope * words) for words, power in points)
    if slope <= 0:
        fail(f"{label}: power falls as words rise ({slope:.4f} mW for a word a cycle)")
    return slope, intercept, worst


def level_sum(power, unit, select, key):
    """Power of the selected cells, summed by key."""
    sums = defaultdict(float)
    for name, value in power.items():
        found = unit.get(name)
        if found is None:
            continue
        if select(found):
            sums[key(found)] += value
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="NAME=FOLDER of the workload run, as check-power writes it")
    parser.add_argument("--loaded", required=True, help="NAME=FOLDER of the run that loads the dynamic links")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tiles", required=True, help="comma-separated tile copies")
    parser.add_argument("--signoff-copy", default="u_tile_0", help="the copy whose power the tile's sign-off takes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="cells against the summary, percent")
    parser.add_argument("--tile-share", type=float, required=True,
                        help="the tile's share of the drop at full load, percent")
    parser.add_argument("--top-share", type=float, required=True, help="the top's share, percent")
    parser.add_argument("--basis", choices=("estimate", "simulation"), default="estimate",
                        help="cell power from check-power's reports, or from the sign-off command's power runs")
    parser.add_argument("--signoff-tile", action="append", default=[],
                        help="base=FOLDER and loaded=FOLDER: the tile's power runs (simulation)")
    parser.add_argument("--signoff-top", action="append", default=[],
                        help="base=FOLDER and loaded=FOLDER: the top's power runs (simulation)")
    parser.add_argument("--json", help="file for the full-load figures")
    options = parser.parse_args()

    tiles = options.tiles.split(",")
    if options.signoff_copy not in tiles:
        fail(f"{options.signoff_copy} is not one of the tiles")
    runs = {}
    for label, entry in (("base", options.base), ("loaded", options.loaded)):
        name, _, folder = entry.partition("=")
        if not folder:
            fail(f"--{label} needs NAME=FOLDER")
        runs[label] = (name, folder)

    shares = {"tile": options.tile_share, "top": options.top_share}

    # On the simulation basis the tile's run gives one copy, which stands in
    # every tile site
    simulated = options.basis == "simulation"
    signoff_runs = {}
    if simulated:
        for level, entries in (("tile", options.signoff_tile), ("top", options.signoff_top)):
            for entry in entries:
                label, _, folder = entry.partition("=")
                if label not in runs or not folder:
                    fail(f"--signoff-{level} {entry} needs base=FOLDER or loaded=FOLDER")
                signoff_runs[level, label] = folder
        missing = [f"{level} {label}" for level in ("tile", "top") for label in runs if (level, label) not in signoff_runs]
        if missing:
            fail(f"no sign-off power run for {', '.join(missing)}")
    copies = [options.signoff_copy] if simulated else tiles
    copy_of = {tile: (options.signoff_copy if simulated else tile) for tile in tiles}

    outputs, blocks = read_lef_pins(options.lef)
    tile_unit = assign_units(*read_netlist(options.tile_netlist, outputs), blocks)
    top_cells, *top_graph = read_netlist(options.top_netlist, outputs)
    top_unit = assign_units(top_cells, *top_graph, blocks)
    tile_dynamic = wildcard(TILE_DYNAMIC)
    static_stages = wildcard(TILE_STATIC_STAGES)
    dynamic_stages = wildcard(TILE_DYNAMIC_STAGES)

    # Power and words of each copy and unit, in both runs
    tile_total = {}
    tile_dyn = {}
    tile_words = {}
    stage_power = {}
    top_total = {}
    arbiters = {}
    relays = {}
    sram = {}
    for label, (name, folder) in runs.items():
        rates = read_links(os.path.join(folder, "links.txt"), tiles)
        for tile in copies:
            if simulated:
                power, total = read_signoff(signoff_runs["tile", label])
            else:
                power = read_cells(os.path.join(folder, "reports", f"{tile}.instances.rpt"))
                total = read_total(os.path.join(folder, "reports", f"{tile}.rpt"))
            counted = sum(power.values())
            if abs(counted - total) > options.tolerance / 100.0 * total:
                fail(f"{name} {tile}: cells add up to {counted:.3f} mW against {total:.3f} mW in the summary")
            unnamed = sum(value for cell, value in power.items() if cell not in tile_unit)
            if unnamed > options.tolerance / 100.0 * total:
                fail(f"{name} {tile}: {unnamed:.3f} mW on cells that no unit takes")
            tile_total[label, tile] = total
            tile_dyn[label, tile] = sum(level_sum(power, tile_unit, tile_dynamic.match, lambda unit: 0).values())
            tile_words[label, tile] = sum(rates[tile, side, "dn", direction] for side in SIDES
                                          for direction in ("in", "out"))
            stage_power[label, tile] = [sum(level_sum(power, tile_unit, pattern.match, lambda unit: 0).values())
                                        for pattern in (static_stages, dynamic_stages)]
            stage_power[label, tile] += [sum(rates[tile, side, network, direction] for side in SIDES
                                             for direction in ("in", "out")) for network in ("sn", "dn")]

        if simulated:
            power, total = read_signoff(signoff_runs["top", label],
                                        {cell for cell, master in top_cells.items() if master in blocks})
        else:
            power = read_cells(os.path.join(folder, "reports", "array_top.instances.rpt"))
            total = read_total(os.path.join(folder, "reports", "array_top.rpt"))
        counted = sum(value for cell, value in power.items() if top_cells.get(cell) not in blocks)
        if abs(counted - total) > options.tolerance / 100.0 * total:
            fail(f"{name} array_top: cells add up to {counted:.3f} mW against {total:.3f} mW in the summary")
        unnamed = sum(value for cell, value in power.items()
                      if cell not in top_unit and top_cells.get(cell) not in blocks)
        if unnamed > options.tolerance / 100.0 * total:
            fail(f"{name} array_top: {unnamed:.3f} mW on cells that no unit takes")
        top_total[label] = total
        for (part, key), value in level_sum(power, top_unit, top_part, top_part).items():
            if part == "arbiter":
                tile = f"u_tile_{key}"
                arbiters[label, key] = (rates[tile, "n", "dn", "in"] + rates[tile, "n", "dn", "out"], value)
            else:
                tile, side = RELAY_EDGES[key[0]]
                if tile not in tiles:
                    fail(f"relay {key[0]} at {tile}, which is not one of the tiles")
                relays[label, key] = (rates[tile, side, key[1], "in"] + rates[tile, side, key[1], "out"], value)
        sram[label] = read_sram(os.path.join(folder, "sram.txt"))
    edges = sum(1 for tile, _ in RELAY_EDGES.values() if tile in tiles)
    if len(arbiters) != 2 * len(tiles) or len(relays) != 4 * edges:
        fail(f"{len(arbiters)} arbiter and {len(relays)} relay figures found, not {2 * len(tiles)} and {4 * edges}")

    # Energy of a word from the spread of words over copies and runs
    frequency_ghz = 1.0 / options.period_ns
    full_tile = 2 * len(SIDES)
    tile_slope, tile_intercept, tile_worst = fit([(tile_words[key], tile_dyn[key]) for key in tile_dyn], "tile")
    arbiter_slope, _, arbiter_worst = fit(list(arbiters.values()), "arbiters")
    relay_slope, _, relay_worst = fit(list(relays.values()), "relays")

    print(f"{VERDICT} tile: dynamic network {tile_slope / frequency_ghz:.3f} pJ a link word (in and out ends counted), "
          f"{tile_intercept:.3f} mW at no words, fit within {tile_worst:.3f} mW over {len(tile_dyn)} copies and runs")
    base_stages = [stage_power["base", tile] for tile in copies]
    static_energy = (sum(static - dynamic for static, dynamic, _, _ in base_stages)
                     / sum(static_words - dynamic_words for _, _, static_words, dynamic_words in base_stages))
    print(f"{VERDICT} link stages in {runs['base'][0]}: {static_energy / frequency_ghz:.3f} pJ a link word, "
          f"from the static stages at {base_stages[0][2]:.2f} words a cycle against the idle dynamic ones")
    print(f"{VERDICT} top: arbiters {arbiter_slope / frequency_ghz:.3f} pJ a word (fit within {arbiter_worst:.3f} mW), "
          f"relays {relay_slope / frequency_ghz:.3f} pJ (within {relay_worst:.3f} mW)")

    # Every tile at eight link words a cycle, every arbiter and dynamic relay at two
    base = "base"
    extra = {tile: tile_slope * max(0.0, full_tile - tile_words[base, tile]) for tile in copies}
    for tile in copies:
        print(f"{VERDICT} {tile}: {tile_total[base, tile]:.3f} mW in {runs[base][0]} at {tile_words[base, tile]:.2f} "
              f"link words a cycle, {extra[tile]:.3f} mW more at {full_tile}")
    if simulated:
        print(f"{VERDICT} every one of the {len(tiles)} tile sites takes {options.signoff_copy}'s power and words")
    extra_arbiters = sum(arbiter_slope * max(0.0, 2.0 - words) for (label, _), (words, _) in arbiters.items()
                         if label == base)
    extra_relays = sum(relay_slope * max(0.0, 2.0 - words) for (label, relay), (words, _) in relays.items()
                       if label == base and relay[1] == "dn")
    extra_top = extra_arbiters + extra_relays
    print(f"{VERDICT} top cells: {top_total[base]:.3f} mW in {runs[base][0]}, {extra_top:.3f} mW more "
          f"(arbiters {extra_arbiters:.3f}, relays {extra_relays:.3f})")

    # The tile's sign-off takes one copy's workload power; the top's takes
    # that copy in every tile site, its own cells, and the SRAMs at their
    # every-cycle figures
    signoff_tile = tile_total[base, options.signoff_copy]
    worst_tile = max(copies, key=lambda tile: tile_total[base, tile] + extra[tile])
    worst_power = tile_total[base, worst_tile] + extra[worst_tile]
    tile_ratio = worst_power / signoff_tile
    signoff_top = len(tiles) * signoff_tile + top_total[base] + sram[base]
    full_cells = (sum(tile_total[base, copy_of[tile]] + extra[copy_of[tile]] for tile in tiles)
                  + top_total[base] + extra_top)
    full_top = full_cells + sram[base]
    top_ratio = full_top / signoff_top
    if not all(math.isfinite(value) and value >= 1.0 for value in (tile_ratio, top_ratio)):
        fail(f"ratios {tile_ratio:g} and {top_ratio:g} out of range")
    print(f"{VERDICT} tile R = {tile_ratio:.3f}: {worst_tile} at full load {worst_power:.3f} mW against "
          f"{signoff_tile:.3f} mW of {options.signoff_copy} in {runs[base][0]}")
    print(f"{VERDICT} top R = {top_ratio:.3f}: {full_top:.3f} mW at full load against {signoff_top:.3f} mW "
          f"({len(tiles)} x {signoff_tile:.3f} tile, {top_total[base]:.3f} top cells, {sram[base]:.1f} SRAM)")

    # The drop scales with the current, so each share, divided by R, bounds
    # the drop at the workload's power; taken down to 0.01%
    limits = {level: math.floor(100.0 * shares[level] / ratio) / 100.0
              for level, ratio in (("tile", tile_ratio), ("top", top_ratio))}
    print(f"{VERDICT} standard cells at full load {full_cells:.3f} mW ({options.basis})")
    if options.json:
        with open(options.json, "w") as output:
            json.dump({"basis": options.basis, "tile_ratio": tile_ratio, "top_ratio": top_ratio,
                       "full_cells_mw": full_cells, "full_tile_mw": worst_power, "signoff_tile_mw": signoff_tile,
                       "signoff_top_mw": signoff_top, "full_top_mw": full_top}, output, indent=1)
    print(f"{VERDICT} PASS tile R {tile_ratio:.3f}, drop at the workload's power at most "
          f"{shares['tile']:g} / {tile_ratio:.3f} = {limits['tile']:.2f}%; top R {top_ratio:.3f}, at most "
          f"{shares['top']:g} / {top_ratio:.3f} = {limits['top']:.2f}%")


if __name__ == "__main__":
    main()
