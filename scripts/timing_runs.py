# Timing sessions, one corner each

import os
import pathlib
import signal
import subprocess
import textwrap
import time

CORNERS = ("SS", "FF")


class CheckError(Exception):
    pass


def add_arguments(parser, tag):
    parser.add_argument("--layout", default="build/final/mctnr.def",
                        help="routed layout, DEF or ODB (default: %(default)s)")
    parser.add_argument("--sdc", default="constraints/func.sdc",
                        help="functional constraints (default: %(default)s)")
    parser.add_argument("--parasitics", default="build/signoff/mctnr/parasitics",
                        help="folder with SS.spef and FF.spef (default: %(default)s)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placement instead of reading SPEF")
    parser.add_argument("--out", default=f"build/{tag}", help="results folder (default: %(default)s)")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD executable (default: %(default)s)")
    # Take one thread unless told otherwise: two of about twenty sessions with four threads stopped on a garbled Tcl
    # command, and four threads saved under a tenth of the time.
    parser.add_argument("--threads", type=int, default=1, help="threads of each session (default: %(default)s)")
    parser.add_argument("--timeout", type=int, default=3600,
                        help="seconds allowed for each session (default: %(default)s)")
    parser.add_argument("--rst", help="also write the table as a document, such as doc/lane_table.rst")
    parser.add_argument("--run", help="run that the layout comes from, named in the document")
    parser.add_argument("--commit", help="commit of the layout, named in the document")


def check_document_arguments(parser, args):
    if args.rst and not (args.run and args.commit):
        parser.error("--rst needs --run and --commit")


def parasitics_of(args, corner):
    if args.estimate:
        return "placement"
    path = pathlib.Path(args.parasitics) / f"{corner}.spef"
    if not path.is_file():
        raise CheckError(f"missing parasitics {path}")
    return str(path)


def run_session(args, tag, script, corner, outputs, settings=None, name=None):
    """Run one OpenROAD session on one corner and return its log's path."""
    layout = pathlib.Path(args.layout)
    if not layout.is_file():
        raise CheckError(f"missing layout {layout}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in outputs.values():
        pathlib.Path(path).unlink(missing_ok=True)
    env = dict(os.environ, FLOW_HOME=flow_home, TIMING_CORNER=corner, LAYOUT_FILE=str(layout),
               SDC_FILE=args.sdc, PARASITICS=parasitics_of(args, corner))
    env.update({variable: str(path) for variable, path in outputs.items()})
    env.update(settings or {})
    log_path = out / f"{name or corner}.log"
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", script]
    print(f"{tag}: {name or corner}: {' '.join(command)} > {log_path}", flush=True)

    # Stream the session's progress lines and its errors
    deadline = time.monotonic() + args.timeout
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {args.openroad}: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(f"{tag}:") or "Error" in line or "ERROR" in line:
                    print(line, end="", flush=True)
                if time.monotonic() > deadline:
                    raise TimeoutError
            process.wait(timeout=max(1, deadline - time.monotonic()))
        except (TimeoutError, subprocess.TimeoutExpired):
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{corner} session ran past {args.timeout} s, see {log_path}")
    if process.returncode != 0:
        raise CheckError(f"{corner} session ended with status {process.returncode}, see {log_path}")
    return log_path


def read_result(path):
    """Read a session's result file: one record a line, closed by a line 'end'."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"the session wrote no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} ends before its line 'end'")
    return [line.split() for line in lines[:-1]]


def fields(words, path):
    """Turn 'kind name key value key value ...' into a dict, failing on any other shape."""
    if len(words) < 2 or len(words) % 2:
        raise CheckError(f"unparsed line in {path}: {' '.join(words)}")
    record = {"kind": words[0], "name": words[1]}
    record.update(zip(words[2::2], words[3::2]))
    return record


def number(record, key, path):
    try:
        return float(record[key])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: {record['kind']} {record['name']} has no number {key}")


def rst_table(title, header, rows):
    """A simple reStructuredText table under a title line."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return "\n".join([title, "-" * len(title), ""] + body) + "\n"


def write_document(args, script, table, note):
    """Write the table as a generated document that names its generator, run and commit."""
    parasitics = "estimated from the placement" if args.estimate else f"from {args.parasitics}"
    source = (f"Generated by scripts/{script} from the layout of run {args.run} (commit {args.commit}), "
              f"parasitics {parasitics}. Run the script again rather than editing this file.")
    lines = textwrap.wrap(source, 100, initial_indent=".. ", subsequent_indent="   ") + [""]
    title, rule, *body = table.splitlines()
    lines += [title, "=" * len(title), *body, ""] + textwrap.wrap(note.strip(), 100) + [""]
    path = pathlib.Path(args.rst)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))
    print(f"wrote {path}")
