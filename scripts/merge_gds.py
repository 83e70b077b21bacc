#!/usr/bin/env python3
"""Merge the routed DEF with the cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and SRAM LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the platform's layer map and LEF files given by full path
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with only a warning.
    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"merge_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in the DEF")
        return 1

    # Empty the cells that the DEF drew from LEF, keeping its vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layouts into the same library
    for path in arguments.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Copy the design's tree alone into a fresh layout, cells kept as instances
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # Check that every cell has a layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout, allowed")
            else:
                print(f"merge_gds: {cell.name} has no layout")
                faults += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is placed nowhere")
            faults += 1

    # Copy the top cell's pin shapes onto the drawn metal
    # The DEF reader puts port shapes on the pin datatype only, so a wire that ends inside a port would not
    # reach it in the drawn layer that the checks trace.
    copied = 0
    for info in list(merged.layer_infos()):
        if info.datatype != 251:
            continue
        pins = merged_top.shapes(merged.layer(info))
        drawn = merged_top.shapes(merged.layer(info.layer, 0))
        for shape in pins.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                drawn.insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes copied to the drawn layers")

    if faults:
        print(f"merge_gds: {faults} faults, no GDS written")
        return 1
    merged.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
