#!/usr/bin/env python3
# ============================================================================
# stream.py    GDS of a routed level by KLayout merge
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(technology):
    """The DEF layer map of the platform's KLayout technology."""
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map")
    return db.LayerMap.from_string("\n".join(re.findall(r"'([^']+)'", text)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed design from the DEF, with the technology's vias
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map(args.technology)
    # The reader takes relative LEF paths from the DEF's folder, and places a
    # block that it finds in no LEF as if its outline were empty.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.00025
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # Cells and blocks come from their own GDS in place of their LEF views.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # A block brings its own copy of the cells inside it.
    for path in args.blocks:
        layout.read(path)

    # Library cells fill only what is still empty.
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in layout.each_cell():
            if cell.is_empty() and library.has_cell(cell.name):
                cell.copy_tree(library.cell(library.cell_by_name(cell.name)))

    errors = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty() or cell.name.startswith("VIA"):
            continue
        if not re.match(args.empty, cell.name):
            print(f"stream.py: cell {cell.name} has no GDS")
            errors += 1
    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for name in orphans:
        print(f"stream.py: cell {name} is placed nowhere")
        errors += 1

    # Pin shapes are also drawn metal, so that the checks and the level above
    # see the wire under each pin.
    pin_layers = [info for info in (layout.get_info(index) for index in layout.layer_indexes()) if info.datatype == 251]
    for info in pin_layers:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(layout.layer(info.layer, 251)))

    if errors:
        return 1
    writer = db.SaveLayoutOptions()
    writer.write_context_info = False
    layout.write(args.out, writer)
    print(f"stream.py: wrote {args.out}, {len(list(layout.each_cell()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
