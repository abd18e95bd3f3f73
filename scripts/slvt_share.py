#!/usr/bin/env python3
"""SLVT share of the cells of each level's final netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import read_netlist, standard_cells  # noqa: E402

SLICE_COPIES = 4


def count(path, top):
    print(f"slvt share: reading {path}")
    cells = standard_cells(read_netlist(path)[top])

    # Leave the spare cells out
    spares = [cell for cell in cells if cell.name.startswith("spare_")]
    cells = [cell for cell in cells if not cell.name.startswith("spare_")]
    print(f"slvt share: {top}: {len(spares)} spare cells not counted, "
          f"{sum(1 for cell in spares if cell.master.endswith('_SL'))} of them SLVT")
    slvt = sum(1 for cell in cells if cell.master.endswith("_SL"))
    return slvt, len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="final netlist of rcn_slice")
    parser.add_argument("--node", required=True, help="final netlist of rcn_node")
    parser.add_argument("--limit-pct", type=float, default=32.0)
    arguments = parser.parse_args()

    counts = {}
    missing = []
    for level, path in (("rcn_slice", arguments.slice), ("rcn_node", arguments.node)):
        if os.path.exists(path):
            counts[level] = count(path, level)
        else:
            missing.append(level)
            print(f"slvt share: {level} has no final netlist ({path})")

    # Add the four slices to the top's own cells
    if not missing:
        slice_slvt, slice_cells = counts["rcn_slice"]
        top_slvt, top_cells = counts["rcn_node"]
        counts["whole node"] = (SLICE_COPIES * slice_slvt + top_slvt, SLICE_COPIES * slice_cells + top_cells)

    failed = bool(missing)
    print(f"slvt share: {'level':12} {'SLVT':>8} {'cells':>8} {'share':>7}  limit {arguments.limit_pct:.0f}%")
    for level, (slvt, cells) in counts.items():
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= arguments.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"slvt share: {level:12} {slvt:8d} {cells:8d} {share:6.1f}%  {verdict}")
    for level in missing + (["whole node"] if missing else []):
        print(f"slvt share: {level:12} not measured  FAIL")
    print(f"slvt share: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
