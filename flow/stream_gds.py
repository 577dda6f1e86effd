# ------------------------------------------------------------------
# stream_gds.py    DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------

import re
import sys

import klayout.db as db


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    tech_file, def_file, lef_list, gds_list, top_name, empty_allowed, out_file = sys.argv[1:8]

    # The layer map comes from the platform's technology file. Its LEF paths
    # count from the DEF's folder, so they are replaced by full paths, or the
    # vias would be lost with a warning only.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = read_list(lef_list)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {top_name}")

    # Cells are emptied of their LEF abstracts and filled from the kit's GDS.
    # Vias made from the LEF stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in read_list(gds_list):
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(layout.cell(top_name))

    errors = 0
    allowed = re.compile(empty_allowed)
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != top_name:
            if allowed.search(cell.name):
                print(f"stream_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"stream_gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR {cell.name} is not placed under {top_name}")
            errors += 1

    merged.write(out_file)
    print(f"stream_gds: {out_file} written, {merged.cells()} cells")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
