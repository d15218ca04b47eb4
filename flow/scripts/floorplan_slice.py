#!/usr/bin/env python3
# Rename slice floorplan

import argparse
import json
from pathlib import Path

import layout_data as data

MACRO_MASTER = "fakeregfile_64x64"
MACRO_HALO = 1.08
PIN_EDGE_KEEPOUT = 1.0

# Tracks for the south-edge pins: offset and pitch
PIN_LAYERS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}


def port_groups(ports, package):
    """Slice ports in the order of the top's trunk, west to east in R0."""
    bits = {}
    for name, direction, bit in ports:
        bits.setdefault(name, []).append((bit, direction))

    def bus(name, lsb=None, width=None):
        if name not in bits:
            raise SystemExit(f"error: slice port {name} is not in the netlist")
        have = sorted(b for b, _ in bits[name] if b is not None)
        if lsb is None:
            return [name] if not have else [f"{name}[{b}]" for b in have]
        return [f"{name}[{b}]" for b in range(lsb, lsb + width)]

    preg = package["PREG_W"]
    areg = package["AREG_W"]
    tag = package["TAG_W"]
    srcs = package["SRCS"]
    slots = package["SLOTS"]
    lanes = package["COMMIT_LANES"]

    def slot_fields(slot):
        return (bus("bc_src", slot * srcs * preg, srcs * preg)
                + bus("bc_new", slot * preg, preg)
                + bus("bc_prev", slot * preg, preg)
                + bus("bc_arch", slot * areg, areg)
                + bus("bc_new_mark", slot, 1)
                + bus("bc_prev_mark", slot, 1))

    order = []
    order += bus("offer_credit") + bus("offer_valid") + bus("offer_index") + bus("offer_released")
    for name in ("bc_group", "bc_restore", "bc_flush", "bc_keep", "bc_rel_enable", "bc_mark_any",
                 "bc_ckpt_write", "bc_branch_slot", "bc_ckpt", "bc_retire", "bc_retire_ckpt"):
        order += bus(name)
    for slot in range(slots // 2):
        order += slot_fields(slot)
    order += bus("iss_tag")
    order += bus("clk") + bus("rst_n")
    for lane in range(lanes):
        order += bus("cmt_prev", lane * tag, tag)
        order += bus("lookup_valid", lane, 1) + bus("lookup_arch", lane * areg, areg) + bus("lookup_succ", lane * preg, preg)
    for slot in range(slots // 2, slots):
        order += slot_fields(slot)
    order += bus("bc_ckpt_map") + bus("restore_valid") + bus("restore_map") + bus("release_count")
    order += bus("slice_id") + bus("scan_en") + bus("scan_mode") + bus("scan_in") + bus("scan_out")

    every = [name if bit is None else f"{name}[{bit}]" for name, _, bit in ports]
    missing = sorted(set(every) - set(order))
    doubled = len(order) - len(set(order))
    if missing or doubled:
        raise SystemExit(f"error: pin order leaves out {missing} or repeats {doubled} pins")
    return order


def strap_zones(pdn, core_x0, core_x1):
    """x ranges of the M5 supply straps, with a track of clearance each side."""
    stripe = data.read_stripes(pdn, "M5")
    if stripe is None:
        raise SystemExit(f"error: no M5 straps in {pdn}")
    clearance = 0.048
    zones = []
    x = core_x0 + stripe["offset"]
    pair = 2 * stripe["width"] + stripe["spacing"]
    while x < core_x1:
        zones.append((x - clearance, x + pair + clearance))
        x += stripe["pitch"]
    return zones


def place_pins(order, die_width, zones):
    """Spread the pins evenly over the south edge, alternating M3 and M5, each on a free track."""
    start, end = PIN_EDGE_KEEPOUT, die_width - PIN_EDGE_KEEPOUT
    free = {}
    for layer, (offset, pitch) in PIN_LAYERS.items():
        candidates = data.tracks(offset, pitch, start, end)
        if layer == "M5":
            candidates = [x for x in candidates if not any(lo <= x <= hi for lo, hi in zones)]
        free[layer] = candidates
    placed = []
    used = {layer: set() for layer in PIN_LAYERS}
    step = (end - start) / len(order)
    for index, pin in enumerate(order):
        layer = "M3" if index % 2 == 0 else "M5"
        target = start + (index + 0.5) * step
        options = [x for x in free[layer] if x not in used[layer]]
        if not options:
            raise SystemExit(f"error: no free {layer} track left for {pin}")
        x = min(options, key=lambda track: abs(track - target))
        used[layer].add(x)
        placed.append((pin, layer, x))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--package", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--out", required=True, help="folder for outline.mk, floorplan.tcl and plan.json")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = data.read_lef_sizes(args.lef)
    package = data.read_package(args.package)

    # Measure the slice netlist, flops counted as their scan twins
    print(f"floorplan_slice: reading {args.netlist}")
    modules = data.read_modules(args.netlist)
    cells = data.flat_instances(modules, "ren_slice")
    macros = sorted(name for master, name in cells if master == MACRO_MASTER)
    if len(macros) != 2:
        raise SystemExit(f"error: expected two {MACRO_MASTER} instances, found {macros}")
    macro_area = sum(data.cell_area(MACRO_MASTER, sizes) for _ in macros)
    logic_area = sum(data.cell_area(master, sizes) for master, _ in cells if master != MACRO_MASTER)
    core_area = (logic_area + macro_area) / data.TARGET_UTILIZATION
    print(f"floorplan_slice: {len(cells)} cells, logic {logic_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"core {core_area:.1f} um2 at {data.TARGET_UTILIZATION:.0%}")

    # Choose the slice height that makes the top a strip of about 4:1
    top_area, band_area = 35000 * logic_area / len(cells), 5000 * logic_area / len(cells)
    source = "the plan's estimate of 35,000 top cells"
    if args.top_netlist and Path(args.top_netlist).exists():
        top_modules = data.read_modules(args.top_netlist)
        top_cells = [(m, n) for m, n in data.flat_instances(top_modules, "ren_top") if m != "ren_slice"]
        top_area = sum(data.cell_area(m, sizes) for m, _ in top_cells)
        band_area = sum(data.cell_area(m, sizes) for m, n in top_cells if n.startswith(("u_band", "u_station")))
        source = f"the top netlist ({len(top_cells)} cells)"
    slice_area = core_area
    for _ in range(2):
        plan = data.strip_plan(slice_area, top_area, band_area)
        height = plan["slice_height"]
        slice_area = (core_area / (height - 2 * data.CORE_MARGIN_Y) + 2 * data.CORE_MARGIN_X) * height
    print(f"floorplan_slice: strip of 4:1 from {source}: slice height {plan['slice_height']:.1f} um")

    # Snap the core to rows and sites, keeping the area
    core_height = data.snap_up(plan["slice_height"] - 2 * data.CORE_MARGIN_Y, data.ROW_HEIGHT)
    core_width = data.snap_up(core_area / core_height, 8 * data.SITE_WIDTH)
    die_width = round(core_width + 2 * data.CORE_MARGIN_X, 3)
    die_height = round(core_height + 2 * data.CORE_MARGIN_Y, 3)
    core_x0, core_y0 = data.CORE_MARGIN_X, data.CORE_MARGIN_Y
    core_x1, core_y1 = round(core_x0 + core_width, 3), round(core_y0 + core_height, 3)
    utilization = (logic_area + macro_area) / (core_width * core_height)
    print(f"floorplan_slice: die {die_width} x {die_height} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {utilization:.1%}")

    # Put the checkpoint macros in the north corners, pins towards the middle
    macro = sizes[MACRO_MASTER]
    macro_places = [
        (macros[0], round(core_x0, 3), round(core_y1 - macro["height"], 3), "MY"),
        (macros[1], round(core_x1 - macro["width"], 3), round(core_y1 - macro["height"], 3), "R0"),
    ]

    # Spread the pins over the south edge in trunk order
    ports = modules["ren_slice"]["ports"]
    order = port_groups(ports, package)
    pins = place_pins(order, die_width, strap_zones(args.pdn, core_x0, core_x1))

    lines = ["# Rename slice floorplan, written by flow/scripts/floorplan_slice.py", ""]
    lines.append("# Find the checkpoint macros by master")
    lines.append("set block [ord::get_db_block]")
    lines.append("set macros {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append(f"  if {{[[$inst getMaster] getName] eq \"{MACRO_MASTER}\"}} {{ lappend macros [$inst getName] }}")
    lines.append("}")
    lines.append("set macros [lsort $macros]")
    lines.append("if {[llength $macros] != 2} { error \"expected two checkpoint macros, found $macros\" }")
    lines.append("")
    lines.append("# Place them flush with the north core edge, pins facing the logic")
    for index, (name, x, y, orient) in enumerate(macro_places):
        lines.append(f"place_macro -macro_name [lindex $macros {index}] -location {{{x} {y}}} -orientation {orient}")
    lines.append("")
    lines.append("# Keep cells out of the macro halos")
    for name, x, y, orient in macro_places:
        x0 = x - MACRO_HALO if orient == "R0" else x
        x1 = x + macro["width"] + (MACRO_HALO if orient == "MY" else 0)
        lines.append(f"create_blockage -region {{{x0:.3f} {y - MACRO_HALO:.3f} {x1:.3f} {core_y1:.3f}}}")
    lines.append("")
    lines.append("# Place the pins on the south edge in trunk order")
    for pin, layer, x in pins:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} 0}} -force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    (out / "outline.mk").write_text(
        "# Slice outline, written by flow/scripts/floorplan_slice.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}\n")

    (out / "plan.json").write_text(json.dumps({
        "cells": len(cells),
        "flops": sum(1 for master, _ in cells if data.SCAN_TWIN.match(master)),
        "logic_area_um2": round(logic_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization": round(utilization, 4),
        "die": [0, 0, die_width, die_height],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in macro_places],
        "macro_halo_um": MACRO_HALO,
        "pins": len(pins),
        "top_estimate_from": source,
    }, indent=2) + "\n")
    print(f"floorplan_slice: wrote {out}/floorplan.tcl with {len(pins)} pins")


if __name__ == "__main__":
    main()
