#!/usr/bin/env python3
"""scan_en's worst setup and hold slack in shift mode, into scan flops' SE pins and into clock gates' test pins, read
from the shift-mode timing tables (timing/shift/CORNER/sta.tsv) of a sign-off run. The clock gates are the layout's
instances of ICG cells. A measurement for the run records, not a check."""
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def gate_instances(layout):
    gates = set()
    inside = False
    with open(layout) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2).startswith("ICG"):
                    gates.add(match.group(1).replace("\\", ""))
    if not gates:
        sys.exit(f"scan_en_slack: no clock gate in {layout}")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="a sign-off run's output folder")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the layout that the run judged")
    args = parser.parse_args()
    gates = gate_instances(args.layout)
    print(f"{len(gates)} clock gates in {args.layout.name}; slack in ps")
    print("corner  check  ends into SE pins  worst   at                                        "
          "ends into gates  worst   at")
    for corner in ("SS", "FF"):
        table = args.signoff / "timing" / "shift" / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"scan_en_slack: {table}: no such file")
        worst = {}
        with open(table) as text:
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 7 or fields[6] != "scan_en":
                    continue
                kind = "setup" if fields[1] == "max" else "hold"
                end = fields[5]
                target = "gate" if end.rsplit("/", 1)[0] in gates else "flop"
                slack = float(fields[4]) * 1000.0
                count, best, name = worst.get((kind, target), (0, None, ""))
                if best is None or slack < best:
                    best, name = slack, end
                worst[(kind, target)] = (count + 1, best, name)
        for kind in ("setup", "hold"):
            if (kind, "flop") not in worst or (kind, "gate") not in worst:
                sys.exit(f"scan_en_slack: {table}: no {kind} path from scan_en into flops and gates")
            flop, gate = worst[(kind, "flop")], worst[(kind, "gate")]
            print(f"{corner:<6}  {kind:<5}  {flop[0]:>17}  {flop[1]:>6.1f}  {flop[2]:<40}  {gate[0]:>15}  "
                  f"{gate[1]:>6.1f}  {gate[2]}")


if __name__ == "__main__":
    main()
