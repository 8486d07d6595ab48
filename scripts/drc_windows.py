#!/usr/bin/env python3
# DRC windows drawn by sign-off runs

import argparse
import math
import pathlib
import sys

import klayout.db as db


def note(text):
    print(f"drc windows: {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders whose drc/ holds window*.gds")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--notch-width", type=float, required=True)
parser.add_argument("--notch-height", type=float, required=True)
parser.add_argument("--window", type=float, default=10.0, help="window size in um")
parser.add_argument("--table", help="write each window's column, line and the runs that drew it here")
args = parser.parse_args()

# Lay the window grid over the die's bounding box
columns = math.ceil(args.width / args.window)
lines = math.ceil(args.height / args.window)
step_x = args.width / columns
step_y = args.height / lines
drawn = {}

# Find each run's windows by the centre of what was cut for them
# Every cut holds whole the shapes that touch the window and a thin margin,
# long straps and wires too, so only small shapes mark the window. Their
# centre lies inside the window, also at the die's edge, where the margin
# holds nothing and the centre moves inward by less than half a window.
small = 2.0
for run in args.runs:
    folder = pathlib.Path(run) / "drc"
    files = sorted(folder.glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if not files:
        sys.exit(f"FAIL drc_windows: no window*.gds in {folder}")
    known = len(drawn)
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        box = db.DBox()
        for index in layout.layer_indexes():
            for shape in layout.top_cell().shapes(index).each():
                extent = shape.dbbox()
                if extent.width() < small and extent.height() < small:
                    box += extent
        if box.empty():
            sys.exit(f"FAIL drc_windows: {path} holds no shapes")
        column = min(columns - 1, int(box.center().x / step_x))
        line = min(lines - 1, int(box.center().y / step_y))
        drawn.setdefault((column, line), []).append(run)
    note(f"{run}: {len(files)} windows, {len(drawn) - known} of them new, {len(drawn)} drawn so far")

# Sort the die's windows into drawn, undrawn in the core, and in the notch
in_notch = []
for column in range(columns):
    for line in range(lines):
        left, bottom = column * step_x, line * step_y
        if left >= args.width - args.notch_width and bottom >= args.height - args.notch_height:
            in_notch.append((column, line))
undrawn = [(c, l) for c in range(columns) for l in range(lines) if (c, l) not in drawn]
note(f"{columns} x {lines} = {columns * lines} windows of {step_x:.2f} x {step_y:.2f} um")
note(f"drawn at least once: {len(drawn)}, never: {len(undrawn)}, "
     f"of which {len([w for w in undrawn if w in in_notch])} lie wholly in the notch")

if args.table:
    with open(args.table, "w") as table:
        table.write("column line x_um y_um in_notch runs\n")
        for column in range(columns):
            for line in range(lines):
                key = (column, line)
                table.write(f"{column} {line} {column * step_x:.2f} {line * step_y:.2f} {int(key in in_notch)} "
                            f"{len(drawn.get(key, []))}\n")
    note(f"table in {args.table}")
