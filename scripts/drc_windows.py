#!/usr/bin/env python3
"""Which of the die's DRC windows each of sign-off's drc runs judged, and what the runs covered together.

Sign-off's drc check cuts the die into windows of about 10 um and runs the deck on a draw of them, one clipped GDS
each (drc/windowN.gds). A window's place is the median centre of the layers whose shapes in its clip span less than
15 um (a clip keeps whole the straps that cross it), mapped onto the grid of columns and rows that divides the die. Each run's report.json gives its judged and stock markers.
"""
import argparse
import json
import sys
from pathlib import Path

import klayout.db as kdb

COLUMNS, ROWS = 22, 11          # 242 windows over 213.84 x 109.08 um
MAX_SPAN = 15.0                 # um; layers whose shapes in a clip span more are straps that cross it


class WindowError(Exception):
    pass


def window_of(gds, die):
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < MAX_SPAN and box.height() < MAX_SPAN:
            centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    if not centres:
        raise WindowError(f"{gds}: no layer lies within one window")
    x = sorted(centre[0] for centre in centres)[len(centres) // 2]
    y = sorted(centre[1] for centre in centres)[len(centres) // 2]
    width, height = die
    return min(COLUMNS - 1, int(x / (width / COLUMNS))), min(ROWS - 1, int(y / (height / ROWS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", type=float, nargs=2, default=(213.84, 109.08), metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    covered = {}
    lines = ["Written by scripts/drc_windows.py.", "", "run\twindows\tnew\tjudged markers\tstock markers"]
    try:
        for run in args.runs:
            report = run / "report.json"
            if not report.is_file():
                raise WindowError(f"{report}: no such file")
            checks = json.loads(report.read_text())["checks"]
            check = next((entry for entry in checks if entry["name"] == "drc"), None) \
                if isinstance(checks, list) else checks.get("drc")
            if check is None or check.get("status") != "pass":
                raise WindowError(f"{report}: no passing drc check")
            figures = check["figures"]
            windows = sorted((run / "drc").glob("window*.gds"))
            if not windows:
                raise WindowError(f"{run / 'drc'}: no window clips")
            places = {window_of(gds, args.die) for gds in windows}
            if len(places) != len(windows):
                raise WindowError(f"{run}: {len(windows)} clips fall on {len(places)} windows")
            new = places - set(covered)
            for place in places:
                covered.setdefault(place, run.name)
            lines.append(f"{run.name}\t{len(places)}\t{len(new)}\t{figures['drc_violations']['value']}\t"
                         f"{figures['drc_stock_markers']['value']}")
    except (WindowError, KeyError, ValueError) as error:
        print(f"DRC WINDOWS FAIL: {error}")
        return 1
    total = COLUMNS * ROWS
    lines += ["", f"windows covered: {len(covered)} of {total} ({100 * len(covered) / total:.1f}%)", "",
              "row\t" + "".join(f"{column % 10}" for column in range(COLUMNS))]
    marks = {name: chr(ord("a") + index) for index, name in enumerate(run.name for run in args.runs)}
    for row in reversed(range(ROWS)):
        lines.append(f"{row}\t" + "".join(marks[covered[(column, row)]] if (column, row) in covered else "."
                                          for column in range(COLUMNS)))
    lines += [""] + [f"{mark}: {name}" for name, mark in marks.items()]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
