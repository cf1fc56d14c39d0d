#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by threshold voltage."""
import argparse
import collections
import gzip
import json
import re
import sys

VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def masters_of_verilog(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open_text(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1)


def masters_of_def(path):
    inside = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open_text(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = component.match(line)
                if match:
                    yield match.group(1)


def vt_of(master):
    if not master.endswith(("_SL", "_L", "_R")) or "_ASAP7_" not in master:
        return None
    for suffix, name in VT_SUFFIX.items():
        if master.endswith(suffix):
            return name
    return None


def count(path):
    masters = masters_of_def(path) if re.search(r"\.def(\.gz)?$", path) else masters_of_verilog(path)
    by_vt = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        vt = vt_of(master)
        if vt:
            by_vt[vt] += 1
        else:
            macros[master] += 1
    cells = sum(by_vt.values())
    if cells == 0:
        sys.exit(f"{path}: no standard cells found")
    return {
        "cells": cells,
        "macros": dict(macros),
        "physical": physical,
        "by_vt": {vt: by_vt[vt] for vt in ("LVT", "RVT", "SLVT")},
        "share_pct": {vt: round(100.0 * by_vt[vt] / cells, 1) for vt in ("LVT", "RVT", "SLVT")},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog or DEF")
    parser.add_argument("--json", help="also write the figures here")
    parser.add_argument("--slvt-max", type=float, help="fail above this SLVT share in percent")
    args = parser.parse_args()

    figures = count(args.design)
    print(f"cells {figures['cells']} (tap, fill and decap left out: {figures['physical']})")
    print("vt    cells  share")
    for vt, number in figures["by_vt"].items():
        print(f"{vt:<5} {number:>6}  {figures['share_pct'][vt]:5.1f}%")
    for master, number in sorted(figures["macros"].items()):
        print(f"macro {master} x {number}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    if args.slvt_max is not None and figures["share_pct"]["SLVT"] > args.slvt_max:
        print(f"FAIL: SLVT share {figures['share_pct']['SLVT']}% is over {args.slvt_max}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
