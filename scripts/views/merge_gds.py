#!/usr/bin/env python3
# GDS with the macros' geometry

import argparse
import sys

import klayout.db as db


def macro_layout(tech_file, tech_lef, lef_files):
    """Read the macros' LEF as layout: outline, pin metal and labels on the kit's layers."""
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_obstructions = False
    options.lefdef_config = config
    layout = db.Layout()
    for lef in lef_files:
        layout.read(lef, options)
    return layout


def is_empty(cell):
    return cell.is_empty() or (cell.child_cells() == 0 and cell.bbox().empty())


def main():
    parser = argparse.ArgumentParser(description="Fill the flow's empty macro cells with the macros' LEF geometry.")
    parser.add_argument("--gds", required=True, help="the flow's final GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--top", default="mctnr")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        print(f"merge_gds: {args.gds} has no cell {args.top}")
        return 1
    empty = sorted(cell.name for cell in layout.each_cell() if is_empty(cell))
    print(f"merge_gds: {layout.cells()} cells in {args.gds}, empty: {', '.join(empty) or 'none'}")

    # Copy each empty macro cell's geometry from its LEF
    # The macros ship no layout, so their pins are drawn as metal and pin shapes with labels, inside their
    # outline. Their obstructions are left out, because drawn as metal they would short every pin.
    macros = macro_layout(args.tech, args.tech_lef, args.macro_lef)
    for name in empty:
        if not macros.has_cell(name):
            continue
        source = macros.cell(name)
        target = layout.cell(name)
        for index in macros.layer_indexes():
            info = macros.get_info(index)
            shapes = source.shapes(index)
            if shapes.is_empty():
                continue
            layers = [info]
            if info.datatype == 251:
                layers.append(db.LayerInfo(info.layer, 0))
            for layer in layers:
                destination = target.shapes(layout.layer(layer))
                for shape in shapes.each():
                    if shape.is_text():
                        destination.insert(shape.dtext)
                    else:
                        destination.insert(shape.dpolygon)
        print(f"merge_gds: {name}: {target.bbox().width() * layout.dbu:.3f} x "
              f"{target.bbox().height() * layout.dbu:.3f} um from its LEF")

    left = sorted(cell.name for cell in layout.each_cell() if is_empty(cell))
    if left:
        print(f"merge_gds: no geometry for {', '.join(left)}")
        return 1
    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
