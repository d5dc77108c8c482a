#!/usr/bin/env python3
# Netlist without some output ports

import argparse
import re
import sys


def remove_port(text, port):
    """Drop an output port from the first module's port list and declare its net as a wire."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"no port {port} in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare the net as a wire, so that the cells that drive it stay connected
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat Verilog netlist with output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--ports", nargs="+", required=True, help="output ports to remove, whole buses by name")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            text = source.read()
        for port in arguments.ports:
            text = remove_port(text, port)
            print(f"remove_ports: {port} is a wire in {arguments.output}")
    except (OSError, ValueError) as error:
        print(f"remove_ports: FAIL, {arguments.netlist}: {error}")
        return 1

    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
