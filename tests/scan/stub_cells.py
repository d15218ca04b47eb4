#!/usr/bin/env python3
# Empty models for cells without pins, such as taps and fill

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="Verilog files that hold the cell models")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    defined = set()
    for path in args.models + args.netlists:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))

    # Instance lines start with the master, and a pinless one ends in "();"
    missing = {}
    for path in args.netlists:
        for master, name, rest in re.findall(r"^ (\w+) +(\\\S+|\w+) *(\(\);|\()", Path(path).read_text(), flags=re.M):
            if master not in defined:
                missing.setdefault(master, set()).add(rest == "();")

    stubs = [master for master, shapes in missing.items() if shapes == {True}]
    unknown = [master for master, shapes in missing.items() if shapes != {True}]
    if unknown:
        print(f"stub_cells: no model for {', '.join(sorted(unknown))}")
        return 1
    Path(args.out).write_text("".join(f"module {master} ();\nendmodule\n\n" for master in sorted(stubs)))
    print(f"stub_cells: {len(stubs)} pinless masters stubbed: {', '.join(sorted(stubs)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
