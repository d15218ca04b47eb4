#!/usr/bin/env python3
"""Technology set-up for ASAP7."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

LAYERS = [f"M{n}" for n in range(1, 10)]
VIAS = [f"V{n}" for n in range(1, 9)]
CORNERS = ["SS", "TT", "FF"]
VTS = ["LVT", "SLVT"]
VT_TAGS = {"LVT": "L", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeregfile_64x64"]

# Flops with no scan twin, so the scan swap could not replace them.
NO_SCAN_TWIN = [
    ("DFFHQx4_ASAP7_75t_*", "Q output, and the kit has no scan flop with Q"),
    ("DFFLQx4_ASAP7_75t_*", "Q output, and the kit has no scan flop with Q"),
    ("DFFASRHQNx1_ASAP7_75t_*", "asynchronous set and reset, which no scan flop has"),
]

# Committed tables fitted on routed runs, next to this script
HERE = os.path.dirname(os.path.abspath(__file__))
FITTED_RC = os.path.join(HERE, "layer_rc_fit.json")
STAGE_TABLE = os.path.join(HERE, "stage_margins.json")
FITTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LEVELS = ["ren_slice", "ren_top"]
STAGES = ["place", "cts", "grt"]


def fail(message):
    print(f"make_tech: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")
    with open(path) as handle:
        return handle.read()


def kit_layer_rc(platform):
    """Per-layer values of the platform's own RC script, in its units."""
    text = read_text(os.path.join(platform, "setRC.tcl"))
    layers, vias, wires = {}, {}, {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = {
                "resistance": float(options["-resistance"]),
                "capacitance": float(options["-capacitance"]),
            }
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = {
                "resistance": float(options["-resistance"]),
                "capacitance": float(options["-capacitance"]),
            }
        else:
            fail(f"setRC.tcl: line not understood: {line}")
    return layers, vias, wires


def lef_routing_layers(platform):
    """Pitch and width of each routing layer in the technology LEF."""
    path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    text = read_text(path)
    found = {}
    for name, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", text, re.M | re.S):
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if not (pitch and width):
            fail(f"{path}: layer {name} has no pitch or width")
        found[name] = {"pitch": float(pitch.group(1)), "width": float(width.group(1))}
    return path, found


def rules_table(lines, heading):
    """Rows of one distance table of the extraction rules."""
    try:
        start = lines.index(heading)
    except ValueError:
        fail(f"extraction rules have no table '{heading}'")
    rows = []
    for line in lines[start + 2:]:
        if line.startswith("END"):
            break
        rows.append([float(value) for value in line.split()])
    if not rows:
        fail(f"extraction rules: table '{heading}' is empty")
    return rows


def rules_layer_rc(platform, layer, pitch):
    """Resistance and capacitance of a power-only layer from the extraction rules.

    Resistance is the table value at minimum width. Capacitance is taken for a wire
    with one free track each side, over the layer below, in fF/um.
    """
    lines = read_text(os.path.join(platform, "rcx_patterns.rules")).splitlines()
    number = int(layer[1:])
    resistance = rules_table(lines, f"Metal {number} RESOVER 0")[0][3]
    rows = rules_table(lines, f"Metal {number} OVER {number - 1}")
    row = min(rows, key=lambda entry: abs(entry[0] - pitch))
    capacitance = 2.0 * (row[1] + row[2]) * 1000.0
    return {"resistance": resistance, "capacitance": round(capacitance, 6)}


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing table {path}")
    with open(path) as handle:
        return json.load(handle)


def fitted_layer_rc():
    """Per-layer R and C fitted on routed nets at each level, with the wire length behind each.

    Each level takes its own fit on the layers that it routes, since the levels' wiring density
    differs; a layer that a level does not route (the slice's M6 and M7) takes the fit over both
    levels' nets."""
    table = read_table(FITTED_RC)
    if table.get("units") != {"resistance": "kohm/um", "capacitance": "fF/um"}:
        fail(f"{FITTED_RC}: units {table.get('units')}")
    keys = ("resistance", "capacitance", "wire_um", "nets")
    pooled = table.get("layers", {})
    for layer in FITTED_LAYERS:
        if not all(pooled.get(layer, {}).get(key, 0) > 0 for key in keys):
            fail(f"{FITTED_RC}: no fitted R, C, wire and nets over both levels for {layer}")
    levels = {}
    for level in LEVELS:
        own = table.get("levels", {}).get(level, {}).get("layers")
        own_run = table.get("levels", {}).get(level, {}).get("run", table.get("run", ""))
        if not own:
            fail(f"{FITTED_RC}: no fit for level {level}")
        levels[level] = {}
        for layer in FITTED_LAYERS:
            if layer in own:
                if not all(own[layer].get(key, 0) > 0 for key in keys):
                    fail(f"{FITTED_RC}: no fitted R, C, wire and nets at {level} for {layer}")
                levels[level][layer] = (own[layer], f"fit at {level} on {own_run}")
            else:
                levels[level][layer] = (pooled[layer], f"fit over both levels on {table.get('run', '')}, "
                                                       f"not routed at {level}")
    runs = {level: table.get("levels", {}).get(level, {}).get("run", table.get("run", "")) for level in LEVELS}
    return levels, runs


def write_layer_rc(platform, out):
    kit_layers, vias, kit_wires = kit_layer_rc(platform)
    lef_path, lef_layers = lef_routing_layers(platform)
    kit_source = {}
    for layer in LAYERS:
        if layer in kit_layers:
            kit_source[layer] = "setRC.tcl"
            continue
        if layer not in lef_layers:
            fail(f"{layer} is neither in setRC.tcl nor in {lef_path}")
        kit_layers[layer] = rules_layer_rc(platform, layer, lef_layers[layer]["pitch"])
        kit_source[layer] = "rcx_patterns.rules"
    for via in VIAS:
        if via not in vias:
            fail(f"setRC.tcl has no resistance for {via}")
    for kind in ("signal", "clock"):
        if kind not in kit_wires:
            fail(f"setRC.tcl has no set_wire_rc -{kind}")

    # One file for each level, taking that level's fitted M2 to M7
    # Signal wires before routing take the fitted layers weighted by the level's routed wire on
    # each (the slice's M6 and M7 carry none of it), and clock wires the fitted M5, where the
    # tree's trunks run.
    fitted, run = fitted_layer_rc()
    tables = {}
    for level in LEVELS:
        layers = {layer: dict(values) for layer, values in kit_layers.items()}
        source = dict(kit_source)
        wire = {}
        for layer in FITTED_LAYERS:
            values, origin = fitted[level][layer]
            layers[layer] = {key: values[key] for key in ("resistance", "capacitance")}
            source[layer] = origin
            wire[layer] = values["wire_um"] if origin.startswith("fit at") else 0.0
        total = sum(wire.values())
        wires = {"signal": {key: sum(layers[layer][key] * wire[layer] for layer in FITTED_LAYERS) / total
                            for key in ("resistance", "capacitance")},
                 "clock": dict(layers["M5"])}

        with open(os.path.join(out, f"layer_rc_{level}.tcl"), "w") as handle:
            handle.write(f"# Layer RC for ASAP7 at {level}, written by flow/tech/make_tech.py from the installed kit\n\n")
            handle.write("# Routing layers\n")
            for layer in LAYERS:
                values = layers[layer]
                handle.write(f"set_layer_rc -layer {layer} -resistance {values['resistance']:.6g} "
                             f"-capacitance {values['capacitance']:.6g}\n")
            handle.write("\n# Vias\n")
            for via in VIAS:
                handle.write(f"set_layer_rc -via {via} -resistance {vias[via]:.6g}\n")
            handle.write("\n# Wires before routing\n")
            for kind in ("signal", "clock"):
                values = wires[kind]
                handle.write(f"set_wire_rc -{kind} -resistance {values['resistance']:.6g} "
                             f"-capacitance {values['capacitance']:.6g}\n")
        tables[level] = {"layers": {layer: dict(layers[layer], source=source[layer]) for layer in LAYERS},
                         "wires": wires}

    with open(os.path.join(out, "layer_rc.json"), "w") as handle:
        json.dump({"units": {"resistance": "kohm/um", "capacitance": "fF/um"},
                   "levels": tables, "vias": {via: vias[via] for via in VIAS}}, handle, indent=2)
    print(f"make_tech: layer RC for {', '.join(LEVELS)}, {len(LAYERS)} layers and {len(VIAS)} vias each "
          f"({sum(1 for layer in LAYERS if kit_source[layer] == 'rcx_patterns.rules')} from the extraction rules, "
          f"{len(FITTED_LAYERS)} from the committed table)")
    for level in LEVELS:
        print(f"make_tech: {level} takes {run[level]}")


def find_one(pattern):
    matches = sorted(glob.glob(pattern))
    if len(matches) != 1:
        fail(f"expected one Liberty file for {pattern}, found {len(matches)}")
    return matches[0]


def liberty_lists(platform):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lists = {}
    for corner in CORNERS:
        lists[corner] = {}
        for vt in VTS:
            lists[corner][vt] = [
                find_one(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
                for group in GROUPS
            ]
    macros = [find_one(os.path.join(lib_dir, f"{name}.lib")) for name in MACROS]
    return lists, macros


def liberty_cells(path):
    """Cell names of one Liberty file, plain or gzip."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)


def kit_dont_use(platform):
    text = read_text(os.path.join(platform, "config.mk"))
    patterns = []
    for match in re.finditer(r"^export DONT_USE_CELLS\s*\+?=\s*(.*)$", text, re.M):
        patterns.extend(match.group(1).split())
    if not patterns:
        fail("config.mk sets no DONT_USE_CELLS")
    return patterns


def write_dont_use(platform, slow_libs, out):
    cells = []
    for path in slow_libs:
        cells.extend(liberty_cells(path))
    entries = [(pattern, "the kit's own list") for pattern in kit_dont_use(platform)]
    entries.extend(NO_SCAN_TWIN)
    for pattern, _ in entries:
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        if not any(expression.match(cell) for cell in cells):
            fail(f"dont-use pattern {pattern} matches no cell of the SS libraries")
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        for pattern, reason in entries:
            handle.write(f"{pattern}\t{reason}\n")
    print(f"make_tech: {len(entries)} dont-use patterns, each matching cells of the SS libraries")
    return [pattern for pattern, _ in entries]


def write_margins(out):
    table = read_table(STAGE_TABLE)
    margins = table.get("setup_margin", {})
    if table.get("unit") != "ps" or sorted(margins) != sorted(STAGES):
        fail(f"{STAGE_TABLE}: expected setup margins in ps for {', '.join(STAGES)}")
    with open(os.path.join(out, "stage_margins.json"), "w") as handle:
        json.dump({"unit": "ps", "setup_margin": margins, "run": table.get("run", "")}, handle, indent=2)
    with open(os.path.join(out, "stage_margins.tcl"), "w") as handle:
        handle.write("# Setup margins by stage (ps), written by flow/tech/make_tech.py\n")
        for stage in STAGES:
            handle.write(f"set ::stage_margin_ps({stage}) {margins[stage]}\n")
    print("make_tech: stage margins " + ", ".join(f"{stage} {margins[stage]} ps" for stage in STAGES))


def write_make_include(platform, lists, macros, dont_use, out, dest):
    lef_dir = os.path.join(platform, "lef")
    gds_dir = os.path.join(platform, "gds")
    cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef") for vt in VTS]
    cell_gds = [os.path.join(gds_dir, f"asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds") for vt in VTS]
    macro_lefs = [os.path.join(lef_dir, f"{name}.lef") for name in MACROS]
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    for path in [tech_lef] + cell_lefs + cell_gds + macro_lefs:
        if not os.path.isfile(path):
            fail(f"missing kit file {path}")

    lines = ["# Technology set-up, written by flow/tech/make_tech.py from the installed kit", ""]
    lines.append(f"TECH_PLATFORM_DIR := {platform}")
    lines.append(f"TECH_LEF := {tech_lef}")
    lines.append(f"TECH_CELL_LEFS := {' '.join(cell_lefs)}")
    lines.append(f"TECH_CELL_GDS := {' '.join(cell_gds)}")
    lines.append(f"TECH_MACRO_LEFS := {' '.join(macro_lefs)}")
    lines.append(f"TECH_MACRO_LIBS := {' '.join(macros)}")
    for corner in CORNERS:
        for vt in VTS:
            lines.append(f"TECH_LIBS_{corner}_{vt} := {' '.join(lists[corner][vt])}")
        lines.append(f"TECH_LIBS_{corner} := {' '.join(lists[corner]['LVT'] + lists[corner]['SLVT'])}")
    lines.append(f"TECH_DONT_USE := {' '.join(dont_use)}")
    for level in LEVELS:
        lines.append(f"TECH_LAYER_RC_{level} := {os.path.abspath(os.path.join(dest, f'layer_rc_{level}.tcl'))}")
    lines.append(f"TECH_STAGE_MARGINS := {os.path.abspath(os.path.join(dest, 'stage_margins.tcl'))}")
    with open(os.path.join(out, "tech.mk"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for corner in CORNERS:
        with open(os.path.join(out, f"liberty_{corner}.txt"), "w") as handle:
            handle.write("\n".join(lists[corner]["LVT"] + lists[corner]["SLVT"]) + "\n")
    with open(os.path.join(out, "liberty_macros.txt"), "w") as handle:
        handle.write("\n".join(macros) + "\n")
    with open(os.path.join(out, "lef.txt"), "w") as handle:
        handle.write("\n".join([tech_lef] + cell_lefs + macro_lefs) + "\n")
    print(f"make_tech: Liberty lists for {', '.join(CORNERS)} in {', '.join(VTS)}, macros last")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", default_platform))
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--dest", help="folder that the files are copied to, for the paths in tech.mk (default --out)")
    arguments = parser.parse_args()

    platform = os.path.abspath(arguments.platform)
    if not os.path.isdir(platform):
        fail(f"no platform folder {platform}")
    os.makedirs(arguments.out, exist_ok=True)
    print(f"make_tech: reading {platform}")

    write_layer_rc(platform, arguments.out)
    lists, macros = liberty_lists(platform)
    dont_use = write_dont_use(platform, lists["SS"]["LVT"] + lists["SS"]["SLVT"], arguments.out)
    write_margins(arguments.out)
    write_make_include(platform, lists, macros, dont_use, arguments.out, arguments.dest or arguments.out)
    print(f"make_tech: done, files in {arguments.out}")


if __name__ == "__main__":
    main()
