#!/usr/bin/env python3
"""Area of the hold repair's cells against the cell area of each level."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
from netlist import read_netlist, standard_cells  # noqa: E402

SLICE_COPIES = 4
HOLD_NAME = re.compile(r"^(eco_)?hold(_port)?\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|CKINV|INV)")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def measure(level, final_path, before_path, sizes):
    print(f"hold buffer area: reading {final_path} and {before_path}")
    # Leave the spare cells out of the cell area
    final = standard_cells(read_netlist(final_path)[level])
    spares = [cell for cell in final if cell.name.startswith("spare_")]
    final = [cell for cell in final if not cell.name.startswith("spare_")]
    before = {cell.name for cell in standard_cells(read_netlist(before_path)[level])}
    cell_area = sum(sizes[cell.master] for cell in final)
    print(f"hold buffer area: {level}: {len(spares)} spare cells, {sum(sizes[cell.master] for cell in spares):.1f} um2, "
          "not counted")

    # Take the repair's cells by name, and hold that none of them stood before repair
    hold = [cell for cell in final if HOLD_NAME.match(cell.name)]
    already = [cell.name for cell in hold if cell.name in before]
    if already:
        raise ValueError(f"{len(already)} cells named as hold cells stood before repair, e.g. {already[0]}")
    hold_area = sum(sizes[cell.master] for cell in hold)

    # List the other buffers added since, which are left out
    others = Counter(re.sub(r"\d.*$", "", cell.name).rstrip("_") or cell.name for cell in final
                     if cell.name not in before and not HOLD_NAME.match(cell.name)
                     and BUFFER_MASTER.match(cell.master))
    masters = Counter(cell.master.split("_")[0] for cell in hold)
    print(f"hold buffer area: {level}: {len(hold)} hold cells ({', '.join(f'{n} {m}' for m, n in masters.most_common())})")
    if others:
        print(f"hold buffer area: {level}: other buffers added after placement, not counted: "
              + ", ".join(f"{count} {prefix}*" for prefix, count in others.most_common(6)))
    return hold_area, cell_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", nargs=2, required=True, metavar=("FINAL", "BEFORE_REPAIR"))
    parser.add_argument("--node", nargs=2, required=True, metavar=("FINAL", "BEFORE_REPAIR"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    areas = {}
    missing = []
    for level, paths in (("rcn_slice", arguments.slice), ("rcn_node", arguments.node)):
        absent = [path for path in paths if not os.path.exists(path)]
        if absent:
            missing.append(level)
            print(f"hold buffer area: {level} is missing {', '.join(absent)}")
            continue
        areas[level] = measure(level, *paths, sizes)

    # Add the four slices to the top's own cells
    if not missing:
        slice_hold, slice_cells = areas["rcn_slice"]
        top_hold, top_cells = areas["rcn_node"]
        areas["whole node"] = (SLICE_COPIES * slice_hold + top_hold, SLICE_COPIES * slice_cells + top_cells)

    failed = bool(missing)
    print(f"hold buffer area: {'level':12} {'hold um2':>9} {'cells um2':>10} {'share':>7}  limit under {arguments.limit_pct:.0f}%")
    for level, (hold, cells) in areas.items():
        share = 100.0 * hold / cells
        verdict = "pass" if share < arguments.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"hold buffer area: {level:12} {hold:9.1f} {cells:10.1f} {share:6.2f}%  {verdict}")
    for level in missing + (["whole node"] if missing else []):
        print(f"hold buffer area: {level:12} not measured  FAIL")
    print(f"hold buffer area: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
