#!/usr/bin/env python3
# Rename unit top-level floorplan

import argparse
import json
from pathlib import Path

import layout_data as data

SLICE_MASTER = "ren_slice"
SLICES = 8
BAND_PREFIXES = ("u_station_west", "u_station_east")
TOP_MARGIN = 2.16
SLICE_GRID = 0.432
SOUTH_LAYERS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}
WEST_LAYERS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
WEST_PIN_STEP = 0.216
HALO = 1.08

# The slices' area pins are placed under the top's M6 tracks for a slice row at TOP_MARGIN +
# TRUNK_BAND, so a band that would grow past it stops the floorplan.
TRUNK_BAND = 25.92

# Under the slices only the band's bottom rows take cells (repeaters, the stations and the register
# port). Logic placed higher up would reach the slices' pins over their south edge, where only M7
# crosses, while the column reaches them along M6 over the slices' full height.
BAND_CELL_ROWS = 16

# The column is sized below the level's target utilization. At 62% the global route ran 146% of
# what detailed routing can fill at the column's east edge (run 15), and the grid now takes a
# fifth of M6 and M7 there.
COLUMN_UTILIZATION = 0.44


def spread(order, layers, start, end):
    """Place pins evenly from start to end, taking the layers in turn, each on a free track."""
    free = {layer: data.tracks(offset, pitch, start, end) for layer, (offset, pitch) in layers.items()}
    used = {layer: set() for layer in layers}
    names = list(layers)
    step = (end - start) / len(order)
    placed = []
    for index, pin in enumerate(order):
        layer = names[index % len(names)]
        target = start + (index + 0.5) * step
        options = [t for t in free[layer] if t not in used[layer]]
        if not options:
            raise SystemExit(f"error: no free {layer} track left for {pin}")
        track = min(options, key=lambda t: abs(t - target))
        used[layer].add(track)
        placed.append((pin, layer, track))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = data.read_lef_sizes(args.lef)
    slice_size = sizes.get(SLICE_MASTER)
    if slice_size is None:
        raise SystemExit(f"error: no LEF for {SLICE_MASTER}")
    slice_width, slice_height = slice_size["width"], slice_size["height"]

    # Measure the top's own logic, flops counted as their scan twins
    print(f"floorplan_top: reading {args.netlist}")
    modules = data.read_modules(args.netlist)
    cells = data.flat_instances(modules, "ren_top")
    slices = sorted(name for master, name in cells if master == SLICE_MASTER)
    if len(slices) != SLICES:
        raise SystemExit(f"error: expected {SLICES} slices, found {slices}")
    logic = [(master, name) for master, name in cells if master != SLICE_MASTER]
    logic_area = sum(data.cell_area(master, sizes) for master, _ in logic)
    band_area = sum(data.cell_area(master, sizes) for master, name in logic if name.startswith(BAND_PREFIXES))
    print(f"floorplan_top: {len(logic)} cells of own logic, {logic_area:.1f} um2, band station {band_area:.1f} um2")

    # Size the band by its cells and the column by the rest, both at the target utilization
    channel = data.CHANNEL_UM
    band = TRUNK_BAND
    for _ in range(20):
        height = band + slice_height
        column = data.snap_up((logic_area - band_area) / COLUMN_UTILIZATION / height, SLICE_GRID)
        width = SLICES * slice_width + (SLICES - 2) * channel + column
        needed = data.snap_up(band_area / data.TARGET_UTILIZATION / (width - column), 4 * data.ROW_HEIGHT)
        if needed <= band:
            break
        band = needed
    core_x0 = core_y0 = TOP_MARGIN
    core_x1 = round(core_x0 + width, 3)
    core_y1 = round(core_y0 + height, 3)
    die_width = round(core_x1 + TOP_MARGIN, 3)
    die_height = round(core_y1 + TOP_MARGIN, 3)
    print(f"floorplan_top: die {die_width} x {die_height} um, {die_width * die_height:.0f} um2 ({die_width / die_height:.2f}:1), "
          f"column {column:.2f} um, band {band:.2f} um, channels {channel} um")

    # Slices in one row above the band, four each side of the column, all R0 so their pins stay on track
    slice_y = round(core_y0 + band, 3)
    if abs(slice_y - (TOP_MARGIN + TRUNK_BAND)) > 1e-6:
        raise SystemExit(f"error: slices at y {slice_y}, their pins were placed for {TOP_MARGIN + TRUNK_BAND}")
    places = []
    for index in range(SLICES):
        x = core_x0 + index * (slice_width + channel)
        if index >= SLICES // 2:
            x += column - channel
        places.append((f"u_slice{index}", round(x, 3), slice_y))
    column_x0 = places[SLICES // 2 - 1][1] + slice_width

    pins = json.loads(Path(args.pins).read_text())
    south = spread(pins["south"], SOUTH_LAYERS, column_x0, column_x0 + column)
    west_end = core_y0 + len(pins["west"]) * WEST_PIN_STEP
    west = spread(pins["west"], WEST_LAYERS, core_y0, west_end)

    lines = ["# Rename unit top-level floorplan, written by flow/scripts/floorplan_top.py", ""]
    lines.append("# Find the slices by master")
    lines.append("set block [ord::get_db_block]")
    lines.append("set slices {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append(f"  if {{[[$inst getMaster] getName] eq \"{SLICE_MASTER}\"}} {{ lappend slices [$inst getName] }}")
    lines.append("}")
    lines.append("set slices [lsort -dictionary $slices]")
    lines.append(f"if {{[llength $slices] != {SLICES}}} {{ error \"expected {SLICES} slices, found $slices\" }}")
    lines.append("")
    lines.append("# Place the slices in one row above the band, four each side of the allocation column")
    for index, (name, x, y) in enumerate(places):
        lines.append(f"place_macro -macro_name [lindex $slices {index}] -location {{{x} {y}}} -orientation R0 -exact")
    lines.append("")
    lines.append("# Keep cells out of the band above its bottom rows, on each side of the column")
    band_top = round(core_y0 + BAND_CELL_ROWS * data.ROW_HEIGHT, 3)
    band_blocks = [(core_x0, band_top, column_x0, slice_y), (column_x0 + column, band_top, core_x1, slice_y)]
    for x0, y0, x1, y1 in band_blocks:
        lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
    lines.append("")
    lines.append("# Place the interface pins under the allocation column, in slot and trunk order")
    for pin, layer, x in south:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x:.3f} 0}} -force_to_die_boundary")
    lines.append("")
    lines.append("# Place the register port and scan pins on the west edge, next to the band")
    for pin, layer, y in west:
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{0 {y:.3f}}} -force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    channels = []
    for (name, x, y), (next_name, next_x, _) in zip(places, places[1:]):
        if next_x - (x + slice_width) <= channel + 1e-6:
            channels.append((round(x + slice_width, 3), round(slice_y - 2 * data.ROW_HEIGHT - HALO, 3), next_x, core_y1))
    rows = ["# Plain channels between slices, written by flow/scripts/floorplan_top.py", ""]
    rows.append("# Remove the short rows and their taps that the cut left in the channels")
    rows.append("set block [ord::get_db_block]")
    rows.append("set dbu [$block getDbUnitsPerMicron]")
    rows.append("set channels {")
    rows.extend(f"  {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}" for x0, y0, x1, y1 in channels)
    rows.append("}")
    rows.append("set removed_rows 0")
    rows.append("set removed_cells 0")
    rows.append("foreach channel $channels {")
    rows.append("  lassign [lmap value $channel { expr {round($value * $dbu)} }] x0 y0 x1 y1")
    rows.append("  foreach row [$block getRows] {")
    rows.append("    set box [$row getBBox]")
    rows.append("    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {")
    rows.append("      odb::dbRow_destroy $row")
    rows.append("      incr removed_rows")
    rows.append("    }")
    rows.append("  }")
    rows.append("  foreach inst [$block getInsts] {")
    rows.append("    set box [$inst getBBox]")
    rows.append("    if {[[$inst getMaster] getType] eq \"CORE_WELLTAP\" && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0} {")
    rows.append("      odb::dbInst_destroy $inst")
    rows.append("      incr removed_cells")
    rows.append("    }")
    rows.append("  }")
    rows.append("}")
    rows.append("")
    rows.append("# Cut the band's rows and taps out from under its blockages, keeping the parts beside them")
    rows.append("set band_blocks {")
    rows.extend(f"  {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}" for x0, y0, x1, y1 in band_blocks)
    rows.append("}")
    rows.append("foreach area $band_blocks {")
    rows.append("  lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1")
    rows.append("  foreach row [$block getRows] {")
    rows.append("    set box [$row getBBox]")
    rows.append("    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} { continue }")
    rows.append("    set site [$row getSite]")
    rows.append("    set step [$row getSpacing]")
    rows.append("    set name [$row getName]")
    rows.append("    set orient [$row getOrient]")
    rows.append("    set row_x0 [$box xMin]")
    rows.append("    set row_x1 [$box xMax]")
    rows.append("    set y [$box yMin]")
    rows.append("    odb::dbRow_destroy $row")
    rows.append("    incr removed_rows")
    rows.append("    set west [expr {($x0 - $row_x0) / $step}]")
    rows.append("    if {$west > 0} { odb::dbRow_create $block ${name}_w $site $row_x0 $y $orient HORIZONTAL $west $step }")
    rows.append("    set start [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]")
    rows.append("    set east [expr {($row_x1 - $start) / $step}]")
    rows.append("    if {$east > 0} { odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $step }")
    rows.append("  }")
    rows.append("  foreach inst [$block getInsts] {")
    rows.append("    set box [$inst getBBox]")
    rows.append("    if {[[$inst getMaster] getType] eq \"CORE_WELLTAP\" && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {")
    rows.append("      odb::dbInst_destroy $inst")
    rows.append("      incr removed_cells")
    rows.append("    }")
    rows.append("  }")
    rows.append("}")
    rows.append("puts \"channels: removed $removed_rows rows and $removed_cells tap cells from [llength $channels] channels and the band\"")
    (out / "channels.tcl").write_text("\n".join(rows) + "\n")

    (out / "outline.mk").write_text(
        "# Top outline, written by flow/scripts/floorplan_top.py\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}\n")

    (out / "plan.json").write_text(json.dumps({
        "cells": len(logic),
        "flops": sum(1 for master, _ in logic if data.SCAN_TWIN.match(master)),
        "logic_area_um2": round(logic_area, 2),
        "band_area_um2": round(band_area, 2),
        "die": [0, 0, die_width, die_height],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "aspect": round(die_width / die_height, 3),
        "band_um": round(band, 3),
        "column": [round(column_x0, 3), round(column_x0 + column, 3)],
        "channel_um": channel,
        "channels": channels,
        "slices": [{"name": n, "x": x, "y": y, "orient": "R0"} for n, x, y in places],
        "south_pins": len(south),
        "west_pins": len(west),
    }, indent=2) + "\n")
    print(f"floorplan_top: wrote {out}/floorplan.tcl with {len(south)} south and {len(west)} west pins")


if __name__ == "__main__":
    main()
