#!/usr/bin/env python3
"""Fails unless two GDS files differ only inside one block cell."""

import argparse
import sys

import klayout.db as db


def outside_cells(layout, top, block):
    # cells that the top reaches without passing through the block
    found = set()
    stack = [top]
    while stack:
        cell = stack.pop()
        if cell.name in found:
            continue
        found.add(cell.name)
        for index in cell.each_child_cell():
            child = layout.cell(index)
            if child.name != block:
                stack.append(child)
    return found


def instances(cell):
    placed = []
    for instance in cell.each_inst():
        placed.append((instance.cell.name, str(instance.dcplx_trans), instance.size()))
    return sorted(placed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the cell whose content may differ")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"GDS OUTSIDE BLOCK FAIL: cannot read {path}: {error}")
            return 1
        if not layout.has_cell(arguments.top):
            print(f"GDS OUTSIDE BLOCK FAIL: no cell {arguments.top} in {path}")
            return 1
        layouts.append(layout)
    before, after = layouts

    names = outside_cells(before, before.cell(arguments.top), arguments.block)
    other = outside_cells(after, after.cell(arguments.top), arguments.block)
    faults = []
    if names != other:
        faults.append(f"cells outside {arguments.block}: {sorted(names ^ other)[:5]} in one file only")
    if not any(before.cell(index).name == arguments.block for index in before.cell(arguments.top).each_child_cell()):
        faults.append(f"{arguments.top} places no {arguments.block}")

    layers = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])
    for key in layers:
        for side, layout in enumerate(layouts):
            layers[key][side] = layout.find_layer(*key)

    shapes = 0
    for name in sorted(names & other):
        cells = (before.cell(name), after.cell(name))
        if instances(cells[0]) != instances(cells[1]):
            faults.append(f"{name}: instances differ")
        for key, (first, second) in layers.items():
            regions = []
            for cell, index in zip(cells, (first, second)):
                region = db.Region()
                texts = []
                if index is not None:
                    region = db.Region(cell.shapes(index))
                    texts = sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text())
                regions.append((region, texts))
            shapes += regions[0][0].count()
            if not (regions[0][0] ^ regions[1][0]).is_empty():
                faults.append(f"{name}: shapes on {key[0]}/{key[1]} differ")
            if regions[0][1] != regions[1][1]:
                faults.append(f"{name}: labels on {key[0]}/{key[1]} differ")

    print(f"{len(names & other)} cells outside {arguments.block} compared, {shapes} shapes")
    for fault in faults[:20]:
        print(f"differs: {fault}")
    if faults:
        print(f"GDS OUTSIDE BLOCK FAIL: {len(faults)} differences")
        return 1
    print("GDS OUTSIDE BLOCK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
