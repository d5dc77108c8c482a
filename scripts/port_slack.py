#!/usr/bin/env python3
# Worst slack of each interface, read from sign-off's timing tables

import argparse
import pathlib
import re
import sys

# Interfaces by port name
INTERFACES = [
    ("rx lanes", re.compile(r"^rx_(data|flag)_\d")),
    ("tx lanes", re.compile(r"^tx_(data|flag)_\d")),
    ("AXI4 read", re.compile(r"^m_axi_")),
    ("AXI4-Lite", re.compile(r"^(s_axil_|cfg_irq$)")),
    ("scan", re.compile(r"^scan_(in|out|en)")),
]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


class ReportError(Exception):
    pass


def interface_of(name):
    port = name.split("[")[0]
    for interface, pattern in INTERFACES:
        if pattern.match(port):
            return interface
    return None


def read_table(path):
    # Rows: slack, max or min, check, count, slack in ns, endpoint, startpoint
    worst = {}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7 or fields[1] not in ("max", "min"):
            raise ReportError(f"{path}:{number}: unparsed slack row: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: no slack value: {line}")
        rows += 1
        for name in (fields[5], fields[6]):
            interface = interface_of(name)
            if interface is None:
                continue
            key = (interface, fields[1])
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[5], fields[6])
    if rows == 0:
        raise ReportError(f"{path} holds no slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the output folder of a sign-off run")
    args = parser.parse_args()

    # Read every mode and corner
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            path = pathlib.Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                raise ReportError(f"missing {path}")
            print(f"port_slack: reading {path}", flush=True)
            results[(mode, corner)] = read_table(path)

    # Print one row an interface: setup at SS, hold at FF, in each mode where it is timed
    print("| Interface | Mode | Setup at SS (ps) | Hold at SS (ps) | Setup at FF (ps) | Hold at FF (ps) |")
    print("|---|---|---|---|---|---|")
    failed = False
    for interface, _ in INTERFACES:
        for mode in MODES:
            cells = []
            for corner in CORNERS:
                for kind in ("max", "min"):
                    entry = results[(mode, corner)].get((interface, kind))
                    if entry is None:
                        cells.append("-")
                        continue
                    cells.append(f"{entry[0] * 1000:+.1f}")
                    failed |= entry[0] < 0
            if all(cell == "-" for cell in cells):
                continue
            print(f"| {interface} | {mode} | " + " | ".join(cells) + " |")
    for interface, _ in INTERFACES:
        if not any((interface, kind) in results[(mode, corner)]
                   for mode in MODES for corner in CORNERS for kind in ("max", "min")):
            raise ReportError(f"no timed path of the {interface} ports")
    print("port_slack: " + ("FAIL, a negative slack" if failed else "every interface has positive slack"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"port_slack: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
