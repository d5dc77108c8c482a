#!/usr/bin/env python3
"""Netlist with a chain flop renamed as a spare cell, so that a spare flop sits on a scan chain"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="traced netlist")
    parser.add_argument("--chains", required=True, help="chains.json of the trace")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    flops = [element["name"] for element in chains[0]["elements"] if element["kind"] == "flop"]
    if not flops:
        sys.exit("spare_on_chain: chain 0 holds no flop")
    victim = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()
    # The netlist writes a name with brackets or dollars escaped, ended by a space
    if re.fullmatch(r"[A-Za-z_][\w]*", victim):
        text, count = re.subn(r"\b" + re.escape(victim) + r"\b", "spare_on_chain_flop", text)
    else:
        text, count = re.subn(re.escape("\\" + victim + " "), "spare_on_chain_flop ", text)
    if count != 1:
        sys.exit(f"spare_on_chain: found {victim} {count} times in {args.netlist}, not once")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spare_on_chain: {victim} on chain 0 renamed spare_on_chain_flop in {args.out}")


if __name__ == "__main__":
    main()
