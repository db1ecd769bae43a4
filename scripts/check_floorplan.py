#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py   Placed design against floorplan and scan targets
# =====================================================================

"""Usage: check_floorplan.py --def PLACED.def --config flow/config.tcl [--config GRADE.tcl] --lef FILE [--lef FILE ...] [--global]

Holds a placed DEF (floorplan, global or detailed placement, with the
scan chains stitched) and the flow's settings to the floorplan and scan
targets. Prints one line per check and a verdict, and exits 1 on a miss
or on anything that could not be checked. With --global the DEF is a
global placement, whose cells are not yet legal, so cells in the macro
keep-outs are not judged there; the rows still are.
"""

import argparse
import re
import sys
from collections import defaultdict

SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
TOP_SIGNAL_LAYER = 7
SLVT_LIMIT = 0.28
ASPECT_RATIO = (2.1, 2.3)
ROLE_PATTERN = re.compile(r"(?:^|[^a-z])(ib|wb|pb)[^a-z0-9]{0,3}([0-9])(?:[^0-9]|$)", re.I)
BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB)")


# ---------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------

def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        dict_match = re.match(r"\[dict create (.*)\]$", value)
        if dict_match:
            words = dict_match.group(1).split()
            values[name] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        elif value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1].split()
        else:
            try:
                values[name] = float(value)
            except ValueError:
                values[name] = value
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                masters[name][kind].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.find(f"\nEND {name}", start)
    body = text[start:end]
    return body[body.index(";") + 1:]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5], word)
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"name": words[1], "layer": None, "place": None, "use": ""}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "USE":
                pin["use"] = words[index + 1]
        pins[pin["name"]] = pin
    design["pins"] = pins

    supply_wires = []
    for words in statements(section(text, "SPECIALNETS")):
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED") and index + 2 < len(words):
                layer, width = words[index + 1], int(words[index + 2])
                shape = words[index + 5] if words[index + 3] == "+" and words[index + 4] == "SHAPE" else ""
                points = []
                cursor = index + (6 if shape else 3)
                while cursor < len(words) and words[cursor] == "(":
                    points.append(tuple(words[cursor + 1:cursor + 3]))
                    cursor += 4
                is_via = cursor < len(words) and words[cursor] not in ("NEW", "+") and len(points) == 1
                if width > 0 and not is_via and len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    box = [int(value) / scale for value in (x0, y0, x1, y1)]
                    supply_wires.append({"net": net, "layer": layer, "width": width / scale, "shape": shape,
                                         "box": (min(box[0], box[2]), min(box[1], box[3]),
                                                 max(box[0], box[2]), max(box[1], box[3]))})
                index = cursor
            else:
                index += 1
    design["supply_wires"] = supply_wires

    nets = {}
    routed_layers = set()
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                routed_layers.add(words[position + 1])
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def line(self, passed, name, detail):
        if not passed:
            self.misses += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def cell_box(component, masters):
    x, y, orient, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(design, masters, config, report, core):
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    ratio = core_width / core_height
    report.line(ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1], "outline",
                f"core {core_width:.2f} x {core_height:.2f} um, {ratio:.2f}:1 west to east")
    locked = (config["locked_core_width"], config["locked_core_height"])
    report.line(abs(core_width - locked[0]) < 1e-3 and abs(core_height - locked[1]) < 1e-3, "locked outline",
                f"core {core_width:.3f} x {core_height:.3f} um, locked {locked[0]:.3f} x {locked[1]:.3f} um")

    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (core_width * core_height)
    low = config["target_utilization"] - 0.02
    high = config["max_utilization"]
    report.line(low <= utilization <= high, "utilization",
                f"{100 * utilization:.1f} % of the core (cells, taps and macros), bounds {100 * low:.0f} to {100 * high:.0f} %")


def check_macros(design, masters, config, report, core, legal):
    macros = {name: component for name, component in design["components"].items()
              if component["master"] == config["sram_master"]}
    roles = {}
    for name in macros:
        match = ROLE_PATTERN.search(name.replace("\\", ""))
        if match:
            roles[match.group(1).upper() + match.group(2)] = name
    order = config["macro_order"]
    report.line(sorted(roles) == sorted(order) and len(macros) == len(order), "macro roles",
                f"{len(macros)} SRAMs, roles {' '.join(sorted(roles))}")
    if sorted(roles) != sorted(order):
        return

    placed = {role: macros[name]["place"] for role, name in roles.items()}
    by_x = sorted(order, key=lambda role: placed[role][0])
    report.line(by_x == order, "macro order", " ".join(by_x))

    faults = []
    width, height = masters[config["sram_master"]]["size"]
    for role in order:
        x, y, orient, status = placed[role]
        if status != "FIXED":
            faults.append(f"{role} is {status}, not FIXED")
        if abs(y - core[1]) > 1e-6:
            faults.append(f"{role} is {y - core[1]:.3f} um above the south core edge")
        if abs(((x - core[0]) / 0.054) - round((x - core[0]) / 0.054)) > 1e-6 or \
           abs(((y - core[1]) / 0.27) - round((y - core[1]) / 0.27)) > 1e-6:
            faults.append(f"{role} off the placement grid")
    for left, right in [pair.split() for pair in re.findall(r"\{(\w+ \w+)\}", config["macro_pairs_text"])]:
        if placed[left][2] != "FN":
            faults.append(f"{left} is {placed[left][2]}, not MY (FN)")
        if placed[right][2] != "N":
            faults.append(f"{right} is {placed[right][2]}, not R0 (N)")
        channel = placed[right][0] - (placed[left][0] + width)
        wanted = config["channel_width"][left]
        if channel < wanted - 0.06:
            faults.append(f"channel {left}|{right} is {channel:.2f} um, under {wanted:.1f}")
    report.line(not faults, "macro placement", "; ".join(faults) or
                "flush south, on grid, pairs MY|R0 facing, channels as set")

    halo = config["macro_halo"]
    keep_outs = []
    for role in order:
        x, y, _, _ = placed[role]
        keep_outs.append((role, (x - halo, y - halo, x + width + halo, y + height + halo)))
    row_faults = [f"row at y {row[1]:.2f}" for row in design["rows"]
                  for role, box in keep_outs if overlaps((row[0], row[1], row[2], row[1] + 0.27), box)]
    cell_faults = []
    for name, component in design["components"].items() if legal else ():
        master = masters.get(component["master"])
        if component["place"] is None or master is None or master["class"].startswith("BLOCK"):
            continue
        box = cell_box(component, masters)
        for role, keep_out in keep_outs:
            if overlaps(box, keep_out):
                cell_faults.append(f"{name} in the keep-out of {role}")
    cells = f"{len(cell_faults)} cells" if legal else "cells not judged before legalization"
    first = f" (first: {(row_faults + cell_faults)[0]})" if row_faults or cell_faults else ""
    report.line(not row_faults and not cell_faults, "macro keep-outs",
                f"{halo} um halo: {len(row_faults)} rows inside, {cells}{' inside' if legal else ''}{first}")

    taps_by_row = defaultdict(list)
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"] == "CORE WELLTAP" and component["place"]:
            taps_by_row[round(component["place"][1], 3)].append(component["place"][0])
    untapped = [row for row in design["rows"]
                if not any(row[0] - 1e-6 <= x <= row[2] for x in taps_by_row[round(row[1], 3)])]
    narrow = [row for row in design["rows"] if row[2] - row[0] < config["min_row_width"]]
    report.line(not untapped, "rows and taps",
                f"{len(design['rows'])} row pieces, {len(untapped)} without a tap, "
                f"{len(narrow)} under {config['min_row_width']:.0f} um")

    straps = [wire for wire in design["supply_wires"] if wire["layer"] == "M9" and wire["shape"] == "STRIPE"]
    faults = []
    for role in order:
        x, y, _, _ = placed[role]
        for net in ("VDD", "VSS"):
            across = [wire for wire in straps if wire["net"] == net and wire["box"][0] >= x - 1e-6
                      and wire["box"][2] <= x + width + 1e-6 and wire["box"][1] <= y + 1e-6
                      and wire["box"][3] >= y + height - 1e-6]
            if not across:
                faults.append(f"no {net} M9 strap across {role}")
    report.line(not faults, "SRAM straps", "; ".join(faults) or "every SRAM under a VDD and a VSS M9 strap")


def check_pins(design, report):
    die = design["die"]
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            if pin["use"] not in ("POWER", "GROUND"):
                faults.append(f"{name} not placed")
            continue
        x, y = pin["place"]
        side = "west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else \
               "north" if abs(y - die[3]) < 0.5 else "south" if abs(y - die[1]) < 0.5 else "inside"
        wanted = "west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else "north"
        if side != wanted:
            faults.append(f"{name} on the {side} edge")
        number = layer_number(pin["layer"])
        if number is None or number > TOP_SIGNAL_LAYER:
            faults.append(f"{name} on {pin['layer']}")
    clock = design["pins"].get("clk")
    if clock and clock["place"]:
        centre = (die[0] + die[2]) / 2
        if abs(clock["place"][0] - centre) > 0.05 * (die[2] - die[0]):
            faults.append(f"clk at x {clock['place'][0]:.1f}, centre {centre:.1f}")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.line(not faults, "pin sides", "; ".join(faults[:5]) or
                f"{signal_pins} pins: s_axis west, m_axis east, the rest north, clk at the north centre")


def check_layers(design, config, report):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in str(config[key]).split("-"))
        if low is None or high is None or low < 1 or high > TOP_SIGNAL_LAYER:
            faults.append(f"{key} {config[key]}")
    high_routes = sorted(layer for layer in design["routed_layers"]
                         if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER)
    if high_routes:
        faults.append(f"signal wires on {' '.join(high_routes)}")
    routed = "routed wires checked" if design["routed_layers"] else "no signal wires yet"
    report.line(not faults, "routing layers", "; ".join(faults) or
                f"signals {config['signal_layers']}, clocks {config['clock_layers']}, {routed}")

    used = sorted({wire["layer"] for wire in design["supply_wires"]
                   if wire["shape"] in ("STRIPE", "FOLLOWPIN", "RING", "")})
    configured = set(config["supply_layers"])
    stray = sorted(set(used) - SUPPLY_LAYERS) + sorted(configured - SUPPLY_LAYERS)
    report.line(bool(used) and not stray, "supply layers",
                f"supply wires on {' '.join(used) or 'nothing'}" + (f", outside M1 M2 M8 M9: {' '.join(stray)}" if stray else ""))


def check_cells(design, masters, report):
    cells = 0
    slvt = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE":
            continue
        cells += 1
        if component["master"].endswith("_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    report.line(cells > 0 and share <= SLVT_LIMIT, "SLVT share",
                f"{slvt} of {cells} cells, {100 * share:.1f} % (at most {100 * SLVT_LIMIT:.0f} %)")


def check_scan(design, masters, config, report):
    components = design["components"]
    loads = defaultdict(list)
    pin_net = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                pin_net[(instance, pin)] = net
                loads[net].append((instance, pin))

    driver = {}
    for (instance, pin), net in pin_net.items():
        master = masters.get(components.get(instance, {}).get("master", ""), {})
        if pin in master.get("outputs", ()):
            driver[net] = (instance, pin)
    for port, net in port_net.items():
        if design["pins"].get(port, {}).get("name") and net not in driver:
            driver.setdefault(net, ("PIN", port))

    def master_of(instance):
        return components[instance]["master"]

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = master_of(source)
            if master.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif BUFFER_PATTERN.match(master):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    scan_cells = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    if not scan_cells:
        report.line(False, "scan chains", "no scan flip-flops in the layout")
        return
    clocks = {name: clock_of(name) for name in scan_cells}

    def register_behind(net):
        for _ in range(16):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return None
            if BUFFER_PATTERN.match(master_of(source)):
                net = pin_net.get((source, "A"))
            else:
                return source
        return None

    first_stages = set()
    for name in scan_cells:
        source = register_behind(pin_net.get((name, "D")))
        if source and (source, "CLK") in pin_net:
            source_clock = clocks.get(source) or clock_of(source)
            if source_clock and source_clock != clocks[name]:
                first_stages.add(name)

    def next_stage(net):
        found = []
        ports = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = master_of(instance)
                if pin == "SI":
                    found.append(instance)
                elif BUFFER_PATTERN.match(master) and pin == "A":
                    output = pin_net.get((instance, "Y"))
                    if output:
                        stack.append(output)
            for port, port_wire in port_net.items():
                if port_wire == current and port.startswith("scan_out"):
                    ports.append(port)
        return found, ports

    chains = []
    faults = []
    chained = set()
    count = int(config["core_chains"]) + 1
    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        end_port = None
        while net is not None:
            found, ports = next_stage(net)
            if len(found) > 1:
                faults.append(f"chain {index} forks after {chain[-1] if chain else 'its input'}")
                break
            if found:
                if found[0] in chained:
                    faults.append(f"chain {index} loops at {found[0]}")
                    break
                chain.append(found[0])
                chained.add(found[0])
                net = pin_net.get((found[0], "QN"))
            else:
                end_port = ports[0] if ports else None
                net = None
        if end_port != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {end_port or 'nothing'}")
        chains.append(chain)

    lengths = [len(chain) for chain in chains]
    for index, chain in enumerate(chains):
        wanted = "hclk" if index == int(config["bus_chain"]) else "clk"
        mixed = {clocks[name] for name in chain} - {wanted}
        if mixed:
            faults.append(f"chain {index} holds {' '.join(sorted(str(clock) for clock in mixed))} flip-flops")
        if chain and chain[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
    core_lengths = lengths[:int(config["core_chains"])]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"clk chains from {min(core_lengths)} to {max(core_lengths)} long")
    missing = set(scan_cells) - chained
    if missing:
        faults.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[0]}")
    report.line(not faults, "scan chains", "; ".join(faults[:6]) or
                f"{len(chains)} chains of {' '.join(str(length) for length in lengths)}, "
                f"clocks pure, {len(first_stages)} synchronizer first stages inside chains only")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--global", dest="global_placement", action="store_true")
    arguments = parser.parse_args()

    report = Report()
    try:
        config = {}
        for path in arguments.config:
            config.update(read_config(path))
        config["macro_pairs_text"] = next(line for path in reversed(arguments.config) for line in open(path)
                                          if line.startswith("set macro_pairs"))
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        if not design["rows"]:
            raise ValueError("the DEF has no rows")
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
        unknown = {component["master"] for component in design["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"masters missing from the LEFs: {' '.join(sorted(unknown)[:5])}")
        check_outline(design, masters, config, report, core)
        check_macros(design, masters, config, report, core, not arguments.global_placement)
        check_pins(design, report)
        check_layers(design, config, report)
        check_cells(design, masters, report)
        check_scan(design, masters, config, report)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        report.line(False, "input", f"could not check: {error!r}")

    print(f"VERDICT: {'FAIL' if report.misses else 'PASS'} ({report.misses} misses) for {arguments.def_file}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
