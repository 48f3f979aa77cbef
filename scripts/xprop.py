#!/usr/bin/env python3
"""Four-state run of a netlist from an all-X start: no control output may be unknown once reset ends."""

import argparse
import fnmatch
import os
import re
import shlex
import signal
import subprocess
import sys

from scan_shift import read_ports

VERDICT = "xprop:"

# Control outputs by name, from the port tables of the interface: link valid and
# credit, the core's state, the edge link resets, and the register port and BIST
# handshakes. An output with a qualifier is only defined while the qualifier is
# high (rp_err with rp_ack, bist_fail with bist_done), so it is judged only then.
CONTROL = [
    ("*_valid", None),
    ("*_credit", None),
    ("*_rst_n", None),
    ("ctl_running", None),
    ("ctl_fault", None),
    ("rp_ack", None),
    ("rp_err", "rp_ack"),
    ("bist_done", None),
    ("bist_fail", "bist_done"),
]

BENCH = """\
`timescale 1ns/1ps
module xprop_bench;
{clocks}
{resets}
{outputs}
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
{flags}

  {dut} dut (
{connections}
  );

  // Each output is reported the first time it is unknown
  always @(negedge {first_clock}) begin
    if (checking) begin
      automatic bit seen = 1'b0;
      checked_cycles++;
{checks}
      if (seen) begin
        unknown_cycles++;
      end
    end
  end

  initial begin
    repeat ({reset_cycles}) @(posedge {first_clock});
    #({release_ns});
{release}
    checking = 1'b1;
    repeat ({run_cycles}) @(posedge {first_clock});
    $display("summary %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    $finish;
  end
endmodule
"""

CHECK = """\
      if ({condition}$isunknown({name})) begin
        seen = 1'b1;
        if (!reported_{name}) begin
          reported_{name} = 1'b1;
          $display("unknown {name} %b at %0.3f ns", {name}, $realtime);
        end
      end"""


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def control_outputs(ports):
    """Each output that a pattern names, with its qualifier."""
    chosen = {}
    for name, (direction, width) in sorted(ports.items()):
        if direction != "output":
            continue
        for pattern, qualifier in CONTROL:
            if fnmatch.fnmatchcase(name, pattern):
                chosen[name] = qualifier
                break
    for name, qualifier in chosen.items():
        if qualifier is not None and qualifier not in chosen:
            fail(f"{name} is judged with {qualifier}, which is not a control output of the netlist")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS, the first one paces the run")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset inputs")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for a held input; others are 0")
    parser.add_argument("--cells", action="append", default=[], help="the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="models of macros, such as the SRAMs")
    parser.add_argument("--reset-cycles", type=int, default=40)
    parser.add_argument("--run-cycles", type=int, default=400)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--build", required=True)
    options = parser.parse_args()

    for path in options.netlist + options.cells + options.model:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not options.cells:
        fail("no cell models given")

    ports = read_ports(options.netlist[0], options.top)
    if not ports:
        fail(f"no module {options.top} in {options.netlist[0]}")
    outputs = control_outputs(ports)
    if not outputs:
        fail(f"{options.top} has no control output")

    clocks = []
    for entry in options.clock:
        name, period = entry.split("=")
        clocks.append((name, float(period)))
    held = {}
    for entry in options.hold:
        name, value = entry.split("=")
        held[name] = int(value, 0)
    for name in [name for name, _ in clocks] + options.reset + list(held):
        if name not in ports or ports[name][0] != "input":
            fail(f"{options.top} has no input {name}")

    # Resets fall at the start and rise together, just after an edge of the first clock
    first_clock = clocks[0][0]
    clock_lines = []
    for name, period in clocks:
        clock_lines.append(f"  logic {name} = 1'b0;")
        clock_lines.append(f"  always #{period / 2.0:.4f} {name} = ~{name};")
    reset_lines = [f"  logic {name} = 1'b0;" for name in options.reset]
    release = [f"    {name} = 1'b1;" for name in options.reset]
    output_lines = [f"  wire [{ports[name][1] - 1}:0] {name};" for name in outputs]
    flags = [f"  bit reported_{name} = 1'b0;" for name in outputs]

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            signal_name = name if name in outputs else ""
        elif name in options.reset or name in dict(clocks):
            signal_name = name
        else:
            signal_name = f"{width}'d{held.get(name, 0)}"
        connections.append(f"    .{name}({signal_name})")

    checks = []
    for name, qualifier in outputs.items():
        condition = f"{qualifier} === 1'b1 && " if qualifier else ""
        checks.append(CHECK.format(name=name, condition=condition))

    os.makedirs(options.build, exist_ok=True)
    bench = os.path.join(options.build, "xprop_bench.sv")
    with open(bench, "w") as out:
        out.write(BENCH.format(clocks="\n".join(clock_lines), resets="\n".join(reset_lines),
                               outputs="\n".join(output_lines), flags="\n".join(flags), dut=options.top,
                               connections=",\n".join(connections), first_clock=first_clock,
                               checks="\n".join(checks), reset_cycles=options.reset_cycles, release_ns=0.37,
                               release="\n".join(release), run_cycles=options.run_cycles))
    files = os.path.join(options.build, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(options.cells + options.model + options.netlist + [bench]) + "\n")

    command = shlex.split(options.simulator.format(files=files, top="xprop_bench"))
    log = os.path.join(options.build, "run.log")
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"the simulator did not start: {error}")
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"time-out after {options.timeout} s, see {log}")
    if status != 0:
        print("\n".join(open(log).read().splitlines()[-10:]))
        fail(f"the simulator stopped with {status}, see {log}")

    unknown = []
    summary = None
    for line in open(log):
        match = re.match(r"^unknown (\w+) ([01xzXZ]+) at ([\d.]+) ns$", line.strip())
        if match:
            unknown.append(match.groups())
        match = re.match(r"^summary (\d+) cycles checked, (\d+) with an unknown control output$", line.strip())
        if match:
            summary = [int(value) for value in match.groups()]
    if summary is None:
        fail(f"no summary line in {log}")
    checked, unknown_cycles = summary
    if checked < options.run_cycles:
        fail(f"{checked} cycles checked, not {options.run_cycles}")

    qualified = sum(1 for qualifier in outputs.values() if qualifier)
    note = f" ({qualified} judged only while their qualifier is high)" if qualified else ""
    if unknown:
        for name, value, time in unknown:
            print(f"{VERDICT} {name} is {value} at {time} ns")
        names = " ".join(name for name, _, _ in unknown)
        fail(f"{len(unknown)} of {len(outputs)} control outputs of {options.top} unknown after reset, "
             f"in {unknown_cycles} of {checked} {first_clock} cycles: {names}")
    print(f"{VERDICT} PASS {len(outputs)} control outputs of {options.top} known in all {checked} {first_clock} "
          f"cycles after reset{note}")

if __name__ == "__main__":
    main()
