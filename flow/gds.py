#!/usr/bin/env python3
# ============================================================================
# gds.py
# Final layout stream with cells and SRAMs merged
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Metal fill from the DEF goes to the kit's fill layers, which its density
# rules read together with the drawn metal
FILL_LAYERS = {
    "li1":  (56, 28),
    "met1": (36, 28),
    "met2": (41, 28),
    "met3": (34, 28),
    "met4": (51, 28),
    "met5": (59, 28),
}

# GDS layer numbers of li1 and met1 to met5
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def write_layer_map(kit_map, path):
    with open(kit_map) as source, open(path, "w") as target:
        target.write(source.read())
        target.write("\n")
        for layer, (number, datatype) in FILL_LAYERS.items():
            target.write(f"{layer} FILL {number} {datatype}\n")


def read_cell_libraries(paths):
    libraries = []
    for path in paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    return libraries


# The DEF reader builds each cell from its LEF abstract. Each abstract is
# replaced by the cell's own layout, copied with its hierarchy, so that the
# data base units of the libraries may differ.
def replace_abstracts(top, libraries):
    layout = top.layout()
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        # The reader builds the DEF's vias itself
        if cell.name.startswith("VIA_"):
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    return sorted(missing)


# The block's own pins are drawn on the pin datatype only. A copy on the
# drawing datatype lets the wires of the next level reach them.
def copy_pins(top):
    layout = top.layout()
    copied = 0
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with its cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layer_map = os.path.abspath(args.output + ".map")
    write_layer_map(args.map, layer_map)

    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    # The reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    # Cells come in as abstracts first and take their layouts below
    config.macro_resolution_mode = 1

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    missing = replace_abstracts(top, read_cell_libraries(args.gds))
    if missing:
        print(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")
        return 1

    print(f"gds: {copy_pins(top)} pin shapes copied to the drawing datatype")
    layout.write(args.output)
    print(f"gds: wrote {args.output}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
