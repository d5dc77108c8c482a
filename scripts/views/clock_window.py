#!/usr/bin/env python3
# Skew window of cfg_clk against core_clk at the pins

import argparse
import pathlib
import sys

CHECKS = [("cfg_to_core", "setup"), ("core_to_cfg", "hold"), ("core_to_cfg", "setup"), ("cfg_to_core", "hold")]


def main():
    parser = argparse.ArgumentParser(description="Find how far cfg_clk may arrive after (+) or before (-) "
                                                 "core_clk at the block's pins with every path between them "
                                                 "keeping positive slack.")
    parser.add_argument("pairs", nargs="+", help="the worst slacks between the two clocks, one file a corner")
    parser.add_argument("--at-least", nargs=2, type=float, metavar=("EARLY", "LATE"),
                        help="a window that the measured one must hold, in ps before and after core_clk")
    args = parser.parse_args()

    # Take the worst of each check and direction over the corners
    worst = {}
    for name in args.pairs:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"clock_window: missing {path}")
            print("clock_window: FAIL, the check could not run")
            return 1
        for line in path.read_text().splitlines():
            corner, check, direction, slack, begin, end = line.split("\t")
            key = (direction, check)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), corner, begin, end)
    missing = [f"{check} {direction}" for direction, check in CHECKS if (direction, check) not in worst]
    if missing:
        print(f"clock_window: no path for {', '.join(missing)}")
        print("clock_window: FAIL, the check could not run")
        return 1

    # A late cfg_clk takes from cfg to core setup and core to cfg hold, and gives to the other two
    print("| Path | Check | Worst slack (ps) | Corner | Bounds |")
    print("|---|---|---|---|---|")
    for direction, check in CHECKS:
        slack, corner, begin, end = worst[(direction, check)]
        late = (direction, check) in CHECKS[:2]
        bound = "late cfg_clk" if late else "early cfg_clk"
        print(f"| {direction.replace('_', ' ')} ({begin} to {end}) | {check} | {slack:+.1f} | {corner} | {bound} |")
    late = min(worst[key][0] for key in CHECKS[:2])
    early = min(worst[key][0] for key in CHECKS[2:])
    print(f"clock_window: cfg_clk may arrive from {early:.1f} ps before to {late:.1f} ps after core_clk "
          f"at the pins, window [{-early:+.1f}, {late:+.1f}] ps")
    if late <= 0 or early <= 0:
        print("clock_window: FAIL, the window holds no skew of zero")
        return 1
    if args.at_least:
        least_early, least_late = args.at_least
        if early < least_early or late < least_late:
            print(f"clock_window: FAIL, the window is narrower than [{-least_early:+.1f}, {least_late:+.1f}] ps")
            return 1
        print(f"clock_window: the window holds [{-least_early:+.1f}, {least_late:+.1f}] ps")
    print("clock_window: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
