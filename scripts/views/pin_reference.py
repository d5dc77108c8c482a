#!/usr/bin/env python3
# Pins, die and core against release 1.x

import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["record", "name", "direction", "use", "layer", "x_low", "y_low", "x_high", "y_high"]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: {text} is no number")


def um(value):
    return format(value.normalize(), "f")


# Read the abstract, one statement a line, and refuse any line it does not know
def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    state = "library"
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if words == ["UNITS"]:
                state = "units"
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: line not understood: {line.strip()}")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "library"
            elif words[:2] != ["DATABASE", "MICRONS"]:
                raise Unreadable(f"{where}: line not understood: {line.strip()}")
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS"):
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise Unreadable(f"{where}: pin {words[1]} given twice")
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                state = "pin"
            elif words == ["OBS"]:
                layer = None
                state = "obstruction"
            elif words == ["END", macro]:
                state = "library"
            else:
                raise Unreadable(f"{where}: line not understood: {line.strip()}")
        elif state == "pin":
            name = list(pins)[-1]
            if keyword in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pin[keyword.lower()] = words[1]
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", name]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: line not understood: {line.strip()}")
        elif state in ("port", "obstruction"):
            if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                if state == "port":
                    pin["shapes"].append((layer, *(number(word, where) for word in words[1:5])))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{where}: line not understood: {line.strip()}")
        else:
            raise Unreadable(f"{where}: text after END LIBRARY")
    if state != "done":
        raise Unreadable(f"{path} ends inside its {state} section, without END LIBRARY")
    if size is None:
        raise Unreadable(f"{path} gives no SIZE")
    if not pins:
        raise Unreadable(f"{path} has no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} lacks a direction, a use or a shape")
    return macro, size, pins


# Read the die and the rows from the head of the layout's DEF
def read_outline(path, site_path):
    sites = {}
    site = None
    with open(site_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"] and len(words) == 5:
                sites[site] = (number(words[1], site_path), number(words[3], site_path))
            elif site and words == ["END", site]:
                site = None
    scale = None
    die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = number(words[3], path)
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 6 or words[5] != ";":
                    raise Unreadable(f"{path}: die area not understood: {line.strip()}")
                die = [number(word, path) for word in words[1:5]]
            elif words[:1] == ["ROW"]:
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise Unreadable(f"{path}: row not understood: {line.strip()}")
                if words[2] not in sites:
                    raise Unreadable(f"{path}: row site {words[2]} is not in {site_path}")
                x, y, count_x, count_y, step_x, step_y = (number(words[index], path) for index in (3, 4, 7, 9, 11, 12))
                width, height = (value * scale for value in sites[words[2]])
                rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if scale is None or die is None or not rows:
        raise Unreadable(f"{path} gives no UNITS, DIEAREA or ROW before its components")
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[3] for row in rows)]
    return [value / scale for value in die], [value / scale for value in core], len(rows)


# Gather every record of one release
def records(lef, layout, site_lef):
    macro, size, pins = read_abstract(lef)
    die, core, rows = read_outline(layout, site_lef)
    table = [["size", macro, "", "", "", Decimal(0), Decimal(0), *size],
             ["die", macro, "", "", "", *die],
             ["core", macro, "", "", "", *core]]
    for name, pin in pins.items():
        for layer, *box in pin["shapes"]:
            table.append(["pin", name, pin["direction"], pin["use"], layer, *box])
    print(f"pin_reference: {lef}, {len(pins)} pins of {macro}, size {um(size[0])} x {um(size[1])} um")
    print(f"pin_reference: {layout}, die {' '.join(map(um, die))}, core {' '.join(map(um, core))} um over {rows} rows")
    return table


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path} does not begin with its comment line")
    reader = csv.reader(lines[1:])
    if next(reader, None) != COLUMNS:
        raise Unreadable(f"{path}: header is not {','.join(COLUMNS)}")
    table = []
    for line_number, row in enumerate(reader, 3):
        where = f"{path}:{line_number}"
        if len(row) != len(COLUMNS) or row[0] not in ("size", "die", "core", "pin"):
            raise Unreadable(f"{where}: line not understood: {','.join(row)}")
        table.append(row[:5] + [number(value, where) for value in row[5:]])
    return table


def write(args):
    table = records(args.lef, args.layout, args.site_lef)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/views/pin_reference.py from the LEF abstract and DEF of release "
                     f"{args.release} ({args.source}). Run the script again rather than editing this file.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in table:
            writer.writerow(row[:5] + [um(value) for value in row[5:]])
    print(f"pin_reference: {len(table) - 3} pin shapes, the size, die and core into {args.out}")
    return 0


def check(args):
    print(f"pin_reference: reading {args.table}")
    expected = read_table(args.table)
    found = records(args.lef, args.layout, args.site_lef)
    faults = []

    # Compare the outline records
    for record in ("size", "die", "core"):
        rows = [row for row in expected if row[0] == record]
        if len(rows) != 1:
            raise Unreadable(f"{args.table} holds {len(rows)} {record} records")
        table_row = rows[0]
        block_row = next(row for row in found if row[0] == record)
        if table_row[1] != block_row[1]:
            faults.append(f"{record}: block {block_row[1]}, table {table_row[1]}")
        if table_row[5:] != block_row[5:]:
            faults.append(f"{record}: {' '.join(map(um, block_row[5:]))} um, "
                          f"table {' '.join(map(um, table_row[5:]))} um")

    # Compare the pins, shape by shape
    def by_pin(rows):
        pins = {}
        for row in rows:
            if row[0] == "pin":
                pin = pins.setdefault(row[1], {"direction": set(), "use": set(), "shapes": []})
                pin["direction"].add(row[2])
                pin["use"].add(row[3])
                pin["shapes"].append((row[4], *row[5:]))
        return pins

    def shape_text(shape):
        return f"{shape[0]} ({' '.join(map(um, shape[1:]))})"

    want, have = by_pin(expected), by_pin(found)
    for name in want:
        if name not in have:
            faults.append(f"pin {name}: missing from the abstract")
    for name in have:
        if name not in want:
            faults.append(f"pin {name}: not in the table")
    for name in want.keys() & have.keys():
        for field in ("direction", "use"):
            if want[name][field] != have[name][field]:
                faults.append(f"pin {name}: {field} {','.join(sorted(have[name][field]))}, "
                              f"table {','.join(sorted(want[name][field]))}")
        layers_want = sorted({shape[0] for shape in want[name]["shapes"]})
        layers_have = sorted({shape[0] for shape in have[name]["shapes"]})
        if layers_want != layers_have:
            faults.append(f"pin {name}: layer {','.join(layers_have)}, table {','.join(layers_want)}")
        shapes_want, shapes_have = sorted(want[name]["shapes"]), sorted(have[name]["shapes"])
        if shapes_want != shapes_have:
            extra = [shape_text(shape) for shape in shapes_have if shape not in shapes_want]
            lost = [shape_text(shape) for shape in shapes_want if shape not in shapes_have]
            faults.append(f"pin {name}: shape {', '.join(extra) or 'none'}, table {', '.join(lost) or 'none'}")

    if faults:
        for fault in sorted(faults):
            print(f"pin_reference: {fault}")
        print(f"pin_reference: FAIL, {len(faults)} {'difference' if len(faults) == 1 else 'differences'} from "
              f"{args.table}")
        return 1
    print(f"pin_reference: PASS, {len(have)} pins ({len(expected) - 3} shapes), size, die and core equal to "
          f"{args.table}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the pins, size, die and core of a release as a table, "
                                                 "or check an abstract and its layout against that table.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--lef", required=True, help="the block's LEF abstract")
        command.add_argument("--layout", required=True, help="the DEF of the same layout")
        command.add_argument("--site-lef", required=True, help="a cell LEF that gives the rows' site")
    commands.choices["write"].add_argument("--release", required=True)
    commands.choices["write"].add_argument("--source", required=True, help="the layout that the release is, "
                                                                            "as \"run 019's layout\"")
    commands.choices["write"].add_argument("--out", required=True)
    commands.choices["check"].add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        return write(args) if args.command == "write" else check(args)
    except (OSError, Unreadable) as error:
        print(f"pin_reference: {error}")
        print("pin_reference: FAIL, the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
