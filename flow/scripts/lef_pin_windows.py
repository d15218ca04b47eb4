#!/usr/bin/env python3
# Pin windows in a block's LEF obstruction

import argparse
import re
import sys
from pathlib import Path


def read_pins(text, layer):
    """Signal pin shapes on one layer, in database units."""
    shapes = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, flags=re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for port in re.finditer(rf"LAYER {layer} ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(1)):
                shapes.append((match.group(1), [round(float(v) * 1000) for v in rect]))
    return shapes


def subtract(outline, holes):
    """Cover the outline less the holes with rectangles, in columns between the holes' x edges."""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {h[0] for h in holes} | {h[2] for h in holes})
    rects = []
    for left, right in zip(edges, edges[1:]):
        cut = sorted((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right)
        y = y0
        for low, high in cut:
            if low > y:
                rects.append((left, y, right, low))
            y = max(y, high)
        if y < y1:
            rects.append((left, y, right, y1))

    # Join columns that have the same rows
    joined = []
    for rect in rects:
        for index, other in enumerate(joined):
            if other[2] == rect[0] and other[1] == rect[1] and other[3] == rect[3]:
                joined[index] = (other[0], other[1], rect[2], other[3])
                break
        else:
            joined.append(rect)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--space-x", type=float, required=True, help="clearance beside a pin, um")
    parser.add_argument("--space-y", type=float, required=True, help="clearance beyond a pin's ends, um")
    args = parser.parse_args()

    path = Path(args.lef)
    text = path.read_text()
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.M)
    obstruction = re.search(rf"(^  OBS\n(?:.*\n)*?    LAYER {args.layer} ;\n)((?:\s+RECT[^;]*;\n)+)", text, flags=re.M)
    if not size or not obstruction:
        print(f"lef_pin_windows: FAIL, no SIZE or no {args.layer} obstruction in {path}")
        return 1
    outline = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    full = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", obstruction.group(2))
    if [tuple(round(float(v) * 1000) for v in r) for r in full] != [outline]:
        print(f"lef_pin_windows: FAIL, the {args.layer} obstruction is not one rectangle over the outline")
        return 1

    # Open a window around each pin, the clearance wide each side
    pins = read_pins(text, args.layer)
    if not pins:
        print(f"lef_pin_windows: FAIL, no signal pin on {args.layer}")
        return 1
    space_x, space_y = round(args.space_x * 1000), round(args.space_y * 1000)
    holes = [(r[0] - space_x, r[1] - space_y, r[2] + space_x, r[3] + space_y) for _, r in pins]
    inside = [name for name, r in pins if r[0] <= 0 or r[1] <= 0 or r[2] >= outline[2] or r[3] >= outline[3]]
    if inside:
        print(f"lef_pin_windows: FAIL, pins on the outline's edge: {inside[:5]}")
        return 1
    rects = subtract(outline, holes)

    # Check that no rectangle reaches into a window and that the rest of the outline is covered
    crossing = sum(1 for r in rects for h in holes if r[0] < h[2] and h[0] < r[2] and r[1] < h[3] and h[1] < r[3])
    area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
    least = outline[2] * outline[3] - sum((h[2] - h[0]) * (h[3] - h[1]) for h in holes)
    if crossing or area < least:
        print(f"lef_pin_windows: FAIL, {crossing} rectangles in a window, {area} nm2 covered of at least {least}")
        return 1

    lines = "".join(f"     RECT  {r[0] / 1000:g} {r[1] / 1000:g} {r[2] / 1000:g} {r[3] / 1000:g} ;\n" for r in rects)
    text = text[:obstruction.start(2)] + lines + text[obstruction.end(2):]
    path.write_text(text)
    print(f"lef_pin_windows: {len(holes)} windows in the {args.layer} obstruction, {len(rects)} rectangles, wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
