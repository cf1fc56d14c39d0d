#!/usr/bin/env python3
"""Setup endpoints of a layout under a slack bound, by unit and path kind, and the one-cycle loops.

Each endpoint's worst path at SS falls in one kind: a port path (from an input or to an output port), a
register-file read (from a register file's output) or write (into a register file's pin), a clock-gate enable
(into a gate's enable), a one-cycle loop (from a register of the same name, its last index aside) or a
feed-forward stage (register to register otherwise). For each unit and kind the report gives the count, the
worst path, its slack and what the clock tree gives it (capture minus launch clock latency, with the
reconvergence pessimism given back; positive helps).
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from simulation import ROOT

KINDS = ("feed-forward stage", "one-cycle loop", "register-file read", "register-file write", "port path",
         "clock-gate enable")


class PathError(Exception):
    pass


def base_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def parse_paths(text):
    """Paths of a report_checks -format full report: start, end, their kinds, latencies and slack."""
    paths = []
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    for block in blocks:
        # The report wraps a long name's kind onto the next line.
        match = re.match(r"(\S+)\s+\(([^)]*)\)\s*\nEndpoint: (\S+)\s+\(([^)]*)\)", block)
        if not match:
            raise PathError(f"a path without start or endpoint: {block[:200]!r}")
        start, start_kind, end, end_kind = match.groups()
        latencies = [float(value) for value in
                     re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block, flags=re.M)]
        pessimism = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, flags=re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", block, flags=re.M)
        if slack is None:
            raise PathError(f"the path from {start} to {end} has no slack")
        cells = re.findall(r"^\s*-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \((\S+)\)", block, flags=re.M)
        if not cells:
            raise PathError(f"the path from {start} to {end} has no pins")
        paths.append({"start": start, "end": end, "start_kind": start_kind, "end_kind": end_kind,
                      "slack": float(slack.group(1)), "first": cells[0], "last": cells[-1],
                      "tree": latencies[1] - latencies[0] + (float(pessimism.group(1)) if pessimism else 0.0)
                      if len(latencies) == 2 else None})
    return paths


def path_kind(path):
    if "input port" in path["start_kind"] or "output port" in path["end_kind"]:
        return "port path"
    if path["first"][1].startswith("fakeregfile"):
        return "register-file read"
    if path["last"][1].startswith("fakeregfile"):
        return "register-file write"
    if "gating" in path["end_kind"] or path["last"][1].startswith("ICG"):
        return "clock-gate enable"
    if base_name(path["start"]) == base_name(path["end"]):
        return "one-cycle loop"
    return "feed-forward stage"


def unit_of(path):
    for name in (path["end"], path["start"]):
        if "." in name or "/" in name:
            return re.split(r"[./]", name)[0]
    return "ports"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="placed or routed layout")
    parser.add_argument("--parasitics", choices=("extracted", "estimated"), required=True)
    parser.add_argument("--clock-tree", choices=("built", "ideal"), required=True)
    parser.add_argument("--again", action="store_true", help="classify the paths of an earlier run of this name")
    parser.add_argument("--slack-max", type=float, default=0.0, help="endpoints under this slack, in ps")
    parser.add_argument("--loops", action="store_true", help="also give every one-cycle loop's worst path")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "cpr_func.sdc")
    parser.add_argument("--name", default="path_classes")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    args = parser.parse_args()

    run_dir = args.out / args.name
    run_dir.mkdir(parents=True, exist_ok=True)
    report = run_dir / "paths.txt"
    try:
        if args.again:
            if not report.is_file():
                raise PathError(f"{report}: no such file")
        elif not args.layout.is_file():
            raise PathError(f"{args.layout}: no such file")
        copy = run_dir / "layout.def"
        if not args.again:
            shutil.copyfile(args.layout, copy)
        environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"),
                           LAYOUT_DEF=str(copy.resolve()), SDC_FILE=str(args.sdc.resolve()),
                           PATHS_DIR=str(run_dir.resolve()), PATHS_OUT=str(report.resolve()),
                           PARASITICS=args.parasitics, CLOCK_TREE=args.clock_tree, SLACK_MAX=str(args.slack_max),
                           LOOPS="1" if args.loops else "0")
        if not args.again:
            report.unlink(missing_ok=True)
            with open(run_dir / "timing.log", "w") as log:
                result = subprocess.run(["openroad", "-no_splash", "-exit",
                                         str(ROOT / "scripts" / "path_classes.tcl")],
                                        stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
            if result.returncode != 0 or not report.is_file():
                raise PathError(f"timing ended with exit code {result.returncode}, see {run_dir / 'timing.log'}")
        text = report.read_text()
        header = dict(re.findall(r"^(period|worst_slack) (\S+)$", text, flags=re.M))
        if set(header) != {"period", "worst_slack"}:
            raise PathError(f"{report} has no period or worst slack")
        paths = parse_paths(text)
        if float(header["worst_slack"]) < args.slack_max and not paths:
            raise PathError(f"the worst slack is {header['worst_slack']} ps, but {report} gives no path under "
                            f"{args.slack_max:g} ps")
        loops = re.findall(r"^loop (\S+) (-?[\d.]+) (\S+) (\S+) (\d+)$", text, flags=re.M)
        if args.loops and not loops:
            raise PathError(f"{report} gives no loop")
    except PathError as error:
        print(f"PATH CLASSES FAIL: {error}")
        return 1

    classes = defaultdict(list)
    for path in paths:
        classes[(unit_of(path), path_kind(path))].append(path)
    lines = ["Written by scripts/path_classes.py.",
             f"layout {args.layout}, {args.parasitics} wires, clock tree {args.clock_tree}, "
             f"period {float(header['period']):.1f} ps, worst slack {float(header['worst_slack']):.2f} ps",
             f"{len(paths)} endpoints under {args.slack_max:g} ps", "",
             "unit\tkind\tendpoints\tworst slack ps\ttree ps\tstart\tend"]
    for (unit, kind), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda path: path["slack"])
        tree = "-" if worst["tree"] is None else f"{worst['tree']:+.1f}"
        lines.append(f"{unit}\t{kind}\t{len(members)}\t{worst['slack']:.2f}\t{tree}\t{worst['start']}\t{worst['end']}")
    lines += ["", "kind\tendpoints\tworst slack ps"]
    for kind in KINDS:
        members = [path for path in paths if path_kind(path) == kind]
        if members:
            lines.append(f"{kind}\t{len(members)}\t{min(path['slack'] for path in members):.2f}")
    if loops:
        lines += ["", "one-cycle loop\tregisters\tslack ps\tstart\tend"]
        for base, slack, start, end, count in sorted(loops, key=lambda loop: float(loop[1])):
            lines.append(f"{base}\t{count}\t{float(slack):.2f}\t{start}\t{end}")
    (args.out / f"{args.name}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
