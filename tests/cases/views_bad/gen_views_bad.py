#!/usr/bin/env python3
"""Write a copy of the built views with three faults that the views check must find."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
DESIGN = "cpr"
VIEWS = [".lef", ".v", ".gds", "_ss.lib", "_ff.lib", "_ss.spef", "_ff.spef", "_func.sdc", "_shift.sdc"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "views" / "bad")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for suffix in VIEWS:
        good = (args.views / f"{DESIGN}{suffix}").resolve()
        if not good.is_file():
            sys.exit(f"gen_views_bad: {good} is missing, run make views first")
        copy = args.out / good.name
        if copy.exists() or copy.is_symlink():
            copy.unlink()
        copy.symlink_to(good)

    # constraints: dm_valid loses its output delays, and a budget names a bit beyond eq_data
    sdc = (args.views / f"{DESIGN}_func.sdc").read_text()
    sdc, dropped = re.subn(r"^set_output_delay .*\[get_ports \{dm_valid\}\]\n", "", sdc, flags=re.M)
    if dropped != 2:
        sys.exit(f"gen_views_bad: expected two output delays on dm_valid, found {dropped}")
    sdc += "set_input_delay 285 -clock [get_clocks clk_core] [get_ports {eq_data[160]}]\n"
    (args.out / f"{DESIGN}_func.sdc").unlink()
    (args.out / f"{DESIGN}_func.sdc").write_text(sdc)

    # abstract: the last scan output is renamed
    lef = (args.views / f"{DESIGN}.lef").read_text()
    lef, renamed = re.subn(r"\bscan_out\[15\]", "scan_out[16]", lef)
    if renamed != 2:
        sys.exit(f"gen_views_bad: expected scan_out[15] twice in the LEF, found {renamed}")
    (args.out / f"{DESIGN}.lef").unlink()
    (args.out / f"{DESIGN}.lef").write_text(lef)

    # fast timing model: cut off inside the cell
    lines = (args.views / f"{DESIGN}_ff.lib").read_text().splitlines(keepends=True)
    (args.out / f"{DESIGN}_ff.lib").unlink()
    (args.out / f"{DESIGN}_ff.lib").write_text("".join(lines[: len(lines) // 2]))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
