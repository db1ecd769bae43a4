#!/usr/bin/env python3
# =====================================================================
# check_gds.py   Read-back of the delivered GDS against the DEF
# =====================================================================

"""Usage: check_gds.py --gds GDS --def DEF --lyt LYT --top NAME [--empty NAME...] --report FILE

Runs in a Python that has the klayout module. The GDS must hold one top
cell of the given name whose bounding box is the DEF's die, and each pin
of the DEF must have one label of its name on its layer's label layer,
standing on a shape of its layer's pin layer (a supply pin at least one).
Exits 1 on a miss or on anything that could not be read.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import block_def  # noqa: E402


def layer_map(path):
    """Layer name to (layer, datatype) from the technology file."""
    text = open(path).read()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}
    if not found:
        raise ValueError(f"{path}: no layer map")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    faults = []
    lines = []

    def note(text):
        lines.append(text)
        print(text)

    try:
        block = block_def.read(arguments.def_file)
        layers = layer_map(arguments.lyt)
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check_gds: {error}")
        return 1

    # Top cell and outline
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [arguments.top]:
        print(f"check_gds: top cells {names}, not {arguments.top} alone")
        return 1
    top = tops[0]
    box = top.dbbox()
    die = [block.microns(value) for value in block.die]
    if max(abs(a - b) for a, b in zip([box.left, box.bottom, box.right, box.top], die)) > layout.dbu:
        faults.append(f"bounding box {box} against the die {die}")
    note(f"{'top cell':<26} {top.name}")
    note(f"{'bounding box':<26} {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")

    # Cells without layout
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    unexpected = [name for name in empty if name not in arguments.empty]
    if unexpected:
        faults.append(f"cells without layout: {' '.join(unexpected[:5])}")
    note(f"{'cells without layout':<26} {' '.join(empty) or 'none'}")

    # Pin labels
    def index_of(name):
        if name not in layers:
            raise ValueError(f"layer {name} is not in the layer map")
        layer, datatype = layers[name]
        return layout.find_layer(layer, datatype)

    labels = collections.defaultdict(list)
    label_layers = collections.Counter()
    for name in sorted({layer for pin in block.pins.values() for layer, _ in pin["shapes"]}):
        label_index = index_of(f"{name}.LABEL")
        pin_index = index_of(f"{name}.PIN")
        if label_index is None:
            faults.append(f"no label layer {name}.LABEL in the GDS")
            continue
        shapes = db.Region(top.begin_shapes_rec(pin_index)) if pin_index is not None else db.Region()
        iterator = top.begin_shapes_rec(label_index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                position = shape.text.transformed(iterator.trans()).trans.disp
                on_pin = not shapes.interacting(db.Region(db.Box(position, position).enlarged(1, 1))).is_empty()
                labels[shape.text_string].append((name, on_pin))
                label_layers[name] += 1
            iterator.next()

    for name, pin in sorted(block.pins.items()):
        pin_layers = {layer for layer, _ in pin["shapes"]}
        found = labels.get(name, [])
        wanted = 1 if pin["use"] == "SIGNAL" else None
        if not found:
            faults.append(f"pin {name} has no label")
        elif wanted and len(found) != wanted:
            faults.append(f"pin {name} has {len(found)} labels")
        elif any(layer not in pin_layers for layer, _ in found):
            faults.append(f"pin {name} is labelled on {' '.join(layer for layer, _ in found)}, drawn on {' '.join(sorted(pin_layers))}")
        elif not all(on_pin for _, on_pin in found):
            faults.append(f"a label of pin {name} stands on no pin shape")
    strays = sorted(set(labels) - set(block.pins))
    if strays:
        faults.append(f"labels that name no pin: {' '.join(strays[:5])}")
    note(f"{'pin labels':<26} {sum(len(found) for found in labels.values())} for {len(block.pins)} pins")
    for name, count in sorted(label_layers.items()):
        note(f"{'labels on ' + name:<26} {count}")

    if faults:
        for fault in faults[:20]:
            print(f"check_gds: {fault}")
        return 1
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
