#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws checked, found from the clips that each run kept.

Each argument is a run's drc folder (window*.gds). The die is cut into 10 um windows, as many as
fit each edge; a clip's window is the one under the centre of its local shapes.
"""
import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def stop(text):
    print(f"drc_windows: {text}", file=sys.stderr)
    sys.exit(1)


def clip_window(path):
    """(die width, die height, centre x, centre y) of one clip, in um."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    centres_x = []
    centres_y = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # Rails, straps and the outline run across the die; the clip's own shapes do not
        if box.width() < 2 * WINDOW_UM and box.height() < 2 * WINDOW_UM:
            centres_x.append(box.center().x)
            centres_y.append(box.center().y)
    if len(centres_x) < 3:
        stop(f"{path}: no local shapes to place the window by")
    return die.width(), die.height(), statistics.median(centres_x), statistics.median(centres_y)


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
            width, height, x, y = clip_window(clip)
            columns = math.ceil(width / WINDOW_UM)
            rows = math.ceil(height / WINDOW_UM)
            if grid is None:
                grid = (columns, rows)
            elif grid != (columns, rows):
                stop(f"{clip}: a die of {columns} x {rows} windows, not {grid[0]} x {grid[1]}")
            column = int(x // (width / columns))
            row = int(y // (height / rows))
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
