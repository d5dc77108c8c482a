#!/usr/bin/env python3
# Timing model at a top against flat sign-off timing

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from port_slack import ReportError, interface_of  # noqa: E402

RESETS = ("core_rst_n", "cfg_rst_n")
JUDGED = ["rx lanes", "tx lanes", "AXI4 read", "AXI4-Lite"]


def worst_paths(path):
    """Worst slack in ps of each (interface, max or min, from a reset) in a table of sign-off's rows."""
    worst = {}
    rows = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7 or fields[1] not in ("max", "min"):
            raise ReportError(f"{path}:{number}: unparsed slack row: {line}")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise ReportError(f"{path}:{number}: no slack value: {line}")
        rows += 1
        end, start = fields[5], fields[6]
        for name in (end, start):
            interface = interface_of(name)
            if interface is None:
                continue
            key = (interface, fields[1], start in RESETS)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, end, start)
    if rows == 0:
        raise ReportError(f"{path} holds no slack rows")
    return worst


def cell(entry):
    return "-" if entry is None else f"{entry[0]:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare each interface's worst slack at a top of the timing "
                                                 "models with the flat timing of sign-off.")
    parser.add_argument("--signoff", required=True, help="the output folder of a sign-off run")
    parser.add_argument("--top-ss", required=True, help="paths of the top with the SS model")
    parser.add_argument("--top-ff", required=True, help="paths of the top with the FF model")
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="how much more slack, in ps, a model may give than flat timing")
    args = parser.parse_args()

    # Read setup at SS and hold at FF, flat and at the top
    timing = pathlib.Path(args.signoff) / "timing"
    sources = {
        ("flat", "max"): timing / "func" / "SS" / "sta.tsv",
        ("flat", "min"): timing / "func" / "FF" / "sta.tsv",
        ("model", "max"): pathlib.Path(args.top_ss),
        ("model", "min"): pathlib.Path(args.top_ff),
    }
    tables = {}
    for key, path in sources.items():
        if not path.is_file():
            raise ReportError(f"missing {path}")
        print(f"top_check: reading {path}", flush=True)
        tables[key] = worst_paths(path)
    shift = {}
    for corner, kind in (("SS", "max"), ("FF", "min")):
        path = timing / "shift" / corner / "sta.tsv"
        if path.is_file():
            shift[kind] = worst_paths(path)

    # Compare each interface's paths that no reset starts
    print("| Interface | Setup at SS, model | flat | difference | Hold at FF, model | flat | difference |")
    print("|---|---|---|---|---|---|---|")
    faults = []
    largest = None
    for interface in JUDGED:
        cells = []
        for kind, check in (("max", "setup"), ("min", "hold")):
            model = tables[("model", kind)].get((interface, kind, False))
            flat = tables[("flat", kind)].get((interface, kind, False))
            difference = None
            if model is None:
                faults.append(f"{interface}: no {check} path at the top of the models")
            if flat is None:
                faults.append(f"{interface}: no {check} path in sign-off's table")
            if model is not None and flat is not None:
                difference = model[0] - flat[0]
                if largest is None or difference > largest[0]:
                    largest = (difference, interface, check)
                if difference > args.tolerance:
                    faults.append(f"{interface}: the model gives {check} {difference:+.1f} ps more slack than "
                                  f"flat timing ({model[1]} from {model[2]}, flat {flat[1]} from {flat[2]})")
            cells += [cell(model), cell(flat), "-" if difference is None else f"{difference:+.1f}"]
        print(f"| {interface} | " + " | ".join(cells) + " |")

    # List the reset paths, which have no budget, and scan, which the models leave out
    for interface in JUDGED:
        cells = []
        for kind in ("max", "min"):
            model = tables[("model", kind)].get((interface, kind, True))
            flat = tables[("flat", kind)].get((interface, kind, True))
            difference = "-" if model is None or flat is None else f"{model[0] - flat[0]:+.1f}"
            cells += [cell(model), cell(flat), difference]
        if cells.count("-") < len(cells):
            print(f"| {interface}, from a reset (not judged) | " + " | ".join(cells) + " |")
    if shift:
        cells = []
        for kind in ("max", "min"):
            cells += ["-", cell(shift.get(kind, {}).get(("scan", kind, False))), "-"]
        print("| scan, shift mode (no model) | " + " | ".join(cells) + " |")

    for fault in faults:
        print(f"top_check: {fault}")
    if faults:
        print(f"top_check: FAIL, {len(faults)} faults against a tolerance of {args.tolerance:.1f} ps")
        return 1
    print(f"top_check: PASS, the models give at most {largest[0]:+.1f} ps more slack than flat timing "
          f"({largest[1]}, {largest[2]}), within {args.tolerance:.1f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f"top_check: ERROR: {error}")
        print("top_check: FAIL, the check could not run")
        sys.exit(1)
