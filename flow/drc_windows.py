"""Windows that sign-off's DRC draws checked, from the window layouts of
several runs, on the die's grid of 24 x 16 windows of 9.72 um."""
import argparse
import glob
import os
import sys

import klayout.db as db

WIDTH = 233.28 / 24
HEIGHT = 155.52 / 16
COLUMNS = 24
ROWS = 16


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # Cells are clipped whole and wires to the window with a margin, so the
    # narrowest extent of a layer that holds several shapes marks the window.
    widths, heights = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 3:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() >= 5:
            widths.append((box.width(), box.center().x))
        if box.height() >= 5:
            heights.append((box.height(), box.center().y))
    if not widths or not heights:
        raise SystemExit(f"drc windows: no clip found in {path}")
    x = min(widths)[1]
    y = min(heights)[1]
    column = min(int(x / WIDTH), COLUMNS - 1)
    row = min(int(y / HEIGHT), ROWS - 1)
    return column, row



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, as label=folder")
    parser.add_argument("--map", help="character map of the windows checked, north at the top")
    args = parser.parse_args()

    checked = {}
    for run in args.runs:
        label, folder = run.split("=", 1)
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit(f"drc windows: no window layouts in {folder}")
        cells = {window_cell(path) for path in paths}
        if len(cells) != len(paths):
            raise SystemExit(f"drc windows: {len(paths)} layouts in {folder} map to {len(cells)} windows")
        new = cells - set(checked)
        for cell in cells:
            checked.setdefault(cell, label)
        print(f"{label}: {len(cells)} windows, {len(new)} not checked before, {len(checked)} in all")

    total = COLUMNS * ROWS
    print(f"checked {len(checked)} of {total} windows ({100.0 * len(checked) / total:.1f}%)")
    unchecked = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in checked]
    by_row = {row: sum(1 for cell in unchecked if cell[1] == row) for row in range(ROWS)}
    print("unchecked windows by row, south to north: " + " ".join(str(by_row[row]) for row in range(ROWS)))
    if args.map:
        with open(args.map, "w") as out:
            labels = {run.split("=", 1)[0] for run in args.runs}
            marks = {label: label[0] for label in labels}
            for row in reversed(range(ROWS)):
                out.write("".join(marks[checked[(column, row)]] if (column, row) in checked else "."
                                  for column in range(COLUMNS)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
