#!/usr/bin/env python3
# Static IR drop of a level's own cells, from the sign-off's node voltages

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

from layout import CheckError, read_def


def read_volts(ir_dir, net):
    """Supply voltage that the sign-off's analysis of one net used."""
    path = Path(ir_dir) / f"{net}.tcl"
    found = re.search(r'^set ::so::volts "([\d.]+)"', path.read_text(), flags=re.M) if path.is_file() else None
    if not found:
        raise CheckError(f"no supply voltage in {path}")
    return float(found.group(1))


def read_nodes(ir_dir, net):
    """Instance, x, y and voltage of every instance terminal of one net."""
    path = Path(ir_dir) / f"{net}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"no node voltages in {path}")
    nodes = []
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: header {header} not understood")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6 or row[1] != net:
                raise CheckError(f"{path}: line {number} not understood: {row}")
            nodes.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
    if not nodes:
        raise CheckError(f"{path} holds no node")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of the level's sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run signed off")
    parser.add_argument("--limits", required=True, help="the level's limits, for ir_drop_pct")
    parser.add_argument("--blocks", nargs="+", required=True, help="masters of the hardened blocks")
    args = parser.parse_args()

    limit = tomllib.loads(Path(args.limits).read_text()).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise CheckError(f"no [limits] ir_drop_pct in {args.limits}")
    components = {name.replace("\\", ""): component for name, component in read_def(args.def_file)["components"].items()}
    blocks = {name for name, component in components.items() if component["master"] in args.blocks}
    if not blocks:
        raise CheckError(f"no instance of {', '.join(args.blocks)} in {args.def_file}")

    # Judge the level's own cells, and report the blocks' single terminal nodes beside them
    failed = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        volts = read_volts(args.ir, net)
        nodes = read_nodes(args.ir, net)
        unknown = [name for name, *_ in nodes if name not in components]
        if unknown:
            raise CheckError(f"{net}: {len(unknown)} nodes of no instance of the DEF, such as {unknown[0]}")
        drops = [(abs(voltage - (0.0 if ground else volts)) / volts * 100.0, name, x, y)
                 for name, x, y, voltage in nodes]
        own = [drop for drop in drops if drop[1] not in blocks]
        block = [drop for drop in drops if drop[1] in blocks]
        if len(block) != len(blocks):
            raise CheckError(f"{net}: {len(block)} block nodes for {len(blocks)} blocks")
        worst = max(own)
        worst_block = max(block)
        ok = worst[0] <= limit
        failed += not ok
        print(f"ir_share: {net} own cells {worst[0]:.3f}% at {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f}), "
              f"limit {limit}% {'ok' if ok else 'FAIL'}; blocks' terminal nodes up to {worst_block[0]:.3f}% at {worst_block[1]}")
    if failed:
        print("ir_share: FAIL")
        return 1
    print(f"ir_share: PASS, the level's own cells within {limit}% on both rails")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir_share: FAIL, {error}")
        sys.exit(1)
