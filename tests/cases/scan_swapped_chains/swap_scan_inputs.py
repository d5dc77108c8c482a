#!/usr/bin/env python3
"""Netlist with two scan inputs swapped"""

import argparse
import json
import re
import sys
from collections import defaultdict


def progress(text):
    print(f"swap_scan_inputs: {text}", flush=True)


def flops(chain):
    return [element for element in chain["elements"] if element["kind"] == "flop"]


def domains(chain):
    return tuple(sorted({element["domain"] for element in chain["elements"]}))


# Pick two chains of one tree with equal length and polarity, and a place where both have seen the same
# number of inversions, so that the flush pattern cannot tell the swapped chains from the traced ones
def same_tree(chains):
    groups = defaultdict(list)
    for chain in chains:
        groups[(domains(chain), len(flops(chain)), chain["inverted"])].append(chain)
    for key in sorted(groups, key=lambda key: min(chain["index"] for chain in groups[key])):
        group = sorted(groups[key], key=lambda chain: chain["index"])
        if len(group) < 2:
            continue
        first, second = flops(group[0]), flops(group[1])
        middle = len(first) // 2
        for position in sorted(range(1, len(first)), key=lambda position: abs(position - middle)):
            if first[position]["inverted_to_out"] == second[position]["inverted_to_out"]:
                return (group[0], position), (group[1], position)
    raise SystemExit("swap_scan_inputs: no two chains of one tree have the same length and polarity")


# Pick a chain that starts on an input lane tree and a chain of other trees, and swap halfway along the
# lane's own flops
def across_trees(chains):
    lanes = [chain for chain in chains if "rx_clock_mux" in flops(chain)[0]["domain"]]
    if not lanes:
        raise SystemExit("swap_scan_inputs: no chain starts on an input lane tree")
    lane = min(lanes, key=lambda chain: chain["index"])
    others = [chain for chain in chains if not set(domains(chain)) & {flops(lane)[0]["domain"]}]
    if not others:
        raise SystemExit("swap_scan_inputs: no chain on another tree")
    other = min(others, key=lambda chain: chain["index"])
    own = sum(1 for element in flops(lane) if element["domain"] == flops(lane)[0]["domain"])
    position = max(1, min(own, len(flops(other))) // 2)
    return (lane, position), (other, position)


# Find one instance statement and its SI connection
def si_connection(text, name):
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
    statement = re.search(rf"^\s*\S+\s+{re.escape(written)}\s+\(", text, re.M)
    if not statement:
        raise SystemExit(f"swap_scan_inputs: no instance {name} in the netlist")
    start = statement.start()
    end = text.index(";", start)
    match = re.search(r"\.SI\(\s*(\\\S+ |[^)\s]+)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"swap_scan_inputs: {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the netlist's trace")
    parser.add_argument("--pick", required=True, choices=["same-tree", "across-trees"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--picked", required=True, help="file that receives the two chain numbers")
    arguments = parser.parse_args()

    # Pick the two flops
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    picks = same_tree(chains) if arguments.pick == "same-tree" else across_trees(chains)
    names = []
    for chain, position in picks:
        name = flops(chain)[position]["name"]
        names.append(name)
        progress(f"chain {chain['index']} flop {position} of {len(flops(chain))}: {name}")

    # Swap their SI nets in a copy of the netlist
    with open(arguments.netlist) as handle:
        text = handle.read()
    first, second = (si_connection(text, name) for name in names)
    for (start, end, _), net in sorted([(first, second[2]), (second, first[2])], reverse=True):
        text = text[:start] + net + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    with open(arguments.picked, "w") as handle:
        handle.write(" ".join(str(chain["index"]) for chain, _ in sorted(picks, key=lambda pick: pick[0]["index"])))
        handle.write("\n")
    progress(f"SI of {names[0]} now {second[2].strip()}, SI of {names[1]} now {first[2].strip()}, "
             f"in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
