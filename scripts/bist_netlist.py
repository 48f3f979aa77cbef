#!/usr/bin/env python3
"""Memory BIST on the array top's netlist: the array bench's bist run on good SRAM models, then its bist_fault run."""

import argparse
import os
import shlex
import signal
import subprocess
import sys

VERDICT = "bist-netlist:"


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def simulate(options, name, models, plusargs, defines=()):
    """One bench run; the faults it found, or an empty list when it passed."""
    folder = os.path.join(options.build, name)
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(list(defines) + options.package + options.cells + models + options.netlist + options.bench) + "\n")

    command = shlex.split(options.simulator.format(files=files, top=options.top))
    command += [f"+test={name}"] + plusargs + [f"+period_ns={options.period_ns}"]
    log = os.path.join(folder, "run.log")
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return [f"the simulator did not start: {error}"]
        try:
            status = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return [f"time-out after {options.timeout} s, see {log}"]

    lines = [line.rstrip() for line in open(log)]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line and not line.startswith("- ")]
    if status != 0:
        return errors[:5] + [f"the simulator stopped with {status}, see {log}"]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return errors[:5] + [f"no BENCH PASS, see {log}"]
    if f"run {name}: 0 errors" not in " ".join(lines):
        return [f"the run's summary line is missing, see {log}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--cells", action="append", default=[], help="the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="good SRAM models")
    parser.add_argument("--fault-model", action="append", default=[], help="SRAM models with the stuck-bit hook")
    parser.add_argument("--stuck", required=True, help="the SRAM that bist_fault gives a stuck bit")
    parser.add_argument("--package", action="append", default=[], help="packages the bench imports")
    parser.add_argument("--bench", action="append", required=True, help="bench files")
    parser.add_argument("--top", default="array_tb")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--period-ns", default="1.25")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--build", required=True)
    options = parser.parse_args()

    fault_models = options.fault_model or options.model
    for path in options.netlist + options.cells + options.model + fault_models + options.package + options.bench:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not options.cells:
        fail("no cell models given")
    if not options.model:
        fail("no SRAM models given")

    netlists = ", ".join(options.netlist)
    faults = simulate(options, "bist", options.model, [])
    if faults:
        for fault in faults:
            print(f"{VERDICT} bist: {fault}")
        fail(f"BIST on good SRAM models did not pass on {netlists}")
    print(f"{VERDICT} bist passes on good SRAM models")

    faults = simulate(options, "bist_fault", fault_models, [f"+sram_stuck={options.stuck}"], ["+define+SRAM_FAULT_HOOK"])
    if faults:
        for fault in faults:
            print(f"{VERDICT} bist_fault: {fault}")
        fail(f"BIST did not report {options.stuck} alone as failing on {netlists}")
    print(f"{VERDICT} PASS on {netlists}: every SRAM passes on good models, and a stuck bit in "
          f"{options.stuck} fails that SRAM alone")


if __name__ == "__main__":
    main()
