#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import read_settings, tcl_dict, tcl_list  # noqa: E402

PIN_SIDES = {
    "west": [r"eq_.*"],
    "east": [r"dm_.*"],
    "north": [r"cfg_.*"],
    "south": [r"clk_core", r"rst_n", r"scan_.*"],
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHAIN_BALANCE = 0.10
PLACED_UTILIZATION_MAX = 0.85


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures.append(what)
        return condition


# READERS

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "RECT" and masters[name]["class"] == "BLOCK":
                    masters[name]["pin_x"].append(float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": {}, "net_layers": set()}
    section = None
    pin = None
    current_special = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "status": place.group(1) if place else "UNPLACED",
                    "xy": (float(place.group(2)), float(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    design["pins"][pin] = {"layer": None, "xy": None}
                layer = re.search(r"\+ LAYER (\S+)", line)
                if layer and pin:
                    design["pins"][pin]["layer"] = layer.group(1)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and pin:
                    design["pins"][pin]["xy"] = (float(place.group(2)), float(place.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current_special = words[1]
                for layer in re.findall(r"(?:ROUTED|NEW|\+ RECT|RECT) (M\d)", line):
                    design["special_layers"].setdefault(layer, set()).add(current_special)
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", line):
                    design["net_layers"].add(layer)
    return design


def read_chains(path):
    chains, synchronizers = [], []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "length": int(words[3]), "flops": []})
            elif words[0] == "synchronizer":
                synchronizers.append((words[1], words[2]))
            elif chains and len(words) == 1:
                chains[-1]["flops"].append(words[0])
    return chains, synchronizers


def layer_index(name):
    return LAYER_ORDER.index(name)


# CHECKS

def check_layers(check, settings, design):
    low, high = settings["signal_layers"].split("-")
    check.expect(high == settings["top_signal_layer"] == "M7", f"signal layers end at {high}, not M7")
    check.expect(layer_index(settings["clock_layers"].split("-")[1]) <= layer_index("M7"),
                 f"clock layers {settings['clock_layers']} go above M7")
    check.expect(tcl_list(settings["power_layers"]) == ["M8", "M9"], "power layers are not M8 and M9")
    for name, pin in design["pins"].items():
        if pin["layer"] and name not in ("VDD", "VSS"):
            check.expect(layer_index(pin["layer"]) <= layer_index("M7"), f"pin {name} on {pin['layer']}")
    for layer in ("M8", "M9"):
        nets = design["special_layers"].get(layer, set())
        check.expect(nets and nets <= {"VDD", "VSS"}, f"{layer} carries {sorted(nets) or 'nothing'}, not only power")
    for layer in design["net_layers"]:
        check.expect(layer_index(layer) <= layer_index("M7"), f"signal wiring on {layer}")


def check_utilization(check, settings, design, masters, netlist_area):
    dbu = design["dbu"]
    margin = float(settings["core_margin"])
    die = design["die"]
    core_width = (die[2] - die[0]) / dbu - 2 * margin
    core_height = (die[3] - die[1]) / dbu - 2 * margin
    core_area = core_width * core_height
    check.expect(abs(core_width - float(settings["core_width"])) < 1e-3
                 and abs(core_height - float(settings["core_height"])) < 1e-3,
                 f"core {core_width:.3f} x {core_height:.3f} um is not the fixed {settings['core_width']} x "
                 f"{settings['core_height']} um")
    check.expect(abs(core_height / core_width - 0.5) < 0.01, f"outline {core_width:.1f} x {core_height:.1f} um is not 2:1")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    print(f"die {(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um, {die_area:.1f} um2")
    used = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            check.expect(False, f"no LEF for {component['master']}")
            continue
        if master["class"].startswith(("CORE SPACER",)) or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    placed = used / core_area
    print(f"core {core_width:.2f} x {core_height:.2f} um, placed utilization {100 * placed:.1f}%")
    check.expect(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {100 * placed:.1f}% is over "
                 f"{100 * PLACED_UTILIZATION_MAX:.0f}%")
    if netlist_area is not None:
        starting = netlist_area / core_area
        limit = float(settings["max_start_utilization"])
        print(f"starting utilization {100 * starting:.1f}% (at most {100 * limit:.0f}%)")
        check.expect(starting <= limit, f"starting utilization {100 * starting:.1f}% is over {100 * limit:.0f}%")
    return core_width, core_height


def check_macros(check, settings, design, masters, core_width, core_height):
    dbu = design["dbu"]
    margin = float(settings["core_margin"])
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    lines = {name: tcl_dict(plan) for name, plan in tcl_dict_of_lists(settings["macro_lines"]).items()}
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    check.expect(len(macros) == 9, f"{len(macros)} macros, not 9")
    keepouts = []
    for line, plan in lines.items():
        members = {name: c for name, c in macros.items() if line in name}
        check.expect(len(members) == 3, f"{line} has {len(members)} macros, not 3")
        want = {"R0": "N", "MY": "FN"}[plan["orient"]]
        centres = []
        for name, macro in members.items():
            width, height = masters[macro["master"]]["size"]
            x = macro["xy"][0] / dbu - margin
            y = macro["xy"][1] / dbu - margin
            centres.append(x + width / 2)
            check.expect(macro["orient"] in ("N", "FN"), f"{name} is {macro['orient']}, not N or FN")
            check.expect(macro["orient"] == want, f"{name} is {macro['orient']}, planned {want}")
            check.expect(macro["status"] in ("FIXED", "FIRM"), f"{name} is {macro['status']}")
            check.expect(abs(y) < 0.001, f"{name} is {y:.3f} um above the core's south edge")
            pins_west = min(masters[macro["master"]]["pin_x"]) < width / 2
            pin_side = "west" if pins_west == (macro["orient"] == "N") else "east"
            x1, x2 = x - halo, x + width + halo
            if pin_side == "west":
                x1 = x - channel
            else:
                x2 = x + width + channel
            keepouts.append((name, x1, 0.0, x2, height + halo))
        share = sum(centres) / len(centres) / core_width
        third = min(int(share * 3), 2)
        expected = {"u_anchor_line": 0, "u_search_line": 1, "u_slip_line": 2}.get(line)
        check.expect(expected is None or third == expected, f"{line} sits in third {third}, planned {expected}")
        check.expect(abs(share - float(plan["centre"])) < 0.12, f"{line} centre at {share:.2f} of the width")

    rows = [((x / dbu - margin), (y / dbu - margin), count * step / dbu) for x, y, count, step in design["rows"]]
    for name, x1, y1, x2, y2 in keepouts:
        for row_x, row_y, row_width in rows:
            overlap = row_x < x2 - 0.001 and row_x + row_width > x1 + 0.001 and y1 - 0.001 < row_y < y2 - 0.001
            if overlap:
                check.expect(False, f"row at ({row_x:.2f}, {row_y:.2f}) inside the keep-out of {name}")
                break
        else:
            check.expect(True, "")
    cells = [(c["xy"][0] / dbu - margin, c["xy"][1] / dbu - margin, masters[c["master"]]["size"], name)
             for name, c in design["components"].items()
             if c["xy"] and masters.get(c["master"], {}).get("class", "").startswith("CORE")]
    for name, x1, y1, x2, y2 in keepouts:
        inside = [cell for x, y, (w, h), cell in cells if x < x2 and x + w > x1 and y < y2 and y + h > y1]
        check.expect(not inside, f"{len(inside)} cells in the keep-out of {name}, such as {inside[:2]}")


def tcl_dict_of_lists(text):
    result = {}
    for match in re.finditer(r"(\S+)\s*\{([^{}]*)\}", text):
        result[match.group(1)] = match.group(2)
    return result


def check_pins(check, design):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    side_of = {}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["xy"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["xy"][0] / dbu, pin["xy"][1] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side_of[name] = min(distances, key=distances.get)
    for side, patterns in PIN_SIDES.items():
        for name, found in side_of.items():
            bare = re.sub(r"\[\d+\]$", "", name)
            if any(re.fullmatch(pattern, bare) for pattern in patterns):
                check.expect(found == side, f"pin {name} on the {found} edge, planned {side}")
    unplanned = [name for name in side_of
                 if not any(re.fullmatch(p, re.sub(r"\[\d+\]$", "", name)) for ps in PIN_SIDES.values() for p in ps)]
    check.expect(not unplanned, f"pins with no planned edge: {unplanned[:5]}")
    clock = design["pins"].get("clk_core")
    if check.expect(clock is not None and clock["xy"] is not None, "no clk_core pin"):
        offset = abs(clock["xy"][0] / dbu - width / 2) / width
        check.expect(offset < 0.02, f"clk_core is {100 * offset:.1f}% of the width off the south edge's centre")


def check_chains(check, settings, design, chains_path):
    chains, synchronizers = read_chains(chains_path)
    count = int(settings["scan_chain_count"])
    check.expect(len(chains) == count, f"{len(chains)} scan chains, planned {count}")
    if not chains:
        return
    lengths = [chain["length"] for chain in chains]
    print(f"scan chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}")
    check.expect(all(chain["length"] == len(chain["flops"]) for chain in chains), "chain lengths disagree with lists")
    check.expect(max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths),
                 f"chains of {min(lengths)} to {max(lengths)} flops are not within 10%")
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain_flops = [name for name, c in design["components"].items() if c["master"].startswith("DFF")]
    stitched = [flop for chain in chains for flop in chain["flops"]]
    check.expect(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:2]}")
    check.expect(len(stitched) == len(set(stitched)), "a flop is in two chains")
    unescaped = {name.replace("\\", "") for name in scan_flops}
    missing = unescaped - {flop.replace("\\", "") for flop in stitched}
    check.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:2]}")
    check.expect(synchronizers, "no synchronizer listed with the chains")
    last = {chain["flops"][-1] for chain in chains if chain["flops"]}
    for first, second in synchronizers:
        check.expect(first not in last, f"a chain ends on synchronizer stage {first}")
        for chain in chains:
            if first in chain["flops"]:
                position = chain["flops"].index(first)
                follows = chain["flops"][position + 1] if position + 1 < len(chain["flops"]) else None
                check.expect(follows == second, f"{first} does not shift into {second}")


def netlist_area(path, masters):
    area = 0.0
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", default=None, help="settings file of the flow")
    args = parser.parse_args()

    for path in [args.def_file, args.chains] + ([args.netlist] if args.netlist else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            sys.exit(1)
    settings = read_settings(args.settings) if args.settings else read_settings()
    lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    masters = read_lef_masters(lefs)
    design = read_def(args.def_file)
    if "die" not in design or "dbu" not in design:
        print(f"FAIL: {args.def_file} has no die area or units")
        sys.exit(1)

    check = Check()
    area = netlist_area(args.netlist, masters) if args.netlist else None
    core_width, core_height = check_utilization(check, settings, design, masters, area)
    check_macros(check, settings, design, masters, core_width, core_height)
    check_pins(check, design)
    check_layers(check, settings, design)
    check_chains(check, settings, design, args.chains)

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"floorplan check: {check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
