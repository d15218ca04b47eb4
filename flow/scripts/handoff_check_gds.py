#!/usr/bin/env python3
# Read-back of a hand-off GDS

import argparse
import re
import sys

import klayout.db as kdb


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}", text, flags=re.M | re.S)
    if not found:
        raise ValueError(f"{path} has no MACRO {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", found.group(1), flags=re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the cell that must be the only top cell")
    parser.add_argument("--lef", required=True, help="the level's LEF, whose SIZE the outline must match")
    parser.add_argument("--cells", nargs="*", default=[], help="cells that must be placed under the top")
    args = parser.parse_args()
    faults = []

    # Open the layout and find its top cells
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {', '.join(tops) or 'none'}, expected {args.top} alone")
    top = layout.cell(args.top)

    # Compare the outline with the LEF, to the database unit
    width, height = lef_size(args.lef, args.top)
    if top is not None:
        box = top.dbbox()
        print(f"handoff_check_gds: {args.gds}: top {args.top}, {layout.cells()} cells, "
              f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, LEF {width} x {height} um")
        if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu \
                or abs(box.right - width) > layout.dbu or abs(box.top - height) > layout.dbu:
            faults.append(f"the layout spans {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
                          f"the LEF {width} x {height} um from the origin")
        placed = {layout.cell(index).name for index in top.called_cells()}
        for name in args.cells:
            if name not in placed:
                faults.append(f"no {name} under {args.top}")
            else:
                empty = layout.cell(name).bbox().empty()
                print(f"handoff_check_gds: {name} placed under {args.top}{', with no shapes of its own' if empty else ''}")

    for fault in faults:
        print(f"handoff_check_gds: FAIL {args.top}: {fault}")
    if faults:
        return 1
    print(f"handoff_check_gds: PASS {args.top}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"handoff_check_gds: FAIL, {error}")
        sys.exit(1)
