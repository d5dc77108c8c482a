#!/usr/bin/env python3
# Clock report comparison

import argparse
import csv
import pathlib
import sys

TAG = "compare_clock_reports"
CORNERS = ("SS", "FF")
KEY = ("Domain", "Mode", "Corner")
NAMES = ("Earliest sink", "Latest sink")
LEAD_TITLE = "SRAM clock lead"
LEAD_KEY = ("Corner", "SRAM clock pin")
LEAD_FIGURES = ("Arrival (ps)", "Register mean (ps)", "Lead (ps)", "Result")
COUNTS = ("macros", "gates", "still")


class Unreadable(Exception):
    pass


def progress(text):
    print(f"{TAG}: {text}", flush=True)


def same(first, second):
    """Equal as printed, taking -0.0 and 0.0 as one number."""
    try:
        return float(first) == float(second)
    except ValueError:
        return first == second


# Allow one printed digit on times
# The change's new wires couple to clock leaves nearby, and sign-off's extraction moves some arrivals by
# hundredths of a ps, which can turn the last printed digit. Counts and names must stay exactly equal.
RESOLUTION_PS = 0.1


def close(first, second):
    try:
        return abs(float(first) - float(second)) <= RESOLUTION_PS + 1e-9
    except ValueError:
        return first == second


# Domain table
def read_domains(folder):
    path = folder / "clock_report.csv"
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Unreadable(f"{path} is empty")
    header = rows[0]
    missing = [name for name in KEY + NAMES if name not in header]
    if missing:
        raise Unreadable(f"{path} has no column {', '.join(missing)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Unreadable(f"{path} line {number} has {len(row)} fields, not {len(header)}")
        record = dict(zip(header, row))
        key = tuple(record[name] for name in KEY)
        if key in table:
            raise Unreadable(f"{path} line {number} repeats {' '.join(key)}")
        table[key] = record
    if not table:
        raise Unreadable(f"{path} has no domain rows")
    return header, table


# SRAM clock lead table of the report's document, split on its rule line
def read_leads(folder):
    path = folder / "clock_report.rst"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if LEAD_TITLE not in lines:
        raise Unreadable(f"{path} has no table {LEAD_TITLE}")
    start = lines.index(LEAD_TITLE)
    rules = [index for index in range(start, len(lines)) if lines[index].startswith("=")][:3]
    if len(rules) != 3 or rules[1] != rules[0] + 2:
        raise Unreadable(f"{path}: the table {LEAD_TITLE} is not a simple table")
    rule = lines[rules[0]]
    spans = []
    column = 0
    for width in (len(part) for part in rule.split()):
        column = rule.index("=" * width, column)
        spans.append((column, column + width))
        column += width

    def cells(line):
        if any(line[end:next_start].strip() for (_, end), (next_start, _) in zip(spans, spans[1:])):
            raise Unreadable(f"{path}: line outside the columns of {LEAD_TITLE}: {line}")
        return [line[begin:end].strip() for begin, end in spans[:-1]] + [line[spans[-1][0]:].strip()]

    header = cells(lines[rules[0] + 1])
    missing = [name for name in LEAD_KEY + ("Lead (ps)",) if name not in header]
    if missing:
        raise Unreadable(f"{path}: {LEAD_TITLE} has no column {', '.join(missing)}")
    table = {}
    for line in lines[rules[1] + 1:rules[2]]:
        record = dict(zip(header, cells(line)))
        try:
            float(record["Lead (ps)"])
        except ValueError:
            raise Unreadable(f"{path}: lead not understood: {line}")
        table[tuple(record[name] for name in LEAD_KEY)] = record
    if not table:
        raise Unreadable(f"{path}: {LEAD_TITLE} has no rows")
    return header, table


# Counts of macros, clock gates and clockless sinks in each corner's result
def read_counts(folder):
    counts = {}
    for corner in CORNERS:
        path = folder / f"{corner}.txt"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        mode = None
        for line in lines:
            words = line.split()
            if words[:1] == ["mode"] and len(words) == 2:
                mode = words[1]
            elif words[:1] and words[0] in COUNTS and len(words) == 2 and words[1].isdigit():
                if mode is None:
                    raise Unreadable(f"{path}: {words[0]} before any mode")
                counts[(corner, mode, words[0])] = words[1]
            elif not words or words[0] not in ("corner", "domain", "end"):
                raise Unreadable(f"unparsed line in {path}: {line}")
        if not any(key[0] == corner for key in counts):
            raise Unreadable(f"{path} gives no counts")
    return counts


# Arrivals at each sink, compared for the record only
def read_sinks(folder):
    arrivals = {}
    for corner in CORNERS:
        path = folder / f"{corner}_sinks.csv"
        try:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle):
                    arrivals[(row["corner"], row["mode"], row["domain"], row["pin"])] = (row["early_ps"], row["late_ps"])
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        except KeyError as error:
            raise Unreadable(f"{path} has no column {error}")
    return arrivals


def compare_tables(name, header, ours, theirs, keys, ignored, differences, digits):
    for key in sorted(set(theirs) - set(ours)):
        differences.append(f"{name} {' '.join(key)}: in the reference only")
    for key in sorted(set(ours) - set(theirs)):
        differences.append(f"{name} {' '.join(key)}: not in the reference")
    compared = 0
    for key in sorted(set(ours) & set(theirs)):
        for column in header:
            if column in keys or column in ignored or column not in theirs[key]:
                continue
            compared += 1
            if same(ours[key][column], theirs[key][column]):
                continue
            text = (f"{name} {' '.join(key)}: {column} {ours[key][column] or 'empty'}, "
                    f"the reference {theirs[key][column] or 'empty'}")
            if "(ps)" in column and close(ours[key][column], theirs[key][column]):
                digits.append(text)
            else:
                differences.append(text)
    return compared


def main():
    parser = argparse.ArgumentParser(description="Compare the clock tree figures of two clock reports at their "
                                                 "printed precision, times within one printed digit.")
    parser.add_argument("--report", required=True, help="clock report folder of the layout under check")
    parser.add_argument("--reference", required=True, help="clock report folder of the reference layout")
    args = parser.parse_args()
    ours_folder, theirs_folder = pathlib.Path(args.report), pathlib.Path(args.reference)
    try:
        progress(f"reading {ours_folder} and {theirs_folder}")
        domain_header, ours = read_domains(ours_folder)
        reference_header, theirs = read_domains(theirs_folder)
        if domain_header != reference_header:
            raise Unreadable("the two domain tables have different columns")
        lead_header, our_leads = read_leads(ours_folder)
        _, their_leads = read_leads(theirs_folder)
        our_counts, their_counts = read_counts(ours_folder), read_counts(theirs_folder)
        our_sinks, their_sinks = read_sinks(ours_folder), read_sinks(theirs_folder)
    except Unreadable as error:
        progress(str(error))
        print("CLOCK COMPARISON FAIL: the comparison could not run")
        return 2

    # Compare the figures
    # Sink names are reported when they change, since a tie between two sinks may fall either way.
    differences = []
    digits = []
    figures = compare_tables("domain", domain_header, ours, theirs, KEY, NAMES, differences, digits)
    figures += compare_tables("SRAM clock lead", lead_header, our_leads, their_leads, LEAD_KEY, (), differences,
                              digits)
    for key in sorted(set(our_counts) | set(their_counts)):
        figures += 1
        if our_counts.get(key) != their_counts.get(key):
            differences.append(f"{' '.join(key[:2])} {key[2]} count: {our_counts.get(key, 'none')}, "
                               f"the reference {their_counts.get(key, 'none')}")
    progress(f"{len(ours)} domain rows, {len(our_leads)} SRAM clock leads and {len(our_counts)} counts, "
             f"{figures} figures compared")
    for key in sorted(set(ours) & set(theirs)):
        for column in NAMES:
            if ours[key][column] != theirs[key][column]:
                progress(f"note: domain {' '.join(key)}: {column} {ours[key][column]}, "
                         f"the reference {theirs[key][column]}")

    # Report the sinks that moved
    moved = []
    for key in sorted(set(our_sinks) & set(their_sinks)):
        early, late = our_sinks[key]
        reference_early, reference_late = their_sinks[key]
        if not (same(early, reference_early) and same(late, reference_late)):
            shift = max(abs(float(a or 0) - float(b or 0)) for a, b in ((early, reference_early), (late, reference_late)))
            moved.append((shift, key, f"{early}/{late} ps, the reference {reference_early}/{reference_late} ps"))
    only = len(set(our_sinks) ^ set(their_sinks))
    progress(f"{len(moved)} of {len(our_sinks)} sink arrivals moved by a printed digit, "
             f"{only} sinks in one report only")
    for shift, key, text in sorted(moved, reverse=True)[:10]:
        progress(f"note: sink {' '.join(key)}: {text}")

    for text in digits:
        progress(f"within {RESOLUTION_PS} ps: {text}")
    for difference in differences:
        progress(difference)
    if differences:
        count = f"{len(differences)} figure differs" if len(differences) == 1 else f"{len(differences)} figures differ"
        print(f"CLOCK COMPARISON FAIL: {count} from {theirs_folder}")
        return 1
    if digits:
        print(f"CLOCK COMPARISON PASS: every clock tree figure equal to {theirs_folder}, {len(digits)} of {figures} "
              f"times within {RESOLUTION_PS} ps")
    else:
        print(f"CLOCK COMPARISON PASS: every clock tree figure equal to {theirs_folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
