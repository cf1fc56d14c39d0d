#!/usr/bin/env python3
"""The timing models' arcs of one port of each group beside the block's own timing of that port, at SS and FF."""
import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from simulation import ROOT
from views_figures import CORNERS, DESIGN, FigureError, lookup, parse_liberty, pin_conditions

# Each group is timed in the mode whose constraints give it a budget.
GROUPS = {
    "eq_in": ("input", "func", r"eq_(valid|sync|data\[\d+\])$"),
    "dm_out": ("output", "func", r"dm_(valid|sync|data\[\d+\]|class\[\d+\]|pilot\[\d+\])$"),
    "cfg_in": ("input", "func", r"cfg_in_(valid|data\[\d+\])$|cfg_out_ready$"),
    "cfg_out": ("output", "func", r"cfg_in_ready$|cfg_out_(valid|data\[\d+\])$"),
    "scan_in": ("input", "shift", r"scan_in\[\d+\]$"),
    "scan_out": ("output", "shift", r"scan_out\[\d+\]$"),
}
ARCS = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}
DERATES = ("derated", "underated")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ARC_LINE = re.compile(rf"(\S+) (setup|hold|output_max|output_min) (derated|underated) ({NUMBER})$")
SLEW_LINE = re.compile(rf"(\S+) slew ({NUMBER}) ({NUMBER})$")


def port_order(name):
    """Bus bits in numeric order, so that a tie goes to the lowest bit."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# MODELS
def model_arcs(path, at):
    """Setup and hold of every input and clock-to-output of every output, in ps, at the slews and load given."""
    library = parse_liberty(path)
    templates = {name: attributes for kind, name, attributes, _ in library[3] if kind == "lu_table_template"}
    cells = [item for item in library[3] if item[0] == "cell" and item[1] == DESIGN]
    if len(cells) != 1:
        raise FigureError(f"{path}: no cell {DESIGN}")
    pins = [item for item in cells[0][3] if item[0] == "pin"]
    for item in cells[0][3]:
        if item[0] == "bus":
            pins += [sub for sub in item[3] if sub[0] == "pin"]

    arcs = {}
    for _, name, pin, subgroups in pins:
        values = {}
        where = pin_conditions(path, name, pin, at)
        for _, _, attributes, tables in (sub for sub in subgroups if sub[0] == "timing"):
            if attributes.get("related_pin", [""])[0] != "clk_core":
                continue
            kind = attributes.get("timing_type", [""])[0]
            wanted = ("rise_constraint", "fall_constraint") if kind in ("setup_rising", "hold_rising") \
                else ("cell_rise", "cell_fall")
            found = [lookup(table, templates, where) for table in tables if table[0] in wanted]
            if not found:
                continue
            if kind == "setup_rising":
                values.setdefault("setup", []).append(max(found))
            elif kind == "hold_rising":
                values.setdefault("hold", []).append(max(found))
            elif kind == "rising_edge" and "sdf_cond" in attributes:
                values.setdefault("output_min", []).append(min(found))
            elif kind == "rising_edge":
                values.setdefault("output_max", []).append(max(found))
        arcs[name] = {arc: (min(found) if arc == "output_min" else max(found)) for arc, found in values.items()}
    return arcs


def choose_ports(arcs, named):
    """One port of each group: the one named, or the largest setup or late clock-to-output, lowest bit on a tie."""
    chosen = {}
    for group, (direction, _, pattern) in GROUPS.items():
        members = sorted((name for name in arcs if re.match(pattern, name)), key=port_order)
        if not members:
            raise FigureError(f"the model has no port of the group {group}")
        if group in named:
            if named[group] not in members:
                raise FigureError(f"{named[group]} is not a port of the group {group} in the model")
            chosen[group] = named[group]
            continue
        key = ARCS[direction][0]
        timed = [name for name in members if key in arcs[name]]
        if not timed:
            raise FigureError(f"no port of the group {group} has a {key} arc in the model")
        chosen[group] = max(timed, key=lambda name: arcs[name][key])
    return chosen


# TIMING SESSIONS
def start_session(views, corner, mode, ports, out, slew, load):
    result = out / f"{corner}_{mode}.txt"
    log = out / f"{corner}_{mode}.log"
    if result.exists():
        result.unlink()
    environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), VIEWS_DIR=str(views),
                       COMPARE_CORNER=corner, COMPARE_MODE=mode, COMPARE_OUT=str(result),
                       COMPARE_SLEW=f"{slew:g}", COMPARE_LOAD=f"{load:g}",
                       COMPARE_PORTS=" ".join(f"{direction} {{{name}}}" for direction, name in ports))
    with open(log, "w") as text:
        process = subprocess.Popen(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "views_compare.tcl")],
                                   stdout=text, stderr=subprocess.STDOUT, env=environment)
    return process, result, log


def read_session(process, result, log, ports, slew, deadline):
    try:
        code = process.wait(timeout=max(deadline - time.monotonic(), 1))
    except subprocess.TimeoutExpired:
        process.kill()
        raise FigureError(f"the timer ran past its time-out, see {log}")
    if code != 0 or not result.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "rror" in line]
        raise FigureError(f"the timer ended with exit code {code} ({' | '.join(errors[-2:])}), see {log}")
    timing = {}
    slews = {}
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise FigureError(f"{result} ends early")
    for number, line in enumerate(lines[:-1], 1):
        arc = ARC_LINE.match(line)
        measured = SLEW_LINE.match(line)
        if arc:
            value = float(arc.group(4))
            if not math.isfinite(value):
                raise FigureError(f"{result}:{number}: no finite value: {line}")
            timing[(arc.group(1), arc.group(2), arc.group(3))] = value
        elif measured:
            slews[measured.group(1)] = (float(measured.group(2)), float(measured.group(3)))
        else:
            raise FigureError(f"{result}:{number}: unparsed line: {line}")
    for direction, name in ports:
        for arc in ARCS[direction]:
            for derate in DERATES:
                if (name, arc, derate) not in timing:
                    raise FigureError(f"{result} lacks {arc} {derate} of {name}")
    for name in ["clk_core"] + [name for direction, name in ports if direction == "input"]:
        if name not in slews or any(abs(value - slew) > 0.01 for value in slews[name]):
            raise FigureError(f"{result}: the slew at {name} is {slews.get(name)}, not {slew:g} ps")
    return timing


def difference(model, block):
    """Signed, with no negative zero."""
    return f"{round(model - block, 1) + 0.0:+.1f}"


def table(rows):
    """reStructuredText simple table."""
    header = ("port", "mode", "corner", "arc", "model", "block", "difference", "underated", "difference")
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--out", type=Path, help="folder of the sessions' logs, default VIEWS/compare")
    parser.add_argument("--table", type=Path, help="file for the table, written only when every figure is found")
    parser.add_argument("--port", action="append", default=[], metavar="GROUP=PORT",
                        help="compare this port of the group in place of the worst one")
    parser.add_argument("--slew", type=float, default=20.0, help="slew at the clock and input ports, ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on the outputs, fF")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for all sessions")
    args = parser.parse_args()

    views = args.views.resolve()
    out = (args.out or views / "compare").resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.table and args.table.exists():
        args.table.unlink()
    at = {"input_net_transition": args.slew, "related_pin_transition": args.slew,
          "constrained_pin_transition": args.slew, "total_output_net_capacitance": args.load}
    running = []
    try:
        named = {}
        for item in args.port:
            group, _, name = item.partition("=")
            if group not in GROUPS or not name:
                raise FigureError(f"--port {item}: give GROUP=PORT with a group of {', '.join(GROUPS)}")
            named[group] = name
        models = {corner: model_arcs(views / f"{DESIGN}_{corner}.lib", at) for corner in CORNERS}
        chosen = choose_ports(models["ss"], named)
        for corner in CORNERS:
            for group, name in chosen.items():
                direction = GROUPS[group][0]
                missing = [arc for arc in ARCS[direction] if arc not in models[corner].get(name, {})]
                if missing:
                    raise FigureError(f"{DESIGN}_{corner}.lib: {name} has no {' or '.join(missing)} arc")

        sessions = [(corner, mode) for corner in CORNERS for mode in ("func", "shift")]
        ports = {mode: [(GROUPS[group][0], name) for group, name in chosen.items() if GROUPS[group][1] == mode]
                 for mode in ("func", "shift")}
        deadline = time.monotonic() + args.timeout
        timing = {}
        waiting = list(sessions)
        while waiting or running:
            while waiting and len(running) < max(args.jobs, 1):
                corner, mode = waiting.pop(0)
                running.append((corner, mode, start_session(views, corner, mode, ports[mode], out, args.slew,
                                                            args.load)))
            corner, mode, session = running.pop(0)
            timing[corner, mode] = read_session(*session, ports[mode], args.slew, deadline)
    except (FigureError, OSError, IndexError, KeyError, ValueError) as error:
        for *_, (process, _, _) in running:
            if process.poll() is None:
                process.kill()
        print(f"views_compare: ERROR {error}", file=sys.stderr)
        sys.exit(2)

    rows = []
    for group, name in chosen.items():
        direction, mode, _ = GROUPS[group]
        for corner in CORNERS:
            for arc in ARCS[direction]:
                model = models[corner][name][arc]
                block = timing[corner, mode][(name, arc, "derated")]
                underated = timing[corner, mode][(name, arc, "underated")]
                rows.append((name, mode, corner.upper(), arc.replace("_", " "), f"{model:.1f}", f"{block:.1f}",
                             difference(model, block), f"{underated:.1f}", difference(model, underated)))
    text = table(rows)
    print(f"views in {views}; model tables at {args.slew:g} ps slew and {args.load:g} fF load, times in ps")
    print("difference is model less block")
    print()
    print(text)
    if args.table:
        args.table.write_text(text + "\n")


if __name__ == "__main__":
    main()
