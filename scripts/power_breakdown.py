#!/usr/bin/env python3
"""Standard-cell power at TT in the load window of a bench case, by unit, by kind and across the search array."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import simulation
from idle_power import ACTIVITY_SCOPE, PowerError, layout_kind, pin_bits, read_activity, read_annotation, read_power, \
    wrapper, write_saif
from netlist import NetlistError, net_name, parse, top_module
from simulation import ROOT, SimulationError

MIN_ANNOTATED_PCT = 95.0
SUPPLY_V = 0.7              # TT supply of the power analysis
TOP_NETS = 20
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
KINDS = ("clock tree buffers and gates", "register clock pins", "register data and internal",
         "combinational", "leakage")

# Search array registers by name: the lane and the test phase that each index gives.
SEARCH_INDEX = {
    "error_i": ("lane", "phase"), "error_q": ("lane", "phase"), "distance": ("lane", "phase"),
    "history": ("age", "lane", "phase"), "prefix": ("lane", "phase"), "single_sum": ("pair", "phase"),
    "pair_sum": ("pair", "phase"), "running": ("phase",), "in_i": ("lane",), "in_q": ("lane",),
    "in_i_copy": ("lane",), "in_q_copy": ("lane",), "in_wide": ("lane",), "in_active": ("lane",),
    "error_active": ("lane",), "tap_select": ("lane",),
}

# Arrays of test phase words that synthesis names by bit of the folded word, phase 0 in the top bits
TEST_PHASES = 4
FOLDED_WIDTH = {"distance": 8, "row": 8, "prefix": 12, "single_sum": 9, "pair_sum": 10}


class BreakdownError(Exception):
    pass


def unit_of(name):
    match = re.match(r"^(u_\w+)\.", name)
    return match.group(1) if match else None


def search_place(name):
    """(lane, phase) of a search array register, each None where the register serves all of them."""
    body = name[len("u_search."):]
    per_lane = re.match(r"^g_(?:input|rotate|minimum)\[(\d+)\]\.(?:g_phase\[(\d+)\]\.)?", body)
    if per_lane:
        return (int(per_lane.group(1)), int(per_lane.group(2)) if per_lane.group(2) else None)
    match = re.match(r"^(?:g_history\[\d+\]\.)?(\w+)((?:\[\d+\])*)", body)
    fields = SEARCH_INDEX.get(match.group(1)) if match else None
    if body.startswith("g_history["):
        fields = ("lane", "phase")
    if fields is None:
        return (None, None)
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]
    if match.group(1) in FOLDED_WIDTH and len(indices) == 2:
        indices[1] = TEST_PHASES - 1 - indices[1] // FOLDED_WIDTH[match.group(1)]
    place = dict(zip(fields, indices))
    lane = place.get("lane")
    if "pair" in place:
        lane = f"{2 * place['pair']}-{2 * place['pair'] + 1}"
    return (lane, place.get("phase"))


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "master", "kind"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            name, master, kind = fields[:3]
            try:
                internal, switching, leakage, clock_pin = (float(value) for value in fields[3:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed power {fields[3:]}")
            rows[name] = dict(master=master, kind=kind, internal=internal, switching=switching, leakage=leakage,
                              clock_pin=clock_pin)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_nets(path):
    """Pin and wire capacitance in farads of every signal net, by its netlist name."""
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "pin_cap_f", "wire_cap_f"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                pin, wire = (float(value) for value in fields[1:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed figures {fields[1:]}")
            nets[fields[0].replace("\\", "")] = (pin, wire)
    if not nets:
        raise BreakdownError(f"{path}: no nets")
    return nets


def routed_lengths(layout, names):
    """Routed length in um of the named nets, from the wire segments of the layout's NETS section."""
    text = Path(layout).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not units or not section:
        raise BreakdownError(f"{layout}: no distance units or no NETS section")
    wanted = {name: 0 for name in names}
    lengths = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in wanted:
            continue
        total = 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                last = points[-1] if points else None
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
            total += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        lengths[head.group(1).replace("\\", "")] = total / int(units.group(1))
    missing = [name for name in wanted if name not in lengths]
    if missing:
        raise BreakdownError(f"{layout}: no routed wires for {missing}")
    return lengths


def read_unannotated(path):
    """Driver pins that the timer reports without parasitics."""
    text = Path(path).read_text()
    found = re.search(r"Found (\d+) unannotated drivers", text)
    if not found:
        raise BreakdownError(f"{path}: no count of unannotated drivers")
    pins = [line.strip().replace("\\", "") for line in text.splitlines()
            if line.startswith(" ") and line.strip() and not line.strip().startswith("Found")]
    if len(pins) != int(found.group(1)):
        raise BreakdownError(f"{path}: {found.group(1)} unannotated drivers counted, {len(pins)} listed")
    return pins


def register_group(name):
    """A register's array: its name without the cell suffix that synthesis gives it and with its indices blank."""
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+$", "", name))


def owners(top, rows):
    """Unit and search array place of every cell: its own name, or else the units of the cells that it drives."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance in top.instances:
        for pin, expression in instance.pins.items():
            for _, net in pin_bits(expression, pin):
                if net in ("0", "1"):
                    continue
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    outputs[instance.name].append(net)
                else:
                    loads[net].append(instance.name)
    resolved = {}
    visiting = set()

    def own(name):
        row = rows.get(name)
        unit = unit_of(name)
        if unit is None and not (row and row["kind"] in ("register", "macro")):
            return None
        unit = unit or "top"
        place = search_place(name) if unit == "u_search" and row and row["kind"] == "register" else None
        return ({unit}, {place} if place else set())

    def resolve(start):
        # Depth first without recursion, since the cones are deep.
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in resolved:
                continue
            mine = own(name)
            if mine is not None:
                resolved[name] = mine
                continue
            targets = [load for net in outputs.get(name, ()) for load in loads.get(net, ())]
            if not expanded:
                if name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                stack.extend((target, False) for target in targets if target not in resolved and target not in visiting)
                continue
            units, places = set(), set()
            for target in targets:
                found = resolved.get(target)
                if found:
                    units |= found[0]
                    places |= found[1]
            resolved[name] = (units or {"top"}, places)

    for instance in top.instances:
        if instance.name in rows:
            resolve(instance.name)
    return resolved


def register_toggles(top, rows, activity, cycles):
    """Output toggles per cycle of each register."""
    rates = {}
    bits = activity["bits"]
    for instance in top.instances:
        if rows.get(instance.name, {}).get("kind") != "register":
            continue
        pin = "QN" if "QN" in instance.pins else "Q"
        net = net_name(instance.pins.get(pin, ""))
        if net in bits:
            rates[instance.name] = bits[net][3] / cycles
    return rates


def net_drivers(top):
    """Driving instance and pin, and the number of input pins, of every net; a port drives the nets it names."""
    drivers = {name: ("port", "-", name) for name in top.ports}
    fanout = defaultdict(int)
    for instance in top.instances:
        for pin, expression in instance.pins.items():
            for _, net in pin_bits(expression, pin):
                if net in ("0", "1"):
                    continue
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    drivers[net] = (instance.name, instance.master, pin)
                else:
                    fanout[net] += 1
    return drivers, fanout


def nets_report(top, rows, resolved, nets, activity, cycles, layout, period_ns):
    """Switched capacitance of every net (capacitance times toggles per cycle), the largest nets and the wire share
    of each unit's switching."""
    bits = activity["bits"]
    drivers, fanout = net_drivers(top)
    missing = [net for net in drivers if net not in nets and net not in top.ports]
    if len(missing) > 0.01 * len(drivers):
        raise BreakdownError(f"{len(missing)} driven nets have no capacitance, such as {missing[:3]}")
    table = []
    unit_total = defaultdict(float)
    unit_wire = defaultdict(float)
    for net, (pin, wire) in nets.items():
        if net not in bits or net not in drivers:
            continue
        rate = bits[net][3] / cycles
        driver, master, port = drivers[net]
        row = rows.get(driver)
        if driver == "port":
            unit = "ports"
        elif row and row["kind"] == "clock":
            unit = "clock tree"
        else:
            unit = label(resolved.get(driver, ({"top"}, set()))[0])
        unit_total[unit] += (pin + wire) * rate
        unit_wire[unit] += wire * rate
        table.append(((pin + wire) * rate, net, driver, master, port, fanout.get(net, 0), pin, wire, rate, unit))
    table.sort(reverse=True)
    # The clock nets lead the table, so the largest nets of the data paths get a table of their own.
    largest = table[:TOP_NETS]
    data_nets = [entry for entry in table if entry[9] != "clock tree"][:TOP_NETS]
    lengths = routed_lengths(layout, {entry[1] for entry in largest + data_nets})
    watts = 0.5 * SUPPLY_V ** 2 / (period_ns * 1e-9)   # per farad toggled each cycle
    lines = []
    for title, entries in (("net", largest), ("data net", data_nets)):
        lines += ["", f"{title}\tunit\tdriver\tdriver cell\tfanout\tlength um\tpin fF\twire fF\ttoggles per cycle\t"
                      f"switched fF per cycle\tuW"]
        for switched, net, driver, master, port, loads, pin, wire, rate, unit in entries:
            lines.append(f"{net}\t{unit}\t{driver}/{port}\t{master}\t{loads}\t{lengths[net]:.1f}\t{pin * 1e15:.2f}"
                         f"\t{wire * 1e15:.2f}\t{rate:.3f}\t{switched * 1e15:.2f}\t{switched * watts * 1e6:.1f}")
    lines += ["", "unit\tswitched fF per cycle\tof it in wires\twire share\tswitching mW (capacitance model)"]
    for unit in sorted(unit_total, key=lambda item: -unit_total[item]):
        total = unit_total[unit]
        lines.append(f"{unit}\t{total * 1e15:.1f}\t{unit_wire[unit] * 1e15:.1f}\t"
                     f"{100 * unit_wire[unit] / total if total else 0:.1f}%\t{total * watts * 1e3:.3f}")
    return lines


def registers_report(rows, resolved, rates, top):
    """Register arrays by their clock pin power: count, clock pin and data power, and output toggles."""
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        if row["kind"] != "register":
            continue
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += row["clock_pin"]
        group[2] += row["internal"] + row["switching"] - row["clock_pin"]
        group[3] += rates.get(name) or 0.0
    lines = ["", "register array\tregisters\tclock pins mW\tdata and internal mW\ttoggles per cycle"]
    ranked = sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2]))
    for group, (count, clock_pin, data, toggles) in ranked[:40]:
        lines.append(f"{group}\t{count}\t{clock_pin * 1e3:.3f}\t{data * 1e3:.3f}\t{toggles / count:.3f}")
    return lines


def unannotated_report(top, nets, unannotated):
    """Each driver pin without parasitics, with the net on it, the number of pins that the net loads and its
    wire capacitance."""
    connected = {}
    drivers, fanout = net_drivers(top)
    for net, (instance, master, pin) in drivers.items():
        connected[f"{instance}/{pin}"] = (net, master)
    lines = ["", f"drivers without parasitics\t{len(unannotated)}", "driver pin\tcell\tnet\tloads\twire fF"]
    for pin in unannotated:
        net, master = connected.get(pin, ("-", "-"))
        if net == "-":
            instance = next((item for item in top.instances if item.name == pin.rsplit("/", 1)[0]), None)
            master = instance.master if instance else "-"
        wire = nets.get(net, (0.0, 0.0))[1]
        lines.append(f"{pin}\t{master}\t{net}\t{fanout.get(net, 0)}\t{wire * 1e15:.2f}")
    return lines


def label(units):
    return next(iter(units)) if len(units) == 1 else "shared"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="routed layout")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--load-rows", type=int, nargs=3, metavar=("FIRST", "END", "LATENCY"),
                        help="input rows of the load and the latency, for a case that prints no load window")
    parser.add_argument("--window", type=float, nargs=2, metavar=("START_NS", "END_NS"),
                        help="an activity window of its own instead of the load")
    parser.add_argument("--whole", action="store_true", help="the whole run, from time 0 to its last edge")
    parser.add_argument("--period-ns", type=float, default=None,
                        help="clock period of the run (default: the first clock of design.json)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="power_breakdown")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    args = parser.parse_args()

    run_dir = args.out / args.name
    run_dir.mkdir(parents=True, exist_ok=True)
    try:
        period_ns = args.period_ns or simulation.clock_period_ns()
        print(f"clock period {period_ns:.3f} ns")
        if not args.layout.is_file():
            raise BreakdownError(f"{args.layout}: no such file")
        copy = run_dir / "layout.def"
        shutil.copyfile(args.layout, copy)
        if layout_kind(copy) != "routed":
            raise BreakdownError(f"{args.layout} is not routed")
        environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), POWER_DIR=str(run_dir),
                           SDC_FILE=str(ROOT / "constraints" / "cpr_func.sdc"), ACTIVITY_SCOPE=ACTIVITY_SCOPE,
                           LAYOUT_DEF=str(copy.resolve()))

        # NETLIST
        netlist = run_dir / "layout.v"
        with open(run_dir / "layout_netlist.log", "w") as out:
            written = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_shift.tcl")],
                                     stdout=out, stderr=subprocess.STDOUT, timeout=1800,
                                     env=dict(environment, NETLIST_OUT=str(netlist)))
        if written.returncode != 0 or not netlist.is_file():
            raise BreakdownError(f"no netlist written from {args.layout}")

        # ACTIVITY
        vcd = run_dir / "activity.vcd"
        cells = simulation.kit_cells(args.out / "cells")
        files = [cells] + simulation.MACRO_MODELS + [netlist, ROOT / "tb" / "cpr_tb.sv",
                                                      wrapper(run_dir / "power_tb.sv", vcd)]
        file_list = simulation.write_file_list(run_dir / "files.f", files)
        log = run_dir / "bench.log"
        text, passed = simulation.run(file_list, "power_tb", args.seed,
                                      [f"+test={args.test}", f"+period_ns={period_ns}"], log, "BENCH")
        if not passed:
            raise BreakdownError(f"the bench fails on this netlist, see {log}")
        figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, flags=re.M))
        if args.whole:
            if "cycles" not in figures:
                raise BreakdownError(f"case {args.test} prints no cycle count")
            start_ns, end_ns = 0.0, period_ns / 2 + int(figures["cycles"]) * period_ns
        elif args.window:
            start_ns, end_ns = args.window
        elif args.load_rows:
            first, end, latency = args.load_rows
            half = period_ns / 2
            start_ns, end_ns = half + (first + latency) * period_ns, half + end * period_ns
        elif "load_start_ns" in figures and "load_end_ns" in figures:
            start_ns, end_ns = float(figures["load_start_ns"]), float(figures["load_end_ns"])
        else:
            raise BreakdownError(f"case {args.test} prints no load window and no --load-rows was given")
        if not end_ns > start_ns:
            raise BreakdownError(f"empty load window {start_ns} to {end_ns} ns")
        cycles = (end_ns - start_ns) / period_ns
        print(f"case {args.test}, window {start_ns:.3f} to {end_ns:.3f} ns ({cycles:.0f} cycles)")
        activity = read_activity(vcd, {"load": (start_ns, end_ns)})["load"]
        vcd.unlink()
        modules = parse(netlist)
        top = modules[top_module(modules)]
        saif = run_dir / "load.saif"
        pins, missing = write_saif(saif, activity, top)
        if pins == 0 or 100.0 * (pins - missing) / pins < MIN_ANNOTATED_PCT:
            raise BreakdownError(f"{missing} of {pins} pins have a net that the dump lacks")

        # POWER
        for stale in ("instances.tsv", "power.txt", "annotation.txt", "nets.tsv", "unannotated.txt"):
            (run_dir / stale).unlink(missing_ok=True)
        with open(run_dir / "power.log", "w") as out:
            code = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "power_breakdown.tcl")],
                                  stdout=out, stderr=subprocess.STDOUT, timeout=7200,
                                  env=dict(environment, WINDOW_SAIF=str(saif))).returncode
        if code != 0:
            raise BreakdownError(f"power analysis ended with exit code {code}, see {run_dir / 'power.log'}")
        annotated = read_annotation(run_dir / "annotation.txt")
        if annotated < MIN_ANNOTATED_PCT:
            raise BreakdownError(f"only {annotated:.1f}% of pins have activity")
        groups = read_power(run_dir / "power.txt")
        rows = read_instances(run_dir / "instances.tsv")
        nets = read_nets(run_dir / "nets.tsv")
        unannotated = read_unannotated(run_dir / "unannotated.txt")
    except (BreakdownError, PowerError, NetlistError, SimulationError, OSError, subprocess.TimeoutExpired) as error:
        print(f"power_breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(2)

    # TOTALS
    cell_rows = {name: row for name, row in rows.items() if row["kind"] != "macro"}
    total = sum(row["internal"] + row["switching"] + row["leakage"] for row in cell_rows.values())
    reported = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
    if abs(total - reported) > 0.01 * reported:
        print(f"power_breakdown: ERROR instances add up to {total * 1e3:.3f} mW, the report gives "
              f"{reported * 1e3:.3f} mW", file=sys.stderr)
        sys.exit(2)
    resolved = owners(top, rows)
    rates = register_toggles(top, rows, activity, cycles)

    # BY KIND AND UNIT
    kind_total = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(list)
    lanes = defaultdict(float)
    phases = defaultdict(float)
    for name, row in cell_rows.items():
        units, places = resolved.get(name, ({"top"}, set()))
        unit = "clock tree" if row["kind"] == "clock" else label(units)
        dynamic = row["internal"] + row["switching"]
        if row["kind"] == "clock":
            parts = {KINDS[0]: dynamic}
        elif row["kind"] == "register":
            parts = {KINDS[1]: row["clock_pin"], KINDS[2]: dynamic - row["clock_pin"]}
            registers[unit].append(rates.get(name))
        else:
            parts = {KINDS[3]: dynamic}
        parts[KINDS[4]] = row["leakage"]
        for kind, value in parts.items():
            kind_total[kind] += value
            by_unit[unit][kind] += value
        if unit == "u_search":
            power = dynamic + row["leakage"]
            lane_set = {place[0] for place in places}
            phase_set = {place[1] for place in places}
            lanes[str(lane_set.pop()) if len(lane_set) == 1 and None not in lane_set else "shared"] += power
            phases[str(phase_set.pop()) if len(phase_set) == 1 and None not in phase_set else "shared"] += power

    def mw(value):
        return f"{value * 1e3:.3f}"

    lines = [f"case {args.test}, {cycles:.0f} cycles of {period_ns:.3f} ns from {start_ns:.3f} to {end_ns:.3f} ns, "
             f"{args.layout}",
             f"standard cells {mw(reported)} mW, register files {mw(groups['Macro'])} mW", "",
             "kind\tmW\tshare"]
    lines += [f"{kind}\t{mw(kind_total[kind])}\t{100 * kind_total[kind] / total:.1f}%" for kind in KINDS]
    lines += ["", "unit\t" + "\t".join(KINDS) + "\ttotal mW\tregisters\ttoggles per cycle"]
    for unit in sorted(by_unit, key=lambda item: -sum(by_unit[item].values())):
        rate = [value for value in registers.get(unit, []) if value is not None]
        lines.append("\t".join([unit] + [mw(by_unit[unit][kind]) for kind in KINDS] +
                               [mw(sum(by_unit[unit].values())), str(len(registers.get(unit, []))),
                                f"{sum(rate) / len(rate):.3f}" if rate else "-"]))
    lines += ["", "search lane\tmW"] + [f"{lane}\t{mw(value)}" for lane, value in sorted(lanes.items())]
    lines += ["", "search phase\tmW"] + [f"{phase}\t{mw(value)}" for phase, value in sorted(phases.items())]
    macros = {name: row for name, row in rows.items() if row["kind"] == "macro"}
    lines += ["", "register file\tinternal mW\tswitching mW\tleakage mW"]
    lines += [f"{name}\t{mw(row['internal'])}\t{mw(row['switching'])}\t{mw(row['leakage'])}"
              for name, row in sorted(macros.items())]
    lines += nets_report(top, rows, resolved, nets, activity, cycles, run_dir / "layout.def", period_ns)
    lines += registers_report(rows, resolved, rates, top)
    lines += unannotated_report(top, nets, unannotated)
    report = "\n".join(lines) + "\n"
    (args.out / f"{args.name}.txt").write_text(report)
    print(report)


if __name__ == "__main__":
    main()
