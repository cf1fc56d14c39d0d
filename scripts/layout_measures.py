#!/usr/bin/env python3
"""Utilization, clock insertion and skew at each corner, and port-register clock arrival against the mean."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from simulation import ROOT, write_results

CORNERS = ("ss", "tt", "ff")
GROUPS = ("west", "east", "north_in", "north_out", "scan_in", "scan_out")


class MeasureError(Exception):
    pass


def is_routed(layout):
    section = None
    with open(layout) as text:
        for line in text:
            if line.startswith(("NETS", "SPECIALNETS", "END ")):
                section = None if line.startswith("END ") else line.split()[0]
            elif section == "NETS" and re.search(r"\+ (ROUTED|FIXED|COVER)\s+\w+", line):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="DEF of a stage with a clock tree")
    parser.add_argument("--port-offset-max", type=float, default=30.0,
                        help="port register clock arrival against the mean, in ps")
    parser.add_argument("--name", default="layout_measures", help="name of the run and its results file")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    args = parser.parse_args()

    run_dir = args.out / args.name
    run_dir.mkdir(parents=True, exist_ok=True)
    results = args.out / f"{args.name}.tsv"
    try:
        if not args.layout.is_file():
            raise MeasureError(f"{args.layout}: no such file")
        copy = run_dir / "layout.def"
        shutil.copyfile(args.layout, copy)
        parasitics = "extracted" if is_routed(copy) else "estimated"
        measures_file = run_dir / "measures.txt"
        if measures_file.exists():
            measures_file.unlink()
        environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), LAYOUT_DEF=str(copy),
                           SDC_FILE=str(ROOT / "constraints" / "cpr_func.sdc"), PARASITICS=parasitics,
                           MEASURES_OUT=str(measures_file))
        log = run_dir / "measures.log"
        with open(log, "w") as out:
            result = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "layout_measures.tcl")],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=3600)
        if result.returncode != 0 or not measures_file.is_file():
            errors = [line for line in log.read_text(errors="replace").splitlines() if "rror" in line]
            raise MeasureError(f"the timer ended with exit code {result.returncode} ({' | '.join(errors[-2:])}), "
                               f"see {log}")
        measures = {}
        for number, line in enumerate(measures_file.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2:
                raise MeasureError(f"{measures_file}:{number}: unparsed line: {line}")
            measures[fields[0]] = float(fields[1])
        expected = ["core_area_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2"]
        expected += [f"{figure}_{corner}" for corner in CORNERS for figure in
                     ("insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_setup_ps", "skew_hold_ps")]
        expected += [f"port_offset_ps_{group}_{corner}" for group in GROUPS for corner in CORNERS]
        missing = [key for key in expected if key not in measures]
        if missing:
            raise MeasureError(f"{measures_file} lacks {', '.join(missing)}")
        if measures["core_area_um2"] <= 0:
            raise MeasureError("the core has no area")
    except (MeasureError, OSError, subprocess.TimeoutExpired) as error:
        print(f"layout_measures: ERROR {error}", file=sys.stderr)
        write_results(results, [(args.name, "-", "-", "error")])
        sys.exit(2)

    used = measures["cell_area_um2"] + measures["tap_area_um2"] + measures["macro_area_um2"]
    utilization = 100.0 * used / measures["core_area_um2"]
    cell_utilization = 100.0 * (measures["cell_area_um2"] + measures["tap_area_um2"]) / (
        measures["core_area_um2"] - measures["macro_area_um2"])
    print(f"{args.layout}, parasitics {parasitics}")
    print(f"utilization {utilization:.1f}% (cells, taps and macros over the core), "
          f"{cell_utilization:.1f}% of the core outside the macros")
    print(f"{'corner':<7}{'insertion min':>14}{'mean':>8}{'max':>8}{'setup skew':>12}{'hold skew':>11}"
          + "".join(f"{group:>11}" for group in GROUPS))
    rows = [("utilization_pct", f"{utilization:.1f}", "-", "measured")]
    for corner in CORNERS:
        figure = {name: measures[f"{name}_{corner}"] for name in
                  ("insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_setup_ps", "skew_hold_ps")}
        offsets = [measures[f"port_offset_ps_{group}_{corner}"] for group in GROUPS]
        print(f"{corner:<7}{figure['insertion_min_ps']:>14.1f}{figure['insertion_mean_ps']:>8.1f}"
              f"{figure['insertion_max_ps']:>8.1f}{figure['skew_setup_ps']:>12.1f}{figure['skew_hold_ps']:>11.1f}"
              + "".join(f"{offset:>11.1f}" for offset in offsets))
        spread = figure["insertion_max_ps"] - figure["insertion_min_ps"]
        rows.append((f"clock_insertion_mean_ps_{corner}", f"{figure['insertion_mean_ps']:.1f}", "-", "measured"))
        rows.append((f"clock_spread_ps_{corner}", f"{spread:.1f}", "-", "measured"))
        rows.append((f"clock_skew_setup_ps_{corner}", f"{figure['skew_setup_ps']:.1f}", "-", "measured"))
        rows.append((f"clock_skew_hold_ps_{corner}", f"{figure['skew_hold_ps']:.1f}", "-", "measured"))
        worst = max(offsets)
        rows.append((f"port_register_offset_ps_{corner}", f"{worst:.1f}", f"<= {args.port_offset_max:g}",
                     "pass" if worst <= args.port_offset_max else "fail"))
    print("port columns: largest distance of a port register's clock arrival from the mean over all flops, ps")
    write_results(results, rows)
    failed = [row for row in rows if row[3] == "fail"]
    for key, figure, limit, _ in failed:
        print(f"FAIL {key} {figure} against {limit}")
    print("LAYOUT MEASURES FAIL" if failed else "LAYOUT MEASURES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
