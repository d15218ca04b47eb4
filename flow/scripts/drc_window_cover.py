#!/usr/bin/env python3
"""Count the windows of a die that a set of sign-off DRC draws covered.

The sign-off's drc check clips the die into windows of about 10 um (the die's width and height
each divided into ceil(size / 10) equal parts) and runs the deck on a draw of them, one clip
window<N>.gds each in the run's drc folder. This script reads every clip of each folder given,
places it in its window by the centre of the bounding box of its via shapes (V1 to V8, which
the clip keeps only where they touch the window and its halo), and prints each draw's windows
and the union.

    $PYTHON_EXE flow/scripts/drc_window_cover.py seed1=DIR1 seed2=DIR2 ...

It stops with an error when a folder holds no clip, when a clip has no via shape or no die
boundary, when two clips of one draw land in one window, or when the draws' dies differ.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
BOUNDARY_LAYER = (235, 0)
WINDOW_UM = 10.0


def fail(message):
    print(f"drc_window_cover: FAIL, {message}")
    sys.exit(1)


def read_clip(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    vias = db.DBox()
    die = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if info.layer in VIA_LAYERS:
            vias += box
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die += box
    if vias.empty():
        fail(f"{path} has no via shape to place it by")
    if die.empty():
        fail(f"{path} has no die boundary on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    return vias, die


def draw_windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
    if not paths:
        fail(f"no window*.gds clip in {folder}")
    die = None
    windows = {}
    for path in paths:
        vias, clip_die = read_clip(path)
        if die is None:
            die = clip_die
        elif clip_die != die:
            fail(f"{path} has the die {clip_die}, the folder's first clip {die}")
        cols = math.ceil(die.width() / WINDOW_UM - 1e-9)
        rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
        centre = vias.center()
        window = (int((centre.x - die.left) // (die.width() / cols)),
                  int((centre.y - die.bottom) // (die.height() / rows)))
        if window in windows:
            fail(f"{path} and {windows[window]} land in one window {window}")
        windows[window] = path
    return die, cols, rows, set(windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("draws", nargs="+", metavar="LABEL=DIR",
                        help="a draw's name and the drc folder of its sign-off run")
    args = parser.parse_args()
    draws = []
    for draw in args.draws:
        label, sep, folder = draw.partition("=")
        if not sep or not label or not folder:
            fail(f"'{draw}' is not LABEL=DIR")
        draws.append((label, folder))
    union = set()
    die = None
    for label, folder in draws:
        draw_die, cols, rows, windows = draw_windows(folder)
        if die is not None and draw_die != die:
            fail(f"{folder} is a die of {draw_die}, the first draw's {die}")
        die = draw_die
        new = windows - union
        union |= windows
        print(f"drc_window_cover: {label}: {len(windows)} windows, {len(new)} new, union {len(union)} of {cols * rows}")
    missing = sorted(set((x, y) for x in range(cols) for y in range(rows)) - union)
    pitch_x, pitch_y = die.width() / cols, die.height() / rows
    for x, y in missing:
        print(f"drc_window_cover: never drawn: window ({x}, {y}), x {x * pitch_x:.2f} to {(x + 1) * pitch_x:.2f} um,"
              f" y {y * pitch_y:.2f} to {(y + 1) * pitch_y:.2f} um")
    print(f"drc_window_cover: {len(union)} of {cols * rows} windows in {len(draws)} draws")


if __name__ == "__main__":
    main()
