#!/usr/bin/env python3
# Clock insertion and skew at SS and FF

import argparse
import csv
import pathlib
import sys

from timing_runs import (CORNERS, CheckError, add_arguments, check_document_arguments, fields, number,
                         read_result, rst_table, run_session, write_document)

TAG = "clock_report"
SCRIPT = pathlib.Path(__file__).with_name("clock_report.tcl")

# Limits of the specification, in ps
CORE_INSERTION = 350
TX_INSERTION = 420
DOMAIN_SKEW = 80
DOMAINS = ["core_clk", "cfg_clk", "rx_clk_0", "rx_clk_1", "rx_clk_2", "rx_clk_3", "tx_clk"]


def measure(args, corner):
    out = pathlib.Path(args.out)
    result = out / f"{corner}.txt"
    run_session(args, TAG, str(SCRIPT), corner, {"RESULT_FILE": result, "SINK_FILE": out / f"{corner}_sinks.csv"})
    macros = None
    domains = {}
    for words in read_result(result):
        record = fields(words, result)
        if record["kind"] == "corner" and record["name"] == corner:
            continue
        if record["kind"] == "macros":
            macros = int(record["name"])
        elif record["kind"] == "domain":
            for key in ("sinks", "macros", "min", "mean", "max", "spread"):
                record[key] = number(record, key, result)
            domains[record["name"]] = record
        else:
            raise CheckError(f"unparsed line in {result}: {' '.join(words)}")
    if macros is None:
        raise CheckError(f"{result} gives no macro count")
    return macros, domains


def judge(corner, macros, domains):
    """Rows of the table and the faults found at one corner."""
    rows = []
    faults = []
    for name in DOMAINS:
        if name not in domains:
            faults.append(f"{corner} {name}: no register clocked by it was found")
    if "core_clk" in domains and (macros == 0 or domains["core_clk"]["macros"] != macros):
        faults.append(f"{corner} core_clk: {domains['core_clk']['macros']:.0f} of {macros} macro clock pins are on the balanced tree")
    for name, domain in sorted(domains.items()):
        insertion_limit = None
        if corner == "SS" and name in ("core_clk", "core_clk_early"):
            insertion_limit = CORE_INSERTION
        if corner == "SS" and name == "tx_clk":
            insertion_limit = TX_INSERTION
        verdict = "pass"
        if insertion_limit is not None and domain["max"] > insertion_limit:
            verdict = "FAIL"
            faults.append(f"{corner} {name}: insertion {domain['max']:.1f} ps at {domain['latest']} is over {insertion_limit} ps")
        if domain["spread"] > DOMAIN_SKEW:
            verdict = "FAIL"
            faults.append(f"{corner} {name}: skew {domain['spread']:.1f} ps between {domain['earliest']} and "
                          f"{domain['latest']} is over {DOMAIN_SKEW} ps")
        rows.append([name, corner, f"{domain['sinks']:.0f}", f"{domain['macros']:.0f}", f"{domain['min']:.1f}",
                     f"{domain['mean']:.1f}", f"{domain['max']:.1f}",
                     "" if insertion_limit is None else str(insertion_limit), f"{domain['spread']:.1f}",
                     str(DOMAIN_SKEW), verdict])
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of every domain at SS and FF.")
    add_arguments(parser, TAG)
    args = parser.parse_args()
    check_document_arguments(parser, args)
    header = ["Domain", "Corner", "Sinks", "Macros", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
              "Insertion limit (ps)", "Skew (ps)", "Skew limit (ps)", "Result"]
    rows = []
    faults = []
    try:
        for corner in CORNERS:
            macros, domains = measure(args, corner)
            corner_rows, corner_faults = judge(corner, macros, domains)
            rows += corner_rows
            faults += corner_faults
    except CheckError as error:
        print(f"{TAG}: {error}")
        print("CLOCK REPORT FAIL: the check could not run")
        return 1

    # Write the table
    out = pathlib.Path(args.out)
    parasitics = "estimated from the placement" if args.estimate else f"from {args.parasitics}"
    table = rst_table("Clock insertion and skew", header, rows)
    note = (f"Late arrivals at the registers' and macros' clock pins after the rising edge at the clock's source, "
            f"func constraints, parasitics {parasitics}. core_clk counts the sinks behind the core clock mux, "
            f"core_clk_early the divider's branch ahead of it, and tx_clk counts from the core_clk pin through "
            f"the divider.")
    (out / "clock_report.rst").write_text(f"{table}\n{note}\n")
    with open(out / "clock_report.csv", "w", newline="") as handle:
        csv.writer(handle).writerows([header] + rows)
    print(f"{table}\n{note}")
    if args.rst:
        write_document(args, "clock_report.py", table, note)
    for fault in faults:
        print(f"{TAG}: {fault}")
    if faults:
        print(f"CLOCK REPORT FAIL: {len(faults)} of the limits missed")
        return 1
    print("CLOCK REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
