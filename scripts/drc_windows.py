#!/usr/bin/env python3
# =====================================================================
# drc_windows.py   Die windows that sign-off DRC runs have checked
# =====================================================================

"""Usage: drc_windows.py --def DEF --window-um 10 [--out FILE] RUN_FOLDER...

Each sign-off run that checks DRC on sampled windows leaves one GDS clip
a window in its drc/ folder. A clip keeps the cells and wires that touch
its window, so this script takes the median centre of the clip's layers
that are no wider than three windows (the supply straps cross the die),
maps it to the grid of windows of the die in the DEF (the die split
evenly into as many columns and rows as windows of --window-um fit), and prints for
every run the windows it checked, the windows that the runs cover
together, and those that no run has checked. Exits 1 if a folder holds
no window or a clip cannot be read.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb


def die_box(path):
    unit = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                unit = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and unit:
                x0, y0, x1, y1 = (int(value) / unit for value in match.groups())
                return x0, y0, x1, y1
    raise ValueError(f"{path}: no UNITS or DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--out")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    x0, y0, x1, y1 = die_box(args.def_path)
    columns = math.ceil((x1 - x0) / args.window_um - 1e-9)
    rows = math.ceil((y1 - y0) / args.window_um - 1e-9)
    lines = [f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {columns} x {rows} = {columns * rows} windows of "
             f"{(x1 - x0) / columns:.2f} x {(y1 - y0) / rows:.2f} um"]
    covered = set()
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            print(f"drc_windows.py: no window clips in {run}/drc")
            return 1
        seen = set()
        for clip in clips:
            layout = kdb.Layout()
            try:
                layout.read(clip)
            except RuntimeError as error:
                print(f"drc_windows.py: {clip}: {error}")
                return 1
            top = layout.top_cell()
            centres = []
            for index in layout.layer_indexes():
                box = top.dbbox_per_layer(index) if top else kdb.DBox()
                if not box.empty() and box.width() < 3 * args.window_um and box.height() < 3 * args.window_um:
                    centres.append(box.center())
            if not centres:
                print(f"drc_windows.py: {clip} holds no window-sized layer")
                return 1
            centre_x = sorted(point.x for point in centres)[len(centres) // 2]
            centre_y = sorted(point.y for point in centres)[len(centres) // 2]
            column = int((centre_x - x0) // ((x1 - x0) / columns))
            row = int((centre_y - y0) // ((y1 - y0) / rows))
            seen.add((min(max(column, 0), columns - 1), min(max(row, 0), rows - 1)))
        new = len(seen - covered)
        covered |= seen
        lines.append(f"{run}: {len(clips)} clips, {len(seen)} windows, {new} not checked before, "
                     f"{len(covered)} covered so far")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    lines.append(f"covered {len(covered)} of {columns * rows} windows ({100.0 * len(covered) / (columns * rows):.1f}%)")
    lines.append("not checked (column, row from the south-west corner): "
                 + (" ".join(f"{c},{r}" for c, r in missing) if missing else "none"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
