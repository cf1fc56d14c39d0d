#!/usr/bin/env python3
"""Clock insertion, port-register skew, setup, hold and clock-to-output of the hand-off views at each corner."""
import argparse
import bisect
import os
import re
import subprocess
import sys
from pathlib import Path

from simulation import ROOT

DESIGN = "cpr"
CORNERS = ("ss", "ff")
GROUPS = {
    "eq_in": ("input", r"eq_(valid|sync|data\[\d+\])$"),
    "cfg_in": ("input", r"cfg_in_(valid|data\[\d+\])$|cfg_out_ready$"),
    "dm_out": ("output", r"dm_(valid|sync|data\[\d+\]|class\[\d+\]|pilot\[\d+\])$"),
    "cfg_out": ("output", r"cfg_in_ready$|cfg_out_(valid|data\[\d+\])$"),
}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!*&|^~\'$]+|[(){}:;,]')


class FigureError(Exception):
    pass


# LIBERTY
def parse_liberty(path):
    """Nested groups as (kind, name, attributes, subgroups); attributes map to lists of values."""
    text = path.read_text().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, subgroups = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, subgroups)
            if tokens[position + 1] == ":":
                attributes.setdefault(token, []).append(tokens[position + 2].strip('"'))
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    subgroups.append(group(token, arguments[0] if arguments else ""))
                else:
                    attributes.setdefault(token, []).append(arguments)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise FigureError(f"{path}: unparsed token {token!r} near token {position}")
        if kind != "top":
            raise FigureError(f"{path}: group {kind} {name} is not closed")
        return (kind, name, attributes, subgroups)

    library = group("top", "")[3]
    if not library or library[0][0] != "library":
        raise FigureError(f"{path}: no library group")
    return library[0]


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


def lookup(table, templates, at):
    """Value of a one- or two-dimensional table, interpolated at the variables given in at."""
    kind, template, attributes, _ = table
    variables = [templates[template].get(f"variable_{i}", [None])[0] for i in (1, 2)] if template in templates \
        else [None, None]
    indexes = []
    for i in (1, 2):
        key = f"index_{i}"
        if key in attributes:
            indexes.append(numbers(attributes[key][0][0]))
        elif template in templates and key in templates[template]:
            indexes.append(numbers(templates[template][key][0][0]))
    rows = [numbers(row) for row in attributes["values"][0]]
    if template == "scalar":
        return rows[0][0]

    def weights(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    first = weights(indexes[0], at[variables[0]])
    if len(indexes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[first[0]] + first[2] * (line[first[1]] - line[first[0]])
    second = weights(indexes[1], at[variables[1]])
    corner = [[rows[i][j] for j in second[:2]] for i in first[:2]]
    low = corner[0][0] + second[2] * (corner[0][1] - corner[0][0])
    high = corner[1][0] + second[2] * (corner[1][1] - corner[1][0])
    return low + first[2] * (high - low)


def pin_conditions(path, name, attributes, at):
    """Table variables for one pin. The load axis of an output's tables is the whole net, from the pin's own
    capacitance (the wire inside the block) up, and a timer at the top adds that capacitance to the load."""
    where = dict(at)
    if attributes.get("direction", [""])[0] == "output":
        if "capacitance" not in attributes:
            raise FigureError(f"{path}: output {name} has no capacitance")
        where["total_output_net_capacitance"] += float(attributes["capacitance"][0])
    return where


def liberty_figures(path, at):
    library = parse_liberty(path)
    templates = {name: attributes for kind, name, attributes, _ in library[3] if kind == "lu_table_template"}
    cells = [item for item in library[3] if item[0] == "cell" and item[1] == DESIGN]
    if len(cells) != 1:
        raise FigureError(f"{path}: no cell {DESIGN}")
    pins = []
    for item in cells[0][3]:
        if item[0] == "pin":
            pins.append(item)
        elif item[0] == "bus":
            pins += [sub for sub in item[3] if sub[0] == "pin"]
    figures = {}

    def keep(key, value, choose):
        figures[key] = value if key not in figures else choose(figures[key], value)

    for _, name, pin, subgroups in pins:
        where = pin_conditions(path, name, pin, at)
        arcs = [sub for sub in subgroups if sub[0] == "timing"]
        for _, _, attributes, tables in arcs:
            kind = attributes.get("timing_type", [""])[0]
            values = [lookup(table, templates, where) for table in tables
                      if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            if not values:
                continue
            if name == "clk_core" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                keep(kind, min(values) if kind.startswith("min") else max(values),
                     min if kind.startswith("min") else max)
                continue
            for group, (direction, pattern) in GROUPS.items():
                if not re.match(pattern, name):
                    continue
                if kind == "setup_rising":
                    keep(f"{group}_setup", max(values), max)
                elif kind == "hold_rising":
                    keep(f"{group}_hold", max(values), max)
                elif kind == "rising_edge" and "sdf_cond" in attributes:
                    keep(f"{group}_output_min", min(values), min)
                elif kind == "rising_edge":
                    keep(f"{group}_output_max", max(values), max)
    expected = ["min_clock_tree_path", "max_clock_tree_path"]
    expected += [f"{group}_{item}" for group, (direction, _) in GROUPS.items()
                 for item in (("setup", "hold") if direction == "input" else ("output_min", "output_max"))]
    missing = [key for key in expected if key not in figures]
    if missing:
        raise FigureError(f"{path} lacks {', '.join(missing)}")
    return figures


# TIMING SESSION
def session_figures(views, corner, out, timeout):
    figures_file = out / f"figures_{corner}.txt"
    log = out / f"figures_{corner}.log"
    if figures_file.exists():
        figures_file.unlink()
    environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), VIEWS_DIR=str(views),
                       FIGURES_CORNER=corner, FIGURES_OUT=str(figures_file))
    with open(log, "w") as text:
        process = subprocess.Popen(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "views_figures.tcl")],
                                   stdout=text, stderr=subprocess.STDOUT, env=environment)
    return process, figures_file, log, timeout


def read_session(process, figures_file, log, timeout):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise FigureError(f"the timer ran past {timeout} s, see {log}")
    if code != 0 or not figures_file.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "rror" in line]
        raise FigureError(f"the timer ended with exit code {code} ({' | '.join(errors[-2:])}), see {log}")
    figures = {}
    for number, line in enumerate(figures_file.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise FigureError(f"{figures_file}:{number}: unparsed line: {line}")
        figures[fields[0]] = float(fields[1])
    if "reference_insertion" not in figures:
        raise FigureError(f"{figures_file} ends early")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data slew at the ports, ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on the outputs, fF")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    views = args.views.resolve()
    out = views / "check"
    out.mkdir(parents=True, exist_ok=True)
    at = {"input_net_transition": args.slew, "related_pin_transition": args.slew,
          "constrained_pin_transition": args.slew, "total_output_net_capacitance": args.load}
    running = {}
    try:
        for corner in CORNERS:
            running[corner] = session_figures(views, corner, out, args.timeout)
        model = {corner: liberty_figures(views / f"{DESIGN}_{corner}.lib", at) for corner in CORNERS}
        timing = {corner: read_session(*running[corner]) for corner in CORNERS}
    except (FigureError, OSError, IndexError, KeyError, ValueError) as error:
        for process, *_ in running.values():
            if process.poll() is None:
                process.kill()
        print(f"views_figures: ERROR {error}", file=sys.stderr)
        sys.exit(2)

    print(f"views in {views}; model tables at {args.slew:g} ps slew and {args.load:g} fF load, times in ps")
    print()
    print("clock insertion at the flops (timing session) and in the models")
    print(f"{'corner':<8}{'flops min':>10}{'mean':>8}{'max':>8}{'reference':>11}{'model min':>11}{'model max':>11}")
    for corner in CORNERS:
        session, lib = timing[corner], model[corner]
        print(f"{corner:<8}{session['insertion_min']:>10.1f}{session['insertion_mean']:>8.1f}"
              f"{session['insertion_max']:>8.1f}{session['reference_insertion']:>11.1f}"
              f"{lib['min_clock_tree_path']:>11.1f}{lib['max_clock_tree_path']:>11.1f}")
    print()
    print("port registers: clock arrival and largest distance from the mean over all flops")
    print(f"{'corner':<8}{'group':<9}{'flops':>6}{'min':>8}{'max':>8}{'offset':>8}")
    for corner in CORNERS:
        for group in GROUPS:
            session = timing[corner]
            print(f"{corner:<8}{group:<9}{session[group + '_flops']:>6.0f}{session[group + '_insertion_min']:>8.1f}"
                  f"{session[group + '_insertion_max']:>8.1f}{session[group + '_offset_max']:>8.1f}")
    print()
    print("interfaces: the models' setup, hold and clock-to-output beside the block's own slack")
    print(f"{'corner':<8}{'group':<9}{'setup':>8}{'hold':>8}{'out min':>9}{'out max':>9}"
          f"{'setup slack':>13}{'hold slack':>12}")
    for corner in CORNERS:
        for group, (direction, _) in GROUPS.items():
            lib, session = model[corner], timing[corner]
            if direction == "input":
                columns = f"{lib[group + '_setup']:>8.1f}{lib[group + '_hold']:>8.1f}{'-':>9}{'-':>9}"
            else:
                columns = f"{'-':>8}{'-':>8}{lib[group + '_output_min']:>9.1f}{lib[group + '_output_max']:>9.1f}"
            print(f"{corner:<8}{group:<9}{columns}{session[group + '_setup_slack']:>13.1f}"
                  f"{session[group + '_hold_slack']:>12.1f}")


if __name__ == "__main__":
    main()
