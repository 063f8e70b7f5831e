import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and hardened blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and block LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                        help="a hardened block and its own GDS")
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

    library = db.Layout()
    for path in arguments.cells:
        library.read(path)
    cell_names = {cell.name for cell in library.each_cell()}

    # abstracts emptied, vias of the DEF kept
    blocks = dict(arguments.block)
    abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name not in cell_names and cell.name not in blocks:
            sys.exit(f"gds: no layout for {cell.name}")
        cell.clear()
        abstracts.append(cell.name)

    # Each block's GDS is read into the layout by name, so the block cell and
    # the cells it places fill their emptied abstracts. A via or other cell of
    # the block that shares a name with one of the top's is renamed first.
    for name, path in blocks.items():
        block = db.Layout()
        block.read(path)
        if block.cell(name) is None:
            sys.exit(f"gds: {path} has no cell {name}")
        extra = [cell.name for cell in block.top_cells() if cell.name != name]
        if extra:
            sys.exit(f"gds: {path} holds cells beside {name}: {' '.join(extra[:20])}")
        renamed = 0
        for cell in block.each_cell():
            if cell.name != name and cell.name not in cell_names and layout.cell(cell.name) is not None:
                cell.name = f"{name}_{cell.name}"
                renamed += 1
        scratch = f"{arguments.out}.{name}.tmp.gds"
        block.write(scratch)
        try:
            layout.read(scratch)
        finally:
            os.remove(scratch)
        print(f"gds: {name} from {path}, {renamed} of its cells renamed")

    # cells that no block brought
    filled = 0
    for name in abstracts:
        cell = layout.cell(name)
        if not cell.is_empty():
            continue
        if name in blocks:
            sys.exit(f"gds: {name} is still empty")
        cell.copy_tree(library.cell(name))
        filled += 1

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra:
        sys.exit(f"gds: cells outside {arguments.top}: {' '.join(extra[:20])}")

    # no time stamp, so that an unchanged layout streams to the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"gds: {filled} cell layouts from the library, {len(list(layout.each_cell()))} cells in all, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
