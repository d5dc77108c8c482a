#!/usr/bin/env python3
# Floorplan picture with cells coloured by unit

import argparse
import pathlib
import re
import struct
import sys
import zlib

import numpy as np

# Units by instance name, each with its colour
UNITS = [
    ("rx lanes", re.compile(r"^u_rx_(lane|clock_mux)_\d"), (230, 85, 60)),
    ("assembler", re.compile(r"^u_assembler\."), (240, 170, 50)),
    ("fetcher", re.compile(r"^u_fetch\."), (70, 160, 230)),
    ("search", re.compile(r"^u_search\."), (90, 200, 90)),
    ("blender", re.compile(r"^u_blend\."), (200, 110, 220)),
    ("deblocker", re.compile(r"^u_deblock\."), (60, 210, 200)),
    ("tx lanes", re.compile(r"^u_(serializer|tx_lane_\d|tx_divider)\."), (250, 235, 90)),
    ("control", re.compile(r"^u_(registers|control|(core|cfg|tx|divider)_reset_sync)\."), (250, 140, 170)),
]
OTHER = (95, 95, 105)
BACKGROUND = (20, 20, 28)
CORE_EDGE = (70, 70, 80)
MACRO_FILL = (45, 55, 85)
MACRO_EDGE = (170, 185, 230)
PIN = (255, 255, 255)
WIDEST_NET = 32
ROUNDS = 12
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLCELL)")


class PictureError(Exception):
    pass


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        raise PictureError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise PictureError(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not components or not pins:
        raise PictureError(f"{path} has no COMPONENTS or PINS section")
    cells = []
    for entry in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name, master, int(x) / scale, int(y) / scale, orient))
        elif entry.strip():
            raise PictureError(f"unplaced or unparsed component: {entry.strip()[:80]}")
    points = []
    for entry in pins.group(1).split(";"):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found:
            points.append((int(found.group(1)) / scale, int(found.group(2)) / scale))
        elif entry.strip():
            raise PictureError(f"unplaced or unparsed pin: {entry.strip()[:80]}")
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise PictureError(f"{path} has no NETS section")
    links = []
    for entry in nets.group(1).split(";"):
        members = [inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]) if inst != "PIN"]
        if 2 <= len(members) <= WIDEST_NET:
            links.append(members)
    return die_box, cells, points, links


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return None


def label_cells(cells, links):
    # Name the unit of each register and macro, then give every other cell the unit that most of its
    # neighbours have, over a few rounds, so that logic joins the unit that it sits between.
    labels = {name: unit_of(name) for name, _, _, _, _ in cells}
    neighbours = {}
    for members in links:
        for member in members:
            neighbours.setdefault(member, []).extend(other for other in members if other != member)
    for _ in range(ROUNDS):
        changes = {}
        for name, unit in labels.items():
            if unit is not None:
                continue
            votes = [labels.get(other) for other in neighbours.get(name, [])]
            votes = [vote for vote in votes if vote is not None]
            if votes:
                changes[name] = max(set(votes), key=votes.count)
        if not changes:
            break
        labels.update(changes)
    return labels


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--resolution", type=float, default=0.25, help="microns a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    print(f"picture: reading {args.def_file}")
    sizes = read_sizes(args.lef)
    die, cells, pins, links = read_def(args.def_file)
    labels = label_cells(cells, links)
    resolution = args.resolution
    width = int(round((die[2] - die[0]) / resolution))
    height = int(round((die[3] - die[1]) / resolution))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1, colour, edge=None):
        left = max(0, int((x0 - die[0]) / resolution))
        right = min(width, max(left + 1, int(round((x1 - die[0]) / resolution))))
        top = max(0, height - int(round((y1 - die[1]) / resolution)))
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) / resolution)))
        image[top:bottom, left:right] = colour
        if edge:
            image[top, left:right] = edge
            image[bottom - 1, left:right] = edge
            image[top:bottom, left] = edge
            image[top:bottom, right - 1] = edge

    # Draw the macros, then the cells by unit
    counts = {name: 0 for name, _, _ in UNITS}
    counts["other"] = 0
    missing = set()
    macros = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("fakeram"):
            box(x, y, x + cell_width, y + cell_height, MACRO_FILL, MACRO_EDGE)
            macros += 1
            continue
        if SKIPPED.match(master):
            continue
        index = labels[name]
        colour = OTHER if index is None else UNITS[index][2]
        counts["other" if index is None else UNITS[index][0]] += 1
        box(x, y, x + cell_width, y + cell_height, colour)
    if missing:
        raise PictureError(f"no LEF size for {', '.join(sorted(missing)[:5])}")

    # Mark the signal pins
    for x, y in pins:
        box(x - 0.5, y - 0.5, x + 0.5, y + 0.5, PIN)

    write_png(args.out, image)
    for unit, count in counts.items():
        print(f"picture: {count} cells of {unit}")
    print(f"picture: {macros} macros, {len(pins)} signal pins, {width} x {height} pixels, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError) as error:
        print(f"picture: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
