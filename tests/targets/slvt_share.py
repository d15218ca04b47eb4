#!/usr/bin/env python3
# SLVT share of the cells at one level

import argparse
import sys
from collections import Counter

from layout import PHYSICAL, CheckError, read_def

LIMIT = 0.28
NOT_CELLS = {"fakeregfile_64x64", "ren_slice"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    # Count standard cells by Vt, leaving out taps, fill, decap and macros
    flavors = Counter()
    for component in read_def(args.def_file)["components"].values():
        master = component["master"]
        if PHYSICAL.match(master) or master in NOT_CELLS:
            continue
        if master.endswith("_ASAP7_75t_SL"):
            flavors["SLVT"] += 1
        elif master.endswith("_ASAP7_75t_L"):
            flavors["LVT"] += 1
        else:
            flavors[f"other ({master})"] += 1
    cells = sum(flavors.values())
    if cells == 0:
        raise CheckError(f"no standard cells in {args.def_file}")
    others = [name for name in flavors if name.startswith("other")]
    if others:
        raise CheckError(f"cells of no known Vt: {', '.join(others[:5])}")

    share = flavors["SLVT"] / cells
    print(f"slvt_share: {args.level} from {args.def_file}")
    print(f"slvt_share: {args.level} {cells} cells, {flavors['LVT']} LVT, {flavors['SLVT']} SLVT, {share:.2%} SLVT")
    if share > LIMIT:
        print(f"slvt_share: FAIL, {args.level} SLVT share {share:.2%} over {LIMIT:.0%}")
        return 1
    print(f"slvt_share: PASS, {args.level} at {share:.2%} of at most {LIMIT:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KeyError, OSError, TypeError, ValueError) as error:
        print(f"slvt_share: FAIL, {error}")
        sys.exit(1)
