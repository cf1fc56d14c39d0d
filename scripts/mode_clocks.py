#!/usr/bin/env python3
"""Registers and clock gates clocked in each sign-off mode: every register's and register file's clock pin and
every clock gate's clock and gated clock pins must see a clock edge under the mode's constraints."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from simulation import write_results  # noqa: E402

MODES = {"func": ROOT / "constraints" / "cpr_func.sdc", "shift": ROOT / "constraints" / "cpr_shift.sdc"}
LINE = re.compile(r"^(register|gate_clk|gate_gclk) (\S+) (\S+) (none|-?[0-9.]+(?:e[-+]?[0-9]+)?)$")
KINDS = ("register", "gate_clk", "gate_gclk")
TIME_OUT_S = 1200


class ClockError(Exception):
    pass


def read_pins(path):
    """Pins of the Tcl script's output by kind: (clocked, unclocked names). Any other line is an error."""
    pins = {kind: ([], []) for kind in KINDS}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ClockError(f"{path}: cut off before its last line")
    for line in lines[:-1]:
        match = LINE.match(line)
        if not match:
            raise ClockError(f"{path}: line not understood: {line!r}")
        kind, pin, _, arrival = match.groups()
        pins[kind][1 if arrival == "none" else 0].append(pin)
    return pins


def mode_pins(layout, mode, sdc, run_dir):
    out = run_dir / f"{mode}.txt"
    log = run_dir / f"{mode}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), LAYOUT_DEF=str(layout),
                       SDC_FILE=str(sdc), CLOCKS_OUT=str(out))
    with open(log, "w") as text:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2",
                                 str(ROOT / "scripts" / "mode_clocks.tcl")],
                                stdout=text, stderr=subprocess.STDOUT, env=environment, timeout=TIME_OUT_S)
    if result.returncode != 0 or not out.is_file():
        raise ClockError(f"mode {mode}: timing session failed (exit code {result.returncode}), see {log}")
    return read_pins(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="layout with its clock tree")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="a mode and its constraints (default: func and shift from constraints/)")
    parser.add_argument("--name", default="mode_clocks", help="name of the run and its results file")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    args = parser.parse_args()

    modes = dict(MODES)
    if args.mode:
        modes = {}
        for item in args.mode:
            name, _, sdc = item.partition("=")
            if not name or not sdc:
                parser.error(f"--mode {item}: give NAME=SDC")
            modes[name] = Path(sdc).resolve()
    run_dir = args.out / args.name
    run_dir.mkdir(parents=True, exist_ok=True)
    results = args.out / f"{args.name}.tsv"
    rows = []
    try:
        if not args.layout.is_file():
            raise ClockError(f"{args.layout}: no such file")
        # The flow may write the layout again while this check runs, so it works on a copy.
        layout = run_dir / args.layout.name
        shutil.copyfile(args.layout, layout)
        for mode, sdc in modes.items():
            if not sdc.is_file():
                raise ClockError(f"{sdc}: no such file")
            pins = mode_pins(layout, mode, sdc, run_dir)
            if not pins["register"][0] and not pins["register"][1]:
                raise ClockError(f"mode {mode}: no register found")
            for kind in KINDS:
                clocked, unclocked = pins[kind]
                print(f"{mode} {kind}: {len(clocked)} of {len(clocked) + len(unclocked)} pins clocked")
                for pin in unclocked[:5]:
                    print(f"  no clock: {pin}")
                rows.append((f"{mode}_{kind}_unclocked", len(unclocked), 0, "pass" if not unclocked else "fail"))
    except (ClockError, OSError, subprocess.TimeoutExpired) as error:
        print(f"mode_clocks: ERROR {error}", file=sys.stderr)
        rows.append((args.name, "-", "-", "error"))
        write_results(results, rows)
        sys.exit(2)

    write_results(results, rows)
    failed = [row for row in rows if row[3] == "fail"]
    for key, figure, limit, _ in failed:
        print(f"FAIL {key} {figure} against {limit}")
    print("MODE CLOCKS FAIL" if failed else "MODE CLOCKS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
