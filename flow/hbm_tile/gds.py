import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so they
    # are given whole here, or the vias are lost with only a warning.
    options.lefdef_config.lef_files = arguments.lef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: {arguments.def_file} has no cell {arguments.top}")

    # cell layouts in place of their abstracts
    library = db.Layout()
    for path in arguments.cells:
        library.read(path)
    replaced = 0
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        drawn = library.cell(cell.name)
        if drawn is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(drawn)
        replaced += 1
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # nothing else may stand beside the design at the top
    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra:
        sys.exit(f"gds: cells outside {arguments.top}: {' '.join(extra[:20])}")

    layout.write(arguments.out)
    print(f"gds: {replaced} cell layouts, {len(list(layout.each_cell()))} cells in all, written to {arguments.out}")


if __name__ == "__main__":
    main()
