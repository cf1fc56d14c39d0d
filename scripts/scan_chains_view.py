#!/usr/bin/env python3
"""Traces the scan chains through a netlist view, writes their order and compares it with the flow's report."""
import argparse
import collections
import re
import sys
from pathlib import Path

from netlist import NetlistError, parse, top_module

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class ChainError(Exception):
    pass


def flop_name(text):
    return text.strip().replace("\\", "")


def read_report(path):
    """Chain index to its flops in order, from the scan stitch report."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain (\d+) length (\d+) in (\S+) out (\S+)$", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
            continue
        if line.startswith("synchronizer "):
            continue
        if line.startswith("  ") and current is not None:
            current.append(flop_name(line))
            continue
        raise ChainError(f"{path}: unparsed line: {line}")
    if not chains:
        raise ChainError(f"{path}: no chain")
    return chains


class Connectivity:
    def __init__(self, module):
        self.loads = collections.defaultdict(list)
        self.masters = {}
        self.outputs = collections.defaultdict(list)
        for instance in module.instances:
            self.masters[instance.name] = instance.master
            for pin, expression in instance.pins.items():
                net = self.net(expression)
                if net is None:
                    continue
                if pin in OUTPUTS:
                    self.outputs[instance.name].append((pin, net))
                else:
                    self.loads[net].append((instance.name, pin))
        # An assignment joins two nets, as a buffer would.
        for target, source, _ in module.assigns:
            target_net, source_net = self.net(target), self.net(source)
            if target_net and source_net:
                self.loads[source_net].append((f"assign {target_net}", "A"))
                self.masters[f"assign {target_net}"] = "BUF"
                self.outputs[f"assign {target_net}"].append(("Y", target_net))

    @staticmethod
    def net(expression):
        expression = expression.strip()
        if re.match(r"^\d*'[bh]", expression) or expression.startswith("{") or not expression:
            return None
        return expression.lstrip("\\").replace(" ", "")

    def follow(self, net, port_nets):
        """Scan inputs and scan-out ports that a net reaches through repeaters, and the inversions on the way."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            if net in port_nets:
                found.append(("port", port_nets[net], inversions))
            for instance, pin in self.loads.get(net, []):
                master = self.masters[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inversions))
                elif REPEATER.match(master) and pin == "A":
                    step = 1 if master.startswith("INV") else 0
                    for _, out in self.outputs[instance]:
                        stack.append((out, inversions + step, depth + 1))
        return found


def trace(netlist, count):
    modules = parse(netlist)
    module = modules[top_module(modules)]
    wires = Connectivity(module)
    out_ports = {f"scan_out[{index}]": index for index in range(count)}
    chains = {}
    for index in range(count):
        start = f"scan_in[{index}]"
        if start not in module.ports:
            raise ChainError(f"{netlist}: no port {start}")
        order = []
        net = start
        while True:
            reached = wires.follow(net, out_ports)
            flops = [item for item in reached if item[0] == "flop"]
            ports = [item for item in reached if item[0] == "port"]
            if len(flops) + len(ports) != 1:
                names = ", ".join(str(item[1]) for item in reached) or "nothing"
                raise ChainError(f"chain {index}: after {order[-1] if order else start} the scan path reaches {names}")
            if ports:
                if ports[0][1] != index:
                    raise ChainError(f"chain {index} ends at scan_out[{ports[0][1]}]")
                break
            flop = flops[0][1]
            if flop in order:
                raise ChainError(f"chain {index} loops at {flop}")
            order.append(flop)
            outputs = [out for pin, out in wires.outputs[flop] if pin == "QN"]
            if len(outputs) != 1:
                raise ChainError(f"chain {index}: {flop} has no QN net")
            net = outputs[0]
        chains[index] = order
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="the views' netlist")
    parser.add_argument("--report", type=Path, required=True, help="the flow's scan chain report")
    parser.add_argument("--out", type=Path, required=True, help="chain order to write")
    args = parser.parse_args()

    try:
        expected = read_report(args.report)
        found = trace(args.netlist, len(expected))
        differences = []
        for index, flops in sorted(expected.items()):
            if found[index] != flops:
                first = next((position for position, (a, b) in enumerate(zip(found[index], flops)) if a != b),
                             min(len(found[index]), len(flops)))
                differences.append(f"chain {index}: {len(found[index])} flops in the netlist, {len(flops)} in the "
                                   f"report, first difference at position {first}")
        if differences:
            raise ChainError("; ".join(differences))
    except (ChainError, NetlistError, OSError) as error:
        print(f"scan chains view: FAIL: {error}")
        return 1

    with open(args.out, "w") as out:
        out.write(f"# scan chains of {args.netlist.name}, scan_in[i] to scan_out[i], first flop after scan_in\n")
        for index, flops in sorted(found.items()):
            out.write(f"chain {index} length {len(flops)} in scan_in[{index}] out scan_out[{index}]\n")
            out.writelines(f"  {flop}\n" for flop in flops)
    lengths = [len(flops) for flops in found.values()]
    print(f"scan chains view: PASS, {len(found)} chains of {min(lengths)} to {max(lengths)} flops, as the flow's "
          f"report, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
