#!/usr/bin/env python3
"""Signal wire on one layer over each instance of a block, from a routed DEF."""
import argparse
import re
import sys


def clip(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    args = parser.parse_args()

    # Read the instances of the block and the routed segments on the layer
    units = None
    boxes = {}
    segments = []
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
                if found and found.group(2) == args.master:
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    width, height = args.size
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes[found.group(1)] = (x, y, x + width, y + height)
            elif section == "NETS":
                found = re.search(r"(?:ROUTED|NEW) (\S+)", line)
                if not found or found.group(1) != args.layer:
                    continue
                points = point.findall(line[found.end():])
                last = None
                for px, py in points:
                    x = last[0] if px == "*" else int(px) / units
                    y = last[1] if py == "*" else int(py) / units
                    if last is not None:
                        segments.append((last[0], last[1], x, y))
                    last = (x, y)
    if units is None or not boxes:
        sys.exit(f"layer_use: no {args.master} instances or no units in {args.def_file}")

    # Sum the wire over each instance against the tracks that cover it
    total_wire = 0.0
    total_tracks = 0.0
    for name in sorted(boxes):
        x0, y0, x1, y1 = boxes[name]
        wire = 0.0
        for ax, ay, bx, by in segments:
            if ay == by and y0 <= ay <= y1:
                wire += clip(min(ax, bx), max(ax, bx), x0, x1)
            elif ax == bx and x0 <= ax <= x1:
                wire += clip(min(ay, by), max(ay, by), y0, y1)
        tracks = (x1 - x0) * (y1 - y0) / args.pitch
        total_wire += wire
        total_tracks += tracks
        print(f"{name}: {wire:.0f} um of {args.layer} signal wire, {100 * wire / tracks:.1f}% of its track length")
    print(f"all: {total_wire:.0f} um, {100 * total_wire / total_tracks:.1f}% of the track length over {len(boxes)} instances")


if __name__ == "__main__":
    main()
