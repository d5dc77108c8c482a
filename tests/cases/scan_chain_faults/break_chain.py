#!/usr/bin/env python3
"""Placed layout with a broken scan chain"""

import argparse
import re
import sys
from collections import defaultdict

CORE_UNITS = ("u_deblock", "u_blend", "u_search", "u_fetch")


def progress(text):
    print(f"break_chain: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Net statements of the DEF, with their connections
def read_nets(text):
    match = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        raise SystemExit("break_chain: the DEF has no NETS section")
    start = match.start(1)
    nets = {}
    for statement in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", match.group(1), re.M | re.S):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(2).split("+")[0])
        nets[plain(statement.group(1))] = {"span": (start + statement.start(), start + statement.end()),
                                            "raw": statement.group(1),
                                            "connections": [(plain(owner), pin) for owner, pin in connections]}
    return nets


def write_nets(text, nets, changed):
    for name in sorted(changed, key=lambda name: nets[name]["span"][0], reverse=True):
        net = nets[name]
        pins = " ".join(f"( {escaped(owner)} {pin} )" for owner, pin in net["connections"])
        start, end = net["span"]
        text = text[:start] + f"    - {net['raw']} {pins} + USE SIGNAL ;\n" + text[end:]
    return text


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name) if name != "PIN" else name


def move(nets, owner, pin, source, target):
    nets[source]["connections"].remove((owner, pin))
    nets[target]["connections"].append((owner, pin))


# Scan neighbours: the flop, latch or scan_out gate that an output feeds, through buffers
def links(nets, masters):
    after, net_of = {}, defaultdict(dict)
    for name, net in nets.items():
        for owner, pin in net["connections"]:
            net_of[owner][pin] = name

    def loads(net):
        found, queue = [], [net]
        while queue:
            for owner, pin in nets[queue.pop()]["connections"]:
                master = masters.get(owner, "")
                if pin == "SI" or owner.startswith("scan_out_gate") or (pin == "D" and owner.startswith("scan_lockup_")):
                    found.append(owner)
                elif pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master) and "Y" in net_of[owner]:
                    queue.append(net_of[owner]["Y"])
        return found

    for owner, pins in net_of.items():
        for pin in ("QN", "Q"):
            if pin in pins and (masters.get(owner, "").startswith("SDFH") or owner.startswith("scan_lockup_")):
                found = loads(pins[pin])
                if len(found) == 1:
                    after[owner] = found[0]
    return after, net_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--fault", required=True, choices=["no-latch", "unbalanced"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.layout) as handle:
        text = handle.read()
    nets = read_nets(text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise SystemExit("break_chain: the DEF has no COMPONENTS section")
    masters = {plain(name): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    after, net_of = links(nets, masters)
    progress(f"{len(nets)} nets, {len(after)} scan links in {arguments.layout}")

    # Join the flops on both sides of the first lockup latch directly
    if arguments.fault == "no-latch":
        latches = sorted(owner for owner in net_of if owner.startswith("scan_lockup_"))
        if not latches:
            raise SystemExit("break_chain: the layout has no lockup latch")
        latch = latches[0]
        flop = after.get(latch)
        if flop is None or "SI" not in net_of[flop]:
            raise SystemExit(f"break_chain: {latch} feeds no scan flop")
        source, target = net_of[latch]["D"], net_of[latch]["Q"]
        nets[source]["connections"].remove((latch, "D"))
        move(nets, flop, "SI", target, source)
        changed = {source, target}
        progress(f"{flop} now takes SI from {source}, ahead of {latch}")

    # Move a flop from the middle of one chain into another, both within one core unit
    else:
        before = {load: driver for driver, load in after.items()}
        unit = lambda name: name.split(".")[0]
        direct = lambda flop: flop in after and after[flop] in net_of and \
            net_of[after[flop]].get("SI") == net_of[flop].get("QN")
        picks = [flop for flop in sorted(after) if unit(flop) in CORE_UNITS and flop in before
                 and unit(before[flop]) == unit(flop) == unit(after[flop]) and direct(flop) and direct(before[flop])]
        if len(picks) < 2:
            raise SystemExit("break_chain: no flop of a core unit between two of its own")
        chain_of = {}
        for start in [owner for owner in after if owner not in before]:
            owner, steps = start, 0
            while owner in after and steps < 100000:
                chain_of[owner] = start
                owner, steps = after[owner], steps + 1
        # The host chain must be at least as long as the donor, or the move can leave the lengths within one
        # flop of each other, as when a flop goes from a longer chain to the one shorter chain.
        length = {}
        for start in chain_of.values():
            length[start] = length.get(start, 0) + 1
        moved = picks[len(picks) // 2]
        host = next(flop for flop in picks if chain_of.get(flop) != chain_of.get(moved) and unit(flop) == unit(moved)
                    and flop not in (before[moved], after[moved])
                    and length[chain_of[flop]] >= length[chain_of[moved]])
        previous, following, host_next = before[moved], after[moved], after[host]
        move(nets, following, "SI", net_of[moved]["QN"], net_of[previous]["QN"])
        move(nets, moved, "SI", net_of[previous]["QN"], net_of[host]["QN"])
        move(nets, host_next, "SI", net_of[host]["QN"], net_of[moved]["QN"])
        changed = {net_of[moved]["QN"], net_of[previous]["QN"], net_of[host]["QN"]}
        progress(f"{moved} moved from between {previous} and {following} to after {host}")

    with open(arguments.out, "w") as handle:
        handle.write(write_nets(text, nets, changed))
    progress(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
