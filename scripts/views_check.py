#!/usr/bin/env python3
"""Read the hand-off views back in fresh timing sessions, one for each corner and mode."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from simulation import ROOT, write_results

DESIGN = "cpr"
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
PROBLEM = re.compile(r"^(\[WARNING|\[ERROR|Warning|Error)")


class CheckError(Exception):
    pass


def view_files(views, corners, modes):
    files = [views / f"{DESIGN}.lef", views / f"{DESIGN}.v"]
    files += [views / f"{DESIGN}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    files += [views / f"{DESIGN}_{mode}.sdc" for mode in modes]
    return files


def judge_log(log):
    """Faults found in one session's log, and its slack line."""
    faults = []
    slack = None
    phase = None
    ended = False
    for line in log.read_text(errors="replace").splitlines():
        marker = re.match(r"VIEWS_CHECK phase (\w+)$", line)
        if marker:
            phase = marker.group(1)
            ended = ended or phase == "end"
            continue
        if line.startswith("VIEWS_CHECK slack"):
            fields = line.split()
            if len(fields) != 6:
                raise CheckError(f"{log}: unparsed line: {line}")
            slack = (float(fields[3]), float(fields[5]))
        elif line.startswith(("VIEWS_CHECK missing", "VIEWS_CHECK extra")):
            faults.append(line[len("VIEWS_CHECK "):])
        elif phase == "setup" and line.strip():
            faults.append(f"check_setup: {line.strip()}")
        elif PROBLEM.match(line) and (phase in ("views", "setup_done") or "ERROR" in line or "Error" in line):
            faults.append(line.strip())
    if not ended and not faults:
        raise CheckError(f"{log}: the session ended before its last step")
    return faults, slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--out", type=Path, help="folder of the logs and results, default VIEWS/check")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    out = args.out or args.views / "check"
    out.mkdir(parents=True, exist_ok=True)
    results = out / "views_check.tsv"
    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    rows = []
    try:
        missing = [str(name) for name in view_files(args.views, args.corners, args.modes) if not name.is_file()]
        if missing:
            raise CheckError(f"missing: {', '.join(missing)}")
        running = []
        for corner, mode in sessions:
            log = out / f"{corner}_{mode}.log"
            environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"),
                               VIEWS_DIR=str(args.views.resolve()), CHECK_CORNER=corner, CHECK_MODE=mode)
            with open(log, "w") as text:
                process = subprocess.Popen(["openroad", "-no_splash", "-exit",
                                            str(ROOT / "scripts" / "views_check.tcl")],
                                           stdout=text, stderr=subprocess.STDOUT, env=environment)
            running.append((corner, mode, log, process))
        for corner, mode, log, process in running:
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CheckError(f"the {corner} {mode} session ran past {args.timeout} s")
            if code < 0:
                raise CheckError(f"the {corner} {mode} session stopped on signal {-code}, see {log}")
            faults, slack = judge_log(log)
            if code != 0 and not faults:
                raise CheckError(f"the {corner} {mode} session ended with exit code {code}, see {log}")
            key = f"views_{corner}_{mode}"
            rows.append((f"{key}_faults", len(faults), "0", "fail" if faults else "pass"))
            for fault in faults[:20]:
                print(f"{corner} {mode}: {fault}")
            if len(faults) > 20:
                print(f"{corner} {mode}: {len(faults) - 20} more, see {log}")
            if slack:
                rows.append((f"{key}_setup_slack_ps", f"{slack[0]:.1f}", "-", "measured"))
                rows.append((f"{key}_hold_slack_ps", f"{slack[1]:.1f}", "-", "measured"))
                print(f"{corner} {mode}: worst setup slack {slack[0]:.1f} ps, hold {slack[1]:.1f} ps")
    except (CheckError, OSError) as error:
        print(f"views_check: ERROR {error}", file=sys.stderr)
        write_results(results, rows + [("views_check", "-", "-", "error")])
        sys.exit(2)

    write_results(results, rows)
    failed = [row for row in rows if row[3] == "fail"]
    print("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
