import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a GDS")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder. Absolute
    # paths are given instead, since a via that is not found only warns.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: the DEF has no cell {args.top}")
        return 1

    # Each placed cell keeps its instances, and its LEF view gives way to the
    # cell of the same name in the library GDS. Vias stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # A cell without a GDS (the buffer macro) stays empty, and only the cells
    # that --allow-empty names may.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"note: {cell.name} has no GDS and stays an empty cell")
        else:
            print(f"ERROR: {cell.name} has no GDS")
            errors += 1
    for cell in result.top_cells():
        if cell.cell_index() != result_top.cell_index():
            print(f"ERROR: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    # No dates in the library header, so that one layout always gives the
    # same file.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    cells = sum(1 for _ in result.each_cell())
    print(f"wrote {args.out}: {cells} cells under {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
