#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a netlist from an unknown start."""
import argparse
import sys
from pathlib import Path

import simulation
from simulation import ROOT, SimulationError

STARTS = ("x", "closed", "open")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", type=Path, help="structural netlist of cpr (default: the RTL)")
    source.add_argument("--rtl", type=Path, nargs="+", help="design files in place of rtl/*.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", default=",".join(STARTS),
                        help="gate states before the reset under check: x (power-up), closed, open")
    parser.add_argument("--name", help="name of the run and its results file (default: rtl or netlist)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    args = parser.parse_args()

    name = args.name or ("netlist" if args.netlist else "rtl")
    run_dir = args.out / f"reset_x_{name}"
    run_dir.mkdir(parents=True, exist_ok=True)
    results = args.out / f"reset_x_{name}.tsv"
    rows = []
    failed = False
    try:
        starts = args.starts.split(",")
        if not starts or any(start not in STARTS for start in starts):
            raise SimulationError(f"--starts {args.starts}: each must be one of {', '.join(STARTS)}")
        cells = simulation.kit_cells(args.out / "cells")
        if args.netlist:
            design = [args.netlist]
        else:
            design = args.rtl or sorted((ROOT / "rtl").glob("*.sv"))
        files = [cells] + simulation.MACRO_MODELS + design + [ROOT / "tb" / "reset_x_tb.sv"]
        file_list = simulation.write_file_list(run_dir / "files.f", files)

        for start in starts:
            log = run_dir / f"{start}.log"
            text, passed = simulation.run(file_list, "reset_x_tb", args.seed, [f"+start={start}"], log, "RESET X")
            errors = [line for line in text.splitlines() if line.startswith("RESET X")][-1].split()[3]
            print(f"{name} {start} start: {'pass' if passed else 'FAIL'}, {errors} errors, log {log}")
            if not passed:
                for line in [line for line in text.splitlines() if line.startswith("ERROR")][:5]:
                    print(f"  {line}")
            rows.append((f"reset_x_{name}_{start}", errors, 0, "pass" if passed else "fail"))
            failed |= not passed
    except (SimulationError, OSError) as error:
        print(f"reset_x: ERROR {error}", file=sys.stderr)
        rows.append((f"reset_x_{name}", "-", "-", "error"))
        simulation.write_results(results, rows)
        sys.exit(2)

    simulation.write_results(results, rows)
    print(f"RESET X {'FAIL' if failed else 'PASS'} ({name})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
