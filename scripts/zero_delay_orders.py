#!/usr/bin/env python3
"""Zero-delay event orders of a generic gate netlist."""

import argparse
import random
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}
ENABLE_PINS = {"ENA", "SE"}
EARLY_TWINS = {"\\$_DFF_P_": "early_DFF_P", "\\$_DFFE_PP_": "early_DFFE_PP"}
INSTANCE = re.compile(r"^  (\S+)\s+(\S+)\s+\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_cells(lines):
    """Return (type, name, first line, pins) for every instance."""
    cells = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            pins = {}
            first = index
            index += 1
            while not lines[index].strip().startswith(");"):
                pin = PIN.match(lines[index])
                if pin:
                    pins[pin.group(1)] = pin.group(2).strip()
                index += 1
            cells.append((match.group(1), match.group(2), first, pins))
        index += 1
    return cells


def clock_pin(pins):
    return pins.get("C", pins.get("CLK"))


def parent_clocks(cells):
    """Map each clock net that a flip-flop makes to the clock of that flip-flop."""
    driver = {}
    for kind, _, _, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (kind, pins)
    parents = {}

    def parent(net, depth=0):
        if net in parents:
            return parents[net]
        parents[net] = None
        if net in driver and depth < 64:
            kind, pins = driver[net]
            if "DFF" in kind:
                parents[net] = clock_pin(pins)
            else:
                for pin, source in pins.items():
                    if pin not in OUTPUT_PINS | ENABLE_PINS and parent(source, depth + 1):
                        parents[net] = parent(source, depth + 1)
                        break
        return parents[net]

    clocks = {pins["C"] for kind, _, _, pins in cells if kind in EARLY_TWINS}
    return {net: parent(net) for net in clocks if parent(net)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--share", type=float, required=True,
                        help="share of the flip-flops on generated clocks made early, 0 to 1")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        lines = netlist.read().split("\n")
    cells = read_cells(lines)
    parents = parent_clocks(cells)

    # Refuse a netlist without a generated clock, which leaves nothing to order
    generated = [cell for cell in cells if cell[0] in EARLY_TWINS and cell[3]["C"] in parents]
    if not generated:
        sys.exit("zero_delay_orders: no flip-flop on a generated clock, nothing to order")

    # Draw the early flip-flops and give each its parent clock
    # A flip-flop on a generated clock sees its edge a round of updates after the parent edge, so it reads
    # the new values of that edge. Its early twin reads those from before the edge, as silicon does.
    draw = random.Random(args.seed)
    early = [cell for cell in generated if draw.random() < args.share]
    for kind, name, first, pins in early:
        lines[first] = f"  {EARLY_TWINS[kind]} {name} ("
        lines[first + 1] = f"    .S({parents[pins['C']]}),\n" + lines[first + 1]

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    clocks = ", ".join(f"{net} from {parent}" for net, parent in sorted(parents.items()))
    print(f"zero_delay_orders: generated clocks {clocks}; {len(early)} of {len(generated)} "
          f"flip-flops on them made early (share {args.share}, seed {args.seed})")


if __name__ == "__main__":
    main()
