#!/usr/bin/env python3
"""Standard-cell power at TT with eq_valid low, over the power at full load, from the workload's activity."""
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

WINDOWS = ("load", "idle")
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
ACTIVITY_SCOPE = "power_tb/bench/dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_ANNOTATED_PCT = 95.0


class PowerError(Exception):
    pass


def wrapper(path, vcd):
    # The bench itself writes no files, so a wrapper dumps the nets of its design, one level deep: the cells'
    # own internal wires carry no power of their own.
    path.write_text(f"""module power_tb;
  cpr_tb bench ();

  initial begin
    $dumpfile("{vcd}");
    $dumpvars(1, power_tb.bench.dut);
  end
endmodule
""")
    return path


def layout_kind(layout):
    """routed, placed or unplaced, from the DEF's nets and components"""
    section = None
    placed = False
    with open(layout) as text:
        for line in text:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "END ")):
                section = line.split()[0] if not line.startswith("END ") else None
            elif section == "NETS" and re.search(r"\+ (ROUTED|FIXED|COVER)\s+\w+", line):
                return "routed"
            elif section == "COMPONENTS" and re.search(r"\+ (PLACED|FIXED)\s", line):
                placed = True
    return "placed" if placed else "unplaced"


def read_activity(vcd, windows):
    """Time high, time unknown and 0-1 toggles of every dumped bit, in each window, from a VCD of the design's nets."""
    with open(vcd) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            raise PowerError(f"{vcd}: no $enddefinitions")
        text = "".join(header)
        unit = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", text)
        if not unit:
            raise PowerError(f"{vcd}: no timescale")
        scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]

        # BITS
        names = []
        bits_of = {}
        for match in re.finditer(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\$end", text):
            width, key, name = int(match.group(1)), match.group(2), match.group(3).lstrip("\\")
            if width == 1 and not match.group(4):
                labels = [name]
            else:
                msb, lsb = (int(match.group(5)), int(match.group(6))) if match.group(4) else (width - 1, 0)
                step = -1 if msb >= lsb else 1
                labels = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                if len(labels) != width:
                    raise PowerError(f"{vcd}: {name} has width {width} and range {match.group(4)}")
            bits_of.setdefault(key, []).extend(range(len(names), len(names) + len(labels)))
            names.extend(labels)
        if not names:
            raise PowerError(f"{vcd}: no variables")

        # Every bit is settled at each window edge, so that the interval since its last change never spans one.
        # Windows may overlap.
        bounds = [(round(start / scale), round(end / scale)) for start, end in windows.values()]
        edges = sorted([(start, window, True) for window, (start, _) in enumerate(bounds)] +
                       [(end, window, False) for window, (_, end) in enumerate(bounds)])
        count = len(names)
        value = ["x"] * count
        since = [0] * count
        high = [[0] * count for _ in bounds]
        unknown = [[0] * count for _ in bounds]
        toggles = [[0] * count for _ in bounds]
        active = []

        def cross(edge_time, window, opening):
            for current in active:
                for bit in range(count):
                    if value[bit] == "1":
                        high[current][bit] += edge_time - since[bit]
                    elif value[bit] == "x":
                        unknown[current][bit] += edge_time - since[bit]
            for bit in range(count):
                since[bit] = edge_time
            if opening:
                active.append(window)
            else:
                active.remove(window)

        def change(bit, new, now):
            old = value[bit]
            if new == old:
                return
            for current in active:
                if old == "1":
                    high[current][bit] += now - since[bit]
                elif old == "x":
                    unknown[current][bit] += now - since[bit]
                if new != "x" and old != "x":
                    toggles[current][bit] += 1
            value[bit] = new
            since[bit] = now

        # CHANGES
        time = 0
        for number, line in enumerate(source, len(header) + 1):
            first = line[:1]
            if first == "#":
                now = int(line[1:])
                if now < time:
                    raise PowerError(f"{vcd}:{number}: time runs backwards")
                time = now
                while edges and edges[0][0] <= now:
                    cross(*edges.pop(0))
            elif first in ("0", "1", "x", "z", "X", "Z"):
                bits = bits_of.get(line[1:].strip())
                if bits is None or len(bits) != 1:
                    raise PowerError(f"{vcd}:{number}: unknown scalar {line.strip()[:60]}")
                new = first.lower()
                change(bits[0], "x" if new == "z" else new, time)
            elif first in ("b", "B"):
                parts = line.split()
                bits = bits_of.get(parts[1]) if len(parts) == 2 else None
                if bits is None:
                    raise PowerError(f"{vcd}:{number}: unparsed change {line.strip()[:60]}")
                digits = parts[0][1:].lower().replace("z", "x")
                fill = digits[0] if digits[0] == "x" else "0"
                digits = digits.rjust(len(bits), fill)[-len(bits):]
                for bit, digit in zip(bits, digits):
                    change(bit, digit, time)
            elif first == "$" or not line.strip():
                continue
            else:
                raise PowerError(f"{vcd}:{number}: unparsed line {line.strip()[:60]}")

        # The run stops on the falling edge after its last rising edge, and a window may end on the next edge.
        if edges and (edges[-1][0] - time) * scale > 1.0:
            raise PowerError(f"the dump ends at {time * scale:.3f} ns, before the windows do")
        while edges:
            cross(*edges.pop(0))

    activity = {}
    for window, name in enumerate(windows):
        start, end = bounds[window]
        duration = end - start
        activity[name] = {"duration": duration, "unit": unit.group(1) + " " + unit.group(2), "bits": {
            label: (duration - high[window][bit] - unknown[window][bit], high[window][bit], unknown[window][bit],
                    toggles[window][bit]) for bit, label in enumerate(names)}}
    return activity


def pin_bits(expression, pin):
    """(pin bit, net or constant) pairs of one connection; constants come as '0' or '1'."""
    expression = expression.strip()
    if not expression:
        return []
    parts = [part.strip() for part in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
    nets = []
    for part in parts:
        constant = re.match(r"^(\d*)'([bh])([0-9a-fA-FxX_]+)$", part)
        slice_ = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", part)
        if constant:
            width = int(constant.group(1) or 1)
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            nets.extend(str((value >> index) & 1) for index in range(width - 1, -1, -1))
        elif slice_:
            msb, lsb = int(slice_.group(2)), int(slice_.group(3))
            step = -1 if msb >= lsb else 1
            nets.extend(f"{slice_.group(1)}[{index}]" for index in range(msb, lsb + step, step))
        else:
            net = net_name(part)
            if net is None:
                raise PowerError(f"unparsed connection {part[:60]} on pin {pin}")
            nets.append(net)
    if len(nets) == 1 and not expression.startswith("{"):
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def saif_name(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def write_saif(path, window, netlist_top):
    """A SAIF of the window with every pin of every instance, and the ports, so that no value is propagated."""
    bits = window["bits"]
    duration = window["duration"]
    pins = 0
    missing = 0

    def entry(name, net):
        nonlocal pins, missing
        pins += 1
        if net in ("0", "1"):
            times = (duration, 0, 0, 0) if net == "0" else (0, duration, 0, 0)
        elif net in bits:
            times = bits[net]
        else:
            missing += 1
            return ""
        return f"({saif_name(name)} (T0 {times[0]}) (T1 {times[1]}) (TX {times[2]}) (TC {times[3]}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {window['unit']})", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {scope}" for scope in ACTIVITY_SCOPE.split("/")]
    ports = [entry(name, name) for name in netlist_top.ports]
    lines += ["(NET"] + [port for port in ports if port] + [")"]
    for instance in netlist_top.instances:
        if "/" in instance.name:
            raise PowerError(f"instance {instance.name} has a '/' in its name, which the SAIF reader splits")
        entries = [entry(pin, net) for pin_name, expression in instance.pins.items()
                   for pin, net in pin_bits(expression, pin_name)]
        entries = [text for text in entries if text]
        if entries:
            lines += [f"(INSTANCE {saif_name(instance.name)}", "(NET"] + entries + [")", ")"]
    lines += [")"] * len(ACTIVITY_SCOPE.split("/")) + [")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return pins, missing


def read_power(path):
    groups = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in GROUPS and len(fields) >= 5:
                try:
                    groups[fields[0]] = float(fields[4])
                except ValueError:
                    raise PowerError(f"{path}: unparsed line: {line.strip()}")
    missing = [group for group in ("Macro", "Total") if group not in groups]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)} row")
    return groups


def read_annotation(path):
    counts = dict((key, int(number)) for key, number in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", Path(path).read_text(),
                                                                     flags=re.M))
    if "unannotated" not in counts:
        raise PowerError(f"{path}: no count of unannotated pins")
    pins = sum(counts.values())
    return 100.0 * (pins - counts["unannotated"]) / pins if pins else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="structural netlist, without parasitics")
    source.add_argument("--def", dest="layout", type=Path, help="placed or routed layout")
    parser.add_argument("--parasitics", choices=("auto", "extracted", "estimated", "none"), default="auto",
                        help="auto: extracted from a routed layout, estimated from a placed one")
    parser.add_argument("--limit", type=float, default=15.0, help="idle over load, in percent")
    parser.add_argument("--test", default="workload", help="case of the bench that gives the activity")
    parser.add_argument("--window-ns", type=float, nargs=4, metavar=("LOAD_START", "LOAD_END", "IDLE_START",
                                                                     "IDLE_END"),
                        help="windows in place of the ones that the run prints")
    parser.add_argument("--period-ns", type=float, default=None,
                        help="clock period of the run (default: the first clock of design.json)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="idle_power", help="name of the run and its results file")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks")
    parser.add_argument("--keep-vcd", action="store_true")
    args = parser.parse_args()

    run_dir = args.out / args.name
    run_dir.mkdir(parents=True, exist_ok=True)
    results = args.out / f"{args.name}.tsv"
    rows = []
    try:
        design = args.layout or args.netlist
        if not design.is_file():
            raise PowerError(f"{design}: no such file")

        # The flow may write the same file again while this check runs, so it works on a copy.
        copy = run_dir / ("layout.def" if args.layout else "netlist.v")
        shutil.copyfile(design, copy)
        environment = dict(os.environ, FLOW_SETTINGS=str(ROOT / "flow" / "settings.tcl"), POWER_DIR=str(run_dir),
                           SDC_FILE=str(ROOT / "constraints" / "cpr_func.sdc"), ACTIVITY_SCOPE=ACTIVITY_SCOPE)

        # NETLIST AND PARASITICS
        if args.layout:
            kind = layout_kind(copy)
            parasitics = {"routed": "extracted", "placed": "estimated"}.get(kind, "none")
            environment["LAYOUT_DEF"] = str(copy.resolve())
            netlist = run_dir / "layout.v"
            netlist_log = run_dir / "layout_netlist.log"
            with open(netlist_log, "w") as out:
                written = subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_shift.tcl")],
                                         stdout=out, stderr=subprocess.STDOUT, timeout=1800,
                                         env=dict(environment, NETLIST_OUT=str(netlist)))
            if written.returncode != 0 or not netlist.is_file():
                raise PowerError(f"no netlist written from {design}, see {netlist_log}")
        else:
            kind = "netlist"
            parasitics = "none"
            environment["NETLIST"] = str(copy.resolve())
            netlist = copy
        if args.parasitics != "auto":
            parasitics = args.parasitics
        if parasitics == "extracted" and kind != "routed":
            raise PowerError(f"parasitics can be extracted from a routed layout only, and {design} is {kind}")
        if parasitics == "estimated" and kind not in ("routed", "placed"):
            raise PowerError(f"parasitics can be estimated from a placed layout only, and {design} is {kind}")
        environment["PARASITICS"] = parasitics
        wires = {"extracted": "parasitics extracted from the routed layout",
                 "estimated": f"parasitics estimated from the {kind} layout, not extracted",
                 "none": "no wire parasitics, pin loads only"}[parasitics]
        print(f"design {design} ({kind}), {wires}")

        # ACTIVITY
        vcd = run_dir / "activity.vcd"
        cells = simulation.kit_cells(args.out / "cells")
        bench = ROOT / "tb" / "cpr_tb.sv"
        files = [cells] + simulation.MACRO_MODELS + [netlist, bench, wrapper(run_dir / "power_tb.sv", vcd)]
        file_list = simulation.write_file_list(run_dir / "files.f", files)
        log = run_dir / "workload.log"
        period_ns = args.period_ns or simulation.clock_period_ns()
        text, passed = simulation.run(file_list, "power_tb", args.seed,
                                      [f"+test={args.test}", f"+period_ns={period_ns}"], log, "BENCH")
        if not passed:
            raise PowerError(f"the bench fails on this netlist, so its activity is not the workload's, see {log}")
        figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, flags=re.M))
        if args.window_ns:
            bounds = args.window_ns
            print("windows given on the command line, not taken from the run")
        else:
            missing = [name for name in FIGURES if name not in figures]
            if missing:
                raise PowerError(f"the run printed no {', '.join(missing)}, see {log}")
            bounds = [float(figures[name]) for name in FIGURES]
        windows = {"load": (bounds[0], bounds[1]), "idle": (bounds[2], bounds[3])}
        for name, (start, end) in windows.items():
            if not end > start:
                raise PowerError(f"{name} window from {start} to {end} ns is empty")
            print(f"{name} window {start:.3f} to {end:.3f} ns")
        activity = read_activity(vcd, windows)
        if not args.keep_vcd:
            vcd.unlink()
        modules = parse(netlist)
        top = modules[top_module(modules)]
        saifs = {}
        for name in WINDOWS:
            saifs[name] = run_dir / f"{name}.saif"
            pins, missing = write_saif(saifs[name], activity[name], top)
            if pins == 0 or 100.0 * (pins - missing) / pins < MIN_ANNOTATED_PCT:
                raise PowerError(f"{missing} of {pins} pins in the {name} window have a net that the dump lacks")

        # POWER
        # The windows are independent, so they are reported in two sessions at once.
        sessions = {}
        for name in WINDOWS:
            power_log = run_dir / f"{name}.power.log"
            for stale in (run_dir / f"{name}.power.txt", run_dir / f"{name}.annotation.txt"):
                stale.unlink(missing_ok=True)
            with open(power_log, "w") as out:
                sessions[name] = (power_log, subprocess.Popen(
                    ["openroad", "-no_splash", "-exit", str(ROOT / "scripts" / "idle_power.tcl")],
                    stdout=out, stderr=subprocess.STDOUT,
                    env=dict(environment, WINDOW=name, WINDOW_SAIF=str(saifs[name]))))
        for name, (power_log, session) in sessions.items():
            try:
                code = session.wait(timeout=7200)
            except subprocess.TimeoutExpired:
                for _, other in sessions.values():
                    other.kill()
                raise PowerError(f"no power report for the {name} window after two hours, see {power_log}")
            if code != 0:
                raise PowerError(f"power analysis of the {name} window ended with exit code {code}, see {power_log}")
        standard_cells = {}
        for name in WINDOWS:
            annotated = read_annotation(run_dir / f"{name}.annotation.txt")
            if annotated < MIN_ANNOTATED_PCT:
                raise PowerError(f"only {annotated:.1f}% of pins have activity in the {name} window")
            groups = read_power(run_dir / f"{name}.power.txt")
            standard_cells[name] = groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0)
            print(f"{name}: standard cells {standard_cells[name] * 1e3:.3f} mW, macros {groups['Macro'] * 1e3:.3f} mW "
                  f"(left out), activity on {annotated:.1f}% of pins")
        if standard_cells["load"] <= 0:
            raise PowerError("no standard-cell power at full load")
        ratio = 100.0 * standard_cells["idle"] / standard_cells["load"]
    except (PowerError, NetlistError, SimulationError, OSError, subprocess.TimeoutExpired) as error:
        print(f"idle_power: ERROR {error}", file=sys.stderr)
        rows.append((args.name, "-", "-", "error"))
        simulation.write_results(results, rows)
        sys.exit(2)

    passed = ratio <= args.limit
    print(f"idle over load {ratio:.1f}% against {args.limit:g}%, {wires}")
    rows.append(("idle_power_pct", f"{ratio:.1f}", f"<= {args.limit:g}", "pass" if passed else "fail"))
    simulation.write_results(results, rows)
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
