#!/usr/bin/env python3
# =====================================================================
# check_utilization.py   Core utilization at floorplan and after routing
# =====================================================================

"""Usage: check_utilization.py [--floorplan FLOORPLAN.def] [--routed ROUTED.def] --lef FILE [--lef FILE ...]

Utilization is the area of the standard cells, taps and macros over the
core, which is the box of the placement rows. Fill and decap cells are
left out. The floorplan must lie within the window around the 54%
starting utilization. The routed figure is reported, and its core must
equal that of the floorplan when both are given. Exits 1 on a miss or on
anything that could not be read.
"""

import argparse
import re
import sys

STARTING_WINDOW = (52.0, 58.0)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
            elif site and words[:2] == ["END", site]:
                site = None
            elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
    return masters, sites


def measure(path, masters, sites):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS")
    scale = float(units.group(1))
    row_boxes = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        if site not in sites:
            raise ValueError(f"{path}: site {site} is in no LEF")
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        height = sites[site] * scale
        row_boxes.append((x, y, x + across * step_x, y + max(up - 1, 0) * step_y + height))
    if not row_boxes:
        raise ValueError(f"{path}: no ROW statements")
    core = tuple(value / scale for value in (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                                             max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)))

    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start.end():end], re.M)
    if len(components) != int(start.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {start.group(1)} declared")

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    unknown = set()
    for master in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            unknown.add(master)
            continue
        kind = view["class"]
        if kind.startswith("CORE SPACER"):
            counts["fill"] += 1
            continue
        group = "macros" if kind.startswith("BLOCK") else "taps" if kind.startswith("CORE WELLTAP") else "cells"
        areas[group] += view["size"][0] * view["size"][1]
        counts[group] += 1
    if unknown:
        raise ValueError(f"{path}: masters missing from the LEFs: {' '.join(sorted(unknown)[:5])}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"core": core, "core_area": core_area, "areas": areas, "counts": counts,
            "utilization": 100.0 * sum(areas.values()) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--floorplan")
    parser.add_argument("--routed")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    misses = 0

    def verdict(passed, name, detail):
        nonlocal misses
        misses += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")

    stages = [(name, path) for name, path in (("floorplan", arguments.floorplan), ("routed", arguments.routed)) if path]
    if not stages:
        verdict(False, "input", "no DEF given")
    results = {}
    try:
        masters, sites = read_lefs(arguments.lef)
        for name, path in stages:
            results[name] = measure(path, masters, sites)
    except (OSError, ValueError) as error:
        verdict(False, "input", f"could not check: {error}")

    if results:
        print(f"{'stage':<10} {'core um2':>10} {'cells um2':>10} {'taps um2':>9} {'macros um2':>11} {'utilization':>12}")
        for name, result in results.items():
            areas = result["areas"]
            print(f"{name:<10} {result['core_area']:>10.1f} {areas['cells']:>10.1f} {areas['taps']:>9.1f} "
                  f"{areas['macros']:>11.1f} {result['utilization']:>11.2f}%")
    if "floorplan" in results:
        value = results["floorplan"]["utilization"]
        low, high = STARTING_WINDOW
        verdict(low <= value <= high, "starting utilization",
                f"{value:.2f}% at the floorplan (window {low:.0f} to {high:.0f}% around 54%)")
    if "routed" in results:
        routed = results["routed"]
        detail = f"{routed['utilization']:.2f}% after routing ({routed['counts']['fill']} fill and decap cells left out)"
        if "floorplan" in results:
            same = all(abs(a - b) < 1e-3 for a, b in zip(results["floorplan"]["core"], routed["core"]))
            growth = routed["utilization"] - results["floorplan"]["utilization"]
            verdict(same, "routed utilization", f"{detail}, {growth:+.2f} points on the floorplan"
                    + ("" if same else ", but the core differs from the floorplan's"))
        else:
            verdict(True, "routed utilization", detail)

    subjects = " and ".join(path for _, path in stages) or "nothing"
    print(f"VERDICT: {'FAIL' if misses else 'PASS'} utilization ({misses} misses) for {subjects}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
