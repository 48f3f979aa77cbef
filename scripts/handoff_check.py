#!/usr/bin/env python3
"""Hand-off folders complete, and their LEF and Liberty pins as the pin order gives them."""

import argparse
import hashlib
import os
import re
import sys

SECTIONS = {"Tile": "tile", "Array top": "array_top"}
TOLERANCE_UM = 0.0005


def read_pin_order(path):
    """Pins of each level from the document's tables: direction, layer, edge and offset."""
    levels = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"missing input {path}: {error.strerror}")
    level = subsection = None
    index = 0
    while index < len(lines):
        line = lines[index]
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line and re.fullmatch(r"-+", underline) and len(underline) >= len(line):
            level = SECTIONS.get(line)
            subsection = None
            index += 2
            continue
        if line and re.fullmatch(r"~+", underline) and len(underline) >= len(line):
            subsection = line
            index += 2
            continue
        if level and subsection != "Supplies" and re.fullmatch(r"=+( +=+)*", line):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            cut = lambda text: [text[start:end if number < len(spans) - 1 else None].strip()
                                for number, (start, end) in enumerate(spans)]
            header = cut(lines[index + 1])
            if lines[index + 2] != line:
                raise ValueError(f"{path}:{index + 3}: table header not closed")
            index += 3
            while lines[index] != line:
                row = dict(zip(header, cut(lines[index])))
                match = re.fullmatch(r"``(\S+)``", row.get("Pin", ""))
                if not match:
                    raise ValueError(f"{path}:{index + 1}: unparsed row: {lines[index]}")
                edge = row.get("Edge") or subsection.split()[0]
                try:
                    offset = float(row["Offset"])
                except (KeyError, ValueError):
                    raise ValueError(f"{path}:{index + 1}: no offset: {lines[index]}")
                pins = levels.setdefault(level, {})
                if match.group(1) in pins:
                    raise ValueError(f"{path}:{index + 1}: {match.group(1)} stands twice")
                pins[match.group(1)] = (row.get("Dir"), row.get("Layer"), edge, offset)
                index += 1
        index += 1
    return levels


def read_lef(path, cell):
    """Signal pins of a LEF abstract: direction, layer, edge and offset along it."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {cell}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not direction or len(layers) != 1 or len(rects) != 1:
            raise ValueError(f"{path}: pin {name} is not one rectangle on one layer")
        x0, y0, x1, y1 = map(float, rects[0])
        sides = [side for side, touches in (("W", x0 == 0), ("E", abs(x1 - width) < TOLERANCE_UM),
                                             ("S", y0 == 0), ("N", abs(y1 - height) < TOLERANCE_UM)) if touches]
        edge = sides[0] if len(sides) == 1 else None
        offset = (y0 + y1) / 2 if edge in ("E", "W") else (x0 + x1) / 2
        pins[name] = (direction.group(1).lower().replace("put", ""), layers[0], edge, offset)
    return pins


def read_liberty(path, cell):
    """Pin directions of a Liberty timing model."""
    text = open(path).read()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text):
        raise ValueError(f"{path}: no cell {cell}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        pins[match.group(1)] = match.group(2).lower().replace("put", "")
    return pins


def compare(level, source, pins, expected, faults):
    for name in sorted(set(expected) - set(pins)):
        faults.append(f"{level}: {source} lacks {name}")
    for name in sorted(set(pins) - set(expected)):
        faults.append(f"{level}: {source} has {name}, which the pin order lacks")
    for name in sorted(set(pins) & set(expected)):
        found, wanted = pins[name], expected[name]
        if isinstance(found, str):
            if found != wanted[0]:
                faults.append(f"{level}: {source} gives {name} as {found}, the pin order as {wanted[0]}")
            continue
        if found[:3] != wanted[:3] or abs(found[3] - wanted[3]) > TOLERANCE_UM:
            faults.append(f"{level}: {source} has {name} {found[0]} on {found[1]} at {found[2]} {found[3]:.3f} um, "
                          f"the pin order {wanted[0]} on {wanted[1]} at {wanted[2]} {wanted[3]:.3f} um")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=MODE,MODE")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    faults = []
    try:
        order = read_pin_order(args.pin_order)
    except ValueError as error:
        print(f"handoff-check: FAIL {error}")
        sys.exit(1)

    summary = []
    for entry in args.level:
        level, _, modes = entry.partition("=")
        folder = os.path.join(args.folder, level)
        names = [f"{level}.{kind}" for kind in ("gds", "lef", "def", "odb", "v", "spef")]
        names += [f"{level}_{corner}.lib" for corner in args.corner]
        names += [f"{level}_{mode}.sdc" for mode in modes.split(",")]
        manifest = os.path.join(folder, f"{level}.sha256")

        # Every file made and not empty, and each as the manifest has it
        for name in names + [f"{level}.sha256"]:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                faults.append(f"{level}: {name} is missing")
            elif os.path.getsize(path) == 0:
                faults.append(f"{level}: {name} is empty")
        if os.path.isfile(manifest):
            listed = {}
            commit = None
            for line in open(manifest):
                match = re.fullmatch(r"# commit ([0-9a-f]{40})\b.*\n?", line)
                if match:
                    commit = match.group(1)
                elif line.startswith("#"):
                    continue
                elif re.fullmatch(r"[0-9a-f]{64}  \S+\n?", line):
                    digest, name = line.split()
                    listed[name] = digest
                else:
                    faults.append(f"{level}: unparsed manifest line: {line.strip()}")
            if commit is None:
                faults.append(f"{level}: the manifest names no commit")
            for name in names:
                if name not in listed:
                    faults.append(f"{level}: the manifest lacks {name}")
                elif os.path.isfile(os.path.join(folder, name)) and sha256(os.path.join(folder, name)) != listed[name]:
                    faults.append(f"{level}: {name} does not match its checksum")
            for name in sorted(set(listed) - set(names)):
                faults.append(f"{level}: the manifest lists {name}, which is not a hand-off file")

        # Pins of the abstract and every timing model against the pin order
        expected = order.get(level)
        if not expected:
            faults.append(f"{level}: the pin order has no pins of the level")
            continue
        lef = os.path.join(folder, f"{level}.lef")
        if os.path.isfile(lef):
            try:
                compare(level, f"{level}.lef", read_lef(lef, level), expected, faults)
            except ValueError as error:
                faults.append(f"{level}: {error}")
        for corner in args.corner:
            lib = os.path.join(folder, f"{level}_{corner}.lib")
            if os.path.isfile(lib):
                try:
                    compare(level, f"{level}_{corner}.lib", read_liberty(lib, level), expected, faults)
                except ValueError as error:
                    faults.append(f"{level}: {error}")
        summary.append(f"{level} {len(names) + 1} files, {len(expected)} pins")

    for fault in faults[:30]:
        print(f"handoff-check: {fault}")
    if len(faults) > 30:
        print(f"handoff-check: and {len(faults) - 30} more")
    if faults:
        print(f"handoff-check: FAIL {len(faults)} faults in {args.folder}")
        sys.exit(1)
    print(f"handoff-check: PASS {', '.join(summary)}, LEF and Liberty as {args.pin_order}")


if __name__ == "__main__":
    main()
