#!/usr/bin/env python3
"""Share of SLVT cells in a placed design, from its DEF or netlist."""

import argparse
import os
import re
import sys

VERDICT = "slvt-share:"
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def instances(path):
    """The master of every instance in a DEF's COMPONENTS or a netlist's modules."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    masters = []
    if path.endswith(".def"):
        inside = False
        declared = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"]:
                if len(words) < 3:
                    fail(f"component line not understood in {path}: {line.strip()}")
                masters.append(words[2])
        if declared is None:
            fail(f"no COMPONENTS in {path}")
        if declared != len(masters):
            fail(f"{path} declares {declared} components and lists {len(masters)}")
    else:
        keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
        for line in open(path):
            match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    if not masters:
        fail(f"no instances in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=FILE: a hardened block whose own cells count once for each copy")
    parser.add_argument("--macro", action="append", default=[], help="masters that are not standard cells")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    options = parser.parse_args()

    blocks = {}
    for entry in options.block:
        master, _, path = entry.partition("=")
        blocks[master] = instances(path)

    counts = {"R": 0, "L": 0, "SL": 0}
    skipped = 0

    def count(masters, copies):
        nonlocal skipped
        for master in masters:
            match = CELL.match(master)
            if PHYSICAL.match(master) or master in options.macro:
                skipped += copies
            elif master in blocks:
                count(blocks[master], copies)
            elif match:
                counts[match.group(1)] += copies
            else:
                fail(f"cell {master} has no threshold suffix and is neither a block nor a macro")

    count(instances(options.design), 1)
    total = sum(counts.values())
    if total == 0:
        fail("no standard cells counted")
    share = 100.0 * counts["SL"] / total
    summary = (f"{share:.2f}% SLVT ({counts['SL']} of {total} cells; LVT {counts['L']}, RVT {counts['R']}; "
               f"{skipped} fill, tap and macro cells aside), limit {options.limit:g}%")
    if share > options.limit:
        fail(summary)
    print(f"{VERDICT} PASS {summary}")


if __name__ == "__main__":
    main()
