#!/usr/bin/env python3
# Channel widths between the slices at the top

import argparse
import sys

from layout import CheckError, footprint, read_def, read_lef_sizes

LIMIT_UM = 12.0
SLICES = [f"u_slice{i}" for i in range(8)]

# The allocation column, not a channel, lies between u_slice3 and u_slice4
COLUMN_AFTER = "u_slice3"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, the slice's abstract among them")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    components = layout["components"]
    missing = [name for name in SLICES if name not in components or components[name]["x"] is None]
    if missing:
        raise CheckError(f"slices not placed in {args.def_file}: {', '.join(missing)}")

    # Outline each slice and check the row
    boxes = {}
    for name in SLICES:
        width, height = footprint(components[name], sizes)
        x, y = components[name]["x"], components[name]["y"]
        boxes[name] = (x, y, x + width, y + height)
        print(f"channels: {name} at x {x:.3f} to {x + width:.3f}, y {y:.3f} to {y + height:.3f}")
    order = sorted(SLICES, key=lambda name: boxes[name][0])
    if order != SLICES:
        raise CheckError(f"slices stand in the order {', '.join(order)}")
    rows = {(round(boxes[name][1], 3), round(boxes[name][3], 3)) for name in SLICES}
    if len(rows) != 1:
        raise CheckError(f"slices are not in one row: {sorted(rows)}")

    # Measure each gap between neighbours
    failed = 0
    for left, right in zip(SLICES, SLICES[1:]):
        gap = boxes[right][0] - boxes[left][2]
        if left == COLUMN_AFTER:
            print(f"channels: {left} to {right}: {gap:.3f} um, the allocation column")
            if gap <= 0:
                failed += 1
            continue
        ok = 0 < gap <= LIMIT_UM + 1e-6
        failed += not ok
        print(f"channels: {left} to {right}: {gap:.3f} um {'ok' if ok else 'FAIL'}")

    if failed:
        print(f"channels: FAIL, {failed} gaps overlap or are wider than {LIMIT_UM} um")
        return 1
    print(f"channels: PASS, every channel at most {LIMIT_UM} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KeyError, OSError, TypeError, ValueError) as error:
        print(f"channels: FAIL, {error}")
        sys.exit(1)
