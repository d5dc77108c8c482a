#!/usr/bin/env python3
# GDS read back against the LEF abstract

import argparse
import re
import sys

import klayout.db as db

# Layers of the pin metal of the macros, M4 drawing and pin
MACRO_PIN_LAYERS = [(40, 0), (40, 251)]


def lef_outline_and_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE")
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$", text, re.M)
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser(description="Read the GDS view back and hold it to the LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--top", default="mctnr")
    args = parser.parse_args()

    faults = []
    print(f"check_gds: reading {args.gds} and {args.lef}", flush=True)
    try:
        width, height, pins = lef_outline_and_pins(args.lef)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"check_gds: {error}")
        print("check_gds: FAIL, the view could not be read")
        return 1

    # Check the top cell and its outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not [{args.top}]")
    if not layout.has_cell(args.top):
        print(f"check_gds: no cell {args.top}")
        print("check_gds: FAIL")
        return 1
    top = layout.cell(args.top)
    box = top.dbbox()
    corners = [(box.left, 0.0), (box.bottom, 0.0), (box.right, width), (box.top, height)]
    if any(abs(found - expected) > 0.001 for found, expected in corners):
        faults.append(f"outline {box} differs from the LEF's {width} x {height} um")

    # Check that no cell under the top is empty
    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty() or cell.bbox().empty())
    if empty:
        faults.append(f"{len(empty)} empty cells: {', '.join(empty[:10])}")

    # Check the macros' pin metal and count their instances
    pin_layers = [layout.find_layer(*pair) for pair in MACRO_PIN_LAYERS]
    macros = {}
    for cell in used:
        if not cell.name.startswith("fakeram"):
            continue
        count = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        macros[cell.name] = count
        for pair, index in zip(MACRO_PIN_LAYERS, pin_layers):
            if index is None or cell.shapes(index).is_empty():
                faults.append(f"{cell.name} has no shape on {pair[0]}/{pair[1]}")
    if not macros:
        faults.append("no macro cell")

    # Check that every pin of the abstract has a label at the top
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = [pin for pin in pins if pin not in labels]
    if missing:
        faults.append(f"{len(missing)} pins have no label, such as {', '.join(missing[:5])}")

    for fault in faults:
        print(f"check_gds: {fault}")
    if faults:
        print(f"check_gds: FAIL, {len(faults)} faults in {args.gds}")
        return 1
    print(f"check_gds: {len(used)} cells, macros "
          + ", ".join(f"{name} x{count}" for name, count in sorted(macros.items()))
          + f", {len(pins)} pin labels, outline {width} x {height} um")
    print("check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
