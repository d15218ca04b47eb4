#!/usr/bin/env python3
# Slice utilization at the floorplan and after placement

import argparse
import json
import sys
from pathlib import Path

from layout import PHYSICAL, CheckError, footprint, read_def, read_lef_sizes

TARGET = 0.62


def used_area(layout, sizes):
    cells = macros = 0.0
    for component in layout["components"].values():
        if PHYSICAL.match(component["master"]):
            continue
        width, height = footprint(component, sizes)
        if sizes[component["master"]]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage, after the scan swap")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sizes = read_lef_sizes(args.lef)
    print(f"utilization: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")

    # Starting value, as planned and as the floorplan holds it
    planned = (plan["logic_area_um2"] + plan["macro_area_um2"]) / core_area
    cells, macros = used_area(read_def(args.floorplan_def), sizes)
    start = (cells + macros) / core_area
    print(f"utilization: planned start {planned:.2%} ({plan['logic_area_um2']} + {plan['macro_area_um2']} um2)")
    print(f"utilization: floorplan start {start:.2%} (cells {cells:.1f}, macros {macros:.1f} um2)")

    # Placed value, after buffering and repair
    cells, macros = used_area(read_def(args.placed_def), sizes)
    placed = (cells + macros) / core_area
    print(f"utilization: placed {placed:.2%} (cells {cells:.1f}, macros {macros:.1f} um2), {placed - start:+.2%} since the floorplan")

    # The target is given in whole percent, so a start that rounds to it meets it
    failed = [name for name, value in (("planned", planned), ("floorplan", start)) if round(value * 100) != round(TARGET * 100)]
    if failed:
        print(f"utilization: FAIL, {' and '.join(failed)} start off the target of {TARGET:.0%}")
        return 1
    print(f"utilization: PASS, start {start:.1%} against the target of {TARGET:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KeyError, OSError, TypeError, ValueError) as error:
        print(f"utilization: FAIL, {error!r}")
        sys.exit(1)
