#!/usr/bin/env python3
"""Scan chains of a stitched netlist: traced, compared with the flow's report, balanced and shifted in simulation."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import simulation
from netlist import NetlistError, net_name, parse, top_module
from simulation import ROOT, SimulationError

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class ChainError(Exception):
    pass


def layout_netlist(layout, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / (layout.name.removesuffix(".gz").removesuffix(".def") + ".v")
    log = out_dir / "layout_netlist.log"
    environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), LAYOUT_DEF=str(layout),
                       NETLIST_OUT=str(target))
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_shift.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if result.returncode != 0 or not target.is_file():
        raise ChainError(f"no netlist written from {layout} (exit code {result.returncode}), see {log}")
    return target


class Connectivity:
    def __init__(self, module):
        self.alias = {}
        for left, right, line in module.assigns:
            left_name, right_name = net_name(left), net_name(right)
            if left_name is None or right_name is None:
                continue
            self.join(left_name, right_name)
        self.loads = {}
        self.flops = []
        self.plain_flops = []
        self.output_of = {}
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                self.flops.append(instance.name)
                self.add_load(instance.pins.get("SI", ""), instance, "SI")
                output = net_name(instance.pins.get("QN", ""))
                self.output_of[instance.name] = self.find(output) if output else None
            elif PLAIN_FLOP.match(instance.master):
                self.plain_flops.append(instance.name)
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                if "A" in instance.pins and net_name(instance.pins.get("Y", "")):
                    self.add_load(instance.pins["A"], instance, "A")
                    self.output_of[instance.name] = self.find(net_name(instance.pins["Y"]))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def add_load(self, expression, instance, pin):
        net = net_name(expression)
        if net is not None:
            self.loads.setdefault(self.find(net), []).append((instance, pin))

    def next_stage(self, net, end_net):
        """The scan inputs and the scan output that a net reaches through buffers and inverters."""
        found = []
        frontier = [(self.find(net), 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end_net:
                found.append((None, inversions))
            for instance, pin in self.loads.get(net, []):
                if pin == "SI":
                    found.append((instance.name, inversions))
                else:
                    frontier.append((self.output_of[instance.name],
                                     inversions + bool(INVERTER.match(instance.master))))
        return found

    def trace(self, index):
        net = self.find(f"scan_in[{index}]")
        end_net = self.find(f"scan_out[{index}]")
        order = []
        inversions = 0
        members = set()
        while True:
            found = self.next_stage(net, end_net)
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{index}]"
                names = ", ".join(name or f"scan_out[{index}]" for name, _ in found) or "nothing"
                raise ChainError(f"chain {index} forks or ends after {where}: it reaches {names}")
            name, path_inversions = found[0]
            inversions += path_inversions
            if name is None:
                return order, inversions
            if name in members:
                raise ChainError(f"chain {index} loops at {name}")
            members.add(name)
            order.append(name)
            inversions += 1
            net = self.output_of[name]


def read_report(path):
    chains = {}
    pairs = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            header = re.match(r"^chain (\d+) length (\d+) in (\S+) out (\S+)\s*$", line)
            pair = re.match(r"^synchronizer (\S+) (\S+)\s*$", line)
            if pair:
                pairs.append((pair.group(1).replace("\\", ""), pair.group(2).replace("\\", "")))
            elif header:
                current = int(header.group(1))
                chains[current] = {"length": int(header.group(2)), "order": []}
            elif line.startswith("#") or not line.strip():
                continue
            elif line.startswith("  ") and current is not None:
                chains[current]["order"].append(line.strip().replace("\\", ""))
            else:
                raise ChainError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains:
        raise ChainError(f"{path}: no chain found")
    return chains, pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="stitched structural netlist")
    source.add_argument("--def", dest="layout", type=Path, help="stitched layout, written out as a netlist first")
    parser.add_argument("--report", type=Path, help="the flow's chain report, which must match the netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance-max", type=float, default=10.0,
                        help="longest chain over shortest, less one, in percent")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-simulation", action="store_true", help="trace and compare only")
    parser.add_argument("--name", default="scan_shift", help="name of the run and its results file")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    args = parser.parse_args()

    run_dir = args.out / args.name
    run_dir.mkdir(parents=True, exist_ok=True)
    results = args.out / f"{args.name}.tsv"
    rows = []
    try:
        # The flow may write these files again while this check runs, so it works on copies.
        design = args.layout or args.netlist
        if not design.is_file():
            raise ChainError(f"{design}: no such file")
        copy = run_dir / design.name
        shutil.copyfile(design, copy)
        netlist = layout_netlist(copy, run_dir) if args.layout else copy
        report = None
        if args.report:
            report = run_dir / args.report.name
            shutil.copyfile(args.report, report)
        modules = parse(netlist)
        top = top_module(modules)
        connectivity = Connectivity(modules[top])
        if not connectivity.flops:
            raise ChainError(f"{netlist}: no scan flop")

        # TRACE
        chains = [connectivity.trace(index) for index in range(args.chains)]
        extra_port = connectivity.find(f"scan_in[{args.chains}]")
        if connectivity.loads.get(extra_port):
            raise ChainError(f"scan_in[{args.chains}] drives logic, but only {args.chains} chains are expected")
        lengths = [len(order) for order, _ in chains]
        for index, (order, inversions) in enumerate(chains):
            print(f"chain {index} length {len(order)} inversions {inversions} first {order[0] if order else '-'} "
                  f"last {order[-1] if order else '-'}")
        if min(lengths) == 0:
            raise ChainError(f"chain {lengths.index(0)} holds no flop")
        chained = set(name for order, _ in chains for name in order)
        unchained = [name for name in connectivity.flops if name not in chained]
        balance = 100.0 * (max(lengths) / min(lengths) - 1)
        print(f"{len(connectivity.flops)} scan flops, {len(chained)} on chains, {len(unchained)} left out, "
              f"{len(connectivity.plain_flops)} flops and latches without scan")
        print(f"chain lengths {min(lengths)} to {max(lengths)}, spread {balance:.1f}%")
        for name in unchained[:5]:
            print(f"  left out: {name}")
        rows.append(("scan_unchained_flops", len(unchained), 0, "pass" if not unchained else "fail"))
        rows.append(("scan_plain_flops", len(connectivity.plain_flops), 0,
                     "pass" if not connectivity.plain_flops else "fail"))
        rows.append(("scan_balance_pct", f"{balance:.1f}", f"<= {args.balance_max:g}",
                     "pass" if balance <= args.balance_max else "fail"))

        # REPORT
        if report:
            chain_report, pairs = read_report(report)
            differ = [index for index, (order, _) in enumerate(chains)
                      if index not in chain_report or chain_report[index]["order"] != order
                      or chain_report[index]["length"] != len(order)]
            differ += [index for index in chain_report if index >= args.chains]
            for index in differ[:5]:
                print(f"chain {index} differs from {args.report}")
            rows.append(("scan_report_differs", len(differ), 0, "pass" if not differ else "fail"))

            # A synchronizer's first stage must shift straight into its second and never end a chain.
            successor = {order[position]: order[position + 1] if position + 1 < len(order) else None
                         for order, _ in chains for position in range(len(order))}
            split = [first for first, second in pairs if successor.get(first) != second]
            for first in split[:5]:
                print(f"synchronizer stage {first} is not followed by its second stage")
            rows.append(("scan_synchronizers_split", len(split), 0, "pass" if not split else "fail"))

        # SHIFT
        if not args.no_simulation:
            cells = simulation.kit_cells(args.out / "cells")
            files = [cells] + simulation.MACRO_MODELS + [netlist, ROOT / "tb" / "scan_shift_tb.sv"]
            file_list = simulation.write_file_list(run_dir / "files.f", files)
            plusargs = [f"+length{index}={len(order)}" for index, (order, _) in enumerate(chains)]
            plusargs += [f"+invert{index}={inversions % 2}" for index, (_, inversions) in enumerate(chains)]
            log = run_dir / "shift.log"
            text, passed = simulation.run(file_list, "scan_shift_tb", args.seed, plusargs, log, "SCAN SHIFT")
            mismatches = [line for line in text.splitlines() if line.startswith("SCAN SHIFT")][-1].split()[3]
            mismatches = mismatches if mismatches.isdigit() else "-"
            for line in [line for line in text.splitlines() if line.startswith("chain ")]:
                print(f"  {line}")
            for line in [line for line in text.splitlines() if line.startswith("ERROR")][:5]:
                print(f"  {line}")
            rows.append(("scan_shift_mismatches", mismatches, 0, "pass" if passed else "fail"))
    except (ChainError, NetlistError, SimulationError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: ERROR {error}", file=sys.stderr)
        rows.append((args.name, "-", "-", "error"))
        simulation.write_results(results, rows)
        sys.exit(2)

    simulation.write_results(results, rows)
    failed = [row for row in rows if row[3] == "fail"]
    for key, figure, limit, _ in failed:
        print(f"FAIL {key} {figure} against {limit}")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
