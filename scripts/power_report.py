#!/usr/bin/env python3
# Power report of a sign-off run

import argparse
import collections
import hashlib
import json
import math
import re
import shlex
import sys
import tomllib
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]

KINDS = [
    ("sram", "SRAM macros"),
    ("clock", "clock tree buffers, inverters and clock muxes"),
    ("gate", "clock gate copies"),
    ("flop", "flip-flops"),
    ("latch", "lockup latches"),
    ("logic", "combinational cells"),
    ("spare", "spares, ties and fillers"),
]

# Each combinational cell without a unit prefix is one of these, by its name.
LOGIC_PARTS = [
    ("synthesized logic", re.compile(r"^_\d+_$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair cells", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length)\d+$|^\w+_delay_buffer\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^lane_(port|side)_(buffer|inverter)_\w+$")),
    ("scan enable tree and scan outputs", re.compile(r"^scan_enable_buffer_\d+_\d+$|^scan_out_gate_\d+$")),
]

# Registers that keep the plain clock, as the monitors name them
PLAIN_GROUPS = {
    "window_words": ("matcher window path", "read words", "core_clk"),
    "first_words": ("matcher window path", "first words", "core_clk"),
    "group_rows": ("matcher window path", "row groups", "core_clk"),
    "current_rows": ("matcher window path", "current rows", "core_clk"),
    "difference": ("matcher window path", "differences", "core_clk"),
    "reduced": ("matcher window path", "reduced sums", "core_clk"),
    "blend_pipeline": ("free-running pipelines", "blender stages 1 and 2", "core_clk"),
    "filter_pipeline": ("free-running pipelines", "edge filter stages 1 and 2", "core_clk"),
    "capture": ("free-running pipelines", "input lane capture", "rx_clk_N"),
    "launch": ("free-running pipelines", "output lane launch", "tx_clk"),
    "header_ring": ("separate enables", "header ring of the input queue", "core_clk"),
    "lines_above": ("separate enables", "deblocker lines above", "core_clk"),
    "line_valid": ("separate enables", "deblocker line valid bits", "core_clk"),
    "candidate_vector": ("separate enables", "candidate vectors", "core_clk"),
    "fifo_entries": ("separate enables", "lane FIFO entries", "rx_clk_N"),
    "register_fields": ("separate enables", "register file fields", "cfg_clk"),
    "output_header": ("separate enables", "output header", "tx_clk"),
    "output_tile": ("output tile register", "output tile register", "tx_clk"),
}

# The scan clock's tree carries no clock in the functional mode that sign-off's power session reads.
SCAN_CLOCK_TREE = re.compile(r"^scan_clock_(\w+_)?buffer\d+$")

STRETCH_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 63), (64, 255), (256, 1023), (1024, None)]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need(path, what):
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def progress(text):
    print(f"power report: {text}", flush=True)


# Sign-off figures
def read_report(folder):
    path = need(folder / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: unparsed JSON ({error})")
    figures = {}
    for name in FIGURES:
        entry = report.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            fail(f"{path}: figure {name} is missing")
        figures[name] = float(value)
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path}: the power check is missing")
    items = {item.get("name"): item for item in check.get("items", [])}
    if "annotated" not in items:
        fail(f"{path}: the power check has no item 'annotated'")
    found = re.match(r"([\d.]+) % .*of (\d+) pins", items["annotated"].get("text", ""))
    if not found:
        fail(f"{path}: unparsed annotation item {items['annotated'].get('text')!r}")
    total = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", {}).get("text", ""))
    if not total:
        fail(f"{path}: unparsed power item 'total' {items.get('total', {}).get('text')!r}")
    inputs = report.get("inputs", {})
    return {"figures": figures, "annotated_pct": float(found[1]), "pins": int(found[2]),
            "status": check.get("status"), "notes": check.get("notes", []), "inputs": inputs,
            "run": total[1], "mode": total[2], "corner": total[3]}


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv", "instance power table")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path} line 1: unparsed header {header!r}")
        for number_of_line, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path} line {number_of_line}: unparsed line {line.strip()!r}")
            where = f"{path} line {number_of_line}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{where}: the parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{where}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_clock_groups(folder):
    path = need(folder / "power" / "clocks.log", "clock group log")
    clock, sequential = set(), set()
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            found = re.match(r"^GROUP (clock|sequential) (\S+)$", line)
            if not found:
                fail(f"{path}: unparsed line {line!r}")
            (clock if found[1] == "clock" else sequential).add(found[2])
    if not clock or not sequential:
        fail(f"{path}: no GROUP clock or GROUP sequential lines")
    return clock


def read_macro_views(folder):
    views = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not cell or not clock:
            fail(f"{path}: no cell or no clk pin")
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", clock[1])
            if not table:
                fail(f"{path}: the clk pin has no {edge} table")
            values = [number(value, str(path)) for value in table[1].split(",")]
            if max(values) - min(values) > 1e-9:
                fail(f"{path}: the clk pin's {edge} depends on the slew, which this report does not follow")
            energies.append(values[0])
        leakage = re.search(r"cell_leakage_power\s*:\s*([\d.]+)", text)
        if not leakage:
            fail(f"{path}: no cell_leakage_power")
        views[cell[1]] = {"rise_pj": energies[0], "fall_pj": energies[1], "leakage_uw": float(leakage[1])}
    if not views:
        fail(f"missing SRAM power views: {folder / 'power'}/macro*.lib")
    return views


def read_macro_adders(config):
    path = need(config, "sign-off configuration")
    adders = {}
    seen = set()

    def read(path):
        if path in seen:
            return
        seen.add(path)
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: unparsed TOML ({error})")
        adders.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include")
        for name in [include] if isinstance(include, str) else include or []:
            read(need(Path(name), "included sign-off configuration"))

    read(path)
    return adders


# Workload run of the activity
def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl", "activity annotation")
    pins = {}
    pattern = re.compile(r'^set "::so::activity\(([^"]+)\)" \{(\S+) (\S+)\}$')
    with path.open() as script:
        for number_of_line, line in enumerate(script, 1):
            found = pattern.match(line.rstrip("\n"))
            if found:
                where = f"{path} line {number_of_line}"
                pins[found[1].replace("\\", "")] = (number(found[2], where), number(found[3], where))
            elif line.startswith("foreach {objects setter}"):
                break
            else:
                fail(f"{path} line {number_of_line}: unparsed line {line.strip()[:80]!r}")
    if not pins:
        fail(f"{path}: no pin activity")
    return pins


def read_workload(folder):
    log = need(folder / "activity" / "run.log", "workload run log")
    command = need(folder / "activity" / "run.log.cmd", "workload command")
    clocks, run_end, test = {}, None, None
    for line in log.read_text().splitlines():
        if line.startswith("SIGNOFF clock "):
            found = re.match(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", line)
            if not found:
                fail(f"{log}: unparsed line {line!r}")
            clocks[found[1]] = (float(found[2]), int(found[3]))
        elif line.startswith("SIGNOFF reset "):
            found = re.match(r"^SIGNOFF reset (\S+) (\S+)$", line)
            if not found:
                fail(f"{log}: unparsed line {line!r}")
            run_end = float(found[2])
        elif re.match(r"^test \w+, core_clk period", line):
            test = line.split(",")[0]
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith(("- ", "SIGNOFF"))]
    if "core_clk" not in clocks or run_end is None:
        fail(f"{log}: no SIGNOFF clock core_clk or SIGNOFF reset line")
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"{log}: the workload run did not end with BENCH PASS")
    words = shlex.split(command.read_text().strip())
    plusargs = [word for word in words if word.startswith("+") and not word.startswith(("+so_", "+verilator+"))]
    if not plusargs:
        fail(f"{command}: no plusargs")
    return {"clocks": clocks, "end_ns": run_end, "plusargs": plusargs, "test": test}


# Own workload run with the duty monitors
def read_duty(path):
    need(path, "duty record")
    duty = {"window": None, "gates": {}, "srams": {}, "idle": collections.defaultdict(dict), "registers": [],
            "plusargs": None, "source": None}
    passed = False
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path} line {number_of_line}"
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("DUTY "):
            continue
        words = line.split()
        kind = words[1] if len(words) > 1 else ""
        try:
            if kind == "plusargs":
                duty["plusargs"] = words[2:]
            elif kind == "source" and len(words) == 4 and words[3] in ("clean", "modified"):
                duty["source"] = (words[2], words[3])
            elif kind == "window" and len(words) == 7:
                duty["window"] = {"edges": int(words[2]), "first_ns": float(words[3]), "last_ns": float(words[4]),
                                  "end_ns": float(words[5]), "reset_high_ns": float(words[6])}
            elif kind == "gate" and len(words) == 5:
                duty["gates"][instance_path(words[2], "u_power_gate")] = (int(words[3]), int(words[4]))
            elif kind == "sram" and len(words) == 6:
                duty["srams"][instance_path(words[2], "u_power_sram")] = (int(words[3]), int(words[4]), int(words[5]))
            elif kind == "idle" and len(words) == 5:
                duty["idle"][instance_path(words[2], "u_power_sram")][int(words[3])] = int(words[4])
            elif kind == "register" and len(words) == 7 and words[2] in PLAIN_GROUPS:
                duty["registers"].append((words[2], instance_path(words[3], None), int(words[4]), int(words[5]),
                                          int(words[6])))
            else:
                fail(f"{where}: unparsed line {line!r}")
        except ValueError:
            fail(f"{where}: unparsed line {line!r}")
    if not passed:
        fail(f"{path}: the workload run did not pass (no BENCH PASS)")
    if duty["window"] is None or duty["plusargs"] is None or duty["source"] is None:
        fail(f"{path}: no DUTY window, plusargs or source line")
    if not duty["gates"] or not duty["srams"] or not duty["registers"]:
        fail(f"{path}: no gate, SRAM or register lines")
    return duty


def instance_path(text, monitor):
    found = re.match(r"^\w+\.dut\.(.+)$", text)
    if not found:
        fail(f"duty record: unparsed instance path {text!r}")
    parts = found[1].split(".")
    if monitor is not None and parts[-1] != monitor:
        fail(f"duty record: {text} is not a {monitor} monitor")
    return ".".join(parts[:-1])


# Layout connectivity
def read_lef_outputs(paths):
    outputs, clocks = {}, {}
    for path in paths:
        macro = pin = None
        for line in need(path, "LEF").read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro], clocks[macro] = set(), set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "USE" and macro and pin and words[1] == "CLOCK":
                clocks[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs, clocks


def read_def(path):
    components, nets = {}, []
    section = None
    current = None
    collecting = False
    with need(path, "layout DEF").open() as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = []
                    nets.append(current)
                    collecting = True
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                if collecting:
                    head = stripped.split(" + ")[0] if not stripped.startswith("+") else ""
                    for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        current.append((component.replace("\\", ""), pin))
                    if "+" in stripped.split() or stripped.startswith("+") or stripped.endswith(";"):
                        collecting = False
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Classes
def kind_of(name, master, views, clock_group):
    kinds = []
    if master in views:
        kinds.append("sram")
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master) or re.match(r"^TIE(HI|LO)", master) or name.startswith("spare_"):
        kinds.append("spare")
    standard = re.search(r"_ASAP7_75t_(L|R|SL)$", master) and not name.startswith("spare_") and not kinds
    if standard and master.startswith("ICG"):
        kinds.append("gate")
    if standard and re.match(r"^(S?DFF|SDF)", master):
        kinds.append("flop")
    if standard and re.match(r"^D(L|H)L", master):
        kinds.append("latch")
    if standard and not kinds and (name in clock_group or SCAN_CLOCK_TREE.match(name)):
        kinds.append("clock")
    if standard and not kinds:
        if "." in name or any(pattern.match(name) for _, pattern in LOGIC_PARTS):
            kinds.append("logic")
    if len(kinds) != 1:
        fail(f"instance {name} (cell {master}) falls into {'no class' if not kinds else 'the classes ' + ', '.join(kinds)}")
    return kinds[0]


def logic_part(name):
    if "." in name:
        return "synthesized logic"
    matches = [part for part, pattern in LOGIC_PARTS if pattern.match(name)]
    if len(matches) != 1:
        fail(f"instance {name} falls into {len(matches)} groups of combinational cells")
    return matches[0]


def unit_of(name):
    return name.split(".")[0] if "." in name else None


# Flip-flop clock pin energy
def fit_clock_energy(samples):
    """Least squares of internal power on the clock and output toggle rates, through the origin."""
    sums = [[0.0, 0.0], [0.0, 0.0]]
    right = [0.0, 0.0]
    for clock_rate, output_rate, internal in samples:
        row = (clock_rate, output_rate)
        for i in range(2):
            right[i] += row[i] * internal
            for j in range(2):
                sums[i][j] += row[i] * row[j]
    determinant = sums[0][0] * sums[1][1] - sums[0][1] * sums[1][0]
    if len(samples) < 20 or abs(determinant) < 1e-12 * max(sums[0][0] * sums[1][1], 1e-300):
        return None
    return (right[0] * sums[1][1] - right[1] * sums[0][1]) / determinant


# Tables
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


def percentile(counts, fraction):
    total = sum(counts.values())
    target = fraction * total
    seen = 0
    for length in sorted(counts):
        seen += counts[length]
        if seen >= target:
            return length
    return 0


def pattern_of(path):
    return re.sub(r"\[\d+\]", "[k]", path)


def main():
    parser = argparse.ArgumentParser(description="Write the power report of a sign-off run")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--duty", required=True, type=Path, help="log of the workload run with the duty monitors")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="the layout that sign-off judged")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--config", type=Path, default=Path("signoff/mctnr.toml"), help="sign-off configuration")
    parser.add_argument("--run", required=True, help="label of the sign-off run, such as 'run 028, commit abc1234'")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        text = report(arguments)
    except ReportError as error:
        print(f"power report: FAIL: {error}", file=sys.stderr)
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    progress(f"wrote {arguments.out}")
    return 0


def report(arguments):
    folder = arguments.signoff
    if not folder.is_dir():
        fail(f"missing sign-off folder: {folder}")

    # Read sign-off's figures and tables
    progress(f"reading {folder}")
    signoff = read_report(folder)
    figures = signoff["figures"]
    instances = read_instances(folder)
    clock_group = read_clock_groups(folder)
    views = read_macro_views(folder)
    adders = read_macro_adders(arguments.config)
    workload = read_workload(folder)
    progress("reading the pin activity")
    activity = read_activity(folder)

    # Check the layout against the one sign-off read
    progress(f"reading {arguments.layout}")
    layout_hashes = {value for key, value in signoff["inputs"].items() if key.endswith(".def")}
    if not layout_hashes:
        fail("the sign-off report names no DEF among its inputs")
    if sha256(need(arguments.layout, "layout DEF")) not in layout_hashes:
        fail(f"{arguments.layout} is not the layout that sign-off judged (its hash differs)")
    components, nets = read_def(arguments.layout)
    if set(components) != set(instances):
        missing = sorted(set(instances) ^ set(components))[:3]
        fail(f"the layout and instances.tsv name different instances, for example {', '.join(missing)}")
    outputs, clock_pins = read_lef_outputs(arguments.lef)
    unknown = sorted({master for master in components.values() if master not in outputs})
    if unknown:
        fail(f"no LEF for the cells {', '.join(unknown[:5])}")

    # Read the own workload run and hold it to sign-off's
    progress(f"reading {arguments.duty}")
    duty = read_duty(arguments.duty)
    window = duty["window"]
    if duty["plusargs"] != workload["plusargs"]:
        fail(f"the duty run's plusargs {' '.join(duty['plusargs'])} differ from sign-off's "
             f"{' '.join(workload['plusargs'])}")
    core_steps = workload["clocks"]["core_clk"][1]
    if window["edges"] - 1 != core_steps:
        fail(f"the duty run has {window['edges']} core_clk edges, and sign-off's workload {core_steps + 1}")
    if abs(window["end_ns"] - workload["end_ns"]) > 0.01 or abs(window["end_ns"] - figures["workload_ns"]) > 0.01:
        fail(f"the duty run ends at {window['end_ns']} ns, and sign-off's workload at {workload['end_ns']} ns "
             f"(window {figures['workload_ns']} ns)")

    # Classify every instance
    progress(f"classifying {len(instances)} instances")
    kind = {name: kind_of(name, master, views, clock_group) for name, (master, *_) in instances.items()}
    empty = [label for key, label in KINDS if key not in set(kind.values())]
    if empty:
        fail(f"no instance falls into the class {', '.join(empty)}")
    adder_total = 0.0
    for master, milliwatts in adders.items():
        copies = [name for name, (cell, *_) in instances.items() if cell == master]
        if not copies:
            fail(f"power.macro_mw names {master}, which the layout does not hold")
        adder_total += milliwatts * 1e-3 * len(copies)
    cells_total = sum(internal + switching + leakage for _, internal, switching, leakage in instances.values())
    if abs(cells_total + adder_total - figures["power_mw"] * 1e-3) > 1e-6:
        fail(f"instances.tsv ({cells_total * 1e3:.4f} mW) and the configuration's macro power "
             f"({adder_total * 1e3:.4f} mW) do not add up to power_mw ({figures['power_mw']:.4f} mW)")

    # Build the connectivity
    driver_of_net, sinks_of_net, nets_of = {}, {}, collections.defaultdict(lambda: ([], []))
    for index, net in enumerate(nets):
        for component, pin in net:
            if component == "PIN":
                continue
            if component not in components:
                fail(f"{arguments.layout}: net pin on unknown instance {component}")
            if pin.split("[")[0] in outputs[components[component]] or pin in outputs[components[component]]:
                driver_of_net[index] = component
                nets_of[component][1].append(index)
            else:
                sinks_of_net.setdefault(index, []).append((component, pin))
                nets_of[component][0].append((index, pin))

    # Find the flops behind a gate
    gated = {}
    gate_of_flop = {}
    for name, (master, *_) in instances.items():
        if kind[name] not in ("flop", "latch"):
            continue
        clock_nets = [index for index, pin in nets_of[name][0] if pin in clock_pins[master] or pin == "CLK"]
        drivers = [driver_of_net.get(index) for index in clock_nets]
        if not drivers or drivers[0] is None:
            fail(f"the clock pin of {name} has no driver in the layout")
        gated[name] = kind.get(drivers[0]) == "gate"
        if gated[name]:
            gate_of_flop[name] = re.sub(r"\.u_cell(_copy_\d+)?$", "", drivers[0])

    # Trace logic without a unit prefix to the unit it feeds
    unit = {name: unit_of(name) for name in instances}
    traceable = {name for name in instances if unit[name] is None and kind[name] == "logic"
                 and logic_part(name) != "scan enable tree and scan outputs"}
    for direction in ("sinks", "drivers"):
        changed = True
        while changed:
            changed = False
            for name in sorted(traceable):
                if unit[name] is not None:
                    continue
                votes = collections.Counter()
                if direction == "sinks":
                    for index in nets_of[name][1]:
                        for sink, _ in sinks_of_net.get(index, []):
                            if unit[sink] is not None and kind[sink] != "clock":
                                votes[unit[sink]] += 1
                else:
                    for index, _ in nets_of[name][0]:
                        source = driver_of_net.get(index)
                        if source is not None and unit[source] is not None:
                            votes[unit[source]] += 1
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
    traced = sum(1 for name in traceable if unit[name] is not None)
    progress(f"traced {traced} of {len(traceable)} cells without a unit prefix to a unit")

    # Split the flip-flops' internal power at the clock pin
    core_rate = activity.get("core_clk", (None,))[0]
    if not core_rate:
        fail("activity.tcl has no core_clk port activity")
    samples = collections.defaultdict(list)
    flop_rates = {}
    for name, (master, internal, _, _) in instances.items():
        if kind[name] != "flop":
            continue
        clock_rate = activity.get(f"{name}.CLK", (None,))[0]
        output_rate = max((activity.get(f"{name}.{pin}", (0.0,))[0] for pin in outputs[master]), default=0.0)
        if clock_rate is None:
            fail(f"activity.tcl has no activity for {name}.CLK")
        flop_rates[name] = (clock_rate, output_rate)
        samples[master].append((clock_rate, output_rate, internal))
    pooled = fit_clock_energy([sample for rows in samples.values() for sample in rows])
    if pooled is None or pooled <= 0:
        fail("the flip-flops' clock pin energy cannot be fitted")
    clock_energy = {}
    for master, rows in samples.items():
        fitted = fit_clock_energy(rows)
        own = fitted is not None and fitted > 0
        clock_energy[master] = (fitted if own else pooled, len(rows), own)
    common = max(samples, key=lambda master: len(samples[master]))
    idle = sorted(internal / clock_rate for name, (clock_rate, output_rate) in flop_rates.items()
                  if instances[name][0] == common and output_rate == 0 and clock_rate > 0
                  and activity.get(f"{name}.D", (1.0,))[0] == 0
                  for internal in [instances[name][1]])
    if not idle:
        fail(f"no flip-flop of {common} holds its value through the workload, so the clock pin fit cannot be checked")
    idle_check = (common, clock_energy[common][0], idle[len(idle) // 2], len(idle))
    flop_clock_part = {name: min(instances[name][1], clock_energy[instances[name][0]][0] * flop_rates[name][0])
                       for name in flop_rates}

    # Sum by kind
    progress("writing the tables")
    total = figures["power_mw"] * 1e-3
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage) in instances.items():
        if kind[name] == "flop":
            clock_part = flop_clock_part[name]
            keys = [("flop clock", clock_part, 0.0, 0.0), ("flop rest", internal - clock_part, switching, leakage)]
        elif kind[name] == "logic":
            keys = [(f"logic {logic_part(name)}", internal, switching, leakage)]
        elif kind[name] == "sram":
            continue
        else:
            keys = [(kind[name], internal, switching, leakage)]
        for key, one, two, three in keys:
            entry = by_kind[key]
            entry[0] += key != "flop rest"
            entry[1] += one
            entry[2] += two
            entry[3] += three

    # SRAM macros, one row each
    sram_rows, sram_sum = [], [0.0] * 6
    macros = sorted(name for name in instances if kind[name] == "sram")
    for name in macros:
        master, internal, switching, leakage = instances[name]
        view = views[master]
        clock_rate = activity.get(f"{name}.clk", (None,))[0]
        if clock_rate is None:
            fail(f"activity.tcl has no activity for {name}.clk")
        wrapper = name.removesuffix(".u_ram")
        if wrapper not in duty["srams"]:
            fail(f"the duty run does not watch the SRAM {name}")
        edges = duty["srams"][wrapper][0]
        if abs(clock_rate * figures["workload_ns"] * 1e-9 - 2 * edges) > 4:
            fail(f"{name} has {edges} clock edges in the duty run and {clock_rate * figures['workload_ns'] * 1e-9:.0f} "
                 "clock transitions in sign-off's activity")
        clock_watts = edges * (view["rise_pj"] + view["fall_pj"]) * 1e-12 / (figures["workload_ns"] * 1e-9)
        added = adders.get(master, 0.0) * 1e-3
        pins = internal - clock_watts
        parts = [clock_watts, pins, switching, leakage, added, internal + switching + leakage + added]
        sram_sum = [a + b for a, b in zip(sram_sum, parts)]
        sram_rows.append([f"``{name}``", master, f"{edges:,}", *(mw(part) for part in parts), pct(parts[-1], total)])
    sram_rows.append(["every macro", "", "", *(mw(part) for part in sram_sum), pct(sram_sum[-1], total)])

    kind_rows = []

    def kind_row(label, key, count=None):
        entry = by_kind.get(key, [0, 0.0, 0.0, 0.0])
        watts = entry[1] + entry[2] + entry[3]
        kind_rows.append([label, f"{entry[0] if count is None else count:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]),
                          mw(watts), pct(watts, total)])
        return watts

    check = 0.0
    macro_count = len(macros)
    kind_rows.append(["SRAM macros, Liberty views", f"{macro_count}", mw(sram_sum[0] + sram_sum[1]), mw(sram_sum[2]),
                      mw(sram_sum[3]), mw(sram_sum[5] - sram_sum[4]), pct(sram_sum[5] - sram_sum[4], total)])
    kind_rows.append(["SRAM macros, configuration's power.macro_mw", f"{macro_count}", "", "", "", mw(sram_sum[4]),
                      pct(sram_sum[4], total)])
    check += sram_sum[5]
    check += kind_row("clock tree buffers, inverters and clock muxes", "clock")
    check += kind_row("clock gate copies", "gate")
    flops = sum(1 for name in kind if kind[name] == "flop")
    check += kind_row("flip-flops, clock pin (estimate)", "flop clock")
    check += kind_row("flip-flops, the rest", "flop rest", flops)
    check += kind_row("lockup latches", "latch")
    for part, _ in LOGIC_PARTS:
        check += kind_row(f"combinational, {part}", f"logic {part}")
    check += kind_row("spares, ties and fillers", "spare")
    if abs(check - total) > 1e-6:
        fail(f"the classes add up to {check * 1e3:.4f} mW, not to power_mw {figures['power_mw']:.4f} mW")
    kind_rows.append(["power_mw", f"{len(instances):,}", "", "", "", mw(check), "100.0%"])

    # Units
    unit_sums = collections.defaultdict(lambda: collections.Counter())
    unit_flops = collections.Counter()
    unit_gated = collections.Counter()
    for name, (master, internal, switching, leakage) in instances.items():
        watts = internal + switching + leakage
        if kind[name] == "sram":
            watts += adders.get(master, 0.0) * 1e-3
        owner = unit[name]
        if owner is None:
            if kind[name] == "clock":
                owner = "~clock tree"
            elif kind[name] == "spare":
                owner = "~spares"
            elif kind[name] == "logic" and logic_part(name) == "scan enable tree and scan outputs":
                owner = "~scan"
            else:
                owner = "~untraced"
        column = {"sram": "sram", "flop": "flop", "latch": "flop", "gate": "gate", "clock": "clock"}.get(kind[name], "logic")
        unit_sums[owner][column] += watts
        if kind[name] == "flop":
            unit_flops[owner] += 1
            unit_gated[owner] += gated[name]
    outside = {"~clock tree": "clock tree outside the units", "~scan": "scan enable tree and scan outputs",
               "~spares": "spares, ties and fillers", "~untraced": "logic traced to no unit"}
    unit_rows = []
    for owner in sorted(unit_sums, key=lambda owner: (owner.startswith("~"), -sum(unit_sums[owner].values()))):
        sums = unit_sums[owner]
        watts = sum(sums.values())
        label = outside.get(owner, f"``{owner}``")
        flops_here = unit_flops[owner]
        unit_rows.append([label, f"{flops_here:,}" if flops_here else "",
                          pct(unit_gated[owner], flops_here) if flops_here else "",
                          *(mw(sums[column]) for column in ("sram", "flop", "gate", "clock", "logic")),
                          mw(watts), pct(watts, total)])

    # SRAM duty
    edges_expected = window["edges"]
    duty_rows, histogram_rows = [], []
    for path in sorted(duty["srams"]):
        edges, reads, writes = duty["srams"][path]
        if edges != edges_expected:
            fail(f"the duty run counts {edges} clock edges at {path}, and {edges_expected} at core_clk")
        if f"{path}.u_ram" not in instances:
            fail(f"the duty run's SRAM {path} is not in the layout")
        stretches = duty["idle"].get(path, {})
        accesses = reads + writes
        idle_edges = sum(length * count for length, count in stretches.items())
        if idle_edges != edges - accesses:
            fail(f"the stretches of {path} hold {idle_edges} edges, not the {edges - accesses} without access")
        count = sum(stretches.values())
        signoff_duty = activity.get(f"{path}.u_ram.ce_in", (None, None))[1]
        duty_rows.append([f"``{path}``", f"{edges:,}", f"{accesses:,}", pct(accesses, edges),
                          f"{100 * signoff_duty:.1f}%" if signoff_duty is not None else "n/a",
                          f"{reads:,}", f"{writes:,}", f"{count:,}", f"{max(stretches, default=0):,}",
                          f"{idle_edges / count:.1f}" if count else "", f"{percentile(stretches, 0.5)}",
                          f"{percentile(stretches, 0.9)}"])
        bins = []
        for low, high in STRETCH_BINS:
            bins.append(sum(number for length, number in stretches.items()
                            if length >= low and (high is None or length <= high)))
        histogram_rows.append([f"``{path}``", *(f"{value:,}" for value in bins)])
    duty_macros = {f"{path}.u_ram" for path in duty["srams"]}
    if duty_macros != set(macros):
        fail(f"the duty run watches the SRAMs {', '.join(sorted(duty_macros))}, and the layout holds {', '.join(macros)}")

    # Gated groups
    gate_families = collections.defaultdict(list)
    for path, (edges, pulses) in duty["gates"].items():
        if edges != edges_expected:
            fail(f"the duty run counts {edges} clock edges at {path}, and {edges_expected} at core_clk")
        gate_families[pattern_of(path)].append((path, pulses / edges))
    layout_gates = {re.sub(r"\.u_cell(_copy_\d+)?$", "", name) for name in instances if kind[name] == "gate"}
    if layout_gates != set(duty["gates"]):
        fail(f"the layout holds {len(layout_gates)} gates and the duty run watches {len(duty['gates'])}")
    gated_per_gate = collections.Counter(gate_of_flop.values())
    gate_names = [name for name in instances if kind[name] == "gate"]
    gate_rows = []
    for family in sorted(gate_families, key=lambda family: -sum(share for _, share in gate_families[family])):
        members = gate_families[family]
        shares = [share for _, share in members]
        copies = [name for name in gate_names if pattern_of(re.sub(r"\.u_cell(_copy_\d+)?$", "", name)) == family]
        netlist = [activity.get(f"{name}.GCLK", (0.0,))[0] / activity.get(f"{name}.CLK", (1.0,))[0] for name in copies]
        flops_each = sorted({gated_per_gate[path] for path, _ in members})
        gate_rows.append([f"``{family}``", f"{len(members)}", f"{len(copies)}",
                          " to ".join(f"{value:,}" for value in (flops_each[0], flops_each[-1]))
                          if len(flops_each) > 1 else f"{flops_each[0]:,}",
                          f"{100 * sum(shares) / len(shares):.1f}%", span(shares),
                          f"{100 * sum(netlist) / len(netlist):.1f}%" if netlist else "n/a"])

    # Plain-clock groups
    plain = collections.defaultdict(list)
    for group, path, width, edges, changes in duty["registers"]:
        plain[group].append((path, width, edges, changes))
    missing = sorted(set(PLAIN_GROUPS) - set(plain))
    if missing:
        fail(f"the duty run has no register lines for {', '.join(missing)}")
    plain_rows = []
    for group, (section, label, clock) in PLAIN_GROUPS.items():
        members = plain[group]
        shares = [changes / (edges - 1) for _, _, edges, changes in members]
        paths = sorted({pattern_of(re.sub(r"_\d+(?=\.|$)", "_N", path)) for path, *_ in members})
        plain_rows.append([section, label, ", ".join(f"``{path}``" for path in paths), f"{len(members)}",
                           f"{members[0][1]:,}", clock, f"{members[0][2]:,}",
                           f"{100 * sum(shares) / len(shares):.1f}%", span(shares)])

    return document(arguments, signoff, figures, workload, window, kind_rows, sram_rows, unit_rows, duty_rows,
                    histogram_rows, gate_rows, plain_rows, clock_energy, idle_check, views, cells_total, adder_total,
                    traced, len(traceable), duty["source"])


def span(shares):
    low, high = min(shares), max(shares)
    return f"{100 * low:.1f}% to {100 * high:.1f}%" if high - low > 0.0005 else "equal"


def document(arguments, signoff, figures, workload, window, kind_rows, sram_rows, unit_rows, duty_rows,
             histogram_rows, gate_rows, plain_rows, clock_energy, idle_check, views, cells_total, adder_total, traced,
             traceable, duty_source):
    command = (f"python3 scripts/power_report.py --signoff {arguments.signoff} --duty {arguments.duty} "
               f"--def {arguments.layout} --config {arguments.config} --run '{arguments.run}' --out {arguments.out}")
    energy_rows = [[master, f"{count:,}", f"{energy * 1e15:.3f}", "own" if own else "all flip-flops"]
                   for master, (energy, count, own) in sorted(clock_energy.items())]
    common, common_energy, idle_energy, idle_count = idle_check
    view_text = ", ".join(f"{cell} {view['rise_pj']:.3f} pJ" for cell, view in sorted(views.items()))
    duty_plusargs = " ".join(workload["plusargs"])
    source = duty_source[0] + (", with files changed since," if duty_source[1] == "modified" else "")
    out = []
    out.append(f""".. Generated by make power-report (scripts/power_report.py); do not edit.
.. {command}, with the kit's cell and SRAM LEF files

Power on the workload
=====================

This report shows where the power of ``mctnr`` goes on the workload of sign-off, {arguments.run}. Sign-off
computes the power of the final netlist in mode {signoff['mode']} at corner {signoff['corner']} with the
extracted parasitics and the activity of the bench's run ``{signoff['run']}`` on that netlist
(``{duty_plusargs}``), and writes each instance's power.
The tables below sort that power by kind of cell and by unit, and set it beside the access duty of the
SRAMs and the load duty of the registers. Those come from a run of the same workload on the RTL and
testbench of commit {source} with the duty monitors of ``tb/power_monitor.sv`` bound in
(``make power-duty``). Its window equals sign-off's: {window['edges']:,} core_clk edges from
{window['first_ns']:g} ns to {window['last_ns']:,.1f} ns, and the run ends at {window['end_ns']:,.1f} ns.

Figures that include the SRAMs are estimates. The SRAM views are typical-only, and they charge their clock
pin energy on every clock edge whatever ``ce_in`` is, so the SRAM rows follow the clock and not the accesses.
Sign-off also adds the configuration's ``power.macro_mw`` (the specification's 3 mW a 256x128 macro and
1 mW for the 256x32, set for the static IR drop) to every macro on top of its Liberty power, so
{adder_total * 1e3:.1f} mW of ``power_mw`` is an assumed figure and not a result of the activity.

Sign-off figures
----------------

""")
    figure_rows = [
        ["``power_mw``", f"{figures['power_mw']:.3f} mW", "every instance, with ``power.macro_mw`` added to each macro"],
        ["``internal_power_mw``", f"{figures['internal_power_mw']:.3f} mW", "cells' internal power, without ``power.macro_mw``"],
        ["``switching_power_mw``", f"{figures['switching_power_mw']:.3f} mW", "driven wires and pins"],
        ["``leakage_power_mw``", f"{figures['leakage_power_mw']:.3f} mW", ""],
        ["``clock_power_mw``", f"{figures['clock_power_mw']:.3f} mW", "cells that drive a clock, gate copies included"],
        ["``sequential_power_mw``", f"{figures['sequential_power_mw']:.3f} mW", "registers"],
        ["``combinational_power_mw``", f"{figures['combinational_power_mw']:.3f} mW", "every other cell"],
        ["``macro_power_mw``", f"{figures['macro_power_mw']:.3f} mW", "SRAMs, ``power.macro_mw`` included"],
        ["``workload_ns``", f"{figures['workload_ns']:,.1f} ns", "the whole run, from time 0"],
        ["``workload_energy_nj``", f"{figures['workload_energy_nj']:,.1f} nJ", ""],
        ["annotated pins", f"{signoff['annotated_pct']:g}% of {signoff['pins']:,}", "pins with an activity from the run"],
        ["core_clk edges in the window", f"{window['edges']:,}", f"first at {window['first_ns']:g} ns"],
    ]
    out.append(table("Sign-off power figures", ["Figure", "Value", "Covers"], figure_rows, [30, 25, 45]))
    out.append(f"""
The internal, switching and leakage figures add up to {cells_total * 1e3:.3f} mW, the cells' own power. The
clock, sequential, combinational and macro figures add up to ``power_mw``, because they include the
configuration's {adder_total * 1e3:.1f} mW. The activity comes from a run without cell delays, so glitch
power is left out.

By kind of cell
---------------

Every instance of ``power/instances.tsv`` falls into exactly one kind, and the kinds add up to ``power_mw``.
The flip-flops' internal power is split at the clock pin by a least-squares fit of the internal power
against the toggle rates of the clock pin and the output, for each cell with at least 20 flip-flops and
over all flip-flops for the others. As a check, the {idle_count:,} flip-flops of {common}
whose data and output never toggle use a median of {idle_energy * 1e15:.3f} fJ per clock transition,
against the fitted {common_energy * 1e15:.3f} fJ. The share is that of ``power_mw``.

""")
    out.append(table("Clock pin energy of the flip-flops", ["Cell", "Flip-flops", "fJ per clock transition", "Fit"],
                     energy_rows))
    out.append("\n")
    out.append(table("Power by kind of cell", ["Kind", "Instances", "Internal mW", "Switching mW", "Leakage mW",
                                               "Total mW", "Share"], kind_rows))
    out.append(f"""
Each SRAM's clock pin power is the view's clock pin energy ({view_text} on every rising and every
falling edge) times its clock edges in the window, divided by the window's length. The rest of its
internal power is charged on its data, address and control pins. Its switching power is that of the read
data wires it drives.

""")
    out.append(table("Power of each SRAM macro", ["Macro", "View", "Clock edges", "Clock pin mW",
                                                   "Other pins mW", "Read data wires mW", "Leakage mW",
                                                   "power.macro_mw", "Total mW", "Share"], sram_rows))
    out.append(f"""
By unit
-------

A unit is an instance of the top, as the hierarchy prefix of a cell's name shows. A cell without a prefix
(synthesized logic, hold and repair buffers, port buffers) is given the unit that most of the cells it
drives belong to, or else the unit that drives it. {traced:,} of {traceable:,} such cells are traced this way.
Clock tree cells without a prefix, the scan enable tree, spares and fillers are listed apart. A flip-flop is
behind a gate when a clock gate copy drives its clock pin. The SRAM column includes ``power.macro_mw``, and
the flip-flop column includes the lockup latches.

""")
    out.append(table("Power by unit", ["Unit", "Flip-flops", "Behind a gate", "SRAM mW", "Flip-flops mW",
                                       "Gate copies mW", "Clock mW", "Logic mW", "Total mW", "Share"], unit_rows))
    out.append(f"""
SRAM access duty
----------------

An access is a core_clk edge at which the macro's ``ce_in`` is high, a write one at which ``we_in`` is
high too. A stretch is a run of edges without access, including the stretches before the first and after
the last access. The sign-off column gives the share of time that ``ce_in`` is high in sign-off's own
activity, which should match the access share.

""")
    out.append(table("SRAM accesses in the workload", ["Macro", "Edges", "Accesses", "Share", "Sign-off",
                                                        "Reads", "Writes", "Stretches", "Longest", "Mean",
                                                        "Median", "90%"], duty_rows))
    out.append("\n")
    out.append(table("Stretches without access, by length in cycles", ["Macro"] + [
        f"{low}" if low == high else (f"{low} to {high}" if high else f"{low} or more") for low, high in STRETCH_BINS],
        histogram_rows))
    out.append("""
Register load duty
------------------

A gate is open in a cycle when its gated clock pulses. The own run counts the pulses of the RTL's gate,
and the sign-off column gives the mean ratio of the gated clock to the clock over the gate's copies in
sign-off's activity. The flip-flops are counted in the layout, behind each gate's copies.

""")
    out.append(table("Gated register groups", ["Gate", "Gates", "Copies", "Flip-flops each", "Open, own run",
                                                "Spread", "Open, sign-off"], gate_rows))
    out.append("""
The registers that keep the plain clock load or hold on every edge, and their power follows the edges at
which they take a new value. A load of an equal value is not counted.

""")
    out.append(table("Plain-clock register groups", ["Group", "Registers", "Instance", "Copies", "Flip-flops",
                                                      "Clock", "Edges", "New value", "Spread"], plain_rows))
    return "".join(out)


if __name__ == "__main__":
    sys.exit(main())
