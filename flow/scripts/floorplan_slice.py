#!/usr/bin/env python3
# Rename slice floorplan

import argparse
import json
import re
from pathlib import Path

import layout_data as data
from floorplan_top import TOP_MARGIN, TRUNK_BAND

MACRO_MASTER = "fakeregfile_64x64"
MACRO_HALO = 1.08

# Area pins: M5 shapes inside the outline, each under a track of the top's M6 trunk, so that the top
# reaches every pin from above with one V5 where its trunk wire passes. The shape spans three of the
# top's M6 tracks and four of the slice's own M4 tracks.
PIN_LAYER = "M5"
PIN_TRACK = (0.012, 0.048)
PIN_WIDTH = 0.024
PIN_HEIGHT = 0.192
PIN_KEEPOUT = 0.5
PIN_STACK_GAP = 0.48
TOP_M6_TRACK = (0.016, 0.064)
SLICE_Y_IN_TOP = round(TOP_MARGIN + TRUNK_BAND, 3)
TOP_STRAP_CLEARANCE = 0.2

# A net that one slice drives alone runs to the column over up to three other slices, each with
# its own copy of the net on the same track, so its pin gets four of the top's tracks.
OWN_NET_TRACKS = 4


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
    """x ranges of the M5 supply straps, with clearance each side."""
    stripe = data.read_stripes(pdn, "M5")
    if stripe is None:
        raise SystemExit(f"error: no M5 straps in {pdn}")

    # The grid centres each VDD strap on its offset and each VSS strap a width and a spacing
    # further on, and a wire next to a strap keeps the wide-metal spacing of 0.072 um.
    clearance = 0.2
    half = stripe["width"] / 2
    zones = []
    x = core_x0 + stripe["offset"]
    while x < core_x1:
        for centre in (x, x + stripe["width"] + stripe["spacing"]):
            zones.append((centre - half - clearance, centre + half + clearance))
        x += stripe["pitch"]
    return zones


def top_strap_bands(top_pdn, height):
    """y ranges, in the slice's frame, of the top's M6 strap pairs over the slice."""
    stripe = data.read_stripes(top_pdn, "M6")
    if stripe is None:
        raise SystemExit(f"error: no M6 straps in {top_pdn}")
    half = stripe["width"] / 2 + TOP_STRAP_CLEARANCE
    pair = stripe["width"] + stripe["spacing"]
    first = TOP_MARGIN + stripe["offset"] - SLICE_Y_IN_TOP
    first -= stripe["pitch"] * ((first + pair + half) // stripe["pitch"])
    bands = []
    y = first
    while y - half < height:
        bands.append((y - half, y + pair + half))
        y += stripe["pitch"]
    return bands


def net_sharing(top_netlist):
    """For each slice pin, how many slices share its net in the top netlist."""
    text = Path(top_netlist).read_text()
    bits = {}
    for body in re.findall(r"\bren_slice\s+\\?\S+\s*\((.*?)\);", text, flags=re.S):
        for port, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [n.strip() for n in expression.strip("{} ").split(",") if n.strip()]
            for bit, net in enumerate(reversed(nets)):
                name = port if len(nets) == 1 else f"{port}[{bit}]"
                bits.setdefault(name, []).append(net)
    return {name: max(nets.count(n) for n in nets) for name, nets in bits.items()}


def place_pins(order, sharing, core, zones, macro_boxes, bands):
    """Give each pin a track of the top's M6 over the slice, in order from south to north, and an
    M5 track spread over the width by the golden ratio."""
    x_lo, y_lo = core[0] + PIN_KEEPOUT, core[1] + PIN_KEEPOUT
    x_hi, y_hi = core[2] - PIN_KEEPOUT, core[3] - PIN_KEEPOUT

    # Free tracks of the top's M6 over the slice, in the slice's frame
    offset = (TOP_M6_TRACK[0] - SLICE_Y_IN_TOP) % TOP_M6_TRACK[1]
    rows = [y for y in data.tracks(offset, TOP_M6_TRACK[1], y_lo, y_hi)
            if not any(lo <= y <= hi for lo, hi in bands)]

    # Share the tracks by weight, four for a pin whose net only this slice drives
    weights = []
    for pin in order:
        if pin not in sharing:
            raise SystemExit(f"error: slice pin {pin} not connected in the top netlist")
        weights.append(OWN_NET_TRACKS if sharing[pin] == 1 else 1)
    total = sum(weights)
    if total > len(rows):
        raise SystemExit(f"error: {total} track shares for {len(rows)} free M6 tracks of the top")

    columns = [x for x in data.tracks(*PIN_TRACK, x_lo, x_hi) if not any(lo <= x <= hi for lo, hi in zones)]
    used = {}
    placed = []
    done = 0
    golden = (5 ** 0.5 - 1) / 2
    for index, (pin, weight) in enumerate(zip(order, weights)):
        y = rows[int((done + weight / 2) * len(rows) / total)]
        done += weight

        # Keep the pin off the macros and their halos, and clear of another pin on its track
        def free(x):
            box = (x - PIN_WIDTH / 2, y - PIN_HEIGHT / 2, x + PIN_WIDTH / 2, y + PIN_HEIGHT / 2)
            if any(box[0] < m[2] and m[0] < box[2] and box[1] < m[3] and m[1] < box[3] for m in macro_boxes):
                return False
            return all(abs(y - other) >= PIN_HEIGHT + PIN_STACK_GAP for other in used.get(x, []))

        target = x_lo + ((index * golden) % 1.0) * (x_hi - x_lo)
        options = sorted((x for x in columns if free(x)), key=lambda x: abs(x - target))
        if not options:
            raise SystemExit(f"error: no free M5 track for {pin} at y {y:.3f}")
        x = options[0]
        used.setdefault(x, []).append(y)
        placed.append((pin, PIN_LAYER, x, y))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--package", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--top-pdn", required=True)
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

    # Spread the pins over the slice under the top's M6 trunk, in trunk order from south to north
    if not args.top_netlist or not Path(args.top_netlist).exists():
        raise SystemExit("error: the pins' track shares need the top netlist (--top-netlist)")
    ports = modules["ren_slice"]["ports"]
    order = port_groups(ports, package)
    halos = [(x - MACRO_HALO, y - MACRO_HALO, x + macro["width"] + MACRO_HALO, y + macro["height"] + MACRO_HALO)
             for _, x, y, _ in macro_places]
    pins = place_pins(order, net_sharing(args.top_netlist), (core_x0, core_y0, core_x1, core_y1),
                      strap_zones(args.pdn, core_x0, core_x1), halos, top_strap_bands(args.top_pdn, die_height))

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
    lines.append("# Place the area pins under the top's trunk tracks")
    for pin, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{PIN_WIDTH} {PIN_HEIGHT}}}")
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
        "pin_layer": PIN_LAYER,
        "pin_size": [PIN_WIDTH, PIN_HEIGHT],
        "slice_y_in_top": SLICE_Y_IN_TOP,
        "top_estimate_from": source,
    }, indent=2) + "\n")
    print(f"floorplan_slice: wrote {out}/floorplan.tcl with {len(pins)} pins")


if __name__ == "__main__":
    main()
