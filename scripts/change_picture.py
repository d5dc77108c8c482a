#!/usr/bin/env python3
# Picture of a metal-only change

import argparse
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_picture import PictureError, read_sizes, write_png  # noqa: E402

LAYERS = {"M1": (150, 150, 150), "M2": (80, 200, 90), "M3": (70, 170, 240), "M4": (240, 210, 70),
          "M5": (230, 90, 200)}
BACKGROUND = (20, 20, 28)
CELL_EDGE = (70, 70, 82)
SPARE_EDGE = (240, 150, 60)
SPARE_USED = (220, 60, 60)
MOVED = (90, 120, 250)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")
PIXELS_PER_UM = 24
MARGIN_UM = 3.0


def progress(text):
    print(f"change_picture: {text}", flush=True)


def sections(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise PictureError(f"{path} has no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, master, x, y = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    wiring = {}
    for entry in nets.group(1).split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if found:
            wiring[found.group(1).replace("\\", "")] = entry
    return scale, cells, wiring


# Read the segments of a net's regular wiring
def segments(entry, scale):
    routed = entry.split("+ ROUTED", 1)
    if len(routed) < 2:
        return []
    result = []
    for part in re.split(r"\bNEW\b", routed[1]):
        found = re.match(r"\s*(M\d)\s+(.*)", part, re.S)
        if not found:
            continue
        layer, rest = found.groups()
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            previous = points[-1] if points else (None, None)
            points.append((float(previous[0] if x == "*" else x) / (1 if x == "*" else scale),
                           float(previous[1] if y == "*" else y) / (1 if y == "*" else scale)))
        for start, end in zip(points, points[1:]):
            result.append((layer, start, end))
    return result


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and the rerouted nets around a metal-only change.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        scale, cells, wiring = sections(args.def_file)
        _, start_cells, start_wiring = sections(args.start)
    except (OSError, PictureError) as error:
        progress(str(error))
        return 1

    # Find the nets whose wiring changed and the spares now in use
    changed = sorted(name for name in set(wiring) | set(start_wiring) if wiring.get(name) != start_wiring.get(name))
    if not changed:
        progress("no net differs from the start layout")
        return 1
    moved_cells = [name for name in cells if cells[name] != start_cells.get(name)]
    if moved_cells:
        progress(f"{len(moved_cells)} cells differ from the start layout, such as {moved_cells[0]}")
        return 1
    # A spare on a net other than a tie net is used, and any other cell with a pin that joined or left a
    # changed net had that pin moved.
    def pins(entry):
        return {(instance.replace("\\", ""), pin)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])}

    used = set()
    moved = set()
    for name in changed:
        now, before = pins(wiring.get(name, "")), pins(start_wiring.get(name, ""))
        for instance, _ in now | before:
            if instance.startswith("spare_"):
                if not name.startswith("spare_"):
                    used.add(instance)
            elif (instance, _) in now ^ before:
                moved.add(instance)
    wires = [segment for name in changed for segment in segments(wiring.get(name, ""), scale)]
    if not wires:
        progress("the changed nets have no wiring")
        return 1
    progress(f"{len(changed)} nets changed, {len(wires)} wire segments, spares used: {', '.join(sorted(used))}, "
             f"pins moved on {', '.join(sorted(moved))}")

    # Frame the wires
    xs = [x for _, start, end in wires for x in (start[0], end[0])]
    ys = [y for _, start, end in wires for y in (start[1], end[1])]
    left, right = min(xs) - MARGIN_UM, max(xs) + MARGIN_UM
    bottom, top = min(ys) - MARGIN_UM, max(ys) + MARGIN_UM
    width, height = int((right - left) * PIXELS_PER_UM), int((top - bottom) * PIXELS_PER_UM)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1, colour, fill=False):
        column0, column1 = int((x0 - left) * PIXELS_PER_UM), int((x1 - left) * PIXELS_PER_UM)
        row0, row1 = int((top - y1) * PIXELS_PER_UM), int((top - y0) * PIXELS_PER_UM)
        column0, column1 = max(column0, 0), min(column1, width - 1)
        row0, row1 = max(row0, 0), min(row1, height - 1)
        if column0 > column1 or row0 > row1:
            return
        if fill:
            image[row0:row1 + 1, column0:column1 + 1] = colour
        else:
            image[row0, column0:column1 + 1] = colour
            image[row1, column0:column1 + 1] = colour
            image[row0:row1 + 1, column0] = colour
            image[row0:row1 + 1, column1] = colour

    # Draw the cells, then the wires by layer from the bottom up
    for name, (master, x, y) in cells.items():
        if SKIPPED.match(master) or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if x + cell_width < left or x > right or y + cell_height < bottom or y > top:
            continue
        if name in used:
            box(x, y, x + cell_width, y + cell_height, SPARE_USED, fill=True)
        elif name in moved:
            box(x, y, x + cell_width, y + cell_height, MOVED, fill=True)
        elif name.startswith("spare_"):
            box(x, y, x + cell_width, y + cell_height, SPARE_EDGE)
        else:
            box(x, y, x + cell_width, y + cell_height, CELL_EDGE)
    half = 0.03
    for layer in LAYERS:
        for wire_layer, start, end in wires:
            if wire_layer == layer:
                box(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                    max(start[0], end[0]) + half, max(start[1], end[1]) + half, LAYERS[layer], fill=True)
    write_png(args.out, image)
    progress(f"{width} x {height} pixels of ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
