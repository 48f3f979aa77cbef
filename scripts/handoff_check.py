#!/usr/bin/env python3
"""Hand-off folders complete, their LEF and Liberty pins as the pin order gives
them, and their SDCs readable by the plain timer alone."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import signal
import subprocess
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


# Commands that read or write another file, or load code
FILE_COMMANDS = {"source", "load", "package", "open", "exec", "file", "glob", "cd", "read_sdc", "read_liberty",
                 "read_verilog", "read_spef", "read_db", "read_lef", "read_def", "write_sdc"}

# Arguments that hold a script or an expression, by command and position
SCRIPT_ARGUMENTS = {"for": (0, 2, 3), "foreach": (-1,), "lmap": (-1,), "while": (1,), "catch": (0,), "proc": (2,)}
EXPRESSION_ARGUMENTS = {"for": (1,), "while": (0,), "expr": None}

TIMER_TIMEOUT_S = 600


def close_brace(text, index):
    depth = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def close_bracket(text, index):
    depth = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            index = close_brace(text, index)
            continue
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced brackets")


def substitutions(text):
    """Scripts of the command substitutions in a word or an expression."""
    scripts = []
    index = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
        elif text[index] == "[":
            end = close_bracket(text, index)
            scripts.append(text[index + 1:end - 1])
            index = end
        else:
            index += 1
    return scripts


def split_commands(script):
    """Commands of a Tcl script, each a list of (braced, text) words."""
    commands = []
    index = 0
    while index < len(script):
        if script[index] in " \t\r\n;":
            index += 1
            continue
        if script[index] == "#":
            while index < len(script) and script[index] != "\n":
                index += 2 if script[index] == "\\" else 1
            continue
        words = []
        while index < len(script) and script[index] not in "\n;":
            if script[index] in " \t\r":
                index += 1
                continue
            if script.startswith("\\\n", index):
                index += 2
                continue
            if script.startswith("{*}", index) and index + 3 < len(script) and script[index + 3] not in " \t\r\n;":
                index += 3
            start = index
            if script[index] == "{":
                index = close_brace(script, index)
                words.append((True, script[start + 1:index - 1]))
                continue
            if script[index] == '"':
                index += 1
                while index < len(script) and script[index] != '"':
                    if script[index] == "[":
                        index = close_bracket(script, index)
                    else:
                        index += 2 if script[index] == "\\" else 1
                if index >= len(script):
                    raise ValueError("unbalanced quotes")
                index += 1
                words.append((False, script[start + 1:index - 1]))
                continue
            while index < len(script) and script[index] not in " \t\r\n;":
                if script[index] == "[":
                    index = close_bracket(script, index)
                else:
                    index += 2 if script[index] == "\\" else 1
            words.append((False, script[start:index]))
        if words:
            commands.append(words)
    return commands


def if_arguments(arguments):
    """Positions of the conditions and of the bodies of an if command."""
    conditions, bodies = [], []
    position = 0
    while position < len(arguments):
        conditions.append(position)
        position += 1
        if position < len(arguments) and arguments[position] == "then":
            position += 1
        bodies.append(position)
        position += 1
        if position < len(arguments) and arguments[position] == "elseif":
            position += 1
            continue
        if position < len(arguments) and arguments[position] == "else":
            position += 1
        if position < len(arguments):
            bodies.append(position)
        break
    return conditions, [body for body in bodies if body < len(arguments)]


def command_uses(script):
    """Every command that a script runs, nested scripts and substitutions
    included, each with its words."""
    uses = []
    for words in split_commands(script):
        name = words[0][1]
        uses.append((name, [text for _, text in words]))
        arguments = [text for _, text in words[1:]]
        if name == "if":
            expressions, scripts = if_arguments(arguments)
        else:
            scripts = [position % len(arguments) for position in SCRIPT_ARGUMENTS.get(name, ())
                       if -len(arguments) <= position < len(arguments)]
            positions = EXPRESSION_ARGUMENTS.get(name, ())
            expressions = list(range(len(arguments))) if positions is None else \
                [position for position in positions if position < len(arguments)]
        for position, (braced, text) in enumerate(words[1:]):
            if position in scripts:
                uses += command_uses(text)
            elif position in expressions or not braced:
                for inner in substitutions(text):
                    uses += command_uses(inner)
        if not words[0][0]:
            for inner in substitutions(name):
                uses += command_uses(inner)
    return uses


def check_sdc_text(level, name, path, known, faults):
    """The SDC names no other file and runs only what the plain timer has.
    Returns the reference pins that it names."""
    text = open(path).read()
    try:
        uses = command_uses(text)
    except ValueError as error:
        faults.append(f"{level}: {name} can't be parsed: {error}")
        return []
    if not uses:
        faults.append(f"{level}: {name} holds no command")
    for command, words in uses:
        if command in FILE_COMMANDS:
            faults.append(f"{level}: {name} {'sources' if command == 'source' else 'runs ' + command} "
                          f"{' '.join(words[1:])}".rstrip())
        elif not re.fullmatch(r"[\w:]+", command):
            faults.append(f"{level}: {name} runs a command given by substitution ({command})")
        elif command not in known:
            faults.append(f"{level}: {name} runs {command}, which the plain timer lacks")
    return re.findall(r"-reference_pin \[get_pins \{([^{}]*)\}\]", text)


TIMER_SCRIPT = """\
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_verilog {{{netlist}}}
link_design {{{level}}}
puts "handoff-check-timer: reading"
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
    puts "handoff-check-timer: error $message"
}}
puts "handoff-check-timer: read"
puts "handoff-check-timer: clocks [llength [all_clocks]]"
foreach name {{{pins}}} {{
    set found [get_pins -quiet $name]
    if {{[llength $found] != 1 || [get_full_name $found] ne $name}} {{
        puts "handoff-check-timer: pin $name found [llength $found] times"
    }}
}}
puts "handoff-check-timer: done"
"""


def run_timer(command, script, log):
    """One plain timer session; its output, or None with a fault."""
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command + [script], stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return None, f"the timer did not start: {error}"
        try:
            status = process.wait(timeout=TIMER_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"time-out after {TIMER_TIMEOUT_S} s, see {log}"
    if status != 0:
        return None, f"the timer stopped with {status}, see {log}"
    return open(log).read().splitlines(), None


def timer_commands(args):
    """Commands of a plain timer session with nothing loaded."""
    os.makedirs(args.build, exist_ok=True)
    script = os.path.join(args.build, "commands.tcl")
    with open(script, "w") as out:
        out.write('foreach command [lsort [info commands]] {\n    puts "handoff-check-command: $command"\n}\n')
    lines, fault = run_timer(args.timer.split(), script, os.path.join(args.build, "commands.log"))
    if fault:
        raise ValueError(fault)
    known = {line.split(": ", 1)[1].lstrip(":") for line in lines if line.startswith("handoff-check-command: ")}
    if "read_sdc" not in known or "set_input_delay" not in known:
        raise ValueError(f"the timer's command list lacks read_sdc, see {args.build}/commands.log")
    return known


def read_in_timer(args, level, name, path, libs, netlist, pins):
    """The SDC read by the plain timer on the level's netlist and libraries."""
    stem = os.path.join(args.build, os.path.splitext(name)[0])
    script = stem + ".tcl"
    with open(script, "w") as out:
        out.write(TIMER_SCRIPT.format(libs=" ".join(os.path.abspath(lib) for lib in libs),
                                      netlist=os.path.abspath(netlist), level=level,
                                      sdc=os.path.abspath(path), pins=" ".join("{" + pin + "}" for pin in pins)))
    lines, fault = run_timer(args.timer.split(), script, stem + ".log")
    if fault:
        return [f"{level}: {name}: {fault}"]
    faults = []
    markers = [line for line in lines if line.startswith("handoff-check-timer: ")]
    if "handoff-check-timer: done" not in markers:
        return [f"{level}: {name}: the timer session did not finish, see {stem}.log"]
    start = lines.index("handoff-check-timer: reading")
    end = lines.index("handoff-check-timer: read")
    for line in lines[start + 1:end]:
        if re.match(r"(Error|Warning)\b", line) or "handoff-check-timer: error" in line:
            faults.append(f"{level}: {name} does not read cleanly in the plain timer: {line.strip()}")
    if "handoff-check-timer: clocks 0" in markers:
        faults.append(f"{level}: {name} defines no clock in the plain timer")
    for line in markers:
        if line.startswith("handoff-check-timer: pin "):
            faults.append(f"{level}: {name}: {line.split(': ', 1)[1]}")
    return faults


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
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE, the kit's libraries")
    parser.add_argument("--macro-liberty", action="append", default=[], help="LEVEL=FILE, libraries of its macros")
    parser.add_argument("--block", action="append", default=[], help="LEVEL=BLOCK, a hand-off level inside it")
    parser.add_argument("--timer", default="sta -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", required=True, help="scripts and logs of the timer sessions")
    args = parser.parse_args()

    faults = []
    try:
        order = read_pin_order(args.pin_order)
    except ValueError as error:
        print(f"handoff-check: FAIL {error}")
        sys.exit(1)

    try:
        known = timer_commands(args)
    except ValueError as error:
        print(f"handoff-check: FAIL {error}")
        sys.exit(1)

    summary = []
    sessions = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    for entry in args.level:
        level, _, modes = entry.partition("=")
        folder = os.path.join(args.folder, level)
        names = [f"{level}.{kind}" for kind in ("gds", "lef", "def", "odb", "v", "spef")]
        names += [f"{level}_{corner}.lib" for corner in args.corner]
        sdc_names = [(f"{level}_{mode}_{corner}.sdc", corner) for mode in modes.split(",") for corner in args.corner]
        names += [name for name, _ in sdc_names]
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

        # Each SDC alone, then in the plain timer with the level's netlist and
        # libraries of its corner
        blocks = [block for entry in args.block for owner, _, block in [entry.partition("=")] if owner == level]
        for name, corner in sdc_names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                continue
            pins = check_sdc_text(level, name, path, known, faults)
            libs = [lib for entry in args.liberty for where, _, lib in [entry.partition("=")] if where == corner]
            libs += [lib for entry in args.macro_liberty for owner, _, lib in [entry.partition("=")] if owner == level]
            libs += [os.path.join(args.folder, block, f"{block}_{corner}.lib") for block in blocks]
            netlist = os.path.join(folder, f"{level}.v")
            missing = [file for file in libs + [netlist] if not os.path.isfile(file)]
            if not libs[:1] or missing:
                faults.append(f"{level}: no timer session for {name}: missing {', '.join(missing) or 'kit libraries'}")
                continue
            sessions.append(pool.submit(read_in_timer, args, level, name, path, libs, netlist, pins))

    for session in sessions:
        faults += session.result()
    pool.shutdown()
    if sessions:
        summary.append(f"{len(sessions)} SDCs read alone")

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
