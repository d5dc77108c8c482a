#!/usr/bin/env python3
# Top module around the block's timing model

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a top module that holds the block as one cell, with the "
                                                 "netlist's ports, so that the timer links it against the model.")
    parser.add_argument("--netlist", required=True, help="the block's netlist")
    parser.add_argument("--top", default="mctnr")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the port declarations of the block's module
    declarations = []
    inside = False
    with open(args.netlist) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{args.top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line) and declarations:
                break
    if not declarations:
        print(f"model_wrapper: no ports of module {args.top} in {args.netlist}")
        return 1

    names = [name for _, _, name in declarations]
    lines = [f"module {args.top}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_block (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"model_wrapper: {len(names)} ports of {args.top} from {args.netlist} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
