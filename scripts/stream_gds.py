"""Stream the final DEF to GDS with the kit's cell layouts.

usage: stream_gds.py DEF GDS TOP LYT LEF... -- CELL_GDS...
"""

import re
import sys

import klayout.db as db


def main(argv):
    def_file, gds_file, top_name, tech_file = argv[1:5]
    split = argv.index("--")
    lef_files = argv[5:split]
    cell_gds = argv[split + 1:]

    # The kit's technology gives the layer map; its LEF paths are relative
    # to the DEF, so ours are given in full.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {def_file}")

    # cell views from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    # The SRAM is a fakeram abstract with no layout, as in a stock block;
    # any other empty cell is an error.
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not re.match(r"fakeram", cell.name):
            print(f"stream_gds: empty cell {cell.name}")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream_gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors")

    result.write(gds_file)
    print(f"stream_gds: wrote {gds_file}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main(sys.argv)
