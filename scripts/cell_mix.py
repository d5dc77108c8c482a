#!/usr/bin/env python3
# Threshold mix and utilization of the final layout

import argparse
import gzip
import os
import pathlib
import re
import sys

# Limit of the specification
SLVT_SHARE = 35.0

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LIBERTY_GROUPS = [("AO", "211120", "lib.gz"), ("INVBUF", "220122", "lib.gz"), ("OA", "211120", "lib.gz"),
                  ("SEQ", "220123", "lib"), ("SIMPLE", "211120", "lib.gz")]


class CheckError(Exception):
    pass


def read_lef(path, masters, sites):
    """Add each MACRO's class and size, and each SITE's size, in um."""
    kind = name = None
    entry = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
            kind, name, entry = words[0], words[1], {}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            if "size" not in entry:
                raise CheckError(f"{path}:{number}: {kind} {name} has no SIZE")
            if kind == "MACRO":
                masters[name] = entry
            else:
                sites[name] = entry["size"]
            kind = name = None
        elif name is not None and words[0] == "CLASS":
            entry["class"] = " ".join(word for word in words[1:] if word != ";")
        elif name is not None and words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise CheckError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            entry["size"] = (float(words[1]), float(words[3]))


def def_statements(path):
    """Yield each DEF statement as a list of words, split at ';' and at the section ends, which have none."""
    words = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            if re.match(r"\s*END\s+\w+\s*$", line) and not words:
                yield line.split()
                continue
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                else:
                    words.append(word)
    if words:
        raise CheckError(f"{path} ends inside a statement: {' '.join(words[:8])}")


def read_def(path):
    design = {"components": [], "rows": []}
    section = None
    for words in def_statements(path):
        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"{path}: unparsed component: {' '.join(words[:8])}")
            status = next((word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            design["components"].append((words[1], words[2], status))
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(points) != 4:
                raise CheckError(f"{path}: the die area is no rectangle: {' '.join(words)}")
            design["die"] = points
        elif words[0] == "ROW":
            match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?",
                                 " ".join(words))
            if not match:
                raise CheckError(f"{path}: unparsed row: {' '.join(words)}")
            design["rows"].append(match.groups())
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
            design["declared"] = int(words[1])
    for key in ("units", "die", "declared"):
        if key not in design:
            raise CheckError(f"{path} has no {key} section")
    if design["declared"] != len(design["components"]):
        raise CheckError(f"{path} declares {design['declared']} components and lists {len(design['components'])}")
    if not design["rows"]:
        raise CheckError(f"{path} has no rows")
    return design


def liberty_cells(library_dir, flavor):
    names = set()
    for group, date, suffix in LIBERTY_GROUPS:
        path = library_dir / f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{date}.{suffix}"
        if not path.is_file():
            raise CheckError(f"missing Liberty {path}")
        opener = gzip.open if suffix.endswith("gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells and utilization of the layout.")
    parser.add_argument("--def", dest="def_file", default="build/final/mctnr.def",
                        help="final DEF (default: %(default)s)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, beside the kit's")
    args = parser.parse_args()
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    try:
        # Read the cells' outlines
        masters = {}
        sites = {}
        lefs = [platform / "lef" / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in FLAVORS]
        lefs += [platform / "lef" / f"{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_256x32")]
        lefs += [pathlib.Path(path) for path in args.lef]
        for path in lefs:
            if not path.is_file():
                raise CheckError(f"missing LEF {path}")
            read_lef(path, masters, sites)
        print(f"cell_mix: read {len(masters)} cells from {len(lefs)} LEF files")

        # Read the layout
        path = pathlib.Path(args.def_file)
        if not path.is_file():
            raise CheckError(f"missing DEF {path}")
        design = read_def(path)
        unit = design["units"]
        print(f"cell_mix: read {len(design['components'])} components from {path}")

        # Sort the instances
        counts = {flavor: 0 for flavor in FLAVORS.values()}
        areas = {flavor: 0.0 for flavor in FLAVORS.values()}
        used = {flavor: set() for flavor in FLAVORS.values()}
        macro_area = tap_area = fill_area = 0.0
        macros = taps = fills = spares = spare_ties = 0
        for name, master, status in design["components"]:
            if master not in masters:
                raise CheckError(f"{name} is a {master}, which no LEF defines")
            if status not in ("PLACED", "FIXED"):
                raise CheckError(f"{name} is not placed")
            width, height = masters[master]["size"]
            area = width * height
            kind = masters[master].get("class", "")
            if kind.startswith("BLOCK"):
                macros += 1
                macro_area += area
                continue
            if kind == "CORE SPACER":
                fills += 1
                fill_area += area
                continue
            if kind == "CORE WELLTAP":
                taps += 1
                tap_area += area
                continue
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not kind.startswith("CORE") or not match:
                raise CheckError(f"{name} is a {master} of class '{kind}', which is no ASAP7 standard cell")
            flavor = FLAVORS[match.group(1)]
            counts[flavor] += 1
            if name.startswith("spare_"):
                if master.startswith("TIE"):
                    spare_ties += 1
                else:
                    spares += 1
            areas[flavor] += area
            used[flavor].add(master)

        # Check the names against the Liberty of each flavor
        library_dir = platform / "lib" / "NLDM"
        for flavor, names in used.items():
            if not names:
                continue
            missing = sorted(names - liberty_cells(library_dir, flavor))
            if missing:
                raise CheckError(f"{', '.join(missing[:5])} not in the {flavor} Liberty")
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError(f"{path} holds no standard cells")

        # Measure the outline
        x0, y0, x1, y1 = design["die"]
        die_width = (x1 - x0) / unit
        die_height = (y1 - y0) / unit
        core = [None, None, None, None]
        row_area = 0.0
        for _, site, x, y, _, count_x, count_y, _, _ in design["rows"]:
            if site not in sites:
                raise CheckError(f"row site {site} is in no LEF")
            site_width, site_height = sites[site]
            left, bottom = int(x) / unit, int(y) / unit
            right = left + int(count_x) * site_width
            top = bottom + int(count_y) * site_height
            row_area += int(count_x) * int(count_y) * site_width * site_height
            core = [left if core[0] is None else min(core[0], left), bottom if core[1] is None else min(core[1], bottom),
                    right if core[2] is None else max(core[2], right), top if core[3] is None else max(core[3], top)]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        logic_area = sum(areas.values())
        utilization = 100 * (logic_area + tap_area + macro_area) / core_area
        row_density = 100 * (logic_area + tap_area) / row_area
    except CheckError as error:
        print(f"cell_mix: {error}")
        print("CELL MIX FAIL: the check could not run")
        return 1

    # Report
    print(f"cell_mix: {'flavor':8} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for flavor in ("LVT", "RVT", "SLVT"):
        print(f"cell_mix: {flavor:8} {counts[flavor]:8d} {100 * counts[flavor] / cells:6.1f}% "
              f"{areas[flavor]:10.1f} {100 * areas[flavor] / logic_area:6.1f}%")
    print(f"cell_mix: {cells} standard cells, {macros} macros, {taps} taps, {fills} fillers and decaps left out")
    print(f"cell_mix: {spares} spare cells and {spare_ties} ties of their clusters among the standard cells")
    print(f"cell_mix: die {die_width:.3f} x {die_height:.3f} um (aspect {die_width / die_height:.3f}), "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    print(f"cell_mix: utilization {utilization:.1f}% of the core (cells, taps and macros), "
          f"rows filled to {row_density:.1f}%")
    share = 100 * counts["SLVT"] / cells
    if share > SLVT_SHARE:
        print(f"CELL MIX FAIL: SLVT share {share:.1f}% of {cells} standard cells is over {SLVT_SHARE:.0f}%")
        return 1
    if utilization > 100 or row_density > 100:
        print(f"CELL MIX FAIL: the cells cover more than the core")
        return 1
    print(f"CELL MIX PASS: SLVT share {share:.1f}% (limit {SLVT_SHARE:.0f}%), utilization {utilization:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
