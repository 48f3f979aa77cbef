#!/usr/bin/env python3
"""Static drop of the workload run against each level's share of the drop
limit at full load, divided by the larger full-load ratio R of the bases."""

import argparse
import json
import math
import os
import sys

VERDICT = "drop-bars:"
LEVELS = {"tile": "tile_ratio", "top": "top_ratio"}


def fail(text):
    print(f"{VERDICT} FAIL {text}")
    sys.exit(1)


def read_json(path, keys):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        data = json.load(open(path))
        return [float(data[key]) for key in keys]
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no {', '.join(keys)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", action="append", required=True,
                        help="BASIS=FILE of check-full-load's figures at the sign-off corner")
    parser.add_argument("--drop", action="append", required=True,
                        help="tile=FOLDER and top=FOLDER of the sign-off command's drop runs of the workload")
    parser.add_argument("--tile-share", type=float, required=True, help="percent at full load")
    parser.add_argument("--top-share", type=float, required=True, help="percent at full load")
    options = parser.parse_args()
    shares = {"tile": options.tile_share, "top": options.top_share}

    ratios = {level: {} for level in LEVELS}
    for entry in options.figures:
        basis, _, path = entry.partition("=")
        if not path:
            fail(f"--figures {entry} needs BASIS=FILE")
        values = read_json(path, list(LEVELS.values()))
        for level, value in zip(LEVELS, values):
            if not math.isfinite(value) or value < 1.0:
                fail(f"{path}: R of the {level} is {value:g}")
            ratios[level][basis] = value

    folders = dict(entry.partition("=")[::2] for entry in options.drop)
    failed = []
    for level in LEVELS:
        if level not in folders or not folders[level]:
            fail(f"no drop run of the {level}")
        report = os.path.join(folders[level], "report.json")
        if not os.path.isfile(report):
            fail(f"missing {report}")
        try:
            drop = float(json.load(open(report))["figures"]["ir_drop_pct"])
        except (ValueError, KeyError, TypeError):
            fail(f"{report}: no ir_drop_pct")
        basis = max(ratios[level], key=ratios[level].get)
        ratio = ratios[level][basis]
        bar = math.floor(100.0 * shares[level] / ratio) / 100.0
        given = ", ".join(f"{name} {value:.3f}" for name, value in sorted(ratios[level].items()))
        line = (f"{level}: drop {drop:.3f}% at the workload's power, bar {shares[level]:g} / {ratio:.3f} = "
                f"{bar:.2f}% (R {given}; the {basis} is larger)")
        if drop > bar:
            failed.append(line)
        else:
            print(f"{VERDICT} {line}")
    if failed:
        for line in failed:
            print(f"{VERDICT} FAIL {line}")
        sys.exit(1)
    print(f"{VERDICT} PASS")


if __name__ == "__main__":
    main()
