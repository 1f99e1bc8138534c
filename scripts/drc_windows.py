# ----------------------------------------------------------------------
# drc_windows.py   windows of the die that sign-off's DRC runs checked
# ----------------------------------------------------------------------
# Each window GDS of a run holds the die's outline and the shapes of one
# window with its halo, where the power stripes of M6 to M9 are cut only
# across their length. A window is placed by the centre of its M7 (or
# M9) stripes in x and of its M6 (or M8) stripes in y, on the grid of 12
# by 31 windows. Other layers can be empty over an SRAM, which has no
# layout, and cells that cross the halo widen them.
# Needs the klayout module ($PYTHON_EXE).

import argparse
import glob
import sys

import klayout.db as db

DIE_X, DIE_Y = 116.856, 303.21
COLUMNS, ROWS = 12, 31


def stripe_box(layout, top, layers):
    for number in layers:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            return region.bbox() * layout.dbu
    return None


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    across = stripe_box(layout, top, (70, 90))
    along = stripe_box(layout, top, (60, 80))
    if across is None or along is None:
        sys.exit(f"drc windows: no power stripes of M6 to M9 in {path}")
    x = (across.left + across.right) / 2
    y = (along.bottom + along.top) / 2
    return (int(x // (DIE_X / COLUMNS)), int(y // (DIE_Y / ROWS)))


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
    missing = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in union]
    if missing:
        print("drc windows: never drawn (column, row): " + ", ".join(f"({c}, {r})" for c, r in missing))


if __name__ == "__main__":
    main()
