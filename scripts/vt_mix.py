#!/usr/bin/env python3
"""Share of standard cells by threshold voltage in a structural Verilog netlist."""
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

from netlist import NetlistError, parse, top_module

FLAVOURS = ("RVT", "LVT", "SLVT", "SRAM")
SUFFIX_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flatten(modules, top, macro_patterns):
    cells = collections.Counter()
    macros = collections.Counter()
    physical = collections.Counter()

    def walk(module, factor, trail):
        if module in trail:
            raise NetlistError(f"module {module} instantiates itself")
        masters = collections.Counter(instance.master for instance in modules[module].instances)
        for master, count in masters.items():
            number = count * factor
            if PHYSICAL.match(master):
                physical[master] += number
            elif KIT_CELL.match(master):
                cells[master] += number
            elif master in modules:
                walk(master, number, trail | {module})
            elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
                macros[master] += number
            else:
                raise NetlistError(f"cell {master} is neither a kit cell, a module of the netlist nor a macro")

    walk(top, 1, frozenset())
    return cells, macros, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--macro", action="append", default=None, metavar="PATTERN",
                        help="master names counted as macros (default: fakeregfile_* and fakeram*)")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="SLVT limit in percent of cells")
    parser.add_argument("--rvt-min", type=float, default=35.0, help="RVT floor in percent of cells")
    parser.add_argument("--recovered", action="store_true", help="also hold RVT to its floor (after Vt recovery)")
    parser.add_argument("--results", type=Path, default=Path("build/checks/vt_mix.tsv"))
    args = parser.parse_args()
    macro_patterns = args.macro or ["fakeregfile_*", "fakeram*"]

    rows = []
    try:
        if not args.netlist.is_file():
            raise NetlistError(f"{args.netlist}: no such file")
        modules = parse(args.netlist)
        top = top_module(modules, args.top)
        cells, macros, physical = flatten(modules, top, macro_patterns)
        total = sum(cells.values())
        if total == 0:
            raise NetlistError(f"{args.netlist}: no standard cells in {top}")
    except (NetlistError, OSError, EOFError, UnicodeDecodeError) as error:
        print(f"vt_mix: ERROR {error}", file=sys.stderr)
        rows.append(("vt_mix", "-", "-", "error"))
        write_results(args.results, rows)
        sys.exit(2)

    by_flavour = collections.Counter()
    for master, count in cells.items():
        by_flavour[SUFFIX_FLAVOUR[KIT_CELL.match(master).group(1)]] += count
    share = {flavour: 100.0 * by_flavour[flavour] / total for flavour in FLAVOURS}

    print(f"{args.netlist} top {top}: {total} cells, left out {sum(physical.values())} tap, fill and decap cells "
          f"and {sum(macros.values())} macros")
    print("flavour  cells   share")
    for flavour in FLAVOURS:
        print(f"{flavour:<7} {by_flavour[flavour]:>6}  {share[flavour]:5.1f}%")
    for master, count in sorted(macros.items()):
        print(f"macro {master} x {count}")

    slvt_pass = share["SLVT"] <= args.slvt_max
    rows.append(("vt_slvt_pct", f"{share['SLVT']:.1f}", f"<= {args.slvt_max:g}", "pass" if slvt_pass else "fail"))
    rvt_pass = share["RVT"] >= args.rvt_min
    if args.recovered:
        rows.append(("vt_rvt_pct", f"{share['RVT']:.1f}", f">= {args.rvt_min:g}", "pass" if rvt_pass else "fail"))
    else:
        rows.append(("vt_rvt_pct", f"{share['RVT']:.1f}", f">= {args.rvt_min:g}", "not judged"))
    write_results(args.results, rows)

    failed = [row for row in rows if row[3] == "fail"]
    for key, figure, limit, _ in failed:
        print(f"FAIL {key} {figure} against {limit}")
    print("VT MIX FAIL" if failed else "VT MIX PASS")
    sys.exit(1 if failed else 0)


def write_results(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write("key\tfigure\tlimit\tresult\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
