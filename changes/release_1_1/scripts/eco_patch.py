#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import gzip
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import IDENTIFIER, NET, Unreadable, plain, read_lefs, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_PINS = {"CLK", "clk", "GCLK"}
SCAN_PINS = {"SE", "SI"}


def progress(text):
    print(f"eco_patch: {text}", flush=True)


# Expand the macros' bus connections, which the chain trace leaves out, onto bit pins
def read_buses(path, instances):
    with open(path) as handle:
        text = handle.read()
    statement = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    bus = re.compile(rf"\.({IDENTIFIER})\s*\(\s*\{{([^}}]*)\}}\s*\)")
    expanded = 0
    for match in statement.finditer(text):
        if "{" not in match.group(3):
            continue
        name = plain(match.group(2))
        for pin, members in bus.findall(match.group(3)):
            nets = [re.sub(r"\s+", "", plain(net)) for net in members.split(",")]
            for index, net in enumerate(reversed(nets)):
                if not re.fullmatch(NET, net):
                    raise Unreadable(f"{path}: {name} pin {pin} has an unreadable member {net}")
                instances[name]["pins"][f"{plain(pin)}[{index}]"] = net
                expanded += 1
    return expanded


# Function of a cell without its size and threshold
def function(master):
    return re.sub(r"x(\d+p?\d*|p\d+)_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, path, directions):
        progress(f"reading {path}")
        self.ports, self.instances = read_netlist(path, "mctnr")
        buses = read_buses(path, self.instances)
        self.directions = directions
        self.drivers = {}
        self.loads = defaultdict(set)
        for name, kind in self.ports.items():
            if kind == "input":
                self.drivers[name] = ("PORT", name)
            else:
                self.loads[name].add(("PORT", name))
        for name, cell in self.instances.items():
            pins = directions.get(cell["master"])
            if pins is None:
                raise Unreadable(f"no LEF view of {cell['master']}")
            for pin, net in cell["pins"].items():
                if pins.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
        progress(f"{len(self.instances)} cells, {buses} macro bus bits, {len(self.drivers)} driven nets")

    def master(self, name):
        return self.instances[name]["master"]

    def is_boundary(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def inputs(self, name):
        pins = self.directions[self.master(name)]
        return {pin: net for pin, net in self.instances[name]["pins"].items() if pins.get(pin) != "OUTPUT"}


# Boolean functions of the cells' outputs, from their Liberty views
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1)
                    if not re.fullmatch(r"[\w\s()!*+^]*", expression):
                        raise Unreadable(f"{path}: cell {cell} pin {pin} has an unreadable function {expression}")
                    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(python, f"{cell}/{pin}", "eval")
    if not functions:
        raise Unreadable("no cell function in the Liberty files")
    return functions


# Simulate every net on random words
# Registers, macros and ports are the leaves, each with its own random word drawn from its name, so that a
# signal of one netlist and a signal of another with the same word compute the same function of the leaves
# with high probability. The sign-off equivalence check proves the result.
class Signatures:
    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, key):
        return random.Random(key).getrandbits(self.width)

    # Mark a leaf in a net's support: four bits of 256, drawn from the leaf's name
    def support_bits(self, key):
        draw = random.Random("support " + key)
        return sum(1 << draw.randrange(256) for _ in range(4))

    # Give each net's word and its support, the leaves that its logic reads
    def of_netlist(self, netlist):
        words, supports = {}, {}
        sys.setrecursionlimit(100000)

        def visit(net):
            if net in words:
                if words[net] is None:
                    raise Unreadable(f"combinational loop through net {net}")
                return words[net]
            words[net] = None
            support = 0
            driver = netlist.drivers.get(net)
            if driver is None:
                constant = re.fullmatch(r"1'b([01])", net)
                if constant:
                    word = self.mask if constant.group(1) == "1" else 0
                else:
                    word = self.leaf(f"undriven {net}")
                    support = self.support_bits(f"undriven {net}")
            elif driver[0] == "PORT":
                word = self.leaf(f"port {net}")
                support = self.support_bits(f"port {net}")
            else:
                name, pin = driver
                master = netlist.master(name)
                if netlist.is_boundary(name):
                    word = self.leaf(f"register {name} {pin}")
                    support = self.support_bits(f"register {name} {pin}")
                else:
                    code = self.functions.get((master, pin))
                    if code is None:
                        raise Unreadable(f"no function for {master} pin {pin}")
                    inputs = {}
                    for input_pin, input_net in netlist.inputs(name).items():
                        inputs[input_pin] = visit(input_net)
                        support |= supports[input_net]
                    word = eval(code, {"__builtins__": {}}, inputs) & self.mask
            words[net] = word
            supports[net] = support
            return word

        for net in list(netlist.drivers):
            visit(net)
        for name in netlist.instances:
            for net in netlist.inputs(name).values():
                visit(net)
        return words, supports

    # A word with few ones or few zeros may stand for different rare functions, so it matches nothing
    def distinct(self, word):
        ones = bin(word).count("1")
        return min(ones, self.width - ones) >= self.width // 64


def scan_master(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="a register that the change names, * as wildcard; it must be found changed")
    parser.add_argument("--width", type=int, default=65536, help="random patterns for each signal")
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--prefix", default="eco_")
    arguments = parser.parse_args()

    try:
        directions = read_lefs(arguments.lef)
        functions = read_functions(arguments.liberty)
        new = Netlist(arguments.new, directions)
        layout = Netlist(arguments.layout, directions)
        signatures = Signatures(functions, arguments.width)
        progress(f"simulating {arguments.width} random patterns")
        new_words, new_supports = signatures.of_netlist(new)
        layout_words, layout_supports = signatures.of_netlist(layout)
    except Unreadable as error:
        sys.exit(f"eco_patch: {error}")
    layout_nets = defaultdict(list)
    for net, word in layout_words.items():
        if signatures.distinct(word) and net in layout.drivers:
            layout_nets[word].append(net)
    progress(f"{len(layout_nets)} distinct layout signals")

    # Find the registers whose inputs changed
    def registers(netlist):
        return {name for name, cell in netlist.instances.items() if re.match(r"^(DFF|SDF)", cell["master"])}

    new_registers, layout_registers = registers(new), registers(layout)
    changed, added = [], []
    for name in sorted(new_registers):
        if name not in layout_registers:
            added.append(name)
            continue
        layout_pins = layout.instances[name]["pins"]
        for pin, net in new.inputs(name).items():
            if pin in CLOCK_PINS:
                continue
            if pin not in layout_pins or layout_words[layout_pins[pin]] != new_words[net]:
                changed.append(name)
                break
    removed = sorted(layout_registers - new_registers)
    for pattern in arguments.changed:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        named = [name for name in layout_registers if expression.fullmatch(name)]
        if not named:
            sys.exit(f"eco_patch: no register matches {pattern}")
        missed = sorted(set(named) - set(changed))
        if missed:
            sys.exit(f"eco_patch: {len(missed)} registers of {pattern} compute the same, such as {missed[0]}")
    progress(f"{len(changed)} registers changed, {len(added)} added, {len(removed)} removed")
    for name in changed[:60]:
        progress(f"changed {name}")
    if not changed and not added and not removed:
        sys.exit("eco_patch: the netlists have the same registers and logic, nothing to change")

    # Mark the logic of the changed registers' old cones
    # A changed cone computes what the new one does except in the rare cases that the change adds, which
    # random patterns can miss, so no signal of an old cone is taken for a new one.
    old_cones = set()
    pending = [net for name in changed for pin, net in layout.inputs(name).items() if pin not in CLOCK_PINS]
    while pending:
        net = pending.pop()
        if net in old_cones:
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "PORT" or layout.is_boundary(driver[0]):
            continue
        old_cones.add(net)
        pending.extend(layout.inputs(driver[0]).values())
    progress(f"{len(old_cones)} nets in the old cones of the changed registers")

    # Map a signal of the new netlist onto a layout net that carries it
    # An input port's own net feeds only its port buffer, so the buffer's output is taken instead. Among
    # equal nets the one nearest its source, with the fewest buffers ahead of it, is taken.
    # Buffered copies of a port or register are exact, so they may be taken from an old cone as well.
    def leaf_copy(net):
        while net in layout.drivers:
            name, _ = layout.drivers[net]
            if name == "PORT" or layout.is_boundary(name):
                return True
            if not BUFFER.match(layout.master(name)):
                return False
            net = layout.instances[name]["pins"].get("A")
        return False

    # A candidate must also read the same leaves: a counter's carry into bit 13 can match bit 13 itself on
    # every pattern, and reads the lower bits too.
    def layout_net(net):
        word = new_words.get(net)
        candidates = [candidate for candidate in layout_nets.get(word, [])
                      if candidate not in layout.ports and (candidate not in old_cones or leaf_copy(candidate))
                      and layout_supports[candidate] == new_supports[net]]
        if not candidates:
            return None

        def depth(candidate):
            steps = 0
            while True:
                name, pin = layout.drivers[candidate]
                if name == "PORT" or not BUFFER.match(layout.master(name)):
                    return steps
                candidate = layout.instances[name]["pins"].get("A")
                steps += 1
                if candidate not in layout.drivers:
                    return steps

        return min(candidates, key=lambda candidate: (depth(candidate), candidate))

    # Copy the cones of the changed and added registers
    # A cone stops at every signal that the layout already carries, so only logic that differs is new.
    cells, nets, reused = {}, {}, set()
    connections = []
    constants = {}

    def new_net_name(net):
        if net not in nets:
            nets[net] = f"{arguments.prefix}net_{len(nets)}"
        return nets[net]

    def bring(net):
        if net in nets:
            return nets[net]
        driver = new.drivers.get(net)
        if driver is not None and driver[0] != "PORT" and driver[0] in added:
            return new_net_name(net)
        if driver is not None and driver[0] != "PORT" and new.is_boundary(driver[0]) and driver[0] in layout.instances:
            found = layout.instances[driver[0]]["pins"].get(driver[1])
            if found is None:
                sys.exit(f"eco_patch: {driver[0]} pin {driver[1]} drives nothing in the layout")
            reused.add(found)
            return found
        found = layout_net(net)
        if found is not None:
            reused.add(found)
            return found
        if driver is None:
            sys.exit(f"eco_patch: signal {net} of the new netlist has no driver and no layout net")
        name, pin = driver
        if name == "PORT":
            if net not in layout.ports:
                sys.exit(f"eco_patch: port {net} is not in the layout")
            reused.add(net)
            return net
        master = new.master(name)
        if new.is_boundary(name):
            sys.exit(f"eco_patch: register {name} is in the new netlist's cones but not in the layout")
        if TIE.match(master):
            if master not in constants:
                tie = f"{arguments.prefix}tie_{len(constants)}"
                constants[master] = f"{arguments.prefix}constant_{len(constants)}"
                cells[tie] = master
                connections.append((tie, pin, constants[master]))
            return constants[master]
        output = new_net_name(net)
        cell = f"{arguments.prefix}{name.strip('_')}"
        cells[cell] = master
        connections.append((cell, pin, output))
        for input_pin, input_net in new.inputs(name).items():
            connections.append((cell, input_pin, bring(input_net)))
        return output

    register_inputs = []
    for name in changed + added:
        for pin, net in new.inputs(name).items():
            if pin in CLOCK_PINS:
                continue
            register_inputs.append((name, pin, bring(net)))
    register_outputs = []
    for name in added:
        for pin, net in new.instances[name]["pins"].items():
            if directions[new.master(name)].get(pin) == "OUTPUT" and net in nets:
                register_outputs.append((name, pin, nets[net]))

    # Clock of each new register, by the layout register that shares its clock net in the new netlist
    clock_peers = {}
    for name in added:
        clock = new.instances[name]["pins"].get("CLK")
        peers = sorted(load for load, pin in new.loads.get(clock, ()) if pin in CLOCK_PINS and load in layout.instances)
        if not peers:
            sys.exit(f"eco_patch: new register {name} shares its clock with no layout register")
        clock_peers[name] = peers[0]

    # Sweep the logic that no longer drives anything
    loads = {net: set(users) for net, users in layout.loads.items()}
    for name, pin, _ in register_inputs:
        if name in layout.instances:
            net = layout.instances[name]["pins"].get(pin)
            if net is not None:
                loads[net].discard((name, pin))
    for cell, pin, net in connections:
        if directions[cells[cell]].get(pin) != "OUTPUT":
            loads.setdefault(net, set()).add((cell, pin))
    dead = set(removed)
    for name in removed:
        for pin, net in layout.inputs(name).items():
            loads.get(net, set()).discard((name, pin))
    pending = [layout.drivers[net] for net in layout.drivers if not loads.get(net)]
    while pending:
        name, _ = pending.pop()
        if name == "PORT" or name in dead or layout.is_boundary(name):
            continue
        outputs = [net for pin, net in layout.instances[name]["pins"].items()
                   if directions[layout.master(name)].get(pin) == "OUTPUT"]
        if any(loads.get(net) for net in outputs):
            continue
        dead.add(name)
        for pin, net in layout.inputs(name).items():
            users = loads.get(net)
            if users is not None:
                users.discard((name, pin))
                if not users and net in layout.drivers:
                    pending.append(layout.drivers[net])
    # Cells that had no load before the change are not the change's to remove
    idle_before = {layout.drivers[net][0] for net in layout.drivers
                   if not layout.loads.get(net) and layout.drivers[net][0] != "PORT"}
    dead -= idle_before - set(removed)
    dead_nets = sorted({net for name in dead for net in layout.instances[name]["pins"].values()
                        if not loads.get(net) and net not in layout.ports})

    # Write the edits
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the netlists of the layout, of its RTL and of the changed RTL\n")
        handle.write(f"set eco_removed_cells {{{' '.join(tcl_word(name) for name in sorted(dead))}}}\n")
        handle.write(f"set eco_removed_nets {{{' '.join(tcl_word(net) for net in dead_nets)}}}\n")
        handle.write("set eco_new_cells {\n")
        for cell, master in sorted(cells.items()):
            handle.write(f"  {tcl_word(cell)} {master}\n")
        handle.write("}\n")
        handle.write("set eco_new_registers {\n")
        for name in added:
            handle.write(f"  {tcl_word(name)} {scan_master(new.master(name))} {tcl_word(clock_peers[name])}\n")
        handle.write("}\n")
        handle.write("set eco_connections {\n")
        for cell, pin, net in connections:
            handle.write(f"  {tcl_word(cell)} {pin} {tcl_word(net)}\n")
        for name, pin, net in register_inputs + register_outputs:
            handle.write(f"  {tcl_word(name)} {pin} {tcl_word(net)}\n")
        handle.write("}\n")

    summary = {
        "registers_changed": changed,
        "registers_added": added,
        "registers_removed": removed,
        "cells_added": len(cells) + len(added),
        "gates_added": len(cells),
        "gates_added_by_function": dict(Counter(function(master) for master in cells.values())),
        "cells_removed": len(dead),
        "removed_cells": sorted(dead),
        "touched_layout_nets": len(reused | {net for name in dead for net in layout.inputs(name).values()}
                                   | {layout.instances[name]["pins"].get(pin) for name, pin, _ in register_inputs
                                      if name in layout.instances}),
        "cells_removed_by_function": dict(Counter(function(layout.master(name)) for name in dead)),
        "layout_nets_reused": len(reused),
        "new_nets": len(nets) + len(constants),
        "removed_nets": len(dead_nets),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    progress(f"{len(changed)} changed and {len(added)} new registers: {len(cells)} gates to add, "
             f"{len(dead)} cells to remove, {len(reused)} layout nets reused, {len(nets)} new nets")


if __name__ == "__main__":
    main()
