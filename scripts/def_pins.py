"""Pins, block placements and block-to-block nets read from a routed DEF."""

import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
RECT = re.compile(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: .*)? \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) .*;$")


class DefError(Exception):
    pass


def transform(orient, x, y, width, height):
    """A point of a cell of the given size, in the cell's placed frame."""
    table = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    return table[orient]


class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.tracks = {}
        self.pins = {}
        self.blocks = {}
        self.nets = {}


def read(path, block_cells=(), nets=False):
    """Reads the header, PINS, the components of the block cells and, if
    nets is set, every net that reaches one of them. Every line of a section
    that is read must be understood."""
    result = Def()
    section = None
    pin = None
    net = None
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"missing input {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path}:{number}"

            # Header
            if section is None:
                words = line.split()
                if words[0] == "DESIGN":
                    result.design = words[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    result.units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise DefError(f"{where}: unparsed die area: {line}")
                    result.die = tuple(values)
                elif words[0] == "TRACKS":
                    match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
                    if not match:
                        raise DefError(f"{where}: unparsed track line: {line}")
                    axis, start, count, step, layer = match.groups()
                    result.tracks.setdefault((layer, axis), (int(start), int(step), int(count)))
                elif words[0] in ("PINS", "COMPONENTS", "NETS") and words[-1] == ";":
                    section = words[0]
                    seen.add(section)
                elif words[0] in ("VIAS", "SPECIALNETS", "NONDEFAULTRULES", "BLOCKAGES", "GROUPS", "REGIONS",
                                  "FILLS", "PROPERTYDEFINITIONS", "STYLES"):
                    section = "skip " + words[0]
                continue

            if section.startswith("skip "):
                if line == "END " + section[5:]:
                    section = None
                continue

            if line == "END " + section:
                if pin is not None or net is not None:
                    raise DefError(f"{where}: {section} ends inside a statement")
                section = None
                continue

            if section == "PINS":
                if line.startswith("- "):
                    match = re.match(r"- (\S+) \+ NET (\S+)(?: \+ SPECIAL)?(?: \+ DIRECTION (\S+))?(?: \+ USE (\S+))?", line)
                    if not match:
                        raise DefError(f"{where}: unparsed pin: {line}")
                    name = match.group(1)
                    pin = {"name": name, "direction": match.group(3), "use": match.group(4), "shapes": [], "rects": []}
                    result.pins[name] = pin
                elif pin is None:
                    raise DefError(f"{where}: pin line outside a pin: {line}")
                elif line.startswith("+ PORT"):
                    pin["rects"] = []
                elif line.startswith("+ LAYER"):
                    match = RECT.match(line)
                    if not match:
                        raise DefError(f"{where}: unparsed pin shape: {line}")
                    layer, *values = match.groups()
                    pin["rects"].append((layer, *map(int, values)))
                elif PLACE.match(line):
                    state, x, y, orient = PLACE.match(line).groups()
                    for layer, x0, y0, x1, y1 in pin["rects"]:
                        corners = [transform_pin(orient, px, py) for px, py in ((x0, y0), (x1, y1))]
                        xs = sorted(int(x) + corner[0] for corner in corners)
                        ys = sorted(int(y) + corner[1] for corner in corners)
                        pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                    pin["rects"] = []
                elif line.startswith("+ "):
                    raise DefError(f"{where}: unparsed pin attribute: {line}")
                else:
                    raise DefError(f"{where}: unparsed line in PINS: {line}")
                if line.endswith(";"):
                    pin = None

            elif section == "COMPONENTS":
                if line.startswith("- "):
                    words = line.split(None, 3)
                    if len(words) < 3:
                        raise DefError(f"{where}: unparsed component: {line}")
                    if words[2] in block_cells:
                        match = COMPONENT.match(line)
                        if not match:
                            raise DefError(f"{where}: unparsed placement of block {words[1]}: {line}")
                        name, cell, x, y, orient = match.groups()
                        result.blocks[name] = {"cell": cell, "x": int(x), "y": int(y), "orient": orient}
                    if not line.endswith(";"):
                        raise DefError(f"{where}: component continues on the next line, which is not read: {line}")
                else:
                    raise DefError(f"{where}: unparsed line in COMPONENTS: {line}")

            elif section == "NETS":
                if not nets:
                    section = "skip NETS"
                    continue
                if line.startswith("- "):
                    name, _, rest = line[2:].partition(" ")
                    net = {"name": name, "open": True, "connections": []}
                    body = rest
                elif net is None:
                    raise DefError(f"{where}: net line outside a net: {line}")
                elif line.startswith("("):
                    if not net["open"]:
                        raise DefError(f"{where}: connection after the net's attributes: {line}")
                    body = line
                elif line.startswith("+ ") or line.startswith("NEW "):
                    net["open"] = False
                    body = ""
                else:
                    raise DefError(f"{where}: unparsed line in NETS: {line}")
                if net["open"]:
                    head, plus, _ = body.partition(" + ")
                    if head.startswith("+ "):
                        head, plus = "", "+"
                    net["connections"].extend(CONNECTION.findall(head.rstrip(";")))
                    leftover = CONNECTION.sub("", head).strip().rstrip(";").strip()
                    if leftover:
                        raise DefError(f"{where}: unparsed connection: {line}")
                    if plus:
                        net["open"] = False
                if line.endswith(";"):
                    if any(inst in result.blocks for inst, _ in net["connections"]):
                        result.nets[net["name"]] = net["connections"]
                    net = None

    for name in ("PINS", "COMPONENTS") + (("NETS",) if nets else ()):
        if name not in seen:
            raise DefError(f"{path}: no {name} section")
    if section is not None:
        raise DefError(f"{path}: ends inside {section}")
    if result.units is None or result.die is None:
        raise DefError(f"{path}: no units or die area")
    return result


def transform_pin(orient, x, y):
    """A pin shape's corner turned about the pin's own origin."""
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def edge_of(shape, die):
    """The die edge that a pin shape touches: N, E, S or W."""
    layer, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    sides = []
    if x0 == left:
        sides.append("W")
    if x1 == right:
        sides.append("E")
    if y0 == bottom:
        sides.append("S")
    if y1 == top:
        sides.append("N")
    return sides[0] if len(sides) == 1 else None


def block_shape(shape, block, width, height):
    """A block pin's shape in the parent's frame."""
    layer, x0, y0, x1, y1 = shape
    corners = [transform(block["orient"], x, y, width, height) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(block["x"] + corner[0] for corner in corners)
    ys = sorted(block["y"] + corner[1] for corner in corners)
    return (layer, xs[0], ys[0], xs[1], ys[1])


TURN = {"N": {"N": "N", "E": "E", "S": "S", "W": "W"},
        "S": {"N": "S", "E": "W", "S": "N", "W": "E"},
        "FN": {"N": "N", "E": "W", "S": "S", "W": "E"},
        "FS": {"N": "S", "E": "E", "S": "N", "W": "W"}}


def placed_edge(edge, orient):
    """The side of the parent that a block's edge faces once placed."""
    if orient not in TURN:
        raise DefError(f"block orientation {orient} is not handled")
    return TURN[orient][edge]
