#!/usr/bin/env python3
# Per-layer unit R and C fitted on each level's routed nets, against the values that level used before routing
#
# C of a layer is the extractor's own capacitance (ground and coupling) on that layer's segments,
# summed over the level's nets and divided by their routed length on the layer. R is a least-squares
# fit of each net's summed resistors over its wire by layer and its cuts.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy as np

JUDGED = ["M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE = 0.05
# Each net's capacitance by layer must add up to its SPEF total within this share
SUM_TOLERANCE = 0.001

# A layer is fitted only with this much wire under it, and judged only if its standard error is small
LEAST_WIRE_UM = 500.0
MOST_ERROR = 0.01


def unescape(name):
    return name.replace("\\", "")


def read_vias(def_text, lef_paths):
    """Map each via name to its cut layer."""
    cuts = {}
    for path in lef_paths:
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", Path(path).read_text(), flags=re.M | re.S):
            layers = [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, flags=re.M) if re.match(r"V\d", layer)]
            if layers:
                cuts[name] = layers[0]
    if "\nVIAS" in def_text:
        section = def_text[def_text.index("\nVIAS"):def_text.index("END VIAS")]
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section, flags=re.M | re.S):
            layers = re.findall(r"\b(V\d)\b", body)
            if layers:
                cuts[name] = layers[0]
    return cuts


def read_routes(path, lef_paths):
    """Per signal net: wire length by layer (um) and via count by cut layer."""
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = read_vias(text, lef_paths)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets, skipped = {}, {"clock": 0, "nondefault": 0}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = unescape(block.split()[0])
        if "+ USE CLOCK" in block:
            skipped["clock"] += 1
            continue
        if "+ NONDEFAULTRULE" in block:
            skipped["nondefault"] += 1
            continue
        if "+ ROUTED" not in block:
            continue
        lengths, vias = {}, {}
        routing = block[block.index("+ ROUTED") + len("+ ROUTED"):]
        for path_text in re.split(r"\bNEW\b", routing):
            tokens = path_text.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer, points, index = tokens[0], [], 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) >= 2:
                        last = points[-1] if points else (None, None)
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    index = close + 1
                elif token in ("RECT", "VIRTUAL"):
                    close = tokens.index(")", index)
                    index = close + 1
                elif token == "MASK":
                    index += 2
                elif token in (";", "+"):
                    break
                elif token in cuts:
                    vias[cuts[token]] = vias.get(cuts[token], 0) + 1
                    index += 1
                elif re.fullmatch(r"(N|S|E|W|FN|FS|FE|FW)", token):
                    index += 1
                else:
                    raise ValueError(f"{path}: net {name}: cannot read '{token}'")
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / scale
        nets[name] = (lengths, vias)
    return nets, skipped


def read_spef(path):
    """Per net: total capacitance (fF) and the sum of its resistors (kOhm)."""
    text = Path(path).read_text()
    c_unit = re.search(r"^\*C_UNIT (\S+) (\w+)", text, flags=re.M)
    r_unit = re.search(r"^\*R_UNIT (\S+) (\w+)", text, flags=re.M)
    c_scale = float(c_unit.group(1)) * {"PF": 1e3, "FF": 1.0}[c_unit.group(2).upper()]
    r_scale = float(r_unit.group(1)) * {"OHM": 1e-3, "KOHM": 1.0}[r_unit.group(2).upper()]
    names = {}
    if "*NAME_MAP" in text:
        for key, name in re.findall(r"^(\*\d+) (\S+)$", text[text.index("*NAME_MAP"):text.index("*D_NET")], flags=re.M):
            names[key] = unescape(name)
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        header, _, body = block.partition("\n")
        key, total = header.split()[:2]
        resistance = 0.0
        if "*RES" in body:
            for line in body[body.index("*RES") + 4:body.index("*END")].splitlines():
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
        nets[names.get(key, unescape(key))] = (float(total) * c_scale, resistance * r_scale)
    return nets


def read_layers(path):
    """Per net: extracted capacitance (fF) by the layer of its segments, from rc_data.tcl's table."""
    nets = {}
    with open(path, newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames != ["net", "layer", "capacitance_ff", "resistance_ohm", "segments"]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            layers = nets.setdefault(unescape(row["net"]), {})
            layers[row["layer"]] = layers.get(row["layer"], 0.0) + float(row["capacitance_ff"])
    if not nets:
        raise ValueError(f"{path}: no net")
    return nets


def ratio(rows, caps, layer):
    """Capacitance per um of one layer over the nets that route on it, with its standard error."""
    pairs = [(row.get(layer, 0.0), cap.get(layer, 0.0)) for row, cap in zip(rows, caps)]
    pairs = [(length, cap) for length, cap in pairs if length > 0 or cap > 0]
    length = sum(pair[0] for pair in pairs)
    cap = sum(pair[1] for pair in pairs)
    value = cap / length
    spread = sum((c - value * l) ** 2 for l, c in pairs)
    error = (spread * len(pairs) / max(1, len(pairs) - 1)) ** 0.5 / length
    return value, error


def read_layer_rc(path):
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", Path(path).read_text(), flags=re.M):
        values[layer] = (float(resistance), float(capacitance))
    return values


def fit(rows, targets, columns):
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    values = np.array(targets)
    solution, _, rank, _ = np.linalg.lstsq(matrix, values, rcond=None)
    if rank < len(columns):
        raise ValueError(f"the fit is singular over {columns}")
    residual = values - matrix @ solution
    variance = residual @ residual / max(1, len(values) - len(columns))
    errors = np.sqrt(np.diag(variance * np.linalg.inv(matrix.T @ matrix)))
    spread = np.sqrt(np.mean(residual ** 2)) / np.mean(values)
    return dict(zip(columns, solution)), dict(zip(columns, errors)), spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", nargs="+", required=True, help="stem of each level's SPEF and DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer-rc", nargs="+", required=True,
                        help="LEVEL=PATH: each level's layer_rc_<level>.tcl of the technology set-up")
    parser.add_argument("--out", required=True, help="JSON of the fit")
    parser.add_argument("--table", help="write the fit as the technology set-up's committed table")
    parser.add_argument("--run", help="name of the run whose routes were fitted, for the table")
    parser.add_argument("--levels", nargs="+",
                        help="with --table, take only these levels' values from this fit and keep the other "
                             "levels and the values over both levels from the table as it stands")
    args = parser.parse_args()
    if args.table and not args.run:
        raise ValueError("--table needs --run")
    if args.levels and not args.table:
        raise ValueError("--levels goes with --table")
    used_files = {}
    for item in args.layer_rc:
        level, sep, path = item.partition("=")
        if not sep or not level or not path:
            raise ValueError(f"--layer-rc takes LEVEL=PATH, not {item}")
        used_files[level] = path

    # Pair each routed net with its extraction
    rows, capacitances, resistances, layer_caps, spans = [], [], [], [], {}
    for stem in args.data:
        first = len(rows)
        routes, skipped = read_routes(f"{stem}.def", args.lef)
        extracted = read_spef(f"{stem}.spef")
        by_layer = read_layers(f"{stem}.layers.csv")
        used, unmatched, off_layers = 0, [], {}
        for name, (lengths, vias) in routes.items():
            if name not in extracted or sum(lengths.values()) < 1.0:
                continue
            capacitance, resistance = extracted[name]
            if capacitance <= 0 or resistance <= 0:
                continue
            # The layers' capacitance must add up to the net's total in the SPEF
            caps = by_layer.get(name)
            if caps is None or abs(sum(caps.values()) - capacitance) > SUM_TOLERANCE * capacitance + 1e-4:
                unmatched.append(name)
                continue
            for layer, value in caps.items():
                if not re.fullmatch(r"M\d", layer):
                    off_layers[layer] = off_layers.get(layer, 0.0) + value
            rows.append({**lengths, **vias})
            capacitances.append(capacitance)
            resistances.append(resistance)
            layer_caps.append(caps)
            used += 1
        if unmatched:
            raise ValueError(f"{stem}: the layers' capacitance of {len(unmatched)} nets does not add up to "
                             f"their SPEF total, first {unmatched[:3]}")
        spans[stem] = (first, len(rows))
        total = sum(capacitances[first:])
        print(f"layer_rc_fit: {stem}: {used} of {len(routes)} routed signal nets fitted, "
              f"{skipped['clock']} clock and {skipped['nondefault']} non-default nets left out")
        print(f"layer_rc_fit: {stem}: each net's capacitance by layer adds up to its SPEF total; "
              f"{total:.0f} fF in all, of it on cuts " +
              (", ".join(f"{layer} {value:.1f} fF" for layer, value in sorted(off_layers.items())) or "none"))
    if not rows:
        raise ValueError("no routed net could be paired with its extraction")

    # Fit layers with enough wire, and vias with enough cuts
    totals, counts = {}, {}
    for row in rows:
        for column, value in row.items():
            totals[column] = totals.get(column, 0.0) + value
            if value > 0:
                counts[column] = counts.get(column, 0) + 1
    layers = sorted(column for column in totals if column.startswith("M") and totals[column] >= LEAST_WIRE_UM)
    cuts = sorted(column for column in totals if column.startswith("V") and totals[column] >= 100)
    print("layer_rc_fit: wire by layer " + ", ".join(f"{column} {totals[column]:.0f} um" for column in sorted(totals) if column.startswith("M")))
    # C of each layer is the extractor's capacitance on that layer's segments over their length, so
    # that the layers' values times their wire give each level's total. A least-squares fit of each
    # net's total over its wire by layer moved the top's M2 and M3 by up to 9% between routes, because
    # nearly every net routes on both and their pin access carries capacitance with no length; it is
    # printed beside the measured values, and not judged.
    c_fit, c_error = {}, {}
    for layer in layers:
        c_fit[layer], c_error[layer] = ratio(rows, layer_caps, layer)
    unfitted = sum(value for caps in layer_caps for layer, value in caps.items()
                   if re.fullmatch(r"M\d", layer) and layer not in layers)
    c_regression, _, c_spread = fit(rows, capacitances, layers)
    r_fit, r_error, r_spread = fit(rows, resistances, layers + cuts)
    print(f"layer_rc_fit: {len(rows)} nets, {unfitted:.1f} fF on layers with too little wire to measure; "
          f"rms residual {c_spread:.1%} of the mean C (regression) and {r_spread:.1%} of the mean R")

    # The fit over both levels' nets, which the set-up takes only for a layer that a level does not route
    result = {"nets": len(rows), "layers": {}, "vias": {}, "levels": {}}
    failed = []
    for layer in JUDGED:
        if layer not in c_fit:
            print(f"layer_rc_fit: {layer:5} too little wire to fit over both levels ({totals.get(layer, 0.0):.0f} um)")
            failed.append(f"{layer} not fitted over both levels")
            continue
        result["layers"][layer] = {"resistance": r_fit[layer], "capacitance": c_fit[layer],
                                   "resistance_error": r_error[layer], "capacitance_error": c_error[layer],
                                   "capacitance_regression": c_regression[layer],
                                   "wire_um": round(totals[layer], 1), "nets": counts.get(layer, 0)}
        print(f"layer_rc_fit: both levels: {layer:5} R {r_fit[layer]:.5f} C {c_fit[layer]:.4f} "
              f"(regression {c_regression[layer]:.4f}) over {totals[layer]:.0f} um on {counts.get(layer, 0)} nets")
    for cut in cuts:
        result["vias"][cut] = {"resistance": r_fit[cut]}
        print(f"layer_rc_fit: via {cut}: {r_fit[cut]:.4f} kOhm a cut")

    # Each level on its own nets against the values that the level used before routing
    # A layer that a level does not route (the slice's M6 and M7) is not judged there.
    for stem, (first, last) in spans.items():
        name = Path(stem).name
        if name not in used_files:
            raise ValueError(f"no --layer-rc for level {name}")
        used = read_layer_rc(used_files[name])
        level_rows = rows[first:last]
        level_totals, level_counts = {}, {}
        for row in level_rows:
            for column, value in row.items():
                level_totals[column] = level_totals.get(column, 0.0) + value
                if value > 0:
                    level_counts[column] = level_counts.get(column, 0) + 1
        level_layers = sorted(column for column in level_totals
                              if column.startswith("M") and level_totals[column] >= LEAST_WIRE_UM)
        level_cuts = sorted(column for column in level_totals if column.startswith("V") and level_totals[column] >= 100)
        lc_fit, lc_error = {}, {}
        for layer in level_layers:
            lc_fit[layer], lc_error[layer] = ratio(level_rows, layer_caps[first:last], layer)
        lc_regression, _, lc_spread = fit(level_rows, capacitances[first:last], level_layers)
        lr_fit, lr_error, _ = fit(level_rows, resistances[first:last], level_layers + level_cuts)
        print(f"layer_rc_fit: {name}: {last - first} nets, rms residual {lc_spread:.1%} of the mean C (regression), "
              f"values used from {used_files[name]}")
        print(f"layer_rc_fit: {name}: {'layer':5} {'R used':>10} {'R fit':>10} {'diff':>7} {'C used':>8} {'C meas':>8} "
              f"{'diff':>7} {'C regr':>8} {'wire um':>9} {'nets':>7}")
        result["levels"][name] = {"nets": last - first, "layers": {}}
        for layer in JUDGED:
            if layer not in lc_fit:
                print(f"layer_rc_fit: {name}: {layer:5} not routed at this level ({level_totals.get(layer, 0.0):.0f} um), not judged")
                continue
            if layer not in used:
                raise ValueError(f"{used_files[name]} has no set_layer_rc for {layer}")
            r_used, c_used = used[layer]
            r_diff = r_used / lr_fit[layer] - 1
            c_diff = c_used / lc_fit[layer] - 1
            result["levels"][name]["layers"][layer] = {
                "resistance": lr_fit[layer], "capacitance": lc_fit[layer],
                "resistance_error": lr_error[layer], "capacitance_error": lc_error[layer],
                "capacitance_regression": lc_regression[layer],
                "resistance_used": r_used, "capacitance_used": c_used,
                "wire_um": round(level_totals[layer], 1), "nets": level_counts.get(layer, 0)}
            print(f"layer_rc_fit: {name}: {layer:5} {r_used:10.5f} {lr_fit[layer]:10.5f} {r_diff:+7.1%} "
                  f"{c_used:8.4f} {lc_fit[layer]:8.4f} {c_diff:+7.1%} {lc_regression[layer]:8.4f} "
                  f"{level_totals[layer]:9.0f} {level_counts.get(layer, 0):7d}")
            if lr_error[layer] > MOST_ERROR * abs(lr_fit[layer]) or lc_error[layer] > MOST_ERROR * abs(lc_fit[layer]):
                failed.append(f"{name} {layer} fit undecided (standard error {lr_error[layer] / lr_fit[layer]:.1%} R, "
                              f"{lc_error[layer] / lc_fit[layer]:.1%} C)")
            elif abs(r_diff) > TOLERANCE or abs(c_diff) > TOLERANCE:
                failed.append(f"{name} {layer} off by {r_diff:+.1%} R, {c_diff:+.1%} C")
    missing = sorted(set(used_files) - set(result["levels"]))
    if missing:
        raise ValueError(f"--layer-rc names levels with no --data: {missing}")

    # Write the fit as the set-up would take it
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    print(f"layer_rc_fit: fit written to {args.out}")
    if args.table:
        keys = ("resistance", "capacitance", "wire_um", "nets")
        table = {"generated_by": "make layer-rc-table (tests/targets/layer_rc_fit.py)", "run": args.run,
                 "units": {"resistance": "kohm/um", "capacitance": "fF/um"},
                 "layers": {layer: {key: values[key] for key in keys} for layer, values in result["layers"].items()},
                 "levels": {name: {"run": args.run, "nets": level["nets"],
                                   "layers": {layer: {key: values[key] for key in keys}
                                              for layer, values in level["layers"].items()}}
                            for name, level in result["levels"].items()}}
        if args.levels:
            # A level whose layout is not made again keeps the values that it was made with
            unknown = sorted(set(args.levels) - set(table["levels"]))
            if unknown:
                raise ValueError(f"--levels names levels with no data: {unknown}")
            kept = json.loads(Path(args.table).read_text())
            for name, level in kept.get("levels", {}).items():
                if name not in args.levels:
                    level.setdefault("run", kept.get("run", ""))
                    table["levels"][name] = level
            table["run"] = kept.get("run", "")
            table["layers"] = kept.get("layers", {})
            print(f"layer_rc_fit: table takes {', '.join(sorted(args.levels))} from this fit and keeps "
                  f"{', '.join(sorted(set(table['levels']) - set(args.levels))) or 'no level'} and the values over "
                  f"both levels ({table['run']})")
        if sorted(table["layers"]) != JUDGED:
            raise ValueError(f"the table needs every layer of {JUDGED} over both levels, the fit has {sorted(table['layers'])}")
        Path(args.table).write_text(json.dumps(table, indent=2) + "\n")
        print(f"layer_rc_fit: table for the technology set-up written to {args.table}")
    if failed:
        print("layer_rc_fit: FAIL, " + "; ".join(failed))
        # The table takes the new fit whatever the verdict on the values that were used
        return 0 if args.table else 1
    print(f"layer_rc_fit: PASS, each level's values used within {TOLERANCE:.0%} of its own extraction "
          f"on every layer that it routes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (AttributeError, KeyError, OSError, TypeError, ValueError, np.linalg.LinAlgError) as error:
        print(f"layer_rc_fit: FAIL, {error!r}")
        sys.exit(1)
