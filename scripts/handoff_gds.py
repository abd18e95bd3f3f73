#!/usr/bin/env python3
# Hand-off GDS read back

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.S)
    if not match:
        sys.exit(f"read back gds: FAIL: no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Read the node's GDS back and hold it to both abstracts")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--node-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    print(f"read back gds: {args.gds}, {layout.cells()} cells, top {' '.join(tops)}")
    if tops != ["rcn_node"]:
        failures.append(f"top cells {tops}, not rcn_node alone")

    # Hold each outline to its abstract
    for name, lef in (("rcn_node", args.node_lef), ("rcn_slice", args.slice_lef)):
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        width, height = lef_size(lef, name)
        box = cell.dbbox()
        print(f"read back gds: {name} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
              f"abstract {width:.3f} x {height:.3f} um")
        if box.empty() or abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
                or abs(box.top - height) > 0.001:
            failures.append(f"{name} does not span its abstract")

    # Count the slices and the top's own shapes
    node = layout.cell("rcn_node")
    slice_cell = layout.cell("rcn_slice")
    if node is not None and slice_cell is not None:
        placed = sum(1 for inst in node.each_inst() if inst.cell_index == slice_cell.cell_index())
        shapes = sum(node.shapes(layer).size() for layer in layout.layer_indexes())
        inner = sum(slice_cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"read back gds: {placed} slices placed, {shapes} shapes in the top, {inner} in the slice")
        if placed != args.slices or not shapes or not inner:
            failures.append(f"{placed} slices placed, {shapes} top shapes, {inner} slice shapes")

    if failures:
        print(f"read back gds: FAIL ({'; '.join(failures)})")
        sys.exit(1)
    print("read back gds: PASS")


if __name__ == "__main__":
    main()
