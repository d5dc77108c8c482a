#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Cluster geometry, as the spare cell script lays it out
RADIUS = 5.0
MACRO_MARGIN = 3.0
LANE_DEPTH = 8.5
LANE_REACH = 3.0
LANE_MARGIN = 2.0
CLUSTER_HALF_WIDTH = 2.5
CLUSTER_ROWS = 6
TIE_CELLS = re.compile(r"^TIE(LO|HI)x1_ASAP7_75t_L$")
ANY_TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_[A-Z]+$")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")

# Logic of the spare cells, by cell name without its threshold suffix
# A used spare's flop is judged on its next state; its clock pin must be connected apart.
FUNCTIONS = {
    "INVx2": lambda pins: not pins["A"],
    "BUFx2": lambda pins: pins["A"],
    "BUFx4f": lambda pins: pins["A"],
    "NAND2x1": lambda pins: not (pins["A"] and pins["B"]),
    "NOR2x1": lambda pins: not (pins["A"] or pins["B"]),
    "AOI21x1": lambda pins: not ((pins["A1"] and pins["A2"]) or pins["B"]),
    "OAI21x1": lambda pins: not ((pins["A1"] or pins["A2"]) and pins["B"]),
    "XOR2x1": lambda pins: pins["A"] != pins["B"],
    "AO22x1": lambda pins: (pins["A1"] and pins["A2"]) or (pins["B1"] and pins["B2"]),
    "SDFHx1": lambda pins: pins["SI"] if pins["SE"] else pins["D"],
}
CLOCK_PINS = {"SDFHx1": "CLK"}


class Unreadable(Exception):
    pass


def progress(text):
    print(f"check_spares: {text}", flush=True)


# Settings of the flow
def read_config(path):
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    missing = [name for name in ("CORE_AREA", "SPARE_PITCH", "SPARE_MIX") if name not in values]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    try:
        core = [float(value) for value in values["CORE_AREA"].split()]
        pitch = float(values["SPARE_PITCH"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    if len(core) != 4 or pitch <= 0:
        raise Unreadable(f"{path}: CORE_AREA or SPARE_PITCH is malformed")
    mix = {}
    for entry in values["SPARE_MIX"].split():
        parts = entry.split(":")
        if len(parts) != 3 or not parts[2].isdigit():
            raise Unreadable(f"{path}: SPARE_MIX entry {entry} is not kind:cell:count")
        mix[parts[0]] = (f"{parts[1]}_ASAP7_75t_L", int(parts[2]))
    return core, pitch, mix


# Library views
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S))
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": bool(kind and kind.group(1) == "BLOCK"),
                             "pins": {pin: direction for pin, direction in pins.items()
                                      if pin not in ("VDD", "VSS")}}
    return masters


# Layout
def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    progress(f"reading {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS")
    scale = float(units.group(1))
    layout = {"components": {}, "pins": {}, "directions": {}, "nets": {}}
    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: component line not understood: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        layout["components"][plain(name)] = {
            "master": master,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else [0.0] * 4,
        }
    for entry in section(text, "PINS", path):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: pin line not understood: {entry[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(3))
        layout["directions"][plain(match.group(1))] = direction.group(1) if direction else None
        if place:
            layout["pins"][plain(match.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    for entry in section(text, "NETS", path):
        head = entry.split("+", 1)[0]
        if "spare_" not in head:
            continue
        match = re.match(r"^-\s+(\S+)(.*)$", head, re.S)
        if not match:
            raise Unreadable(f"{path}: net line not understood: {entry[:80]}")
        layout["nets"][plain(match.group(1))] = [(plain(owner), plain(pin))
                                                 for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    progress(f"{len(layout['components'])} components, {len(layout['nets'])} nets at spare cells")
    return layout


def place_text(component):
    if component["x"] is None:
        return "no place"
    return f"({component['x']:.3f}, {component['y']:.3f}) {component['orient']}"


def outline(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


# Lane regions beside each lane's pins
def lane_regions(layout, core):
    regions = {}
    for side in ("rx", "tx"):
        for lane in range(4):
            heights = [y for name, (x, y) in layout["pins"].items()
                       if re.match(rf"^{side}_(clk|data|flag)_{lane}(\[|$)", name)]
            if not heights:
                raise Unreadable(f"no pins of lane {side} {lane}")
            low, high = min(heights) - LANE_REACH, max(heights) + LANE_REACH
            if side == "rx":
                regions[f"{side}{lane}"] = (core[0], low, core[0] + LANE_DEPTH, high)
            else:
                regions[f"{side}{lane}"] = (core[2] - LANE_DEPTH, low, core[2], high)
    return regions


# Grid points that take a cluster
def grid_points(layout, masters, core, pitch, lanes, row_height):
    keepouts = []
    for component in layout["components"].values():
        if masters[component["master"]]["block"]:
            low_x, low_y, high_x, high_y = outline(component, masters)
            left, bottom, right, top = component["halo"]
            keepouts.append((low_x - left - MACRO_MARGIN, low_y - bottom - MACRO_MARGIN,
                             high_x + right + MACRO_MARGIN, high_y + top + MACRO_MARGIN))
    for low_x, low_y, high_x, high_y in lanes.values():
        keepouts.append((low_x - LANE_MARGIN if low_x > core[0] else low_x, low_y - LANE_MARGIN,
                         high_x + LANE_MARGIN if high_x < core[2] else high_x, high_y + LANE_MARGIN))
    if not keepouts:
        raise Unreadable("the layout has no macros")
    columns = round((core[2] - core[0]) / pitch)
    rows = round((core[3] - core[1]) / pitch)
    first_x = core[0] + (core[2] - core[0] - (columns - 1) * pitch) / 2
    first_y = core[1] + (core[3] - core[1] - (rows - 1) * pitch) / 2
    half_height = CLUSTER_ROWS * row_height / 2
    points = []
    for row in range(rows):
        for column in range(columns):
            x, y = first_x + column * pitch, first_y + row * pitch
            cluster = (x - CLUSTER_HALF_WIDTH, y - half_height, x + CLUSTER_HALF_WIDTH, y + half_height)
            if not any(overlaps(cluster, keepout) for keepout in keepouts):
                points.append((x, y))
    return points, columns * rows


class Checker:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def report(self, name, faults, detail):
        self.count += 1
        if faults:
            self.failures += 1
            for fault in faults[:20]:
                print(f"FAIL {name}: {fault}", flush=True)
            if len(faults) > 20:
                print(f"FAIL {name}: {len(faults) - 20} more", flush=True)
        else:
            print(f"PASS {name}: {detail}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--reference", help="DEF whose cluster cells must stand at the same places, such as the "
                                            "layout that a metal-only change starts from")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    arguments = parser.parse_args()
    try:
        progress(f"reading {arguments.config}")
        core, pitch, mix = read_config(arguments.config)
        lefs = [os.path.join(arguments.platform, "lef", name) for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")]
        masters = read_lefs(lefs)
        for kind, (cell, count) in mix.items():
            if cell not in masters:
                raise Unreadable(f"mix entry {kind} names {cell}, which no LEF defines")
        layout = read_def(arguments.def_file)
        reference = read_def(arguments.reference) if arguments.reference else None
        components = layout["components"]
        unknown = sorted({component["master"] for component in components.values()} - set(masters))
        if unknown:
            raise Unreadable(f"no LEF view of {', '.join(unknown[:3])}")
        lanes = lane_regions(layout, core)
        points, grid_size = grid_points(layout, masters, core, pitch, lanes, masters["TIELOx1_ASAP7_75t_L"]["height"])
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"ERROR check_spares: {type(error).__name__}: {error}", flush=True)
        return 2
    checker = Checker()

    # Sort the spares by cluster and kind
    clusters = defaultdict(lambda: defaultdict(list))
    faults = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name} does not follow spare_<cluster>_<kind>_<n>")
            continue
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        clusters[int(match.group(1))][match.group(2)].append(name)
    per_cluster = sum(count for cell, count in mix.values())
    found = Counter()
    for index in sorted(clusters):
        if index >= len(points):
            faults.append(f"cluster {index} has no grid point; {len(points)} points take a cluster")
            continue
        kinds = clusters[index]
        for kind in sorted(set(kinds) - set(mix) - {"tie"}):
            faults.append(f"cluster {index} holds {len(kinds[kind])} cells of kind {kind}, which the mix lacks")
        for kind, (cell, count) in mix.items():
            names = kinds.get(kind, [])
            right = [name for name in names if components[name]["master"] == cell]
            for name in sorted(set(names) - set(right)):
                faults.append(f"{name} is a {components[name]['master']}, not {cell}")
            if len(right) != count:
                faults.append(f"cluster {index} has {len(right)} {kind} ({cell}), the mix {count}")
            found[kind] += len(right)
        ties = [name for name in kinds.get("tie", []) if TIE_CELLS.match(components[name]["master"])]
        if len(ties) != 1 or len(kinds.get("tie", [])) != 1:
            faults.append(f"cluster {index} has {len(kinds.get('tie', []))} tie cells, not one")
    missing = [index for index in range(len(points)) if index not in clusters]
    for index in missing:
        faults.append(f"grid point {index} at ({points[index][0]:.2f}, {points[index][1]:.2f}) um has no cluster")
    checker.report("count", faults, f"{len(clusters)} clusters of {per_cluster} spares on {len(points)} of "
                   f"{grid_size} grid points, {sum(found.values())} spares")

    # Hold every member to its grid point
    faults = []
    farthest = 0.0
    for index, kinds in sorted(clusters.items()):
        if index >= len(points):
            continue
        x, y = points[index]
        for names in kinds.values():
            for name in names:
                low_x, low_y, high_x, high_y = outline(components[name], masters)
                distance = math.hypot((low_x + high_x) / 2 - x, (low_y + high_y) / 2 - y)
                farthest = max(farthest, distance)
                if distance > RADIUS:
                    faults.append(f"{name} lies {distance:.2f} um from its grid point ({x:.2f}, {y:.2f}), "
                                  f"over {RADIUS} um")
    checker.report("grid", faults, f"every member within {farthest:.2f} um of its point (limit {RADIUS} um), "
                   f"pitch {pitch} um")

    # Find each pin's nets and each cluster's tie net
    pins_of = defaultdict(lambda: defaultdict(list))
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pins_of[owner][pin].append(net)
    tie_nets = {}
    tie_values = {}
    faults = []
    for index, kinds in sorted(clusters.items()):
        for name in kinds.get("tie", []):
            master = masters[components[name]["master"]]
            outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
            nets = [net for pin in outputs for net in pins_of[name].get(pin, [])]
            if len(nets) != 1:
                faults.append(f"tie {name} drives {len(nets)} nets, not one")
                continue
            tie_nets[index] = nets[0]
            tie_values[nets[0]] = components[name]["master"].startswith("TIEHI")
    cluster_of_tie = {net: index for index, net in tie_nets.items()}

    def drivers(net):
        found = []
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN":
                if layout["directions"].get(pin) == "INPUT":
                    found.append((owner, pin))
            elif owner in components and masters[components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                found.append((owner, pin))
        return found

    # Sort every spare input into tied, constant or used
    # An input is used when it leaves its cluster's tie net, and a spare with a used input is a used spare.
    used = {}
    unused = []
    for index, kinds in sorted(clusters.items()):
        for kind, names in sorted(kinds.items()):
            if kind == "tie":
                continue
            for name in sorted(names):
                directions = masters[components[name]["master"]]["pins"]
                inputs = {pin: pins_of[name].get(pin, []) for pin, direction in directions.items() if direction == "INPUT"}
                if any(nets != [tie_nets.get(index)] for nets in inputs.values() if nets):
                    used[name] = (index, kind, inputs)
                else:
                    unused.append((index, name, inputs))

    # Hold the unused spares to their own tie net, and their outputs free
    tied = free = 0
    for index, name, inputs in unused:
        for pin, nets in sorted(inputs.items()):
            if not nets:
                faults.append(f"input {name}/{pin} is not connected")
            else:
                tied += 1
        directions = masters[components[name]["master"]]["pins"]
        for pin, direction in sorted(directions.items()):
            if direction != "OUTPUT":
                continue
            others = [entry for net in pins_of[name].get(pin, []) for entry in layout["nets"][net] if entry != (name, pin)]
            if others:
                faults.append(f"output {name}/{pin} drives {others[0][0]}/{others[0][1]}")
            else:
                free += 1
    for index, net in sorted(tie_nets.items()):
        cell_drivers = drivers(net)
        if len(cell_drivers) != 1:
            faults.append(f"tie net {net} of cluster {index} has {len(cell_drivers)} drivers")
        for owner, pin in layout["nets"][net]:
            match = SPARE_NAME.match(owner)
            if not match or int(match.group(1)) != index:
                faults.append(f"tie net {net} of cluster {index} reaches {owner}/{pin}, which is no spare of the cluster")
    checker.report("ties", faults, f"{len(unused)} unused spares with {tied} inputs tied to their cluster's tie net, "
                   f"{free} outputs free")

    # Check each used spare's connections
    # An input left on the tie net is allowed only where the tie leaves the cell's other inputs in control of its
    # output, such as the second input of a NOR2 used as an inverter.
    faults = []
    rows = []
    for name, (index, kind, inputs) in sorted(used.items(), key=lambda item: (item[1][0], item[0])):
        master = components[name]["master"]
        base = master.rsplit("_ASAP7_", 1)[0]
        values = {}
        signals = []
        described = []
        unsettled = False
        for pin, nets in sorted(inputs.items()):
            if len(nets) != 1:
                faults.append(f"input {name}/{pin} is on {len(nets)} nets{': ' if nets else ''}{', '.join(nets)}")
                described.append(f"{pin} {'+'.join(nets) or 'open'}")
                unsettled = True
                continue
            net = nets[0]
            if net == tie_nets.get(index):
                values[pin] = tie_values[net]
                described.append(f"{pin} tied")
                continue
            if net in cluster_of_tie:
                faults.append(f"input {name}/{pin} is on the tie net of cluster {cluster_of_tie[net]}")
                described.append(f"{pin} {net}")
                continue
            net_drivers = drivers(net)
            if len(net_drivers) != 1:
                faults.append(f"input {name}/{pin} is on {net}, which has {len(net_drivers)} drivers")
            elif net_drivers[0][0] != "PIN" and ANY_TIE.match(components[net_drivers[0][0]]["master"]):
                values[pin] = components[net_drivers[0][0]]["master"].startswith("TIEHI")
                described.append(f"{pin} {net} (constant)")
                continue
            signals.append(pin)
            described.append(f"{pin} {net}")
        for pin, direction in sorted(masters[master]["pins"].items()):
            if direction != "OUTPUT":
                continue
            nets = pins_of[name].get(pin, [])
            loads = [entry for net in nets for entry in layout["nets"][net] if entry != (name, pin)]
            described.append(f"{pin} {'+'.join(nets) or 'open'}")
            if not loads:
                faults.append(f"output {name}/{pin} of a used spare drives nothing")
            elif any(net in cluster_of_tie for net in nets):
                faults.append(f"output {name}/{pin} drives a tie net")
        if base not in FUNCTIONS:
            faults.append(f"{name} is a {master}, whose logic this check does not know")
        elif not unsettled:
            clock = CLOCK_PINS.get(base)
            if clock and clock not in signals:
                faults.append(f"clock pin {name}/{clock} of a used flop is not connected to a clock")
            data = [pin for pin in signals if pin != clock]
            for pin in data:
                others = [other for other in data if other != pin]
                moves = False
                for bits in range(2 ** len(others)):
                    state = dict(values, **{other: bool(bits >> place & 1) for place, other in enumerate(others)})
                    if FUNCTIONS[base](dict(state, **{pin: False})) != FUNCTIONS[base](dict(state, **{pin: True})):
                        moves = True
                        break
                if not moves:
                    held = ", ".join(sorted(values)) or "nothing"
                    faults.append(f"input {name}/{pin} cannot change the output while {held} stays tied")
        rows.append((name, index, kind, master, "  ".join(described)))
    for name, index, kind, master, described in rows:
        print(f"check_spares: used {name} in cluster {index}, {kind} ({master}): {described}", flush=True)
    detail = "no spare used"
    if used:
        clusters_used = sorted({index for index, kind, inputs in used.values()})
        detail = (f"{len(used)} used spare{'s' if len(used) > 1 else ''} in cluster"
                  f"{'s' if len(clusters_used) > 1 else ''} {', '.join(str(index) for index in clusters_used)}, "
                  f"every used input in control of its cell's output")
    checker.report("used", faults, detail)

    # Compare every cluster cell with the reference layout
    if reference:
        faults = []
        ours = {name: component for name, component in components.items() if name.startswith("spare_")}
        theirs = {name: component for name, component in reference["components"].items() if name.startswith("spare_")}
        for name in sorted(set(theirs) - set(ours)):
            faults.append(f"{name} of the reference is gone")
        for name in sorted(set(ours) - set(theirs)):
            faults.append(f"{name} is not in the reference")
        for name in sorted(set(ours) & set(theirs)):
            now, then = ours[name], theirs[name]
            if now["master"] != then["master"]:
                faults.append(f"{name} is a {now['master']}, the reference has a {then['master']}")
            where = [(component["x"], component["y"], component["orient"]) for component in (now, then)]
            if where[0] != where[1]:
                faults.append(f"{name} stands at {place_text(now)}, the reference at {place_text(then)}")
        checker.report("places", faults, f"{len(ours)} cluster cells at their places in {arguments.reference}")

    # Keep the spares out of the lane regions
    faults = []
    nearest = (math.inf, None, None)
    for index, kinds in clusters.items():
        for names in kinds.values():
            for name in names:
                cell = outline(components[name], masters)
                for lane, region in lanes.items():
                    if overlaps(cell, region):
                        faults.append(f"{name} lies in the region of lane {lane}")
                    distance = gap(cell, region)
                    if distance < nearest[0]:
                        nearest = (distance, name, lane)
    detail = "no spare cells"
    if nearest[1]:
        detail = f"nearest spare {nearest[1]} is {nearest[0]:.2f} um from lane {nearest[2]}"
    checker.report("lanes", faults, detail)

    # Tabulate the spares by kind
    used_kinds = Counter(kind for index, kind, inputs in used.values())
    print(f"check_spares: {'kind':6} {'cell':22} {'per cluster':>11} {'expected':>8} {'found':>6} {'used':>5}")
    for kind, (cell, count) in mix.items():
        print(f"check_spares: {kind:6} {cell:22} {count:11d} {count * len(points):8d} {found[kind]:6d} "
              f"{used_kinds[kind]:5d}")
    print(f"check_spares: {'all':6} {'':22} {per_cluster:11d} {per_cluster * len(points):8d} "
          f"{sum(found.values()):6d} {len(used):5d}")
    progress(f"{checker.count} checks, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
