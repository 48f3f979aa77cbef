#!/usr/bin/env python3
"""Pictures of a routed level: the array top's floorplan, or the tile's cells coloured by unit."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

# Colours (fill, frame)
TILE_STYLE = ("#dce9f7", "#1f4e8c")
SRAM_STYLE = ("#fbe0c0", "#9a5a10")
CELL_COLOR = "#d4d4d4"
DIE_COLOR = "#404040"
TEXT_COLOR = "#1a1a1a"
STRIP_TEXT_COLOR = "#6a3d8f"
ROUTING_COLORS = {
    "M1": "#d0d0d0", "M2": "#c4d4ea", "M3": "#c8e4c2", "M4": "#e4d0ec",
    "M5": "#f2dcb4", "M6": "#c0e2e2", "M7": "#f0c0c0",
}

# Tile units by instance prefix: label, colour
UNITS = [
    ("u_core", "CORE", "#5b8fd0"),
    ("u_istore", "INSTRUCTION STORE", "#9cc2ee"),
    ("u_fpu", "FPU", "#e07b5a"),
    ("u_sw_router", "STATIC ROUTER", "#5aa469"),
    ("u_rstore", "ROUTING STORE", "#a6d6a0"),
    ("u_dyn_router", "DYNAMIC ROUTER", "#c9a227"),
    ("u_net_if", "NETWORK INTERFACE", "#9b6fc3"),
    ("u_rx_", "", "#e6a3c8"),
    ("u_tx_", "", "#b05a8a"),
]
OTHER_CELL_COLOR = "#c8c8c8"


def macro_sizes(lef_files):
    """Size in microns of every LEF macro, and the names of those of class BLOCK."""
    sizes = {}
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def die_area(def_file):
    """The DEF's die area in microns, from its header."""
    units = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                return db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:1] == ["COMPONENTS"]:
                break
    raise SystemExit("picture: no DIEAREA in " + def_file)


def add_text(shapes, dbu, text, height, x, y, vertical=False, backing=None):
    """Text as polygons centred on (x, y), its line height in microns, with an
    optional box behind it on the backing shapes."""
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, dbu, height / (generator.height() * generator.dbu()))
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    glyphs.move(int(round(x / dbu)) - box.center().x, int(round(y / dbu)) - box.center().y)
    shapes.insert(glyphs)
    if backing is not None:
        backing.insert(glyphs.bbox().enlarged(int(round(0.25 * height / dbu))))


def draw_floorplan(layout, top, die, lef_files, text_layer, label_layer, backing_layer):
    """Tiles and SRAMs as labelled blocks over the top's cells and signal wiring.
    Returns the drawing styles of the layers made, bottom first."""
    dbu = layout.dbu

    # Blocks and the top's own cells, each outlined by its LEF size
    sizes, block_names = macro_sizes(lef_files)
    cells_layer = layout.layer(db.LayerInfo(1000, 0, "cells"))
    tiles_layer = layout.layer(db.LayerInfo(1001, 0, "tiles"))
    srams_layer = layout.layer(db.LayerInfo(1002, 0, "srams"))
    tiles = []
    srams = []
    for cell in layout.each_cell():
        if cell.name not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", cell.name):
            continue
        width, height = sizes[cell.name]
        outline = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            box = outline.transformed(instance.trans)
            if cell.name not in block_names:
                top.shapes(cells_layer).insert(box)
            elif cell.name == "tile":
                north = instance.trans * db.Point(outline.center().x, outline.top - int(round(4.0 / dbu)))
                tiles.append((instance.property(1), box.to_dtype(dbu), north.to_dtype(dbu)))
            else:
                srams.append((instance.property(1), box.to_dtype(dbu)))
    print(f"picture: {len(tiles)} tiles, {len(srams)} SRAMs, {top.shapes(cells_layer).size()} cells", flush=True)
    if not tiles or not srams:
        raise SystemExit("picture: no tiles or SRAMs in the DEF")

    # Tiles: number, array coordinates, and an N on the N edge to show the turned row
    for name, box, north in tiles:
        top.shapes(tiles_layer).insert(box)
        number = int(re.search(r"(\d+)$", name).group(1))
        add_text(top.shapes(text_layer), dbu, f"TILE {number}", 7.0, box.center().x, box.center().y + 3.0)
        add_text(top.shapes(text_layer), dbu, f"({number % 4},{number // 4})", 5.0, box.center().x, box.center().y - 5.0)
        add_text(top.shapes(text_layer), dbu, "N", 4.0, north.x, north.y)

    # SRAMs: kind and bank number, along the macro
    for name, box in srams:
        top.shapes(srams_layer).insert(box)
        bank = re.search(r"g_(bank|side)\\?\[(\d+)", name)
        kind = "DATA BANK" if bank.group(1) == "bank" else "CODE BANK"
        add_text(top.shapes(text_layer), dbu, f"{kind} {bank.group(2)}", 4.0, box.center().x, box.center().y, vertical=True)

    # Strips, channel and SRAM bands, found from the blocks around them
    tile_rows = sorted({box.bottom for _, box, _ in tiles})
    row_height = tiles[0][1].height()
    array = db.DBox()
    for _, box, _ in tiles:
        array += box
    north_srams = [box for _, box in srams if box.center().y > array.center().y]
    south_srams = [box for _, box in srams if box.center().y < array.center().y]
    north_band = min(box.bottom for box in north_srams)
    south_band = max(box.top for box in south_srams)
    first_sram = min(box.left for box in north_srams)
    strip_text = top.shapes(label_layer)
    backing = top.shapes(backing_layer)
    add_text(strip_text, dbu, "CHANNEL", 3.4, array.center().x, (tile_rows[0] + row_height + tile_rows[1]) / 2, backing=backing)
    add_text(strip_text, dbu, "N STRIP", 4.5, array.left + 40.0, (array.top + north_band) / 2, backing=backing)
    add_text(strip_text, dbu, "S STRIP", 4.5, array.left + 40.0, (array.bottom + south_band) / 2, backing=backing)
    add_text(strip_text, dbu, "W STRIP", 6.0, (die.left + array.left) / 2, array.center().y + 40.0, vertical=True, backing=backing)
    add_text(strip_text, dbu, "E STRIP", 5.0, (array.right + die.right) / 2, array.center().y + 40.0, vertical=True, backing=backing)
    add_text(strip_text, dbu, "N SRAM BAND", 5.0, (die.left + first_sram) / 2, (north_band + die.top) / 2, backing=backing)
    add_text(strip_text, dbu, "S SRAM BAND", 5.0, (die.left + first_sram) / 2, (die.bottom + south_band) / 2, backing=backing)

    styles = [(cells_layer, CELL_COLOR, CELL_COLOR, 1)]
    for name, color in ROUTING_COLORS.items():
        for index in layout.layer_indexes():
            if layout.get_info(index).name == name:
                styles.append((index, color, color, 1))
    styles.append((tiles_layer, *TILE_STYLE, 2))
    styles.append((srams_layer, *SRAM_STYLE, 2))
    return styles


def draw_units(layout, top, lef_files, label_layer, backing_layer):
    """The tile's cells coloured by the unit that holds them, each unit
    labelled at the centre of its cells."""
    dbu = layout.dbu
    sizes, _ = macro_sizes(lef_files)
    unit_layers = [layout.layer(db.LayerInfo(1020 + number, 0, prefix)) for number, (prefix, _, _) in enumerate(UNITS)]
    other_layer = layout.layer(db.LayerInfo(1019, 0, "other"))
    centres = {}
    for cell in layout.each_cell():
        if cell.name not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", cell.name):
            continue
        width, height = sizes[cell.name]
        outline = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            name = str(instance.property(1) or "")
            box = outline.transformed(instance.trans)
            layer = other_layer
            for number, (prefix, label, _) in enumerate(UNITS):
                if name.startswith(prefix):
                    layer = unit_layers[number]
                    if label:
                        sum_x, sum_y, count = centres.get(label, (0, 0, 0))
                        centres[label] = (sum_x + box.center().x, sum_y + box.center().y, count + 1)
                    break
            top.shapes(layer).insert(box)
    print(f"picture: {sum(count for _, _, count in centres.values())} cells in the labelled units", flush=True)
    for prefix, label, _ in UNITS:
        if label and label not in centres:
            raise SystemExit(f"picture: no cells of {prefix} in the DEF")

    for label, (sum_x, sum_y, count) in centres.items():
        add_text(top.shapes(label_layer), dbu, label, 1.8, sum_x / count * dbu, sum_y / count * dbu, backing=top.shapes(backing_layer))

    styles = [(other_layer, OTHER_CELL_COLOR, OTHER_CELL_COLOR, 1)]
    for number, (_, _, color) in enumerate(UNITS):
        styles.append((unit_layers[number], color, color, 1))
    return styles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--units", action="store_true", help="colour the cells by unit instead of drawing the floorplan")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    # Signal wires only. The supply grid, vias, pins and obstructions stay out,
    # because at this scale they would cover the floorplan.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    config.produce_labels = False
    config.produce_fills = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu
    die = die_area(args.def_file)

    text_layer = layout.layer(db.LayerInfo(1010, 0, "text"))
    label_layer = layout.layer(db.LayerInfo(1011, 0, "labels"))
    backing_layer = layout.layer(db.LayerInfo(1012, 0, "backing"))
    if args.units:
        styles = draw_units(layout, top, args.lef, label_layer, backing_layer)
    else:
        styles = draw_floorplan(layout, top, die, args.lef, text_layer, label_layer, backing_layer)

    # The view's background colour did not reach the saved image in a session
    # without an event loop, so the picture paints its own
    margin = 1.0
    area = die.enlarged(margin, margin)
    paper_layer = layout.layer(db.LayerInfo(1013, 0, "paper"))
    top.shapes(paper_layer).insert(area)

    die_layer = layout.layer(db.LayerInfo(1003, 0, "die"))
    die_frame = db.Region(db.Box(die.to_itype(dbu))) - db.Region(db.Box(die.to_itype(dbu)).enlarged(-int(0.6 / dbu)))
    top.shapes(die_layer).insert(die_frame)

    # Drawing order, bottom first
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    def show(index, fill, frame, dither=0, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(paper_layer, "#ffffff", "#ffffff")
    for index, fill, frame, width in styles:
        show(index, fill, frame, width=width)
    show(die_layer, DIE_COLOR, DIE_COLOR)
    show(text_layer, TEXT_COLOR, TEXT_COLOR)
    show(backing_layer, "#ffffff", STRIP_TEXT_COLOR)
    show(label_layer, STRIP_TEXT_COLOR, STRIP_TEXT_COLOR)

    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area, False)
    print(f"picture: {args.out}, {args.width} x {height} px of {die.width():.1f} x {die.height():.1f} um", flush=True)


if __name__ == "__main__":
    main()
