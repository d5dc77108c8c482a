#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 53.0
ASPECT = 1.4
CHANNEL = 12.0
CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
UPRIGHT = {"N": "west", "FN": "east"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNCHRONIZER = re.compile(r"\.u_stage[12]$")
SPARE = re.compile(r"^spare_")


class Unreadable(Exception):
    pass


def progress(text):
    print(f"check_floorplan: {text}", flush=True)


# Settings of the flow
def read_config(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    needed = ["DIE_AREA", "CORE_AREA", "MACRO_CHANNEL", "MACRO_PLACE_HALO",
              "SCAN_CHAINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    for name in ("DIE_AREA", "CORE_AREA"):
        try:
            box = [float(value) for value in values[name].split()]
        except ValueError:
            raise Unreadable(f"{path}: {name} is not four numbers: {values[name]}")
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            raise Unreadable(f"{path}: {name} is not a box: {values[name]}")
        values[name] = box
    return values


# Library views
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            directions = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1), "pins": directions}
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


# Layout
def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return statements(match.group(1))


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    progress(f"reading {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {},
              "pins": {}, "nets": {}, "special": defaultdict(set)}

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale,
                               (y + count_y * max(step_y, 1)) / scale))
    if not layout["rows"]:
        raise Unreadable(f"{path} has no rows")

    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: component line not understood: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        layout["components"][plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    for entry in section(text, "PINS", path):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: pin line not understood: {entry[:80]}")
        name, net, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        layout["pins"][plain(name)] = {
            "net": plain(net), "layers": layers,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in rest,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for entry in section(text, "NETS", path):
        match = re.match(r"^-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: net line not understood: {entry[:80]}")
        name, rest = match.groups()
        connections = [(plain(owner), plain(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        layout["nets"][plain(name)] = {"connections": connections,
                                       "layers": set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", rest))}

    for entry in section(text, "SPECIALNETS", path):
        match = re.match(r"^-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: special net line not understood: {entry[:80]}")
        layout["special"][plain(match.group(1))] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", match.group(2)))
    progress(f"{len(layout['components'])} components, {len(layout['pins'])} pins, {len(layout['nets'])} nets")
    return layout


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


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


# Flow settings against the targets
def check_settings(checker, config):
    faults = []
    if "CORE_UTILIZATION" in config:
        faults.append("CORE_UTILIZATION sizes the core, but the outline is frozen in DIE_AREA and CORE_AREA")
    die, core = config["DIE_AREA"], config["CORE_AREA"]
    if core[0] < die[0] or core[1] < die[1] or core[2] > die[2] or core[3] > die[3]:
        faults.append(f"CORE_AREA {core} leaves DIE_AREA {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width / height / ASPECT - 1.0) > 0.02:
        faults.append(f"CORE_AREA is {width:.2f} x {height:.2f} um, {width / height:.3f} wide to 1 tall, target {ASPECT}")
    if float(config["MACRO_CHANNEL"]) > CHANNEL:
        faults.append(f"MACRO_CHANNEL {config['MACRO_CHANNEL']} um is over {CHANNEL} um")
    halo = [float(value) for value in config["MACRO_PLACE_HALO"].split()]
    if len(halo) != 2 or min(halo) <= 0:
        faults.append(f"MACRO_PLACE_HALO {config['MACRO_PLACE_HALO']} is not two positive widths")
    if int(config["SCAN_CHAINS"]) != CHAINS:
        faults.append(f"SCAN_CHAINS is {config['SCAN_CHAINS']}, target {CHAINS}")
    if config["MAX_ROUTING_LAYER"] != SIGNAL_LAYERS[-1]:
        faults.append(f"MAX_ROUTING_LAYER is {config['MAX_ROUTING_LAYER']}, not {SIGNAL_LAYERS[-1]}")
    if config["MIN_ROUTING_LAYER"] not in SIGNAL_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER {config['MIN_ROUTING_LAYER']} is no signal layer")
    checker.report("settings", faults, f"frozen core {width:.2f} x {height:.2f} um, {ASPECT} to 1, channels of at most "
                   f"{CHANNEL} um, {CHAINS} chains, signals up to {SIGNAL_LAYERS[-1]}")


# Utilization and shape at the floorplan
def check_outline(checker, layout, masters, config):
    die = layout["die"]
    left, bottom, right, top = config["CORE_AREA"]
    width, height = right - left, top - bottom
    area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF view of {component['master']}")
        if master["class"].startswith("CORE") and re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            continue
        area += master["width"] * master["height"]
    utilization = 100.0 * area / (width * height)
    faults = []
    if any(abs(a - b) > 1e-3 for a, b in zip(die, config["DIE_AREA"])):
        faults.append(f"die {die} is not DIE_AREA {config['DIE_AREA']}")
    if abs(utilization - UTILIZATION) > 1.0:
        faults.append(f"starting utilization {utilization:.1f}% of the frozen core, target {UTILIZATION:.0f}%")
    outside = [row for row in layout["rows"] if row[0] < left - 1e-6 or row[1] < bottom - 1e-6
               or row[2] > right + 1e-6 or row[3] > top + 1e-6]
    if outside:
        faults.append(f"{len(outside)} rows leave CORE_AREA")
    checker.report("outline", faults, f"frozen core {width:.2f} x {height:.2f} um, starting utilization "
                   f"{utilization:.1f}% against {UTILIZATION:.0f}%")
    return left, bottom, right, top


# Macro band, orientation, channels and halos
def check_macros(checker, placed, masters, core):
    left, bottom, right, top = core
    macros = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    faults = []
    units = defaultdict(list)
    for name, macro in macros.items():
        units[name.rsplit(".", 2)[0].rsplit(".", 1)[-1]].append(name)
        if macro["status"] != "FIXED":
            faults.append(f"{name} is {macro['status']}, not FIXED")
        if macro["orient"] not in UPRIGHT:
            faults.append(f"{name} has orientation {macro['orient']}; only N and FN keep its pins on a long side "
                          "and its clock pin at the north end")
        low_x, low_y, high_x, high_y = box(macro, masters)
        if top - high_y > 0.05 or high_y > top + 1e-6:
            faults.append(f"{name} top edge {high_y:.3f} um is not against the core top {top:.3f} um")
        if macro["halo"] is None:
            faults.append(f"{name} has no halo")
    expected = {"u_window": 4, "u_deblock": 5, "u_match": 1}
    for unit, count in expected.items():
        if len(units.get(unit, [])) != count:
            faults.append(f"{unit} holds {len(units.get(unit, []))} macros, not {count}")
    for unit in units:
        if unit not in expected:
            faults.append(f"macro unit {unit} is not in the plan")
    middle = (left + right) / 2
    for name in units.get("u_window", []) + units.get("u_match", []):
        if box(macros[name], masters)[2] > middle:
            faults.append(f"{name} reaches into the east half")
    for name in units.get("u_deblock", []):
        if box(macros[name], masters)[0] < middle:
            faults.append(f"{name} reaches into the west half")
    checker.report("macros", faults, f"{len(macros)} macros upright in the north band")

    faults = []
    channel = CHANNEL
    band = sorted(macros, key=lambda name: macros[name]["x"])
    gaps = []
    for west, east in zip(band, band[1:]):
        west_box, east_box = box(macros[west], masters), box(macros[east], masters)
        gap = east_box[0] - west_box[2]
        if gap < -1e-6:
            faults.append(f"{west} overlaps {east}")
        facing = UPRIGHT.get(macros[west]["orient"]) == "east" and UPRIGHT.get(macros[east]["orient"]) == "west"
        if facing:
            gaps.append((gap, west, east))
        elif gap > 1e-6 and not (UPRIGHT.get(macros[west]["orient"]) == "west" and UPRIGHT.get(macros[east]["orient"]) == "east"):
            faults.append(f"{west} and {east} leave {gap:.2f} um with pins on one side only")
    fetcher = [entry for entry in gaps if entry[0] > channel + 1e-6]
    if len(fetcher) != 1 or not (".u_match." in f".{fetcher[0][1]}" and ".u_deblock." in f".{fetcher[0][2]}"):
        faults.append("exactly one wider gap, between the vector RAM and a line bank, is expected: "
                      + ", ".join(f"{west}|{east} {gap:.2f} um" for gap, west, east in fetcher))
    channels = [entry for entry in gaps if entry not in fetcher]
    if len(channels) != 4:
        faults.append(f"{len(channels)} facing channels of at most {channel} um, not 4")
    checker.report("channels", faults, f"{len(channels)} channels of at most {channel} um, fetcher gap "
                   + (f"{fetcher[0][0]:.2f} um" if fetcher else "missing"))

    faults = []
    keepouts = []
    for name, macro in macros.items():
        low_x, low_y, high_x, high_y = box(macro, masters)
        halo = macro["halo"] or [0, 0, 0, 0]
        keepouts.append((name, (low_x - halo[0], low_y - halo[1], high_x + halo[2], high_y + halo[3])))
    for name, component in placed["components"].items():
        if name in macros:
            continue
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        cell = box(component, masters)
        for macro, keepout in keepouts:
            if overlap(cell, keepout):
                faults.append(f"{name} lies in the halo of {macro}")
    checker.report("halos", faults, "no cell inside a macro or its halo")
    return fetcher[0] if len(fetcher) == 1 else None


# Pins by interface and edge
def pin_side(pin, die):
    tolerance = 0.5
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    return "inside"


def check_pins(checker, placed, masters, fetcher):
    die = placed["die"]
    rules = [(r"^(rx_clk|rx_data|rx_flag)_\d", "west"), (r"^(tx_clk|tx_data|tx_flag)_\d", "east"),
             (r"^m_axi_", "north"), (r"^(s_axil_|cfg_irq$|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$|scan_)", "south")]
    faults = []
    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        wanted = next((side for pattern, side in rules if re.match(pattern, name)), None)
        side = pin_side(pin, die)
        if wanted is None:
            faults.append(f"{name} belongs to no interface")
        elif side != wanted:
            faults.append(f"{name} is on the {side} edge, not {wanted}")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} lies on {layer}")
    if "core_clk" in signal_pins and abs(signal_pins["core_clk"]["x"] - (die[0] + die[2]) / 2) > 0.5:
        faults.append(f"core_clk at x = {signal_pins['core_clk']['x']:.2f} um is not in the middle of the south edge")
    if fetcher:
        gap, west, east = fetcher
        low = box(placed["components"][west], masters)[2]
        high = box(placed["components"][east], masters)[0]
        for name, pin in signal_pins.items():
            if name.startswith("m_axi_") and pin["x"] is not None and not low - 1e-6 <= pin["x"] <= high + 1e-6:
                faults.append(f"{name} is not over the fetcher gap")
    checker.report("pin sides", faults, f"{len(signal_pins)} signal pins on their edges")

    faults = []
    for lane in range(4):
        for prefix, side in (("rx", "west"), ("tx", "east")):
            group = [name for name in signal_pins if re.match(rf"^{prefix}_(clk|data|flag)_{lane}(\[|$)", name)]
            if len(group) != 12:
                faults.append(f"{prefix} lane {lane} has {len(group)} pins, not 12")
                continue
            span = sorted(signal_pins[name]["y"] for name in group)
            intruders = [name for name, pin in signal_pins.items() if name not in group and pin["x"] is not None
                         and pin_side(pin, die) == side and span[0] < pin["y"] < span[-1]]
            if intruders:
                faults.append(f"{prefix} lane {lane} is split by {intruders[0]}")
            bits = [signal_pins[f"{prefix}_data_{lane}[{bit}]"]["y"] for bit in range(10)
                    if f"{prefix}_data_{lane}[{bit}]" in signal_pins]
            if bits != sorted(bits) and bits != sorted(bits, reverse=True):
                faults.append(f"{prefix} lane {lane} data bits are out of order")
    checker.report("lane groups", faults, "each lane grouped and ordered on its edge")


# Routing and supply layers
def check_layers(checker, placed):
    faults = []
    for name, net in placed["nets"].items():
        wrong = net["layers"] - set(SIGNAL_LAYERS)
        if wrong:
            faults.append(f"signal net {name} uses {', '.join(sorted(wrong))}")
    supplies = {"VDD", "VSS"}
    for name, layers in placed["special"].items():
        if name not in supplies and layers & set(SUPPLY_LAYERS):
            faults.append(f"special net {name} uses {', '.join(sorted(layers & set(SUPPLY_LAYERS)))}")
    for name in supplies:
        missing = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} - placed["special"].get(name, set())
        if missing:
            faults.append(f"grid of {name} lacks {', '.join(sorted(missing))}")
        pins = [pin for pin in placed["pins"].values() if pin["special"] and pin["net"] == name]
        if not pins or any(set(pin["layers"]) != {"M9"} for pin in pins):
            faults.append(f"supply pins of {name} are not on M9 alone")
    checker.report("layers", faults, "signals on M1 to M7, M8 and M9 for the supplies, supply pins on M9")


# Scan chains
def check_chains(checker, placed, masters):
    components = placed["components"]
    pins_of = defaultdict(dict)
    for net_name, net in placed["nets"].items():
        for owner, pin in net["connections"]:
            pins_of[owner][pin] = net_name
    loads = defaultdict(list)
    drivers = {}
    for net_name, net in placed["nets"].items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                direction = placed["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    loads[net_name].append(("PIN", pin))
                continue
            direction = masters[components[owner]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net_name] = (owner, pin)
            elif direction == "INPUT":
                loads[net_name].append((owner, pin))

    def clock_root(flop):
        net = pins_of[flop].get("CLK")
        for _ in range(200):
            if net is None or net not in drivers:
                return None
            owner, pin = drivers[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if BUFFERS.match(master):
                net = pins_of[owner].get("A")
            elif master.startswith("ICG"):
                net = pins_of[owner].get("CLK")
            else:
                return owner
        return None

    scan_mode = placed["pins"].get("scan_mode", {}).get("net")

    def opened_by_scan_mode(gate):
        net, inverted = pins_of[gate].get("B"), False
        for _ in range(40):
            if net == scan_mode:
                return not inverted
            owner, pin = drivers.get(net, ("PIN", None))
            if owner == "PIN" or not BUFFERS.match(components[owner]["master"]):
                return False
            inverted ^= "INV" in components[owner]["master"]
            net = pins_of[owner].get("A")
        return False

    def next_hops(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = components[owner]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((owner, "SI"))
                elif master.startswith("DLL") and pin == "D":
                    found.append((owner, "D"))
                elif BUFFERS.match(master) and pin == "A" and "Y" in pins_of[owner]:
                    queue.append(pins_of[owner]["Y"])
                elif master.startswith("AND2") and pin == "A" and scan_mode in placed["nets"] \
                        and opened_by_scan_mode(owner) and "Y" in pins_of[owner]:
                    queue.append(pins_of[owner]["Y"])
        return found

    # Spare cells, some of them scan flops with tied clocks, are no part of the chains
    count = CHAINS
    flops = {name for name, component in components.items()
             if component["master"].startswith("SDFH") and not SPARE.match(name)}
    shortest, longest = len(flops) // count, -(-len(flops) // count)
    faults, on_chain, lengths, latches = [], set(), [], 0
    for index in range(count):
        start = f"scan_in[{index}]"
        if start not in placed["pins"]:
            faults.append(f"no port {start}")
            continue
        net, members, previous, latch = placed["pins"][start]["net"], [], None, False
        while True:
            hops = [hop for hop in next_hops(net) if hop[0] != "PIN" or hop[1].startswith("scan_out")]
            if len(hops) != 1:
                faults.append(f"chain {index} forks or breaks after {previous or start}: {hops[:3]}")
                break
            owner, pin = hops[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if pin == "D":
                if previous is None:
                    faults.append(f"chain {index} starts with lockup latch {owner}")
                elif clock_root(owner) != clock_root(previous):
                    faults.append(f"chain {index}: lockup latch {owner} is clocked by {clock_root(owner)}, "
                                  f"not by {clock_root(previous)} of {previous} before it")
                latch, latches = True, latches + 1
                net = pins_of[owner].get("Q")
                continue
            if owner in on_chain:
                faults.append(f"{owner} lies on two chains or a loop")
                break
            if SYNCHRONIZER.search(owner):
                faults.append(f"chain {index} holds synchronizer stage {owner}")
            if previous and clock_root(previous) != clock_root(owner) and not latch:
                faults.append(f"chain {index} steps from {previous} to {owner} across clock trees without a lockup latch")
            on_chain.add(owner)
            members.append(owner)
            previous, latch = owner, False
            net = pins_of[owner].get("QN")
        if not shortest <= len(members) <= longest:
            faults.append(f"chain {index} holds {len(members)} flops, not {shortest} or {longest} "
                          f"({len(flops)} scan flops in {count} chains)")
        lengths.append(len(members))
    left_out = flops - on_chain
    if left_out:
        faults.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
    detail = (f"{count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops for {len(flops)} "
              f"scan flops, {latches} lockup latches")
    checker.report("scan chains", faults, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="flow settings (make syntax)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    arguments = parser.parse_args()
    try:
        progress(f"reading {arguments.config}")
        config = read_config(arguments.config)
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "*.lef")))
        progress(f"reading {len(lefs)} LEF files")
        masters = read_lefs(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        checker = Checker()
        check_settings(checker, config)
        core = check_outline(checker, floorplan, masters, config)
        fetcher = check_macros(checker, placed, masters, core)
        check_pins(checker, placed, masters, fetcher)
        check_layers(checker, placed)
        check_chains(checker, placed, masters)
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"ERROR check_floorplan: {type(error).__name__}: {error}", flush=True)
        return 2
    progress(f"{checker.count} checks, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
