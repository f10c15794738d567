#!/usr/bin/env python3
"""Which of the die's DRC windows a set of sign-off DRC draws checked.

Sign-off's drc check runs its deck on a draw of windows of the die, and leaves
each window's clip as drc/windowN.gds in its run folder. This script reads the
clips of every run folder given, finds each clip's centre from the shapes on
its layers (a layer whose shapes span at most 16 um each way; the die outline
and the power grid reach further and are left out), and places it on the
grid of 34 by 9 windows over the die. It prints the count of windows checked
in each band of rows, and every window left unchecked, with its extent in um.

The run fails on a folder without clips, on a clip whose centre can't be
found, and on a clip that falls outside the die.

Usage: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER...
"""

import glob
import os
import statistics
import sys

import klayout.db as db

COLUMNS = 34
ROWS = 9
SPAN_UM = 16.0
# Bands of rows: the standard-cell band, the next row, and the macro row
BANDS = (("South band, rows 0 to 3", range(0, 4)), ("Next row, row 4", range(4, 5)),
         ("Over the macro row, rows 5 to 8", range(5, 9)))


def clip_centre(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc windows: FAIL, {path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= SPAN_UM and box.height() <= SPAN_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"drc windows: FAIL, no layer of {path} gives the clip's place")
    return die, statistics.median(xs), statistics.median(ys)


def main():
    folders = sys.argv[1:]
    if not folders:
        raise SystemExit(__doc__)
    checked = {}
    die = None
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            raise SystemExit(f"drc windows: FAIL, no window clips in {folder}/drc")
        for clip in clips:
            die, x, y = clip_centre(clip)
            column = int((x - die.left) / (die.width() / COLUMNS))
            row = int((y - die.bottom) / (die.height() / ROWS))
            if not (0 <= column < COLUMNS and 0 <= row < ROWS):
                raise SystemExit(f"drc windows: FAIL, {clip} centre ({x:.2f}, {y:.2f}) lies outside the die")
            checked.setdefault((column, row), set()).add(folder)
        print(f"drc windows: {folder}: {len(clips)} clips")
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    print(f"drc windows: {len(folders)} draws checked {len(checked)} of {COLUMNS * ROWS} windows")
    for label, rows in BANDS:
        total = COLUMNS * len(rows)
        count = sum(1 for (column, row) in checked if row in rows)
        print(f"drc windows: {label}: {count} of {total} checked")
    unchecked = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in checked]
    print(f"drc windows: {len(unchecked)} unchecked:")
    for column, row in unchecked:
        print(f"  column {column:2d} row {row}: x {die.left + column * width:.1f} to {die.left + (column + 1) * width:.1f}, "
              f"y {die.bottom + row * height:.1f} to {die.bottom + (row + 1) * height:.1f} um")


if __name__ == "__main__":
    main()
