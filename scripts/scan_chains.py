#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import os
import re
import sys
from collections import Counter

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
SCAN_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZER = re.compile(r"\.u_stage[12]$")
SPARE = re.compile(r"^spare_")


class Unreadable(Exception):
    pass


def progress(text):
    print(f"scan_chains: {text}", flush=True)


# Pin directions of the library
def read_lefs(paths):
    directions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s.*?^\s*DIRECTION\s+(\w+)", match.group(2), re.M | re.S))
            directions[match.group(1)] = pins
    if not directions:
        raise Unreadable("no macro in the LEF files")
    return directions


# Structural netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"(?:{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path} holds no module {top}")
    body = module.group(1)

    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in (plain(part) for part in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind

    instances = {}
    statement = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(rf"\.({IDENTIFIER})\s*\(\s*({NET})?\s*\)")
    for match in statement.finditer(body):
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[plain(pin)] = re.sub(r"\s+", "", plain(net)) if not net.startswith("\\") else plain(net)
        instances[name] = {"master": master, "pins": connections}
    assigns = re.findall(rf"^\s*assign\s+({NET})\s*=\s*({NET})\s*;", body, re.M)
    if assigns:
        raise Unreadable(f"{path} has {len(assigns)} assign statements, which this trace does not follow")
    if not instances:
        raise Unreadable(f"{path} holds no cell instance")
    return ports, instances


class Design:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        unknown = sorted({cell["master"] for cell in instances.values() if cell["master"] not in directions})
        if unknown:
            raise Unreadable(f"no LEF view of {', '.join(unknown[:5])}")
        for name, kind in ports.items():
            if kind == "input":
                self.drivers[name] = ("PORT", name)
        for name, cell in instances.items():
            pins = directions[cell["master"]]
            for pin, net in cell["pins"].items():
                if pin not in pins:
                    raise Unreadable(f"{name} connects pin {pin}, which {cell['master']} lacks")
                if pins[pin] == "OUTPUT":
                    if net in self.drivers:
                        raise Unreadable(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)

    def master(self, name):
        return self.instances[name]["master"]

    def net(self, name, pin):
        return self.instances[name]["pins"].get(pin)

    # Follow a net upstream through buffers and inverters to its source
    def source(self, net):
        inverted, cells = False, 0
        for _ in range(1000):
            if net is None or net not in self.drivers:
                return None, inverted, cells
            owner, pin = self.drivers[net]
            if owner == "PORT":
                return ("PORT", pin), inverted, cells
            master = self.master(owner)
            if BUFFER.match(master):
                net = self.net(owner, "A")
            elif INVERTER.match(master):
                net, inverted = self.net(owner, "A"), not inverted
            else:
                return (owner, pin), inverted, cells
            cells += 1
        raise Unreadable(f"buffer loop upstream of net {net}")

    # Clock tree root, edge and depth of a clock pin
    # The depth counts every cell between scan_clk and the pin, because each one adds a step of zero-delay
    # simulation.
    def clock(self, name):
        net, inverted, depth = self.net(name, "CLK"), False, 0
        for _ in range(1000):
            found, flipped, cells = self.source(net)
            inverted, depth = inverted ^ flipped, depth + cells
            if found is None:
                return None
            owner, pin = found
            if owner == "PORT":
                return {"root": pin, "falling": inverted, "depth": depth if pin == "scan_clk" else None}
            if CLOCK_GATE.match(self.master(owner)):
                net, depth = self.net(owner, "CLK"), depth + 1
                continue
            selected, flipped, cells = self.source(self.net(owner, "B1"))
            if selected != ("PORT", "scan_clk"):
                return {"root": owner, "falling": inverted, "depth": None}
            return {"root": owner, "falling": inverted ^ flipped, "depth": depth + 1 + cells}
        raise Unreadable(f"clock gate loop upstream of {name}")


# Trace one chain from its scan_out back to its scan_in
def trace(design, index, owners, faults):
    scan_out, scan_in = f"scan_out[{index}]", f"scan_in[{index}]"
    if design.ports.get(scan_out) != "output" or design.ports.get(scan_in) != "input":
        faults.append(f"chain {index}: port {scan_out} or {scan_in} is missing")
        return None
    loads = [(name, pin) for name, cell in design.instances.items() for pin, net in cell["pins"].items()
             if net == scan_out and design.drivers.get(net) != (name, pin)]
    if loads:
        faults.append(f"chain {index}: port net {scan_out} also drives {loads[0][0]}")
    net, inverted, elements, seen = scan_out, False, [], set()
    while True:
        found, flipped, _ = design.source(net)
        inverted ^= flipped
        if found is None:
            faults.append(f"chain {index} breaks: net {net} has no driver")
            return None
        owner, pin = found
        if owner == "PORT":
            if pin != scan_in:
                faults.append(f"chain {index} starts at port {pin}, not at {scan_in}")
            break
        if owner in seen:
            faults.append(f"chain {index} loops through {owner}")
            return None
        seen.add(owner)
        master = design.master(owner)
        if SCAN_GATE.match(master) and not elements:
            sources = {side: design.source(design.net(owner, side))[:2] for side in ("A", "B")}
            opened = [side for side, source in sources.items() if source == (("PORT", "scan_mode"), False)]
            if len(opened) != 1:
                faults.append(f"chain {index}: gate {owner} before {scan_out} is not opened by scan_mode alone")
                return None
            net = design.net(owner, "B" if opened == ["A"] else "A")
            continue
        if SYNCHRONIZER.search(owner):
            faults.append(f"chain {index} passes synchronizer stage {owner}")
            return None
        if "RESETN" in design.instances[owner]["pins"] or "SETN" in design.instances[owner]["pins"]:
            faults.append(f"chain {index} passes {owner}, a flop with asynchronous reset or set")
            return None
        if SCAN_FLOP.match(master) and pin == "QN":
            if owner in owners:
                faults.append(f"{owner} lies on chains {owners[owner]} and {index}")
                return None
            owners[owner] = index
            inverted = not inverted
            elements.append({"name": owner, "kind": "flop", "master": master, "inverted_to_out": inverted})
            net = design.net(owner, "SI")
        elif LATCH.match(master) and pin == "Q":
            elements.append({"name": owner, "kind": "latch", "master": master, "inverted_to_out": inverted})
            net = design.net(owner, "D")
        else:
            faults.append(f"chain {index} breaks at {owner} ({master}, pin {pin}), which is no scan element")
            return None
    elements.reverse()
    return {"index": index, "start": pin, "elements": elements, "inverted": inverted}


# Clock domains, lockup latches and zero-delay races along one chain
def check_chain(design, chain, clocks, faults, races):
    index = chain["index"]
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    if not flops:
        faults.append(f"chain {index} holds no scan flop")
        return
    for element in chain["elements"]:
        clock = clocks.setdefault(element["name"], design.clock(element["name"]))
        if clock is None:
            faults.append(f"chain {index}: the clock of {element['name']} has no source")
            return
        if clock["depth"] is None:
            faults.append(f"chain {index}: the clock root {clock['root']} of {element['name']} does not select "
                          "scan_clk")
            return
        element["domain"] = clock["root"] + (" falling" if clock["falling"] else "")
        element["depth"] = clock["depth"]
        if element["kind"] == "latch" and clock["falling"]:
            faults.append(f"chain {index}: lockup latch {element['name']} is open while scan_clk is high")

    previous, latch = None, None
    for element in chain["elements"]:
        if element["kind"] == "latch":
            if previous is not None and element["domain"] != previous["domain"]:
                faults.append(f"chain {index}: lockup latch {element['name']} is clocked by {element['domain']}, "
                              f"not by {previous['domain']} of {previous['name']} before it")
            latch = element
            continue
        if previous is not None:
            if element["domain"] != previous["domain"] and latch is None:
                faults.append(f"chain {index} steps from {previous['name']} ({previous['domain']}) to "
                              f"{element['name']} ({element['domain']}) without a lockup latch")

            # A flop whose clock edge comes later, in zero-delay steps, than that of the flop before it can
            # take the new value in the same shift. A lockup latch holds the value for half a period.
            if latch is None and element["depth"] > previous["depth"]:
                races.append(f"chain {index}: {element['name']} is clocked {element['depth']} cells after "
                             f"scan_clk, {previous['name']} before it {previous['depth']}")
        previous, latch = element, None
    if SYNCHRONIZER.search(flops[-1]["name"]):
        faults.append(f"chain {index} ends on synchronizer stage {flops[-1]['name']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="mctnr")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="folder for the chain files")
    parser.add_argument("--zero-delay", action="store_true",
                        help="also fail on a hop that can race in a simulation without delays")
    arguments = parser.parse_args()

    # Drop the bench's file of an earlier run, so that it stays only while a trace passes
    bench_file = os.path.join(arguments.out, "chains.txt")
    if os.path.exists(bench_file):
        os.remove(bench_file)

    try:
        progress(f"reading {arguments.netlist}")
        directions = read_lefs(arguments.lef)
        ports, instances = read_netlist(arguments.netlist, arguments.top)
        design = Design(ports, instances, directions)
        progress(f"{len(instances)} instances, {len(design.drivers)} driven nets")

        # Trace every chain
        faults, owners, chains = [], {}, []
        for index in range(arguments.chains):
            chain = trace(design, index, owners, faults)
            if chain:
                chains.append(chain)
        extra = [port for port in ports if re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
                 and int(re.search(r"\d+", port).group()) >= arguments.chains]
        if extra:
            faults.append(f"{len(extra)} scan ports beyond {arguments.chains} chains, such as {extra[0]}")

        # Find scan flops on no chain, and plain flops that should not be there
        # The spare flops (spare_*) stay off the chains with their inputs tied until a later change uses them.
        scan_flops = {name for name, cell in instances.items() if SCAN_FLOP.match(cell["master"])}
        spares = {name for name in scan_flops if SPARE.match(name)}
        scan_flops -= spares
        progress(f"{len(spares)} spare scan flops left out")
        on_chain = sorted(spares & set(owners))
        if on_chain:
            faults.append(f"{len(on_chain)} spare flops on a chain, such as {on_chain[0]}")
        missing = sorted(scan_flops - set(owners))
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        for name in sorted(scan_flops):
            if SYNCHRONIZER.search(name):
                faults.append(f"synchronizer stage {name} is a scan flop")
            if "RESETN" in instances[name]["pins"] or "SETN" in instances[name]["pins"]:
                faults.append(f"scan flop {name} has an asynchronous reset or set")
            enable, inverted, _ = design.source(design.net(name, "SE"))
            if enable != ("PORT", "scan_en") or inverted:
                faults.append(f"scan flop {name} takes SE from {enable}, not from scan_en")

        # Check clocks and lockup latches
        clocks, races = {}, []
        for chain in chains:
            check_chain(design, chain, clocks, faults, races)
    except Unreadable as error:
        print(f"SCAN CHAINS FAIL: the trace could not run: {error}", flush=True)
        return 1

    # Report the chains
    os.makedirs(arguments.out, exist_ok=True)
    lengths = {}
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = len(chain["elements"]) - len(flops)
        domains = Counter(element.get("domain", "unknown") for element in flops)
        lengths[chain["index"]] = len(flops)
        chain["length"] = len(flops)
        progress(f"chain {chain['index']}: {len(flops)} flops, {latches} lockup latches, "
                 f"{'inverting' if chain['inverted'] else 'not inverting'}, "
                 + ", ".join(f"{count} on {domain}" for domain, count in domains.most_common()))
    depths = Counter(element.get("depth") for chain in chains for element in chain["elements"])
    progress("clock depth in cells after scan_clk: "
             + ", ".join(f"{depth}: {count} elements" for depth, count in sorted(depths.items(), key=str)))
    progress(f"{len(races)} hops where the later flop is clocked deeper than the one before it")
    for race in races[:10]:
        progress(race)
    if arguments.zero_delay and races:
        faults.append(f"{len(races)} hops can race in a simulation without delays")

    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(arguments.netlist), "chains": chains, "races": races}, handle,
                  indent=1)
    with open(os.path.join(arguments.out, "chain_order.txt"), "w") as handle:
        for chain in chains:
            for position, element in enumerate(chain["elements"]):
                handle.write(f"{chain['index']} {position} {element['kind']} {element['name']} "
                             f"{element['master']} {element.get('domain', 'unknown')} {element.get('depth')}\n")

    for fault in faults[:40]:
        print(f"FAIL {fault}", flush=True)
    if len(faults) > 40:
        print(f"FAIL {len(faults) - 40} more", flush=True)
    if faults or len(chains) != arguments.chains:
        print(f"SCAN CHAINS FAIL: {len(faults)} faults, {len(chains)} of {arguments.chains} chains traced",
              flush=True)
        return 1

    # Write lengths and polarities for the testbench, one chain a line
    with open(bench_file, "w") as handle:
        for chain in sorted(chains, key=lambda chain: chain["index"]):
            handle.write(f"{chain['index']} {chain['length']} {int(chain['inverted'])}\n")
    print(f"SCAN CHAINS PASS: {arguments.chains} chains of {min(lengths.values())} to {max(lengths.values())} "
          f"flops, {len(owners)} scan flops", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
