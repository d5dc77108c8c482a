#!/usr/bin/env python3
# Standalone constraints against the committed ones, port by port

import argparse
import pathlib
import sys

RESETS = ("core_rst_n", "cfg_rst_n")


class TableError(Exception):
    pass


def read_ports(path):
    """{port: {"max" or "min": (slack in ps or None, startpoint, endpoint)}}"""
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            raise TableError(f"{path}:{number}: unparsed row: {line}")
        port = fields[0]
        ports[port] = {}
        for kind, (slack, start, end) in zip(("max", "min"), (fields[2:5], fields[5:8])):
            try:
                ports[port][kind] = (float(slack) if slack else None, start, end)
            except ValueError:
                raise TableError(f"{path}:{number}: no slack value: {line}")
    if not ports:
        raise TableError(f"{path} holds no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Compare each port's worst setup and hold slack under the "
                                                 "standalone constraints with that under the committed ones.")
    parser.add_argument("--tables", required=True,
                        help="folder of MODE_CORNER_committed.tsv and MODE_CORNER_standalone.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference allowed, in ps")
    args = parser.parse_args()

    faults = []
    expected = []
    summary = []
    largest = None
    for mode in args.modes:
        for corner in args.corners:
            tables = {}
            for kind in ("committed", "standalone"):
                path = pathlib.Path(args.tables) / f"{mode}_{corner}_{kind}.tsv"
                if not path.is_file():
                    raise TableError(f"missing {path}")
                tables[kind] = read_ports(path)
            committed, standalone = tables["committed"], tables["standalone"]
            if sorted(committed) != sorted(standalone):
                faults.append(f"{mode} {corner}: the two tables hold different ports")
                continue

            # Compare each port and check
            worst = {"max": None, "min": None}
            compared = 0
            for port in sorted(committed):
                for kind in ("max", "min"):
                    before, after = committed[port][kind], standalone[port][kind]
                    check = "setup" if kind == "max" else "hold"
                    if (before[0] is None) != (after[0] is None):
                        timed = "committed" if after[0] is None else "standalone"
                        faults.append(f"{mode} {corner} {port} {check}: timed under the {timed} constraints only")
                        continue
                    if before[0] is None:
                        continue
                    compared += 1
                    difference = after[0] - before[0]
                    reset = port in RESETS or before[1] in RESETS or after[1] in RESETS
                    if reset and abs(difference) > args.tolerance:
                        expected.append((mode, corner, port, check, before[0], after[0], difference))
                        continue
                    if worst[kind] is None or abs(difference) > abs(worst[kind][0]):
                        worst[kind] = (difference, port)
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, mode, corner, port, check)
                    if abs(difference) > args.tolerance:
                        faults.append(f"{mode} {corner} {port} {check}: {before[0]:+.1f} ps committed, "
                                      f"{after[0]:+.1f} ps standalone ({difference:+.1f} ps)")
            if not compared:
                faults.append(f"{mode} {corner}: no port is timed")
            cells = []
            for kind in ("max", "min"):
                cells.append("-" if worst[kind] is None else f"{worst[kind][0]:+.1f} ({worst[kind][1]})")
            summary.append(f"| {mode} | {corner} | {compared} | " + " | ".join(cells) + " |")
            print(f"sdc_compare: {mode} {corner}: {compared} port checks compared", flush=True)

    # Report the largest difference of each mode and corner
    print("| Mode | Corner | Port checks | Largest setup difference (ps) | Largest hold difference (ps) |")
    print("|---|---|---|---|---|")
    for line in summary:
        print(line)

    # List the reset paths apart
    # Their -ignore_clock_latency bound leaves out the reference register's arrival that the committed
    # output delays add, while the standalone numbers already hold it.
    if expected:
        print("sdc_compare: expected differences on reset paths, whose bound ignores clock latency:")
        for mode, corner, port, check, before, after, difference in expected:
            print(f"sdc_compare:   {mode} {corner} {port} {check}: {before:+.1f} ps committed, "
                  f"{after:+.1f} ps standalone ({difference:+.1f} ps)")

    for fault in faults:
        print(f"sdc_compare: {fault}")
    if faults:
        print(f"sdc_compare: FAIL, {len(faults)} differences over {args.tolerance:.1f} ps or untimed ports")
        return 1
    if largest is None:
        print("sdc_compare: FAIL, nothing was compared")
        return 1
    difference, mode, corner, port, check = largest
    print(f"sdc_compare: PASS, the largest difference is {difference:+.1f} ps ({mode} {corner} {port} {check}), "
          f"within {args.tolerance:.1f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError) as error:
        print(f"sdc_compare: ERROR: {error}")
        print("sdc_compare: FAIL, the check could not run")
        sys.exit(1)
