#!/usr/bin/env python3
"""Every tile pin of the routed top meets its partner across the channel."""

import argparse
import sys

import def_pins

# The specification's limit on the channel between abutting tiles
CHANNEL_LIMIT_UM = 12.0
LINK_PREFIXES = tuple(f"{edge}_{network}_" for edge in "nesw" for network in ("sn", "dn"))
OPPOSITE = {"N": "S", "S": "N", "E": "W", "W": "E"}


def verdict(text):
    print(f"check-pin-match: {text}")
    sys.exit(0 if text.startswith("PASS") else 1)


def centre(shape, edge):
    layer, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in "EW" else (x0 + x1) / 2


def on_track(value, tracks):
    start, step, count = tracks
    index = (value - start) / step
    return index == int(index) and 0 <= index < count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cell", default="tile")
    args = parser.parse_args()

    try:
        tile = def_pins.read(args.tile_def)
        top = def_pins.read(args.top_def, block_cells={args.cell}, nets=True)
    except def_pins.DefError as error:
        verdict(f"FAIL {error}")
    if tile.units != top.units:
        verdict(f"FAIL the tile's DEF is in {tile.units} units a micron and the top's in {top.units}")
    if len(top.blocks) < 2:
        verdict(f"FAIL {len(top.blocks)} {args.cell} blocks in {args.top_def}")
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    limit = round(CHANNEL_LIMIT_UM * top.units)

    # Each block pin's shape and side in the top
    placed = {}
    for name, block in top.blocks.items():
        for term, pin in tile.pins.items():
            if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
                continue
            if len(pin["shapes"]) != 1:
                verdict(f"FAIL {term} has {len(pin['shapes'])} shapes in {args.tile_def}")
            shape = pin["shapes"][0]
            edge = def_pins.edge_of(shape, tile.die)
            if edge is None:
                continue
            try:
                side = def_pins.placed_edge(edge, block["orient"])
            except def_pins.DefError as error:
                verdict(f"FAIL {name}: {error}")
            placed[(name, term)] = (def_pins.block_shape(shape, block, width, height), side)

    # Block boxes, and the neighbour that each block side faces within the limit
    boxes = {}
    for name, block in top.blocks.items():
        turned = block["orient"] in ("E", "W", "FE", "FW")
        boxes[name] = (block["x"], block["y"], block["x"] + (height if turned else width),
                       block["y"] + (width if turned else height))

    def facing(name, side, position):
        left, bottom, right, top_edge = boxes[name]
        for other, (o_left, o_bottom, o_right, o_top) in boxes.items():
            if other == name:
                continue
            if side == "E" and 0 <= o_left - right <= limit and o_bottom <= position <= o_top:
                return other
            if side == "W" and 0 <= left - o_right <= limit and o_bottom <= position <= o_top:
                return other
            if side == "N" and 0 <= o_bottom - top_edge <= limit and o_left <= position <= o_right:
                return other
            if side == "S" and 0 <= bottom - o_top <= limit and o_left <= position <= o_right:
                return other
        return None

    failures = []
    reported = set()
    matched = set()
    channels = set()
    for net, connections in sorted(top.nets.items()):
        ends = [(inst, term) for inst, term in connections if inst in top.blocks]
        if len(ends) != 2 or len(connections) != 2:
            continue
        (first, first_side), (second, second_side) = (placed.get(end, (None, None)) for end in ends)
        names = [f"{inst}/{term}" for inst, term in ends]
        reported.update(ends)
        if first is None or second is None:
            failures.append(f"{names[0]} and {names[1]} share net {net} but are not both on an edge")
            continue
        if OPPOSITE[first_side] != second_side:
            failures.append(f"{names[0]} on the {first_side} side and {names[1]} on the {second_side} side do not face")
            continue
        if first[0] != second[0]:
            failures.append(f"{names[0]} on {first[0]} meets {names[1]} on {second[0]}")
            continue
        axis = "Y" if first_side in "EW" else "X"
        tracks = top.tracks.get((first[0], axis))
        offset = abs(centre(first, first_side) - centre(second, first_side))
        if offset:
            count = offset / tracks[1] if tracks else 0
            steps = f" ({count:g} track{'' if count == 1 else 's'})" if tracks else ""
            failures.append(f"{names[0]} is {offset / top.units:.3f} um{steps} off {names[1]}")
            continue
        if tracks is None or not on_track(centre(first, first_side), tracks):
            failures.append(f"{names[0]} and {names[1]} are off the top's {first[0]} tracks")
            continue
        if facing(ends[0][0], first_side, centre(first, first_side)) != ends[1][0]:
            failures.append(f"{names[0]} and {names[1]} are not across one channel")
            continue
        reported.difference_update(ends)
        matched.update(ends)
        channels.add(tuple(sorted((ends[0][0], ends[1][0]))))

    # Every link pin that faces another tile has its partner
    for (name, term), (shape, side) in sorted(placed.items()):
        if not term.startswith(LINK_PREFIXES) or (name, term) in matched or (name, term) in reported:
            continue
        neighbour = facing(name, side, centre(shape, side))
        if neighbour is not None:
            failures.append(f"{name}/{term} faces {neighbour} but meets no pin of it")

    pairs = len(matched) // 2
    for failure in failures[:20]:
        print(f"check-pin-match: {failure}")
    if len(failures) > 20:
        print(f"check-pin-match: and {len(failures) - 20} more")
    if failures:
        verdict(f"FAIL {len(failures)} pins or pairs out of place, {pairs} pairs meet")
    if not pairs:
        verdict(f"FAIL no pair of tile pins in {args.top_def}")
    verdict(f"PASS {pairs} pin pairs meet on one track and layer across {len(channels)} channels")


if __name__ == "__main__":
    main()
