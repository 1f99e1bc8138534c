# ----------------------------------------------------------------------
# drc_windows.py   windows of the die that sign-off's DRC runs checked
# ----------------------------------------------------------------------
# Each window GDS of a run holds the die's outline and the shapes of one
# window with its halo. A window is placed by the median centre of its
# layers that span less than 20 um, on the grid of 12 by 31 windows.
# Needs the klayout module ($PYTHON_EXE).

import argparse
import glob
import statistics
import sys

import klayout.db as db

DIE_X, DIE_Y = 116.856, 303.21
COLUMNS, ROWS = 12, 31


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox() * layout.dbu
        if box.width() < 20 and box.height() < 20:
            xs.append((box.left + box.right) / 2)
            ys.append((box.bottom + box.top) / 2)
    if not xs:
        sys.exit(f"drc windows: no local shapes in {path}")
    return (int(statistics.median(xs) // (DIE_X / COLUMNS)), int(statistics.median(ys) // (DIE_Y / ROWS)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc/ folder")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            sys.exit(f"drc windows: no window GDS in {run}/drc")
        cells = {window_cell(path) for path in paths}
        union |= cells
        print(f"drc windows: {run}: {len(paths)} windows, {len(cells)} grid cells")
    print(f"drc windows: {len(union)} of {COLUMNS * ROWS} grid cells checked in {len(args.runs)} runs")


if __name__ == "__main__":
    main()
