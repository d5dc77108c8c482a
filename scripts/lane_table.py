#!/usr/bin/env python3
# Per-lane table of clock spread, bit spread and clock-to-data skew at SS and FF

import argparse
import csv
import pathlib
import sys

from timing_runs import (CORNERS, CheckError, add_arguments, check_document_arguments, fields, number,
                         read_result, rst_table, run_session, write_document)

TAG = "lane_table"
SCRIPT = pathlib.Path(__file__).with_name("lane_table.tcl")
LANES = [f"{side}_{lane}" for lane in range(4) for side in ("rx", "tx")]

# Limits of the specification, in ps
CLOCK_SPREAD = 15
BIT_SPREAD = 40
CLOCK_TO_DATA = 200


def measure(args, corner):
    out = pathlib.Path(args.out)
    result = out / f"{corner}.txt"
    run_session(args, TAG, str(SCRIPT), corner, {"RESULT_FILE": result, "BIT_FILE": out / f"{corner}_bits.csv"})
    lanes = {}
    for words in read_result(result):
        record = fields(words, result)
        if record["kind"] == "corner" and record["name"] == corner:
            continue
        if record["kind"] != "lane":
            raise CheckError(f"unparsed line in {result}: {' '.join(words)}")
        keys = ["bits", "clock_spread", "bit_spread"]
        if record["name"].startswith("tx_"):
            keys += ["skew_min", "skew_max"]
        for key in keys:
            record[key] = number(record, key, result)
        lanes[record["name"]] = record
    missing = [lane for lane in LANES if lane not in lanes]
    if missing:
        raise CheckError(f"{result} lacks lanes {', '.join(missing)}")
    return lanes


def judge(corner, lanes):
    rows = []
    faults = []
    for name in LANES:
        lane = lanes[name]
        problems = []
        if lane["clock_spread"] > CLOCK_SPREAD:
            problems.append(f"clock spread {lane['clock_spread']:.1f} ps is over {CLOCK_SPREAD} ps")
        if lane["bit_spread"] > BIT_SPREAD:
            problems.append(f"bit spread {lane['bit_spread']:.1f} ps is over {BIT_SPREAD} ps")
        skew = ""
        if name.startswith("tx_"):
            skew = f"{lane['skew_min']:+.1f} to {lane['skew_max']:+.1f}"
            if lane["skew_min"] < -CLOCK_TO_DATA or lane["skew_max"] > CLOCK_TO_DATA:
                problems.append(f"clock-to-data skew {skew} ps leaves +-{CLOCK_TO_DATA} ps")
        faults += [f"{corner} {name}: {problem}" for problem in problems]
        rows.append([name, corner, f"{lane['clock_spread']:.1f}", f"{lane['bit_spread']:.1f}", skew,
                     "FAIL" if problems else "pass"])
    return rows, faults


# Compare every figure with a table of another layout
def compare(rows, path, within):
    try:
        with open(path, newline="") as handle:
            reference = list(csv.reader(handle))[1:]
    except OSError as error:
        raise CheckError(f"cannot read the reference table {path}: {error.strerror}")
    expected = {(row[0], row[1]): row for row in reference}
    faults = []
    for row in rows:
        key = (row[0], row[1])
        if key not in expected:
            faults.append(f"{row[1]} {row[0]}: not in {path}")
            continue
        for column, now, then in zip(("clock spread", "bit spread", "clock to data"), row[2:5], expected[key][2:5]):
            pairs = list(zip([float(part) for part in now.replace(" to ", " ").split()],
                             [float(part) for part in then.replace(" to ", " ").split()]))
            if len(now.split()) != len(then.split()) or any(abs(a - b) > within for a, b in pairs):
                faults.append(f"{row[1]} {row[0]}: {column} {now} ps against {then} ps in {path}")
    if len(expected) != len(rows):
        faults.append(f"{path} holds {len(expected)} rows, this table {len(rows)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Per-lane clock spread, bit spread and output clock-to-data skew.")
    add_arguments(parser, TAG)
    parser.add_argument("--reference", help="lane_table.csv of another layout, which every figure must match")
    parser.add_argument("--within", type=float, default=0.5, help="the largest difference from the reference, ps")
    args = parser.parse_args()
    check_document_arguments(parser, args)
    header = ["Lane", "Corner", f"Clock spread (ps, <= {CLOCK_SPREAD})", f"Bit spread (ps, <= {BIT_SPREAD})",
              f"Clock to data (ps, +-{CLOCK_TO_DATA})", "Result"]
    rows = []
    faults = []
    try:
        for corner in CORNERS:
            corner_rows, corner_faults = judge(corner, measure(args, corner))
            rows += corner_rows
            faults += corner_faults
    except CheckError as error:
        print(f"{TAG}: {error}")
        print("LANE TABLE FAIL: the check could not run")
        return 1

    # Write the table
    out = pathlib.Path(args.out)
    parasitics = "estimated from the placement" if args.estimate else f"from {args.parasitics}"
    table = rst_table("Lane balance", header, rows)
    note = (f"Clock spread is taken at each lane's capture (rx) or launch (tx) registers, bit spread over the "
            f"data paths from the pins (rx) or the data arrivals at the pins (tx), and clock to data from each "
            f"output bit to the forwarded clock's rising edge, 1 ns after the launch edge, early against early "
            f"and late against late arrivals. Func constraints, parasitics {parasitics}.")
    (out / "lane_table.rst").write_text(f"{table}\n{note}\n")
    with open(out / "lane_table.csv", "w", newline="") as handle:
        csv.writer(handle).writerows([header] + rows)
    print(f"{table}\n{note}")
    if args.rst:
        write_document(args, "lane_table.py", table, note)
    for fault in faults:
        print(f"{TAG}: {fault}")
    if faults:
        print(f"LANE TABLE FAIL: {len(faults)} of the lane budgets missed")
        return 1
    if args.reference:
        try:
            differences = compare(rows, args.reference, args.within)
        except CheckError as error:
            print(f"{TAG}: {error}")
            print("LANE TABLE FAIL: the comparison could not run")
            return 1
        for difference in differences:
            print(f"{TAG}: {difference}")
        if differences:
            print(f"LANE TABLE FAIL: {len(differences)} figures differ from {args.reference} by more than "
                  f"{args.within} ps")
            return 1
        print(f"{TAG}: every figure within {args.within} ps of {args.reference}")
    print("LANE TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
