#!/usr/bin/env python3
# =====================================================================
# congestion_map.py   Guide occupancy of global routing as a picture
# =====================================================================

"""Usage: congestion_map.py GUIDES LOG OUT.png [ADJUSTMENT]

Each pixel is one gcell, coloured by the highest share of its tracks that
the routing guides take on any of M2 to M7, after the global routing
layer adjustment (0.25 by default). Only guide boxes that run along the
layer's direction over more than one gcell count, one track on each gcell
they cover. Vias and pin access are left out, and the power grid's stacks
are not taken off the tracks. Track pitches are read from the
router's log (GRT-0088 lines). Black is unused, and the colours run from
blue through green and yellow to red at 100% and above.
"""

import re
import sys

import numpy

from shrink_png import write_png

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}


def read_pitches(path):
    pitches = {}
    for line in open(path):
        found = re.search(r"GRT-0088\] Layer (M\d)\s+Track-Pitch = ([\d.]+)", line)
        if found:
            pitches[found.group(1)] = float(found.group(2))
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        raise SystemExit(f"{path}: no track pitch for {', '.join(missing)}")
    return pitches


def read_guides(path):
    boxes = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4] in LAYERS:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        raise SystemExit(f"{path}: no guide boxes on {LAYERS[0]} to {LAYERS[-1]}")
    return boxes


def colour(share):
    # blue 0, green 0.5, yellow 0.75, red 1
    stops = [(0.0, (20, 40, 160)), (0.5, (30, 170, 60)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    if share <= 0:
        return (0, 0, 0)
    share = min(share, 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    guides, log, out = sys.argv[1:4]
    adjustment = float(sys.argv[4]) if len(sys.argv) == 5 else 0.25
    pitches = read_pitches(log)
    boxes = read_guides(guides)

    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    width = max(box[2] for box in boxes) // gcell + 1
    height = max(box[3] for box in boxes) // gcell + 1

    share = numpy.zeros((height, width))
    for layer in LAYERS:
        demand = numpy.zeros((height, width))
        for x0, y0, x1, y1, name in boxes:
            if name != layer:
                continue
            along = (x1 - x0) if layer in HORIZONTAL else (y1 - y0)
            across = (y1 - y0) if layer in HORIZONTAL else (x1 - x0)
            if along > gcell and across == gcell:
                demand[y0 // gcell:y1 // gcell, x0 // gcell:x1 // gcell] += 1
        tracks = gcell / 1000.0 / pitches[layer] * (1.0 - adjustment)
        share = numpy.maximum(share, demand / tracks)

    scale = 2
    rows = []
    for row in range(height - 1, -1, -1):
        line = bytearray()
        for column in range(width):
            line += bytes(colour(share[row, column])) * scale
        rows.extend([line] * scale)
    write_png(out, width * scale, height * scale, rows)
    print(f"congestion_map: {width} x {height} gcells of {gcell / 1000.0:.2f} um, "
          f"highest share {share.max():.2f}, {numpy.count_nonzero(share > 1.0)} gcells above 1")


if __name__ == "__main__":
    main()
