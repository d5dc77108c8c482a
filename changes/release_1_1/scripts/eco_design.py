#!/usr/bin/env python3
"""ECO design description"""

import argparse
import json
import os
import sys


def progress(text):
    print(f"eco_design: {text}", flush=True)


# Point every source that the patched copy holds at the copy
def rewrite(path, prefix):
    with open(path) as handle:
        design = json.load(handle)
    moved = 0

    def local(name):
        nonlocal moved
        copied = os.path.join(prefix, name)
        if os.path.exists(copied):
            moved += 1
            return copied
        if not os.path.exists(name):
            raise SystemExit(f"eco_design: {name} is neither in {prefix} nor in the project")
        return name

    design["files"] = [local(name) for name in design["files"]]
    design["bench"]["files"] = [local(name) for name in design["bench"]["files"]]
    design["model"] = local(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    progress(f"{path}: {moved} sources taken from {prefix}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--prefix", help="rewrite the design's paths to the copy under this folder")
    parser.add_argument("--files", action="store_true", help="print the RTL files")
    arguments = parser.parse_args()
    if arguments.prefix:
        rewrite(arguments.design, arguments.prefix)
    if arguments.files:
        with open(arguments.design) as handle:
            files = json.load(handle)["files"]
        if not files:
            sys.exit("eco_design: no RTL files")
        print(" ".join(files))


if __name__ == "__main__":
    main()
