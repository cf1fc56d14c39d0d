#!/usr/bin/env python3
"""Write a copy of the built views whose slow timing model has no hold arc on any scan input."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
DESIGN = "cpr"
VIEWS = [".lef", ".v", "_pg.v", ".gds", "_ss.lib", "_ff.lib", "_ss.spef", "_ff.spef", "_func.sdc", "_shift.sdc"]


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group at {start} is not closed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "views" / "bad_compare")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for suffix in VIEWS:
        good = (args.views / f"{DESIGN}{suffix}").resolve()
        if not good.is_file():
            sys.exit(f"gen_views_compare_bad: {good} is missing, run make views first")
        copy = args.out / good.name
        if copy.exists() or copy.is_symlink():
            copy.unlink()
        copy.symlink_to(good)

    # slow timing model: every hold_rising group of the scan_in pins is taken out
    text = (args.views / f"{DESIGN}_ss.lib").read_text()
    pieces = []
    position = 0
    removed = 0
    for pin in re.finditer(r'pin\("scan_in\[\d+\]"\)\s*\{', text):
        if pin.start() < position:
            continue
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        for timing in reversed(list(re.finditer(r"timing\(\)\s*\{", body))):
            timing_end = group_end(body, timing.start())
            if re.search(r"timing_type\s*:\s*hold_rising\s*;", body[timing.start():timing_end]):
                body = body[:timing.start()] + body[timing_end:]
                removed += 1
        pieces.append(text[position:pin.start()] + body)
        position = end
    pieces.append(text[position:])
    if removed != 16:
        sys.exit(f"gen_views_compare_bad: expected 16 hold arcs on scan_in, removed {removed}")
    (args.out / f"{DESIGN}_ss.lib").unlink()
    (args.out / f"{DESIGN}_ss.lib").write_text("".join(pieces))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
