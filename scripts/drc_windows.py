#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws checked, found from the clips that each run kept.

Each argument is a run's drc folder (window*.gds). The die is cut into 10 um windows, as many as
fit each edge, and a clip's window is the one that every shape of the clip touches.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def stop(text):
    print(f"drc_windows: {text}", file=sys.stderr)
    sys.exit(1)


def clip_window(path):
    """(die width, die height, leftmost right edge, rightmost left edge, lowest top edge, highest
    bottom edge) over every shape of one clip, in um"""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    edges = None
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
            # The outline spans the die and places nothing
            if box == die:
                continue
            found = (box.right, box.left, box.top, box.bottom)
            edges = found if edges is None else (min(edges[0], found[0]), max(edges[1], found[1]),
                                                 min(edges[2], found[2]), max(edges[3], found[3]))
    if edges is None:
        stop(f"{path}: no shapes")
    return (die.width(), die.height()) + edges


def grid_index(low_limit, high_limit, pitch, count, path):
    """The one window along an axis that every shape touches, with the least halo around it. The
    clip keeps every shape that touches its window, so each shape's far edge lies past the
    window's near edge."""
    for step in range(0, 41):
        halo = 0.25 * step
        first = max(0, math.ceil((high_limit - halo) / pitch - 1 - 1e-9))
        last = min(count - 1, math.floor((low_limit + halo) / pitch + 1e-9))
        if first == last:
            return first
        if first < last:
            stop(f"{path}: windows {first} to {last} all fit its shapes")
    stop(f"{path}: no window fits its shapes within a 10 um halo")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="a run's drc folder, one a draw")
    args = parser.parse_args()

    union = set()
    grid = None
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            stop(f"{folder}: no window clips")
        windows = set()
        for clip in clips:
            width, height, right, left, top, bottom = clip_window(clip)
            columns = math.ceil(width / WINDOW_UM)
            rows = math.ceil(height / WINDOW_UM)
            if grid is None:
                grid = (columns, rows)
            elif grid != (columns, rows):
                stop(f"{clip}: a die of {columns} x {rows} windows, not {grid[0]} x {grid[1]}")
            column = grid_index(right, left, width / columns, columns, clip)
            row = grid_index(top, bottom, height / rows, rows, clip)
            if (column, row) in windows:
                stop(f"{clip}: window ({column}, {row}) drawn twice in one run")
            windows.add((column, row))
        union |= windows
        total = grid[0] * grid[1]
        print(f"{folder}: {len(windows)} of {total} windows: "
              + " ".join(f"{c}/{r}" for c, r in sorted(windows)))
    total = grid[0] * grid[1]
    print(f"all draws: {len(union)} distinct windows of {total} ({100.0 * len(union) / total:.1f}% of the die)")


if __name__ == "__main__":
    main()
