#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check what comes out."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

VERDICT = "scan-shift:"

# Each chain gets its own 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1), so
# a pattern never repeats within a run and every lag can be told apart
BENCH = """\
module scan_shift_bench;
  logic clock = 1'b0;
  logic [{top}:0] scan_in = '0;
  wire [{top}:0] scan_out;
  logic [31:0] lfsr [{chains}];
  logic [{top}:0] next_in;

  always #5 clock = ~clock;

  {dut} dut (
{connections}
  );

  initial begin
    for (int chain = 0; chain < {chains}; chain++) begin
      lfsr[chain] = 32'h1 + 32'(chain) * 32'h9E3779B9;
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < {chains}; chain++) begin
        next_in[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      $display("shift %b %b", scan_out, next_in);
      scan_in = next_in;
    end
    $finish;
  end
endmodule
"""

# The kit's clock gate is left out by read_liberty, which reads no latch of a
# gating cell, so it gets this model: enable latched while CLK is low
CLOCK_GATE = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if status != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{os.path.basename(command[0])} stopped with {status}, see {log}")


def read_ports(netlist, top):
    """Direction and width of each port of the top module."""
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text[start.end():end], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_names(netlists):
    """Every master that the netlists instantiate, and the modules they define."""
    used = set()
    defined = set()
    for netlist in netlists:
        for line in open(netlist):
            match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                used.add(match.group(1))
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                defined.add(match.group(1))
    return used, defined


def cell_models(libraries, used, defined, folder):
    """Models of the kit's cells from its Liberty, and of those it leaves out."""
    os.makedirs(folder, exist_ok=True)
    key = hashlib.sha256(" ".join(libraries).encode()).hexdigest()[:12]
    models = os.path.join(folder, f"cells_{key}.v")
    if not os.path.exists(models):
        script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
        run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}.new"], os.path.join(folder, "cells.log"))
        os.replace(models + ".new", models)
    modelled = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))

    extra = []
    for name in sorted(used - modelled - defined):
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=name))
        elif PHYSICAL.match(name):
            extra.append(f"module {name};\nendmodule\n")
        else:
            fail(f"no model for cell {name}")
    own = os.path.join(folder, "cells_own.v")
    with open(own, "w") as out:
        out.write("".join(extra))
    return [models, own]


def expected_lengths(log, chains):
    """Chain lengths as the stitch printed them: each chain's own, or for
    equal shares the share, with the last chain short."""
    lines = [line.strip() for line in open(log) if line.startswith("scan:")]
    for line in reversed(lines):
        match = re.match(r"scan: chain lengths ([\d,]+), the longest \d+$", line)
        if match:
            lengths = [int(length) for length in match.group(1).split(",")]
            break
        match = re.match(r"scan: (\d+) flops in (\d+) chains of up to (\d+)$", line)
        if match:
            flops, count, share = (int(value) for value in match.groups())
            lengths = [max(0, min(share, flops - chain * share)) for chain in range(count)]
            break
    else:
        fail(f"no stitch line with the chain lengths in {log}")
    if len(lengths) != chains:
        fail(f"the stitch made {len(lengths)} chains, the netlist has {chains}")
    return lengths


def measure(inputs, outputs):
    """The lag and inversion at which a chain's output repeats its input, as
    a list of every (lag, inverted) that fits all cycles after the lag."""
    cycles = len(inputs)
    pattern_in = int("".join(reversed(inputs)), 2)
    pattern_out = int("".join(reversed(outputs)), 2)
    fits = []
    for lag in range(0, cycles - 63):
        span = cycles - lag
        mask = (1 << span) - 1
        difference = ((pattern_out >> lag) ^ pattern_in) & mask
        if difference == 0:
            fits.append((lag, False))
        elif difference == mask:
            fits.append((lag, True))
    return fits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch-log", required=True, help="log with the stitch's 'scan:' line")
    parser.add_argument("--limit", type=int, default=1600, help="most flops a chain may hold")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven in phase")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for a held input; others are 0")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="models of macros, such as the SRAMs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    for path in options.netlist + options.liberty + options.model + [options.stitch_log]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not options.liberty:
        fail("no Liberty given")

    ports = read_ports(options.netlist[0], options.top)
    if not ports:
        fail(f"no module {options.top} in {options.netlist[0]}")
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{options.top} has no port {name}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        fail(f"{chains} scan inputs but {ports['scan_out'][1]} scan outputs")
    lengths = expected_lengths(options.stitch_log, chains)
    longest = max(lengths)
    if longest > options.limit:
        fail(f"the stitch made a chain of {longest} flops, over {options.limit}")

    held = {}
    for entry in options.hold:
        name, value = entry.split("=")
        held[name] = int(value, 0)
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "scan_in":
            signal = "scan_in"
        elif name == "scan_out":
            signal = "scan_out"
        elif direction != "input":
            signal = ""
        elif name in options.clock:
            signal = "clock"
        else:
            signal = f"{width}'d{held.get(name, 0)}"
        connections.append(f"    .{name}({signal})")
    for name in list(held) + options.clock:
        if name not in ports:
            fail(f"{options.top} has no port {name}")

    # Drain the longest chain twice over, so every lag up to it is seen
    # against at least as many cycles again
    cycles = 2 * longest + 256
    os.makedirs(options.build, exist_ok=True)
    bench = os.path.join(options.build, "scan_shift_bench.sv")
    with open(bench, "w") as out:
        out.write(BENCH.format(top=chains - 1, chains=chains, cycles=cycles, dut=options.top,
                               connections=",\n".join(connections)))

    used, defined = cell_names(options.netlist + options.model)
    models = options.model + cell_models(options.liberty, used, defined, os.path.join(options.build, "cells"))

    binary = os.path.join(options.build, "obj", "Vscan_shift_bench")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "-j", str(options.threads), "--top-module", "scan_shift_bench", "-Mdir", os.path.join(options.build, "obj"),
         "-o", "Vscan_shift_bench"] + models + options.netlist + [bench],
        os.path.join(options.build, "verilator.log"))
    log = os.path.join(options.build, "shift.log")
    run([binary], log)

    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    for line in open(log):
        match = re.match(r"^shift ([01xz]+) ([01]+)$", line.strip())
        if not match:
            continue
        out_bits, in_bits = match.groups()
        if len(out_bits) != chains or len(in_bits) != chains:
            fail(f"shift line of the wrong width: {line.strip()}")
        for chain in range(chains):
            inputs[chain].append(in_bits[chains - 1 - chain])
            outputs[chain].append(out_bits[chains - 1 - chain])
    if len(inputs[0]) != cycles:
        fail(f"{len(inputs[0])} shift cycles in {log}, not {cycles}")

    faults = []
    measured = []
    for chain in range(chains):
        if any(bit not in "01" for bit in outputs[chain][longest + 1:]):
            faults.append(f"chain {chain} gives an unknown bit")
            measured.append("?")
            continue
        fits = measure(inputs[chain], outputs[chain])
        want = lengths[chain]
        if not fits:
            faults.append(f"chain {chain} never repeats its input")
            measured.append("-")
            continue
        if len(fits) > 1:
            faults.append(f"chain {chain} fits {len(fits)} lags")
        lag, inverted = fits[0]
        measured.append(str(lag))
        if lag != want:
            faults.append(f"chain {chain} is {lag} flops long, the stitch made {want}")
        if inverted != (lag % 2 == 1):
            faults.append(f"chain {chain} of {lag} flops comes out {'inverted' if inverted else 'true'}")
        if lag > options.limit:
            faults.append(f"chain {chain} holds {lag} flops, over {options.limit}")

    summary = f"{chains} chains of {','.join(measured)} flops ({sum(lengths)} stitched), {cycles} shift cycles"
    if faults:
        for fault in faults:
            print(f"{VERDICT} {fault}")
        fail(summary)
    print(f"{VERDICT} PASS {summary}")


if __name__ == "__main__":
    main()
