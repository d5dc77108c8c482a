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

# Own target: core_clk skew over its registers and SRAMs at SS, in ps
CORE_SKEW = 40

# The specification's SRAM clock lead over the core_clk registers' mean at SS, and its tolerance, in ps
SRAM_LEAD = 12.0
SRAM_TOLERANCE = 5.0
DOMAINS = {
    "func": ["core_clk", "core_clk_early", "cfg_clk", "rx_clk_0", "rx_clk_1", "rx_clk_2", "rx_clk_3", "tx_clk"],
    "shift": ["scan_clk"],
}


def measure(args, corner, mode):
    out = pathlib.Path(args.out)
    result = out / f"{corner}_{mode}.txt"
    sdc = args.sdc if mode == "func" else args.shift_sdc
    outputs = {"RESULT_FILE": result, "SINK_FILE": out / f"{corner}_{mode}_sinks.csv"}
    run_session(args, TAG, str(SCRIPT), corner, outputs, {"SDC_FILE": sdc, "CLOCK_MODE": mode}, f"{corner}_{mode}")
    counts = {}
    domains = {}
    for words in read_result(result):
        record = fields(words, result)
        if (record["kind"], record["name"]) in (("corner", corner), ("mode", mode)):
            continue
        if record["kind"] in ("macros", "gates", "still") and record["name"].isdigit():
            counts[record["kind"]] = int(record["name"])
        elif record["kind"] == "domain":
            for key in ("sinks", "gates", "macros", "min", "mean", "max", "spread"):
                record[key] = number(record, key, result)
            if record.get("register_spread") == "none":
                record["register_spread"] = None
            else:
                record["register_spread"] = number(record, "register_spread", result)
            for key in ("earliest", "latest"):
                if key not in record:
                    raise CheckError(f"{result}: domain {record['name']} names no {key} sink")
            domains[record["name"]] = record
        else:
            raise CheckError(f"unparsed line in {result}: {' '.join(words)}")
    for kind in ("macros", "gates", "still"):
        if kind not in counts:
            raise CheckError(f"{result} gives no count of {kind}")
    return counts, domains


def join_corner(out, corner):
    """Gather both modes of one corner into the corner's result and sink files."""
    results = [(out / f"{corner}_{mode}.txt") for mode in DOMAINS]
    sinks = [(out / f"{corner}_{mode}_sinks.csv").read_text().splitlines(keepends=True) for mode in DOMAINS]
    (out / f"{corner}.txt").write_text("".join(path.read_text() for path in results))
    (out / f"{corner}_sinks.csv").write_text("".join(sinks[0] + [line for lines in sinks[1:] for line in lines[1:]]))
    for mode in DOMAINS:
        (out / f"{corner}_{mode}.txt").unlink()
        (out / f"{corner}_{mode}_sinks.csv").unlink()


def judge(corner, mode, counts, domains):
    """Rows of the table and the faults found at one corner in one mode."""
    rows = []
    faults = []
    for name in DOMAINS[mode]:
        if name not in domains:
            faults.append(f"{corner} {mode} {name}: no sink clocked by it was found")
    macro_clock = "core_clk" if mode == "func" else "scan_clk"
    if macro_clock in domains and (counts["macros"] == 0 or domains[macro_clock]["macros"] != counts["macros"]):
        faults.append(f"{corner} {mode} {macro_clock}: {domains[macro_clock]['macros']:.0f} of {counts['macros']} "
                      f"macro clock pins are clocked by it")
    for name, domain in sorted(domains.items()):
        insertion_limit = None
        if corner == "SS" and name in ("core_clk", "core_clk_early"):
            insertion_limit = CORE_INSERTION
        if corner == "SS" and name == "tx_clk":
            insertion_limit = TX_INSERTION
        verdict = "pass"
        if insertion_limit is not None and domain["max"] > insertion_limit:
            verdict = "FAIL"
            faults.append(f"{corner} {mode} {name}: insertion {domain['max']:.1f} ps at {domain['latest']} is over "
                          f"{insertion_limit} ps")
        skew_limit = CORE_SKEW if (corner, mode, name) == ("SS", "func", "core_clk") else DOMAIN_SKEW
        if domain["spread"] > skew_limit:
            verdict = "FAIL"
            faults.append(f"{corner} {mode} {name}: skew {domain['spread']:.1f} ps between {domain['earliest']} "
                          f"and {domain['latest']} is over {skew_limit} ps")
        register_spread = domain["register_spread"]
        rows.append([name, mode, corner, f"{domain['sinks']:.0f}", f"{domain['macros']:.0f}", f"{domain['min']:.1f}", f"{domain['mean']:.1f}",
                     f"{domain['max']:.1f}", "" if insertion_limit is None else str(insertion_limit),
                     f"{domain['spread']:.1f}", "" if register_spread is None else f"{register_spread:.1f}",
                     str(skew_limit), verdict, domain["earliest"], domain["latest"]])
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of every domain at SS and FF, "
                                                 "in func and shift mode.")
    add_arguments(parser, TAG)
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc",
                        help="scan shift constraints (default: %(default)s)")
    args = parser.parse_args()
    check_document_arguments(parser, args)
    header = ["Domain", "Mode", "Corner", "Sinks", "Macros", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
              "Insertion limit (ps)", "Skew (ps)", "Skew without macros (ps)", "Skew limit (ps)", "Result",
              "Earliest sink", "Latest sink"]
    rows = []
    faults = []
    out = pathlib.Path(args.out)
    try:
        for path in (args.sdc, args.shift_sdc):
            if not pathlib.Path(path).is_file():
                raise CheckError(f"missing constraints {path}")
        for corner in CORNERS:
            for mode in DOMAINS:
                counts, domains = measure(args, corner, mode)
                mode_rows, mode_faults = judge(corner, mode, counts, domains)
                rows += mode_rows
                faults += mode_faults
            join_corner(out, corner)
    except CheckError as error:
        print(f"{TAG}: {error}")
        print("CLOCK REPORT FAIL: the check could not run")
        return 1

    # Judge each SRAM clock pin's lead over the mean of the core_clk registers in func mode
    # An arrival here is the mean of the early and the late one, as the specification's lead counts it. The
    # specification sets the lead at SS; the FF rows are reported only.
    lead_rows = []
    try:
        for corner in CORNERS:
            with open(out / f"{corner}_sinks.csv", newline="") as handle:
                sinks = [row for row in csv.DictReader(handle)
                         if row["mode"] == "func" and row["domain"] == "core_clk"]
            middle = {}
            for row in sinks:
                if not row["early_ps"] or not row["late_ps"]:
                    raise CheckError(f"{corner} sink {row['pin']} has no early or late arrival")
                time = (float(row["early_ps"]) + float(row["late_ps"])) / 2
                middle.setdefault(row["kind"], []).append((row["pin"], time))
            if not middle.get("register") or not middle.get("macro"):
                raise CheckError(f"{corner}: no core_clk registers or macros among the sinks")
            mean = sum(time for _, time in middle["register"]) / len(middle["register"])
            for pin, time in sorted(middle["macro"]):
                lead = mean - time
                verdict = "reported"
                if corner == "SS":
                    verdict = "pass"
                    if abs(lead - SRAM_LEAD) > SRAM_TOLERANCE:
                        verdict = "FAIL"
                        faults.append(f"SS func SRAM clock lead {lead:.1f} ps at {pin} is outside "
                                      f"{SRAM_LEAD:.0f} ps within {SRAM_TOLERANCE:.0f} ps")
                lead_rows.append([corner, pin, f"{time:.1f}", f"{mean:.1f}", f"{lead:.1f}", verdict])
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"{TAG}: SRAM clock lead: {error}")
        print("CLOCK REPORT FAIL: the check could not run")
        return 1
    lead_table = rst_table("SRAM clock lead", ["Corner", "SRAM clock pin", "Arrival (ps)", "Register mean (ps)",
                                                "Lead (ps)", "Result"], lead_rows)

    # Write the tables
    parasitics = "estimated from the placement" if args.estimate else f"from {args.parasitics}"
    table = rst_table("Clock insertion and skew", header[:13], [row[:13] for row in rows])
    sink_table = rst_table("Earliest and latest sinks", header[:3] + header[13:], [row[:3] + row[13:] for row in rows])
    note = (f"Late arrivals at the clock pins after the rising edge at the clock's source, parasitics {parasitics}. "
            f"The func rows time the functional constraints over every register and macro clock pin. "
            f"core_clk_early holds the divider's toggle flop alone, which takes core_clk ahead of the core clock "
            f"mux, and core_clk counts every other core_clk register, whichever branch feeds it. tx_clk counts from "
            f"the core_clk pin through the divider. The shift rows time the scan shift constraints over every "
            f"register that scan_clk reaches (the scan flops and the other registers behind the clock muxes and "
            f"the clock gates) and the macros. Clock gates and their copies pass the clock on and are parts of "
            f"the tree in both modes. The macros count because the "
            f"specification bounds the skew of a domain over its flop and macro clock pins, and in shift mode "
            f"scan_clk reaches the macros through the core clock mux. The divider and its reset synchronizer stay "
            f"on the held core_clk in shift mode and are not counted there. scan_en is left free in the shift "
            f"timing, because the timer drops the rising arc of a clock gate whose test enable is held at 1. "
            f"Besides the specification's limits, core_clk at SS must keep its skew over registers and SRAMs "
            f"within {CORE_SKEW} ps. The skew without macros leaves the SRAMs out, whose clock pins lead the "
            f"registers' mean by 12 ps by design. The spare flops, whose clock pins are tied low until a later "
            f"change connects them, are no sinks. The SRAM clock lead table takes each arrival as the mean of "
            f"the early and the late one, as the specification counts the lead of {SRAM_LEAD:.0f} ps within "
            f"{SRAM_TOLERANCE:.0f} ps at SS, judges it at SS and reports it at FF.")
    (out / "clock_report.rst").write_text(f"{table}\n{sink_table}\n{lead_table}\n{note}\n")
    with open(out / "clock_report.csv", "w", newline="") as handle:
        csv.writer(handle).writerows([header] + rows)
    print(f"{table}\n{lead_table}\n{note}")
    if args.rst:
        write_document(args, "clock_report.py", f"{table}\n{sink_table}\n{lead_table}", note)
    for fault in faults:
        print(f"{TAG}: {fault}")
    if faults:
        print(f"CLOCK REPORT FAIL: {len(faults)} of the limits missed")
        return 1
    print("CLOCK REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
