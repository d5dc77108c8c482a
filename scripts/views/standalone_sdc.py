#!/usr/bin/env python3
# Standalone SDC of one mode and corner

import argparse
import pathlib
import re
import sys
import textwrap

MODES = {"func": "functional mode", "shift": "scan shift mode"}
LEFTOVERS = [r"at_mean_arrival", r"mean_clock_arrival", r"scan_paths_timed", r"^\s*source\s", r"::env"]


class SdcError(Exception):
    pass


def read_arrivals(path):
    """Each clock's mean arrival and the early and late arrival of the register nearest it, in ps."""
    arrivals = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            raise SdcError(f"unparsed line in {path}: {line}")
        clock, mean, early, late, register = words
        arrivals[clock] = {"mean": float(mean), "early": float(early), "late": float(late), "register": register}
    if not arrivals:
        raise SdcError(f"{path} holds no arrival")
    return arrivals


def block_end(lines, start):
    """Index of the line that closes the block opened at the end of lines[start]."""
    depth = 1
    for index in range(start + 1, len(lines)):
        for character in lines[index]:
            depth += {"{": 1, "}": -1}.get(character, 0)
            if depth == 0:
                return index
    raise SdcError(f"unclosed block from line {start + 1}")


def dedent(lines):
    return [line[2:] if line.startswith("  ") else line for line in lines]


def drop_comment_block(out):
    """Drop the comment lines just written, but keep a bare label at their head."""
    start = len(out)
    while start > 0 and out[start - 1].startswith("#"):
        start -= 1
    block = out[start:]
    del out[start:]
    if block and "." not in block[0] and len(block[0].split()) <= 6:
        out.append(block[0])


def resolve_flow_branches(lines):
    """Keep what the constraints give when the layout flow's scan timing is off."""
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("set scan_paths_timed "):
            drop_comment_block(out)
            index += 1
            continue
        if line.startswith("if {$scan_paths_timed} {"):
            end = block_end(lines, index)
            closing = lines[end]
            if closing.startswith("} else {"):
                else_end = block_end(lines, end)
                out += dedent(lines[end + 1:else_end])
                index = else_end + 1
            else:
                while out and out[-1].startswith("#"):
                    out.pop()
                while out and not out[-1].strip():
                    out.pop()
                index = end + 1
            continue
        out.append(line)
        index += 1
    return out


def write_budgets(lines, arrivals, corner):
    """Turn each budget against a mean clock arrival into plain numbers."""
    out = []
    references = {}
    used = set()
    for line in lines:
        match = re.match(r"^set (\w+) \[at_mean_arrival (\w+)\]$", line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                raise SdcError(f"no {corner} arrival of {clock}")
            references[name] = clock
            arrival = arrivals[clock]
            note = (f"Count these budgets from the mean arrival of {clock} at its registers, {arrival['mean']:.1f} ps "
                    f"at {corner}, as sign-off does: from the register nearest that mean, {arrival['register']}, "
                    f"reached {arrival['early']:.1f} ps early and {arrival['late']:.1f} ps late. Each -max delay adds "
                    f"the late arrival to an input budget or takes it from an output budget, and each -min delay "
                    f"does the same with the early arrival.")
            out += ["# " + text for text in textwrap.wrap(note, 108)]
            continue
        match = re.match(r"^(set_(input|output)_delay) \{\*\}\$(\w+) (-max|-min) ([-0-9.]+) (.*)$", line)
        if match:
            command, direction, name, side, budget, rest = match.groups()
            if name not in references:
                raise SdcError(f"{name} is used before its clock is named: {line}")
            clock = references[name]
            used.add(clock)
            arrival = arrivals[clock]["late" if side == "-max" else "early"]
            shift = arrival if direction == "input" else -arrival
            out.append(f"{command} -clock {clock} {side} {float(budget) + shift:.1f} {rest}")
            continue
        out.append(line)
    unused = [clock for clock in references.values() if clock not in used]
    if unused:
        raise SdcError(f"no port budget counts from {', '.join(unused)}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Write a mode's constraints as one file that reads alone.")
    parser.add_argument("--sdc", required=True, help="committed constraints of the mode")
    parser.add_argument("--mode", required=True, choices=sorted(MODES))
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--arrivals", required=True, help="mean clock arrivals of the mode at the corner, in ps")
    parser.add_argument("--run", default="", help="run whose database the arrivals come from")
    parser.add_argument("--commit", required=True, help="commit of the database")
    parser.add_argument("--without-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for writing a timing model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = pathlib.Path(args.sdc).read_text().splitlines()
        arrivals = read_arrivals(args.arrivals)
        print(f"standalone_sdc: {args.mode} {args.corner}: mean arrivals "
              + ", ".join(f"{clock} {value['mean']:.1f} ps" for clock, value in arrivals.items()))

        # Drop the title and the helper
        body = [line for line in lines[1:] if not line.startswith("source /opt/signoff/")]
        body = resolve_flow_branches(body)
        body = write_budgets(body, arrivals, args.corner)
        if args.without_driving_cell:
            body = [line for line in body if not line.startswith("set_driving_cell ")]
        while body and not body[0].strip():
            body.pop(0)

        # Check that nothing of the helper or the flow is left
        for number, line in enumerate(body, 1):
            code = line.split("#", 1)[0]
            for pattern in LEFTOVERS:
                if re.search(pattern, code):
                    raise SdcError(f"line {number} still holds '{pattern}': {line}")
    except (OSError, SdcError) as error:
        print(f"standalone_sdc: {error}")
        return 1

    source = f"run {args.run}, commit {args.commit}" if args.run else f"commit {args.commit}"
    purpose = " for the timing model, without driving cells" if args.without_driving_cell else ""
    head = [f"# mctnr {MODES[args.mode]}, {args.corner} budgets{purpose}",
            "",
            f"# Generated by scripts/views/standalone_sdc.py from {args.sdc} with the mean clock arrivals of the",
            f"# {args.corner} corner on the routed database of {source}.",
            ""]
    tail = ["",
            "# Clock trees",
            "set_propagated_clock [all_clocks]"]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(head + body + tail) + "\n")
    print(f"standalone_sdc: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
