#!/usr/bin/env bash
# Clock report comparison on changed reports

set -u
cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/tests/clock_compare_fails}
rm -rf "$work"
mkdir -p "$work"

# Take the report folder given as the good input, or else write a small one in the report's format.
# CI passes the placed layout, which is no report, so the small report serves there.
report=${1:-}
if [ -n "$report" ] && [ ! -d "$report" ]; then
  echo "clock_compare_fails: $report is no clock report folder, so a small report serves"
  report=
fi

${PYTHON:-python3} - "$work" "$report" <<'CHECK'
import csv
import io
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, "scripts")
from timing_runs import rst_table

work = pathlib.Path(sys.argv[1])
good = work / "good"
failed = False


def progress(text):
    print(f"clock_compare_fails: {text}", flush=True)


# Write a small report with two domains, two SRAM clock pins and both modes at each corner
def write_small(folder):
    folder.mkdir(parents=True)
    header = ["Domain", "Mode", "Corner", "Sinks", "Macros", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
              "Insertion limit (ps)", "Skew (ps)", "Skew without macros (ps)", "Skew limit (ps)", "Result",
              "Earliest sink", "Latest sink"]
    rows = []
    leads = []
    for corner, base in (("SS", 250.0), ("FF", 160.0)):
        rows.append(["core_clk", "func", corner, "3", "2", f"{base:.1f}", f"{base + 10:.1f}", f"{base + 20:.1f}",
                     "350" if corner == "SS" else "", "20.0", "8.0", "40" if corner == "SS" else "80", "pass",
                     "u_ram_0/clk", "u_reg_2/CLK"])
        rows.append(["scan_clk", "shift", corner, "5", "2", f"{base + 30:.1f}", f"{base + 40:.1f}",
                     f"{base + 50:.1f}", "", "20.0", "8.0", "80", "pass", "u_ram_0/clk", "u_reg_2/CLK"])
        for pin, arrival in (("u_ram_0/clk", base), ("u_ram_1/clk", base + 1)):
            leads.append([corner, pin, f"{arrival:.1f}", f"{base + 12:.1f}", f"{base + 12 - arrival:.1f}",
                          "pass" if corner == "SS" else "reported"])
        text = [f"corner {corner}"]
        sinks = ["corner,mode,domain,kind,pin,early_ps,late_ps"]
        for mode, domain in (("func", "core_clk"), ("shift", "scan_clk")):
            text += [f"mode {mode}", "macros 2", "gates 1", "still 0",
                     f"domain {domain} sinks 3 gates 0 macros 2 min {base:.1f} mean {base + 10:.1f} "
                     f"max {base + 20:.1f} spread 20.0 register_spread 8.0 earliest u_ram_0/clk latest u_reg_2/CLK",
                     "end"]
            sinks += [f"{corner},{mode},{domain},macro,u_ram_0/clk,{base - 1:.1f},{base:.1f}",
                      f"{corner},{mode},{domain},register,u_reg_2/CLK,{base + 19:.1f},{base + 20:.1f}"]
        (folder / f"{corner}.txt").write_text("\n".join(text) + "\n")
        (folder / f"{corner}_sinks.csv").write_text("\n".join(sinks) + "\n")
    with open(folder / "clock_report.csv", "w", newline="") as handle:
        csv.writer(handle).writerows([header] + rows)
    table = rst_table("Clock insertion and skew", header[:13], [row[:13] for row in rows])
    lead_table = rst_table("SRAM clock lead", ["Corner", "SRAM clock pin", "Arrival (ps)", "Register mean (ps)",
                                               "Lead (ps)", "Result"], leads)
    (folder / "clock_report.rst").write_text(f"{table}\n{lead_table}\nA note on the tables.\n")


if sys.argv[2]:
    progress(f"copying {sys.argv[2]} as the good report")
    good.mkdir(parents=True)
    for name in ["clock_report.csv", "clock_report.rst", "SS.txt", "FF.txt", "SS_sinks.csv", "FF_sinks.csv"]:
        shutil.copy(pathlib.Path(sys.argv[2]) / name, good / name)
else:
    progress(f"writing a small report in {good}")
    write_small(good)


# Copy the good report with one file changed
def variant(name, file, change):
    folder = work / name
    shutil.copytree(good, folder)
    if file:
        path = folder / file
        text = path.read_text()
        changed = change(text)
        if changed == text:
            sys.exit(f"clock_compare_fails: the change {name} left {file} as it was")
        path.write_text(changed)
    else:
        change(folder)
    return folder


def bump(value):
    return f"{float(value) + 0.2:.1f}"


def nudge(value):
    return f"{float(value) + 0.1:.1f}"


# Change one field of the first core_clk row at SS in func mode
def domain_field(column, step=bump):
    def change(text):
        rows = list(csv.reader(text.splitlines()))
        index = rows[0].index(column)
        row = next(row for row in rows[1:] if row[:3] == ["core_clk", "func", "SS"])
        row[index] = step(row[index]) if "." in row[index] else str(int(row[index]) + 1)
        lines = io.StringIO()
        csv.writer(lines).writerows(rows)
        return lines.getvalue()
    return change


# Raise the first SS lead of the SRAM clock lead table by 0.2 ps, within its column
def lead_change(text):
    lines = text.splitlines(keepends=True)
    start = lines.index("SRAM clock lead\n")
    rule = lines[start + 3]
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    names = [lines[start + 4][begin:end].strip() for begin, end in spans]
    begin, end = spans[names.index("Lead (ps)")]
    for number in range(start + 6, len(lines)):
        line = lines[number]
        if line.startswith("SS "):
            old = line[begin:end].strip()
            new = bump(old)
            if len(new) <= end - begin:
                lines[number] = line[:begin] + new.ljust(end - begin) + line[end:]
                return "".join(lines)
    return text


def drop_row(text):
    lines = text.splitlines(keepends=True)
    return "".join(line for line in lines if not line.startswith("scan_clk,shift,FF,"))


def gates_change(text):
    return re.sub(r"^gates (\d+)$", lambda match: f"gates {int(match.group(1)) + 1}", text, count=1, flags=re.M)


def unparsed(text):
    return text.replace("\nend\n", "\nend\nskew of everything\n", 1)


def remove_rst(folder):
    (folder / "clock_report.rst").unlink()


def run(what, folder, wanted, patterns):
    global failed
    progress(what)
    result = subprocess.run([sys.executable, "scripts/compare_clock_reports.py", "--report", str(folder),
                             "--reference", str(good)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if "differ" in line or "FAIL" in line or "PASS" in line or "could not" in line or "cannot" in line \
                or "unparsed" in line or ": domain " in line or "SRAM clock lead " in line or " count:" in line:
            print(f"  {line}")
    missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
    if result.returncode != wanted or missing:
        progress(f"FAIL, {what} ended with {result.returncode}, not {wanted}, or lacks {missing}")
        failed = True


run("comparing the good report with itself", good, 0, [r"^CLOCK COMPARISON PASS"])
run("comparing a report whose core_clk mean at SS is 0.1 ps later, within the last printed digit",
    variant("nudge", "clock_report.csv", domain_field("Mean (ps)", nudge)), 0,
    [r"within 0.1 ps: domain core_clk func SS: Mean \(ps\)", r"^CLOCK COMPARISON PASS: .* 1 of \d+ times within 0.1 ps"])
run("comparing a report whose core_clk mean at SS is 0.2 ps later",
    variant("mean", "clock_report.csv", domain_field("Mean (ps)")), 1,
    [r"domain core_clk func SS: Mean \(ps\) [0-9.]+, the reference [0-9.]+$", r"^CLOCK COMPARISON FAIL: 1 figure differs"])
run("comparing a report whose core_clk skew at SS is 0.2 ps wider",
    variant("skew", "clock_report.csv", domain_field("Skew (ps)")), 1,
    [r"domain core_clk func SS: Skew \(ps\)", r"^CLOCK COMPARISON FAIL: 1 figure differs"])
run("comparing a report with one more core_clk sink at SS",
    variant("sinks", "clock_report.csv", domain_field("Sinks")), 1,
    [r"domain core_clk func SS: Sinks ", r"^CLOCK COMPARISON FAIL: 1 figure differs"])
run("comparing a report whose first SRAM clock lead at SS is 0.2 ps longer",
    variant("lead", "clock_report.rst", lead_change), 1,
    [r"SRAM clock lead SS \S+: Lead \(ps\) [0-9.]+, the reference [0-9.]+$", r"^CLOCK COMPARISON FAIL: 1 figure differs"])
run("comparing a report without the scan_clk row at FF", variant("row", "clock_report.csv", drop_row), 1,
    [r"domain scan_clk shift FF: in the reference only", r"^CLOCK COMPARISON FAIL: "])
run("comparing a report with one more clock gate at SS", variant("gates", "SS.txt", gates_change), 1,
    [r"SS func gates count: \d+, the reference \d+", r"^CLOCK COMPARISON FAIL: "])
run("comparing a report with an unparsed line", variant("unparsed", "SS.txt", unparsed), 2,
    [r"unparsed line in .*SS.txt: skew of everything", r"^CLOCK COMPARISON FAIL: the comparison could not run"])
run("comparing a report without its document", variant("document", None, remove_rst), 2,
    [r"cannot read .*clock_report.rst", r"^CLOCK COMPARISON FAIL: the comparison could not run"])
sys.exit(1 if failed else 0)
CHECK
status=$?
if [ "$status" -ne 0 ]; then
  echo "clock_compare_fails: FAIL"
  exit 1
fi
echo "clock_compare_fails: PASS, the comparison takes a time within one printed digit and rejects a time 0.2 ps off, every changed count, an unparsed line and a missing file"
