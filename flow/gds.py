"""GDS of dmc: the final DEF streamed with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, since relative ones count from the DEF's folder and a GDS read
    # with a missing LEF loses its vias with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cell views from the DEF are placeholders. They are emptied and filled from the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    kit_cells = set()
    for path in args.gds:
        layout.read(path)
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        # The SRAM's layout holds a few cells that are empty in the kit's own GDS too. Any other
        # empty cell is a placeholder that no layout filled.
        if cell.is_empty() and cell.name not in kit_cells:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    final.write(args.out, save)
    print(f"gds: {args.out} with {final.cells()} cells")


if __name__ == "__main__":
    main()
