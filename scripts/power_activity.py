#!/usr/bin/env python3
"""Register and port activity of each tile copy and of the top over a bench
window, from two SAIF dumps of the RTL run, for the timer's power report."""

import argparse
import os
import re
import sys

VERDICT = "power-activity:"
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T\w (\d+)\))* \(TC (\d+)\)(?: \(IG \d+\))?\)$")
HEADER = re.compile(r"^(// .*|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(DESIGN.*\)|\(DATE .*\)|\(VENDOR .*\)|"
                    r"\(PROGRAM_NAME .*\)|\(VERSION .*\)|\(DIVIDER .*\)|\(TIMESCALE .*\)|\(DURATION \d+\)|\(NET|\)+)$")
FLOP = re.compile(r"^(SDF|DFF)")


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def read_saif(path):
    """Every net as path -> (time at 1, toggles), with the hierarchy joined by '/'."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    nets = {}
    scopes = []
    depth = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            match = NET.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                nets["/".join([scope for scope, _ in scopes] + [name])] = (int(match.group(3)), int(match.group(5)))
                continue
            if line.startswith("(INSTANCE "):
                depth += 1
                scopes.append((line.split(None, 1)[1].replace("\\", ""), depth))
                continue
            if not HEADER.match(line):
                fail(f"{path} line {number} not understood: {line[:80]}")
            depth += line.count("(") - line.count(")")
            while scopes and depth < scopes[-1][1]:
                scopes.pop()
    if not nets:
        fail(f"no nets in {path}")
    return nets


def components(path):
    """Instance names and the register or port master of each, from a DEF."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    flops = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and FLOP.match(words[2]):
            flops.append(words[1].replace("\\", ""))
    inputs = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"] and "INPUT" in words:
            inputs.append(words[1].replace("\\", ""))
    if not flops:
        fail(f"no registers in {path}")
    return flops, inputs


def annotate(nets, scope, flops, inputs, cycles, out):
    """Writes 'pin activity duty' lines for the flops' QN and the input ports;
    returns the share of registers found in the dump. A register that the dump
    lacks (the simulator drops some that never change) takes the mean rate of
    those found, because the timer otherwise iterates without end over loops
    of unannotated registers."""
    found = {}
    for flop in flops:
        key = "/".join([scope] + flop.split("$")[0].split("."))
        if key in nets:
            found[flop] = nets[key]
    mean = sum(toggles for _, toggles in found.values()) / max(len(found), 1) / cycles
    with open(out, "w") as text:
        for flop in flops:
            if flop in found:
                high, toggles = found[flop]
                # QN holds the complement of the register
                text.write(f"{flop}/QN {toggles / cycles:.6g} {1.0 - high:.6g}\n")
            else:
                text.write(f"{flop}/QN {mean:.6g} 0.5\n")
        for port in inputs:
            key = f"{scope}/{port}"
            if key in nets:
                high, toggles = nets[key]
                text.write(f"port:{port} {toggles / cycles:.6g} {high:.6g}\n")
    return len(found) / len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="SAIF dumped from 0 to the window's start")
    parser.add_argument("--through", required=True, help="SAIF dumped from 0 to the window's end")
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--scope", required=True, help="the array top in the dump, as a/b/c")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile", action="append", required=True, help="tile instances of the top")
    parser.add_argument("--top-def", help="the top's own DEF, if its cells are counted")
    parser.add_argument("--least-found", type=float, default=0.9, help="least share of registers found in the dump")
    parser.add_argument("--out", required=True, help="folder for the activity files")
    options = parser.parse_args()

    before = read_saif(options.before)
    through = read_saif(options.through)
    window_ps = options.window_ns * 1000.0
    cycles = options.window_ns / options.period_ns
    nets = {}
    for key, (high, toggles) in through.items():
        start_high, start_toggles = before.get(key, (0, 0))
        nets[key] = ((high - start_high) / window_ps, toggles - start_toggles)

    # The clock of the window must toggle twice a cycle, or the two dumps do
    # not bound the window that was asked for
    clock = nets.get(f"{options.scope}/clk")
    if clock is None:
        fail(f"no clk in {options.scope}")
    if abs(clock[1] - 2 * cycles) > 2:
        fail(f"clk toggled {clock[1]} times in a window of {cycles:g} cycles")

    os.makedirs(options.out, exist_ok=True)
    levels = [(tile, options.tile_def) for tile in options.tile]
    if options.top_def:
        levels.append(("array_top", options.top_def))
    faults = []
    shares = []
    for name, def_path in levels:
        flops, inputs = components(def_path)
        scope = options.scope if name == "array_top" else f"{options.scope}/{name}"
        share = annotate(nets, scope, flops, inputs, cycles, os.path.join(options.out, f"{name}.activity"))
        shares.append(f"{name} {100 * share:.1f}%")
        if share < options.least_found:
            faults.append(f"only {100 * share:.1f}% of {name}'s registers are in the dump")

    # SRAM accesses: the wrapper gates the macro's clock, so each rising edge
    # of the macro's clock pin is one access
    banks = 0
    with open(os.path.join(options.out, "sram.txt"), "w") as text:
        for key, (high, toggles) in sorted(nets.items()):
            match = re.match(re.escape(options.scope) + r"/(.+)/(u_data_bank|u_code_bank)/u_ram/clk$", key)
            if match:
                kind = "data" if match.group(2) == "u_data_bank" else "code"
                text.write(f"{match.group(1)}/{match.group(2)} {kind} {toggles // 2} {cycles:g}\n")
                banks += 1
    if banks != 10:
        faults.append(f"{banks} SRAM clocks in the dump, not 10")

    # Words on each tile link: a link's valid is high for exactly one cycle a
    # word, so its time at 1 counts the words in the window
    with open(os.path.join(options.out, "links.txt"), "w") as text:
        for tile in options.tile:
            for side in "nesw":
                for network in ("sn", "dn"):
                    for direction in ("in", "out"):
                        key = f"{options.scope}/{tile}/{side}_{network}_{direction}_valid"
                        if key not in nets:
                            faults.append(f"no {key} in the dump")
                            continue
                        words = round(nets[key][0] * cycles)
                        text.write(f"{tile} {side} {network} {direction} {words} {cycles:g}\n")

    summary = f"{cycles:g} cycles, registers found: {', '.join(shares)}"
    if faults:
        for fault in faults:
            print(f"{VERDICT} {fault}")
        fail(summary)
    print(f"{VERDICT} PASS {summary}")


if __name__ == "__main__":
    main()
