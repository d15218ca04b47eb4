#!/usr/bin/env python3
# Floorplan and scan targets held against a placed DEF

import argparse
import json
import re
import sys
from pathlib import Path

import layout_data as data

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
TOLERANCE = 0.1
MAX_CHANNEL = 12.0
CHAINS = {"ren_slice": 2, "ren_top": 8}
TOP_LAYER = {"ren_slice": "M5", "ren_top": "M7"}


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, text):
        if condition:
            self.passed += 1
            print(f"  pass  {text}")
        else:
            self.failed += 1
            print(f"  FAIL  {text}")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, flags=re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, flags=re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\w+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        special = "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "supply": special,
        }
    straps = []
    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for match in re.finditer(r"(\w+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", section):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            box = (min(int(x0), int(x1)) - half, min(int(y0), int(y1)) - half, max(int(x0), int(x1)) + half, max(int(y0), int(y1)) + half)
            straps.append((layer, tuple(v / units for v in box)))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"- (\S+)((?:\s*\( \S+ \S+ \))*)", section):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "straps": straps}


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        chains.append({"chain": int(words[0]), "clock": words[1], "length": int(words[2]),
                       "scan_in": words[3], "scan_out": words[4], "first": words[5], "last": words[6]})
    return chains


def read_lef_pins(paths, macro, layer):
    """Signal pin rectangles of one macro on one layer, in its own frame."""
    pins = []
    for path in paths:
        text = Path(path).read_text()
        body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, flags=re.M | re.S)
        if not body:
            continue
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body.group(1), flags=re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            for port in re.finditer(rf"LAYER {layer} ;\s*((?:RECT[^;]*;\s*)+)", pin.group(2)):
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(1)):
                    pins.append((pin.group(1), [float(v) for v in rect]))
    return pins


def bbox(component, sizes):
    master, x, y, orient = component
    size = sizes[master]
    width, height = size["width"], size["height"]
    if ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_common(level, layout, plan, config, chains, sizes, checks):
    core = plan["core"]
    components = layout["components"]

    # Outline as planned, every instance placed
    checks.expect(all(abs(a - b) <= TOLERANCE for a, b in zip(layout["die"], plan["die"])),
                  f"die {layout['die']} is the planned {plan['die']}")
    unplaced = [n for n, c in components.items() if c[1] is None]
    checks.expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Routing layers
    top = TOP_LAYER[level]
    checks.expect(config.get("MAX_ROUTING_LAYER") == top, f"signal routing stops at {top} (MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')})")
    limit = int(top[1:])
    high = [n for n, p in layout["pins"].items() if not p["supply"] and p["layer"] and int(p["layer"][1:]) > limit]
    checks.expect(not high, f"no signal pin above {top} ({len(high)} found)")

    # Scan: every flop a scan flop, the planned chains stitched, none ending on a synchronizer's first stage
    plain = [n for n, c in components.items() if re.match(r"DFFHQNx\d_ASAP7_75t_", c[0])]
    checks.expect(not plain, f"every flop swapped for a scan flop ({len(plain)} plain flops left)")
    scan_flops = sum(1 for c in components.values() if c[0].startswith("SDFH"))
    checks.expect(scan_flops == plan["flops"], f"{scan_flops} scan flops placed, {plan['flops']} flops in the planned netlist")
    checks.expect(len(chains) == CHAINS[level], f"{len(chains)} scan chains, {CHAINS[level]} planned")
    checks.expect(all(c["length"] > 0 for c in chains), "every chain holds flops: "
                  + ", ".join(f"{c['chain']}:{c['clock']}:{c['length']}" for c in chains))
    checks.expect(not any("sync_meta" in c["last"] for c in chains), "no chain ends on a synchronizer's first stage")
    for chain in chains:
        port = layout["pins"].get(chain["scan_out"])
        connections = layout["nets"].get(port["net"], []) if port else []
        driven = [c for c in connections if c[0] != "PIN"]
        checks.expect(port is not None and len(driven) >= 1, f"{chain['scan_out']} driven by the chain ({port['net'] if port else 'no pin'})")
    return scan_flops


def check_slice(layout, plan, config, chains, sizes, checks, scan_flops):
    core = plan["core"]
    components = layout["components"]
    halo = plan["macro_halo_um"]

    # Starting utilization of the netlist's cells and the macros over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (plan["logic_area_um2"] + plan["macro_area_um2"]) / core_area
    checks.expect(abs(start - data.TARGET_UTILIZATION) <= 0.01, f"starting utilization {start:.1%}, target {data.TARGET_UTILIZATION:.0%}")

    # Macros: two checkpoint macros flush with the north core edge and a side, pins facing the logic
    macros = {n: c for n, c in components.items() if c[0] == "fakeregfile_64x64"}
    checks.expect(len(macros) == 2, f"{len(macros)} checkpoint macros")
    middle = (core[0] + core[2]) / 2
    for name, component in macros.items():
        box = bbox(component, sizes)
        orient = ORIENT.get(component[3], component[3])
        west = box[0] < middle
        checks.expect(abs(box[3] - core[3]) <= TOLERANCE, f"{name} flush with the north core edge (top {box[3]:.3f}, core {core[3]:.3f})")
        side = abs(box[0] - core[0]) if west else abs(box[2] - core[2])
        checks.expect(side <= TOLERANCE, f"{name} flush with the {'west' if west else 'east'} core edge ({side:.3f} um off)")
        checks.expect(orient == ("MY" if west else "R0"), f"{name} pins face the logic ({orient} on the {'west' if west else 'east'})")

        # Halo: no row and no logic cell within it, a tap beside it
        keep = (box[0] - halo + TOLERANCE, box[1] - halo + TOLERANCE, box[2] + halo - TOLERANCE, box[3] + halo - TOLERANCE)
        cells = [n for n, c in components.items() if c[1] is not None and not c[0].startswith("TAPCELL")
                 and c[0] != "fakeregfile_64x64" and overlaps(bbox(c, sizes), keep)]
        checks.expect(not cells, f"{name} halo of {halo} um kept free of cells ({len(cells)} inside)")
        rows = [r for r in layout["rows"] if overlaps((r[0], r[1], r[0] + r[2], r[1] + data.ROW_HEIGHT), keep)]
        checks.expect(not rows, f"{name} halo cut out of the rows ({len(rows)} rows inside)")
        edge = box[2] + halo if west else box[0] - halo
        taps = [n for n, c in components.items() if c[0].startswith("TAPCELL") and c[1] is not None
                and abs(c[1] + (0 if west else sizes[c[0]]["width"]) - edge) <= 0.5 and box[1] - halo <= c[2] <= box[3]]
        checks.expect(len(taps) >= 10, f"{name} has a column of taps beside its halo ({len(taps)} taps)")

    # Pins: every signal pin an M5 area pin inside the core, off the macros' halos and the M5 straps
    signals = {n: p for n, p in layout["pins"].items() if not p["supply"]}
    layers = {p["layer"] for p in signals.values()}
    checks.expect(layers == {plan["pin_layer"]}, f"signal pins on {sorted(layers)}, planned {plan['pin_layer']}")
    width, height = plan["pin_size"]
    boxes = {n: (p["x"] - width / 2, p["y"] - height / 2, p["x"] + width / 2, p["y"] + height / 2)
             for n, p in signals.items() if p["x"] is not None}
    checks.expect(len(boxes) == len(signals), f"{len(boxes)} of {len(signals)} signal pins placed")
    outside = [n for n, b in boxes.items() if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    checks.expect(not outside, f"every signal pin inside the core ({len(outside)} outside, {outside[:3]})")
    keep = [(bbox(c, sizes)[0] - halo, bbox(c, sizes)[1] - halo, bbox(c, sizes)[2] + halo, bbox(c, sizes)[3] + halo)
            for c in components.values() if c[0] == "fakeregfile_64x64"]
    on_macros = [n for n, b in boxes.items() if any(overlaps(b, k) for k in keep)]
    checks.expect(not on_macros, f"no signal pin over a macro or its halo ({len(on_macros)} found)")
    spacing = 0.024
    straps = [s for layer, s in layout["straps"] if layer == plan["pin_layer"]]
    checks.expect(bool(straps), f"{len(straps)} {plan['pin_layer']} supply straps in the DEF")
    on_straps = [n for n, b in boxes.items()
                 if any(overlaps((b[0] - spacing, b[1], b[2] + spacing, b[3]), s) for s in straps)]
    checks.expect(not on_straps, f"every signal pin a spacing clear of the {plan['pin_layer']} straps ({len(on_straps)} not, {on_straps[:3]})")
    close = sum(1 for a, b in zip(sorted(boxes.values()), sorted(boxes.values())[1:])
                if a[0] == b[0] and b[1] - a[3] < spacing)
    checks.expect(close == 0, f"pins on one track a spacing apart ({close} too close)")
    supplies = {p["layer"] for p in layout["pins"].values() if p["supply"]}
    checks.expect(supplies == {"M5"}, f"supply pins on {sorted(supplies)}, planned the M5 straps")

    # Scan chains hold every scan flop
    total = sum(c["length"] for c in chains)
    checks.expect(total == scan_flops, f"chains hold {total} of {scan_flops} scan flops")
    checks.expect(all(c["clock"] == "clk" for c in chains), "every slice chain on clk")


def check_top(layout, plan, config, chains, sizes, checks, scan_flops, slice_chains, lef_paths):
    core = plan["core"]
    components = layout["components"]

    # Strip of about 4:1
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    checks.expect(3.6 <= aspect <= 4.4, f"die aspect {aspect:.2f}:1, planned about 4:1")

    # Slices in one row, 0 to 3 west and 4 to 7 east of the column, plain channels between them
    slices = {n: c for n, c in components.items() if c[0] == "ren_slice"}
    checks.expect(sorted(slices) == [f"u_slice{i}" for i in range(8)], f"slices {sorted(slices)}")
    boxes = [bbox(slices[f"u_slice{i}"], sizes) for i in range(8) if f"u_slice{i}" in slices]
    if len(boxes) == 8:
        checks.expect(len({round(b[1], 3) for b in boxes}) == 1, "slices in one row")
        checks.expect(all(ORIENT.get(slices[f"u_slice{i}"][3]) == "R0" for i in range(8)), "slices all R0")
        column = plan["column"]
        checks.expect(boxes[3][2] <= column[0] + TOLERANCE and boxes[4][0] >= column[1] - TOLERANCE,
                      f"allocation column {column} between u_slice3 and u_slice4")
        middle = (column[0] + column[1]) / 2
        spans = [r[1] for r in layout["rows"] if r[0] <= middle <= r[0] + r[2]]
        full = spans and min(spans) <= core[1] + TOLERANCE and max(spans) + data.ROW_HEIGHT >= core[3] - TOLERANCE
        checks.expect(bool(full), "allocation column has rows over the full core height")
        gaps = [boxes[i + 1][0] - boxes[i][2] for i in (0, 1, 2, 4, 5, 6)]
        checks.expect(all(0 < g <= MAX_CHANNEL for g in gaps), f"channels between slices {sorted(set(round(g, 3) for g in gaps))} um, at most {MAX_CHANNEL}")
        band = boxes[0][1] - core[1]
        checks.expect(band > 0, f"band of {band:.2f} um under the slices")
        plain = [n for n, c in components.items() if c[1] is not None and c[0] != "ren_slice"
                 and any(boxes[i][2] < c[1] < boxes[i + 1][0] and c[2] > boxes[i][1] for i in (0, 1, 2, 4, 5, 6))]
        checks.expect(not plain, f"channels plain ({len(plain)} cells in them)")

    # Pins: interface on the south edge under the column in the planned order, register port and scan on the west
    order = json.loads(Path(plan["pin_order"]).read_text())
    pins = layout["pins"]
    south = [pins.get(n) for n in order["south"]]
    checks.expect(all(p and p["y"] is not None and p["y"] <= 0.5 for p in south), f"{len(south)} interface pins on the south edge")
    column = plan["column"]
    xs = [p["x"] for p in south if p and p["x"] is not None]
    checks.expect(xs and min(xs) >= column[0] - TOLERANCE and max(xs) <= column[1] + TOLERANCE,
                  f"south pins from {min(xs):.2f} to {max(xs):.2f} um, under the column {column}")
    out_of_order = sum(1 for a, b in zip(xs, xs[1:]) if b < a - 0.2)
    checks.expect(out_of_order == 0, f"south pins in slot and trunk order ({out_of_order} out of order)")
    west = [pins.get(n) for n in order["west"]]
    checks.expect(all(p and p["x"] is not None and p["x"] <= 0.5 for p in west), f"{len(west)} register port and scan pins on the west edge")

    # Slice pins: each under the top's M6 trunk, clear of the M6 straps, so a V5 from the trunk reaches it
    pins_in_lef = read_lef_pins(lef_paths, "ren_slice", "M5")
    checks.expect(len(pins_in_lef) > 0, f"{len(pins_in_lef)} M5 signal pins in the slice's LEF")
    straps = [s for layer, s in layout["straps"] if layer == "M6"]
    checks.expect(bool(straps), f"{len(straps)} M6 supply straps in the DEF")
    covered = []
    for name, component in slices.items():
        x, y = component[1], component[2]
        for pin, r in pins_in_lef:
            box = (x + r[0], y + r[1] - 0.064, x + r[2], y + r[3] + 0.064)
            if any(overlaps(box, strap) for strap in straps):
                covered.append(f"{name}/{pin}")
    checks.expect(not covered, f"slice pins clear of the M6 straps ({len(covered)} under one, {covered[:3]})")

    # Chains: the reg_clk chain apart, every slice chain taken into a core_clk chain
    checks.expect(sum(1 for c in chains if c["clock"] == "reg_clk") == 1, "one reg_clk chain")
    total = sum(c["length"] for c in chains)
    expected = scan_flops + 8 * sum(slice_chains)
    checks.expect(total == expected, f"chains hold {total} flops: {scan_flops} of the top and 8 x {sum(slice_chains)} of the slices")
    for name in slices:
        for chain in range(len(slice_chains)):
            net = next((n for n, conns in layout["nets"].items() if (name, f"scan_in[{chain}]") in conns), None)
            checks.expect(net is not None and len(layout["nets"][net]) >= 2, f"{name} scan_in[{chain}] stitched ({net})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("ren_slice", "ren_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-chains")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    for path in (args.def_file, args.config, args.plan, args.chains, *args.lef):
        if not Path(path).exists():
            print(f"check_floorplan: FAIL, missing {path}")
            return 1
    sizes = data.read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    plan.setdefault("pin_order", str(Path(args.plan).with_name("pin_order.json")))
    config = read_config(args.config)
    chains = read_chains(args.chains)
    checks = Checks()

    scan_flops = check_common(args.level, layout, plan, config, chains, sizes, checks)
    if args.level == "ren_slice":
        check_slice(layout, plan, config, chains, sizes, checks, scan_flops)
    else:
        if not args.slice_chains or not Path(args.slice_chains).exists():
            print("check_floorplan: FAIL, the top needs the slice's chain report (--slice-chains)")
            return 1
        slice_chains = [c["length"] for c in read_chains(args.slice_chains)]
        check_top(layout, plan, config, chains, sizes, checks, scan_flops, slice_chains, args.lef)

    verdict = "PASS" if checks.failed == 0 else "FAIL"
    print(f"check_floorplan: {args.level} {verdict}, {checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
