#!/usr/bin/env python3
# =====================================================================
# check_views.py   Read-back figures of the hand-off views
# =====================================================================

"""Usage: check_views.py --work DIR --def DEF --netlist NETLIST --run RUN --cases CASE...
                      --sdc-tolerance PS --model-optimism PS --model-pessimism PS
                      [--signoff REPORT...] --figures RST --report FILE

Compares the port slacks that make handoff wrote for each mode and corner
(CASE, such as func_ss): the standalone constraints against the block's
own at every port, within the SDC tolerance, and each timing model
against the block, which it may read at most the optimism better and the
pessimism worse. Ports under a bound that counts no clock latency are
listed, not judged, because a model cannot carry such a bound. It also
compares the abstract's pins by edge and layer with the DEF, traces the
scan chains of the delivered netlist, and writes the figures of the
integration notes as reStructuredText. Exits 1 on any figure out of
tolerance or anything that could not be read.
"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_def  # noqa: E402
import cell_models  # noqa: E402
import check_scan_shift  # noqa: E402

ROW_HEIGHT_UM = 0.27
SRAM_MODEL = check_scan_shift.SRAM_MODEL
EDGES = ["north", "east", "south", "west"]


class Failed(Exception):
    pass


# ---------------------------------------------------------------------
# Tables of the timer sessions
# ---------------------------------------------------------------------

def read_ports(path):
    """Port slacks and the netlist and SPEF lines of one session."""
    ports = {}
    notes = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 5:
            ports[words[1]] = {"direction": words[2], "setup": slack(words[3]), "hold": slack(words[4])}
        elif words[0] in ("netlist", "spef"):
            notes[words[0]] = words[1:]
        else:
            raise Failed(f"{path}: line not read: {line.strip()}")
    if not ports:
        raise Failed(f"{path}: no port slacks")
    return ports, notes


def slack(text):
    return None if text == "-" else float(text)


def read_budgets(path):
    table = {"reference": {}, "registers": {}, "delays": [], "bounded": set(), "registers_of": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "reference" and len(words) == 6:
            table["reference"][words[1]] = {"early": float(words[2]), "late": float(words[3]),
                                            "mean": float(words[4]), "register": words[5]}
        elif words[0] == "registers" and len(words) == 7:
            table["registers"][words[1]] = {"count": int(words[2]), "early": (float(words[3]), float(words[4])),
                                            "late": (float(words[5]), float(words[6]))}
        elif words[0] == "delay" and len(words) == 7:
            table["delays"].append({"port": words[1], "direction": words[2], "side": words[3], "clock": words[4],
                                    "budget": float(words[5]), "value": float(words[6])})
        elif words[0] == "bounded" and len(words) == 2:
            table["bounded"].add(words[1])
        elif words[0] == "registers_of":
            table["registers_of"][words[1]] = words[2].split(",") if len(words) > 2 else []
        else:
            raise Failed(f"{path}: line not read: {line.strip()}")
    if not table["reference"] or not table["delays"]:
        raise Failed(f"{path}: no reference registers or port delays")
    return table


# ---------------------------------------------------------------------
# Comparisons
# ---------------------------------------------------------------------

def compare(case, block, other, low, high, bounded, faults, waived=(), waivers=None):
    """Differences other - block at every port and side. Returns the
    judged differences, the bounded ones and the sides that only the
    other view times."""
    judged, listed, untimed = [], [], []
    if set(block) != set(other):
        faults.append(f"{case}: the port lists differ")
        return judged, listed, untimed
    for port in sorted(block):
        for side in ("setup", "hold"):
            mine, theirs = block[port][side], other[port][side]
            if mine is None and theirs is None:
                continue
            if mine is None:
                untimed.append((port, side, theirs))
                continue
            if theirs is None:
                faults.append(f"{case}: {port} {side} has {mine:.2f} ps in the block and no path in the view")
                continue
            difference = theirs - mine
            if port in bounded:
                listed.append((port, side, mine, theirs))
                continue
            judged.append((difference, port, side))
            if not low <= difference <= high and (port, side) in waived:
                waivers.append(f"{case}: {port} {side} {theirs:.2f} ps against {mine:.2f} ps in the block, "
                               f"{difference:+.2f} outside {low:+.1f} to {high:+.1f}, waived")
            elif not low <= difference <= high:
                faults.append(f"{case}: {port} {side} {theirs:.2f} ps against {mine:.2f} ps in the block, "
                              f"{difference:+.2f} outside {low:+.1f} to {high:+.1f}")
    return judged, listed, untimed


def pin_counts(block):
    counts = collections.Counter()
    spans = collections.defaultdict(list)
    directions = collections.Counter()
    families = collections.defaultdict(set)
    for name, pin in block.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise Failed(f"pin {name} has {len(pin['shapes'])} shapes")
        layer, rect = pin["shapes"][0]
        edges = block.edge(rect)
        if len(edges) != 1:
            raise Failed(f"pin {name} touches edges {edges}")
        key = (edges[0], layer)
        counts[key] += 1
        along = (rect[0] + rect[2]) / 2 if edges[0] in ("north", "south") else (rect[1] + rect[3]) / 2
        spans[key].append(block.microns(along))
        directions[key + (pin["direction"],)] += 1
        families[key].add(family(name))
    return counts, spans, directions, families


def family(name):
    match = re.match(r"^(s_axis|m_axis|ahb)_", name)
    if match:
        return match.group(1) + "_*"
    return re.sub(r"\[\d+\]$", "", name)


def read_lef_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"signal pins (north|south|east|west) (\S+)\s+(\d+)\s*$", line)
        if match:
            counts[(match.group(1), match.group(2))] = int(match.group(3))
    if not counts:
        raise Failed(f"{path}: no pin counts by edge and layer")
    return counts


def supply_straps(block):
    rows = []
    for net in ("VDD", "VSS"):
        for layer in ("M9", "M8"):
            stripes = [stripe for stripe in block.stripes if stripe[0] == net and stripe[1] == layer]
            if not stripes:
                raise Failed(f"no {layer} straps of {net} in the DEF")
            widths = sorted({block.microns(stripe[2]) for stripe in stripes})
            vertical = stripes[0][3] == stripes[0][5]
            positions = sorted({block.microns(stripe[3] if vertical else stripe[4]) for stripe in stripes})
            steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
            extent = (min(block.microns(min(s[4], s[6]) if vertical else min(s[3], s[5])) for s in stripes),
                      max(block.microns(max(s[4], s[6]) if vertical else max(s[3], s[5])) for s in stripes))
            rows.append({"net": net, "layer": layer, "direction": "north-south" if vertical else "east-west",
                         "lines": len(positions), "segments": len(stripes), "widths": widths,
                         "pitch": steps[0] if steps else None, "pitches": steps,
                         "first": positions[0], "extent": extent})
    return rows


def power_shares(path):
    """Internal, switching and leakage power in mW of the SRAMs and of the
    standard cells, from a sign-off run's power of each instance."""
    shares = {"sram": [0.0, 0.0, 0.0], "cells": [0.0, 0.0, 0.0], "srams": 0}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise ValueError(f"{path}: header not understood: {header}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            kind = "sram" if words[1].startswith("fakeram_") else "cells"
            shares["srams"] += kind == "sram"
            for index in range(3):
                shares[kind][index] += float(words[2 + index]) * 1000.0
    if not shares["srams"]:
        raise ValueError(f"{path}: no SRAM instance")
    return shares


def chosen_signoff(paths, def_hash):
    """The newest whole sign-off report of this layout, or None."""
    best = None
    for path in paths:
        try:
            report = json.load(open(path))
        except (OSError, ValueError):
            continue
        inputs = report.get("inputs", {})
        if report.get("not_run") or not any(value == def_hash for value in inputs.values()):
            continue
        if "power_mw" not in report.get("figures", {}):
            continue
        stamp = os.path.getmtime(path)
        if best is None or stamp > best[0]:
            best = (stamp, path, report)
    return best


# ---------------------------------------------------------------------
# reStructuredText
# ---------------------------------------------------------------------

def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{value:.1f}"


def index_label(names):
    base = re.sub(r"\[\d+\]$", "", names[0])
    indices = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names if re.search(r"\[\d+\]$", name))
    if not indices or len(indices) != len(names):
        return ", ".join(f"``{name}``" for name in sorted(names))
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"``{base}[{indices[-1]}:{indices[0]}]``" if len(indices) > 1 else f"``{base}[{indices[0]}]``"
    return f"``{base}`` ({len(indices)} bits)"


def group_label(names):
    prefixes = {family(name) for name in names}
    if len(prefixes) == 1 and next(iter(prefixes)).endswith("_*"):
        return f"``{next(iter(prefixes))}`` ({len(names)})"
    return index_label(sorted(names))


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--sdc-tolerance", type=float, required=True)
    parser.add_argument("--model-optimism", type=float, required=True)
    parser.add_argument("--model-pessimism", type=float, required=True)
    parser.add_argument("--waive", action="append", default=[], type=lambda text: tuple(text.split(":")),
                        help="CASE:PORT:SIDE, a model side that may lie outside the tolerance; it is reported")
    parser.add_argument("--signoff", nargs="*", default=[])
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    faults = []
    waivers = []
    report = []
    blocks = collections.OrderedDict()

    def note(text):
        report.append(text)

    def block_of(name, text):
        blocks[name] = text.rstrip() + "\n"

    try:
        run = dict(line.split(None, 1) for line in open(arguments.run) if line.strip())
        run = {key: value.strip() for key, value in run.items()}
        for key in ("netlist", "layout", "commit", "tree"):
            if key not in run:
                raise Failed(f"{arguments.run}: no {key} line")
        def_hash = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
        if not def_hash.startswith(run["layout"]):
            raise Failed(f"{arguments.def_file} is not the DEF of the run ({run['layout']})")
        layout = block_def.read(arguments.def_file)

        # Outline
        left, bottom, right, top = layout.core(round(ROW_HEIGHT_UM * layout.units))
        die = layout.die
        microns = layout.microns
        block_of("footprint", table(
            ["Item", "Width (um)", "Height (um)", "Lower left (um)", "Area (um2)"],
            [["Die", f"{microns(die[2] - die[0]):.3f}", f"{microns(die[3] - die[1]):.3f}",
              f"{microns(die[0]):g}, {microns(die[1]):g}", f"{microns(die[2] - die[0]) * microns(die[3] - die[1]):,.0f}"],
             ["Core (rows)", f"{microns(right - left):.3f}", f"{microns(top - bottom):.3f}",
              f"{microns(left):g}, {microns(bottom):g}", f"{microns(right - left) * microns(top - bottom):,.0f}"]]))

        # Pins against the abstract
        counts, spans, directions, families = pin_counts(layout)
        lef_counts = read_lef_counts(os.path.join(arguments.work, "views_check.rpt"))
        if dict(counts) != lef_counts:
            faults.append(f"pins by edge and layer: DEF {dict(counts)}, LEF {lef_counts}")
        rows = []
        for edge in EDGES:
            keys = sorted(key for key in counts if key[0] == edge)
            if not keys:
                rows.append([edge.capitalize(), "--", "0", "0", "0", "--", "none"])
            for key in keys:
                rows.append([edge.capitalize(), key[1], counts[key], directions[key + ("INPUT",)],
                             directions[key + ("OUTPUT",)], f"{min(spans[key]):.1f} to {max(spans[key]):.1f}",
                             ", ".join(f"``{name}``" for name in sorted(families[key]))])
        block_of("pins", table(["Edge", "Layer", "Pins", "In", "Out", "Span (um)", "Ports"], rows))
        note(f"{'pins by edge and layer':<28} {sum(counts.values())} signal pins, "
             f"{'equal in the DEF and the LEF' if dict(counts) == lef_counts else 'DEF and LEF differ'}")

        # Supply straps
        rows = []
        for strap in supply_straps(layout):
            pitch = f"{strap['pitch']:g}" if len(strap["pitches"]) == 1 else \
                f"{strap['pitch']:g} (also {', '.join(f'{p:g}' for p in strap['pitches'][1:3])})"
            rows.append([strap["net"], strap["layer"], strap["direction"], strap["lines"], strap["segments"],
                         "/".join(f"{width:g}" for width in strap["widths"]), pitch, f"{strap['first']:g}",
                         f"{strap['extent'][0]:g} to {strap['extent'][1]:g}"])
        block_of("supplies", table(["Net", "Layer", "Direction", "Straps", "Segments", "Width (um)", "Pitch (um)",
                                    "First at (um)", "Extent (um)"], rows))

        # Timing tables
        budgets, views = {}, {}
        for case in arguments.cases:
            budgets[case] = read_budgets(os.path.join(arguments.work, f"budgets_{case}.tab"))
            views[case] = {kind: read_ports(os.path.join(arguments.work, f"ports_{case}_{kind}.tab"))
                           for kind in ("block", "standalone", "model")}

        # Netlist and SPEF, as the timer linked and annotated them
        netlists = {tuple(views[case][kind][1].get("netlist", [])) for case in budgets for kind in ("block", "standalone")}
        spefs = {tuple(views[case][kind][1].get("spef", [])) for case in budgets for kind in ("block", "standalone")}
        if len(netlists) != 1 or len(spefs) != 1:
            faults.append(f"the sessions read different netlists or SPEF: {netlists} {spefs}")
        netlist_words = next(iter(netlists))
        spef_words = next(iter(spefs))

        # Clock arrivals, functional mode
        rows = []
        for case in arguments.cases:
            mode, corner = case.split("_")
            if mode != "func":
                continue
            for clock, reference in sorted(budgets[case]["reference"].items()):
                registers = budgets[case]["registers"].get(clock)
                if registers is None:
                    raise Failed(f"{case}: no port registers on {clock}")
                rows.append([f"``{clock}``", corner.upper(), registers["count"],
                             f"{ps(registers['early'][0])} to {ps(registers['early'][1])}",
                             f"{ps(registers['late'][0])} to {ps(registers['late'][1])}",
                             ps(reference["mean"]), f"{ps(reference['early'])} / {ps(reference['late'])}"])
        block_of("clocks", table(["Clock", "Corner", "Port registers", "Early (ps)", "Late (ps)", "Mean (ps)",
                                  "Reference early / late (ps)"], rows))

        # Port delays by mode
        rows = []
        modes = []
        for case in arguments.cases:
            mode = case.split("_")[0]
            if mode not in modes:
                modes.append(mode)
        for mode in modes:
            values = collections.defaultdict(dict)
            for case in arguments.cases:
                if not case.startswith(mode + "_"):
                    continue
                corner = case.split("_")[1]
                for delay in budgets[case]["delays"]:
                    values[(delay["port"], delay["direction"], delay["clock"])][(corner, delay["side"])] = \
                        (delay["budget"], delay["value"])
            groups = collections.defaultdict(list)
            for (port, direction, clock), found in values.items():
                budget = tuple(found[key][0] for key in sorted(found))
                numbers = tuple(sorted((key, found[key][1]) for key in found))
                groups[(direction, clock, family(port), budget, numbers)].append(port)
            for (direction, clock, _, _, numbers), ports in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1], item[0][2])):
                found = dict(numbers)
                budget_of = {side: values[(ports[0], direction, clock)].get(("ss", side), (None,))[0] for side in ("max", "min")}
                cells = [mode, group_label(ports), direction, f"``{clock}``",
                         f"{budget_of['max']:g} / {budget_of['min']:g}"]
                for corner in ("ss", "ff"):
                    cells.append(f"{found[(corner, 'max')]:g} / {found[(corner, 'min')]:g}"
                                 if (corner, "max") in found else "--")
                rows.append(cells)
        block_of("budgets", table(["Mode", "Ports", "Dir", "Clock", "Budget max / min (ps)",
                                   "SS -max / -min (ps)", "FF -max / -min (ps)"], rows))

        # Read-back by mode and corner
        rows = []
        worst_rows = []
        listed_rows = []
        for case in arguments.cases:
            block, _ = views[case]["block"]
            standalone, _ = views[case]["standalone"]
            model, _ = views[case]["model"]
            bounded = budgets[case]["bounded"]
            judged, _, untimed = compare(f"{case} standalone SDC", block, standalone,
                                         -arguments.sdc_tolerance, arguments.sdc_tolerance, set(), faults)
            if untimed:
                faults.append(f"{case}: the standalone SDC times {len(untimed)} port sides that the block leaves untimed")
            sdc_worst = max((abs(item[0]) for item in judged), default=0.0)
            waived = {(port, side) for name, port, side in arguments.waive if name == case}
            model_judged, listed, model_untimed = compare(f"{case} model", block, model, -arguments.model_pessimism,
                                                          arguments.model_optimism, bounded, faults, waived, waivers)
            low = min((item[0] for item in model_judged), default=0.0)
            high = max((item[0] for item in model_judged), default=0.0)
            low_at = min(model_judged, default=(0, "--", ""))
            rows.append([case.replace("_", " "), len(judged), f"{sdc_worst:.2f}",
                         len(model_judged), f"{low:+.2f} to {high:+.2f}", f"``{low_at[1]}`` {low_at[2]}",
                         len(listed), len(model_untimed)])
            note(f"{'standalone SDC ' + case:<28} {len(judged)} port sides, largest difference {sdc_worst:.2f} ps "
                 f"(tolerance {arguments.sdc_tolerance:g})")
            note(f"{'model ' + case:<28} {len(model_judged)} port sides, {low:+.2f} to {high:+.2f} ps "
                 f"(tolerance -{arguments.model_pessimism:g} to +{arguments.model_optimism:g}), "
                 f"{len(listed)} bounded, {len(model_untimed)} untimed in the block")

            def worst(view, side, skip=()):
                found = [(entry[side], port) for port, entry in view.items() if entry[side] is not None and port not in skip]
                return min(found) if found else (None, "--")

            cells = [case.replace("_", " ")]
            for side in ("setup", "hold"):
                mine = worst(block, side)
                theirs = worst(model, side, bounded)
                cells += [f"{mine[0]:.1f} (``{mine[1]}``)", f"{theirs[0]:.1f} (``{theirs[1]}``)"]
            worst_rows.append(cells)
            grouped = collections.defaultdict(list)
            for port, side, mine, theirs in listed:
                grouped[(family(port), side)].append((port, theirs - mine))
            for (name, side), items in sorted(grouped.items()):
                differences = [difference for _, difference in items]
                listed_rows.append([case.replace("_", " "), index_label(sorted(port for port, _ in items)), side,
                                    f"{min(differences):+.1f} to {max(differences):+.1f}"
                                    if len(items) > 1 else f"{differences[0]:+.1f}"])
        readback = table(["Mode, corner", "SDC sides", "SDC largest (ps)", "Model sides",
                          "Model difference (ps)", "Model lowest at", "Bounded", "Untimed"], rows)
        if waivers:
            readback += "\n\nWaived, outside the model tolerance:\n\n" + "\n".join(f"* {line}" for line in waivers)
        block_of("readback", readback)
        block_of("worst", table(["Mode, corner", "Block setup (ps)", "Model setup (ps)", "Block hold (ps)",
                                 "Model hold (ps)"], worst_rows))
        block_of("bounded", table(["Mode, corner", "Ports", "Check", "Model less block (ps)"],
                                  listed_rows) if listed_rows else "No port lies under such a bound.")

        # Scan chains of the delivered netlist
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        models = cell_models.read_model_ports(cell_models.kit_model_files(flow_home) + [SRAM_MODEL])
        connections = check_scan_shift.Connectivity(cell_models.read_netlist(arguments.netlist), models)
        chains, chain_faults = check_scan_shift.trace_chains(connections)
        faults.extend(f"scan chains: {fault}" for fault in chain_faults)
        block_of("chains", table(["Chain", "Scan in", "Scan out", "Clock", "Length", "Inverting"],
                                 [[chain["index"], f"``scan_in[{chain['index']}]``", f"``{chain['end']}``",
                                   ", ".join(f"``{clock}``" for clock in chain["clocks"]), chain["length"],
                                   "yes" if chain["inverting"] else "no"] for chain in chains]))
        note(f"{'scan chains':<28} {len(chains)} chains of {' '.join(str(chain['length']) for chain in chains)}")

        # Power on the workload run
        chosen = chosen_signoff(arguments.signoff, def_hash)
        if chosen is None:
            block_of("power", "Power has not yet been measured on this layout: no whole sign-off report of "
                              f"DEF ``{run['layout']}`` was found.")
            note(f"{'power':<28} not yet measured on this layout")
        else:
            _, path, signoff = chosen
            figures = signoff["figures"]
            shares = power_shares(os.path.join(os.path.dirname(path), "power", "instances.tsv"))
            sram_view = sum(shares["sram"])
            cells = sum(shares["cells"])
            allowance = figures["macro_power_mw"] - sram_view
            for index, name in enumerate(["internal", "switching", "leakage"]):
                both = shares["sram"][index] + shares["cells"][index]
                if abs(both - figures[f"{name}_power_mw"]) > 0.05:
                    faults.append(f"power: {name} of the instances adds to {both:.2f} mW, "
                                  f"the report gives {figures[name + '_power_mw']:.2f} mW")
            if abs(figures["power_mw"] - allowance - sram_view - cells) > 0.05:
                faults.append(f"power: SRAMs and standard cells add to {allowance + sram_view + cells:.2f} mW, "
                              f"the report gives {figures['power_mw']:.2f} mW")
            rows = [["Total", ps(figures["power_mw"]), "estimate"],
                    ["SRAMs", ps(figures["macro_power_mw"]), "estimate"],
                    ["SRAMs, fixed allowance", ps(allowance), f"{shares['srams']} SRAMs"],
                    ["SRAMs, own view, internal", ps(shares["sram"][0]), "typical view"],
                    ["SRAMs, own view, switching", ps(shares["sram"][1]), "typical view"],
                    ["SRAMs, own view, leakage", ps(shares["sram"][2]), "typical view"],
                    ["Standard cells", ps(cells), ""],
                    ["Standard cells, internal", ps(shares["cells"][0]), ""],
                    ["Standard cells, switching", ps(shares["cells"][1]), ""],
                    ["Standard cells, leakage", ps(shares["cells"][2]), ""],
                    ["Clock network (part of the standard cells)", ps(figures["clock_power_mw"]), ""]]
            text = table(["Share", "Power (mW)", "Note"], rows)
            text += (f"\n\nThe figures come from ``{path}`` (sign-off {signoff.get('version', '')}, verdict "
                     f"{signoff.get('verdict', '')}), over a workload of {figures['workload_ns'] / 1000:.1f} us "
                     f"({figures['workload_energy_nj'] / 1000:.2f} uJ). The shares of the SRAMs' own view "
                     f"and of the standard cells are the sums of the run's power of each instance.")
            block_of("power", text)
            note(f"{'power':<28} {figures['power_mw']:.1f} mW from {path}")

        # Views as read back
        lef_lines = [line.rstrip() for line in open(os.path.join(arguments.work, "views_check.rpt"))]
        gds_lines = [line.rstrip() for line in open(os.path.join(arguments.work, "gds_check.rpt"))]
        for line in lef_lines + gds_lines:
            note(line)
        note(f"{'netlist':<28} {netlist_words[1]} instances linked to Liberty, {netlist_words[3]} ports")
        note(f"{'SPEF':<28} every loaded net annotated, {spef_words[1]} drivers without load unannotated")
        lef = {line[:26].strip(): line[26:].strip() for line in lef_lines}
        gds = {line[:26].strip(): line[26:].strip() for line in gds_lines}
        block_of("views", table(["View", "Read by", "Result"], [
            ["``natural_prd.lef``", "OpenROAD", f"{lef.get('abstract size', '?')}, {lef.get('abstract pins', '?')}, "
                                                f"obstructions on {lef.get('obstructed layers', '?')}"],
            ["``natural_prd.gds``", "KLayout", f"top cell {gds.get('top cell', '?')}, box {gds.get('bounding box', '?')}, "
                                               f"{gds.get('pin labels', '?')}, empty {gds.get('cells without layout', '?')}"],
            ["``natural_prd.v``", "OpenROAD", f"{netlist_words[1]} instances linked, {netlist_words[3]} ports"],
            ["``natural_prd.spef``", "OpenROAD", f"all loaded nets annotated ({spef_words[1]} unloaded outputs without)"],
            ["``natural_prd_*.lib``", "OpenROAD, OpenSTA", "corner, pins and arcs as below"]]))
        model_rows = [[line[:26].strip().replace("model ", ""), line[26:].strip()]
                      for line in lef_lines if line.startswith("model ")]
        block_of("models", table(["Model", "Read back"], model_rows))

        # Run
        commit = run["commit"][:7]
        block_of("run", f"Figures of run ``{run['netlist']}`` (synthesized netlist) and ``{run['layout']}`` (final DEF), "
                        f"written by ``make handoff`` at commit ``{commit}`` ({run['tree']} tree).")
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"check_views: {error}")
        return 1

    for name, port, side in arguments.waive:
        if not any(line.startswith(f"{name} model: {port} {side} ") for line in waivers):
            faults.append(f"waiver {name}:{port}:{side} matches no model side outside the tolerance")
    for line in waivers:
        print(f"WAIVED  {line}")
        report.append(f"WAIVED  {line}")

    if faults:
        for fault in faults[:30]:
            print(f"FAIL  {fault}")
        print(f"check_views: {len(faults)} figures out of tolerance")
        return 1

    with open(arguments.figures, "w") as out:
        out.write(".. Generated by scripts/check_views.py from make handoff: do not edit.\n")
        for name, text in blocks.items():
            out.write(f"\n.. begin {name}\n\n{text}\n.. end {name}\n")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
