#!/usr/bin/env python3
"""Runs testbench cases on a gate-level netlist, four-state from X, for cases that sign-off's gate runs omit."""
import argparse
import sys
from pathlib import Path

import simulation

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, action="append", required=True, help="netlist (repeatable)")
    parser.add_argument("--test", action="append", required=True, help="case under tests/cases (repeatable)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "netlist_cases")
    args = parser.parse_args()

    period_ns = simulation.clock_period_ns()
    cells = simulation.kit_cells(args.out / "cells")
    rows = []
    failures = 0
    for index, netlist in enumerate(args.netlist):
        for test in args.test:
            run_dir = args.out / f"{index}_{netlist.stem}_{test}"
            run_dir.mkdir(parents=True, exist_ok=True)
            key = f"{netlist}:{test}"
            try:
                if not (ROOT / "tests" / "cases" / test / "meta.txt").is_file():
                    raise simulation.SimulationError(f"no case {test}")
                files = [cells] + simulation.MACRO_MODELS + [netlist, ROOT / "tb" / "cpr_tb.sv"]
                file_list = simulation.write_file_list(run_dir / "files.f", files)
                _, passed = simulation.run(file_list, "cpr_tb", args.seed,
                                           [f"+test={test}", f"+period_ns={period_ns}"], run_dir / "bench.log",
                                           "BENCH")
                result = "PASS" if passed else "FAIL"
            except simulation.SimulationError as error:
                print(f"{key}: {error}")
                result = "FAIL"
            failures += result != "PASS"
            rows.append((key, result, "BENCH PASS", result))
            print(f"{key} {result}")

    simulation.write_results(args.out / "results.tsv", rows)
    print(f"netlist cases: {len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
