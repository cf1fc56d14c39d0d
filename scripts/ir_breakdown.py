#!/usr/bin/env python3
"""Static IR drop by layer and via level along the feed path of the worst points of a rail."""

import argparse
import csv
import heapq
import re
import sys
from collections import defaultdict

RAIL_LEVELS = ("M1", "V1", "M2")


def fail(message):
    print(f"ir_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_sheet_resistance(script):
    """Ohms a square of each layer and ohms a cut of each via level, as the analysis was run with."""
    text = open(script).read()
    match = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not match:
        fail(f"no resistance table in {script}")
    items = re.findall(r'"([^"]*)"', match.group(1))
    return {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}


def read_supply_shapes(def_path, net, dbu_fallback=1000):
    """Stripe widths by layer and via footprints with their cut counts, for one supply net."""
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) if "UNITS DISTANCE" in text else dbu_fallback
    vias = {}
    section = text[text.index("\nVIAS "):text.index("END VIAS")]
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section, re.S):
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        cutsize = re.search(r"CUTSIZE (\d+) (\d+)", body)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", body)
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", body)
        if rowcol and cutsize and spacing and layers:
            rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
            width = cols * int(cutsize.group(1)) + (cols - 1) * int(spacing.group(1))
            height = rows * int(cutsize.group(2)) + (rows - 1) * int(spacing.group(2))
            vias[name] = {"cuts": rows * cols, "level": layers.group(2), "size": (width / dbu, height / dbu)}
        else:
            cuts = re.findall(r"RECT (V\d) ", body)
            if not cuts:
                fail(f"via {name} has neither an array nor cut rectangles")
            xs = [float(v) for v in re.findall(r"RECT V\d \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", body) for v in v]
            ys = [float(v) for v in re.findall(r"RECT V\d \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", body) for v in v]
            vias[name] = {"cuts": len(cuts), "level": cuts[0],
                          "size": ((max(xs) - min(xs)) / dbu, (max(ys) - min(ys)) / dbu)}

    start = text.index("\nSPECIALNETS ")
    block = text[start:text.index("END SPECIALNETS", start)]
    match = re.search(r"- %s \(.*?;\s*(?=- |\Z)" % re.escape(net), block, re.S)
    if not match:
        fail(f"no special net {net} in {def_path}")
    widths = defaultdict(set)
    placed = []
    for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) ([^\n]*)", match.group(0)):
        via = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$", rest.strip())
        if int(width) == 0 and via:
            # A via of the technology LEF has one cut.
            definition = vias.get(via.group(3), {"cuts": 1, "level": "V" + layer[1:], "size": (0.0, 0.0)})
            placed.append((definition["level"], int(via.group(1)) / dbu, int(via.group(2)) / dbu,
                           definition["size"], definition["cuts"]))
        elif int(width) > 0 and "DRCFILL" not in rest:
            widths[layer].add(int(width) / dbu)
    return widths, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the sign-off ir check")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the analysis read")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--macro-pin-width", type=float, default=0.096, help="M4 supply stripes of the register files")
    parser.add_argument("--point", action="append", default=[],
                        help="NAME=REGEX of instances: the worst one of each is traced")
    args = parser.parse_args()

    ohms = read_sheet_resistance(f"{args.ir}/{args.net}.tcl")
    widths, placed = read_supply_shapes(args.def_path, args.net)
    width_of = {layer: min(values) for layer, values in widths.items()}
    width_of["M4"] = args.macro_pin_width

    # VIA SHARES
    # The solver cuts a large via array into several resistors, one for each node that it holds. The cuts are
    # shared out evenly between those.
    edges = []
    with open(f"{args.ir}/{args.net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7:
            fail(f"unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                fail(f"unparsed line {row}")
            l0, x0, y0, l1, x1, y1, current = row
            edges.append((l0, float(x0), float(y0), l1, float(x1), float(y1), float(current)))
    if not edges:
        fail("no resistors in the current file")

    by_level = defaultdict(list)
    for index, (l0, x0, y0, l1, x1, y1, _) in enumerate(edges):
        if l0 != l1:
            level = "V" + l0[1:]
            by_level[level].append(index)
    cuts_of_edge = {}
    for level, indices in by_level.items():
        if level in RAIL_LEVELS:
            continue
        footprints = [p for p in placed if p[0] == level]
        buckets = defaultdict(list)
        # The solver may put a small via's node on the nearest track, so a node within 1 um of a
        # footprint counts as inside it.
        grid = defaultdict(list)
        for number, (_, vx, vy, _, _) in enumerate(footprints):
            grid[(int(vx // 5), int(vy // 5))].append(number)
        for index in indices:
            x, y = edges[index][1], edges[index][2]
            best = None
            for gx in (int(x // 5) - 1, int(x // 5), int(x // 5) + 1):
                for gy in (int(y // 5) - 1, int(y // 5), int(y // 5) + 1):
                    for number in grid[(gx, gy)]:
                        _, vx, vy, (w, h), _ = footprints[number]
                        outside = max(abs(x - vx) - w / 2, 0) + max(abs(y - vy) - h / 2, 0)
                        if outside <= 1.0 and (best is None or outside < best[0]):
                            best = (outside, number)
            if best is None:
                fail(f"no {level} via of {args.net} holds the resistor at ({x}, {y})")
            buckets[best[1]].append(index)
        for number, members in buckets.items():
            for index in members:
                cuts_of_edge[index] = footprints[number][4] / len(members)

    # NODE DROPS
    # Each resistor's drop is its current times its resistance. The drop of a node is then the shortest sum
    # over paths from the M9 source, and that path follows the current.
    graph = defaultdict(list)
    for index, (l0, x0, y0, l1, x1, y1, current) in enumerate(edges):
        a = (l0, round(x0, 4), round(y0, 4))
        b = (l1, round(x1, 4), round(y1, 4))
        if l0 == l1:
            level = l0
            if level not in width_of:
                fail(f"no stripe width for {level}")
            length = abs(x1 - x0) + abs(y1 - y0)
            resistance = ohms[level] * length / width_of[level]
        else:
            level = "V" + l0[1:]
            resistance = ohms[level] if level in RAIL_LEVELS else ohms[level] / cuts_of_edge[index]
        drop = current * resistance
        graph[a].append((b, drop, level))
        graph[b].append((a, drop, level))

    sources = [node for node in graph if node[0] == "M9"]
    if not sources:
        fail("no M9 nodes")
    distance = {node: 0.0 for node in sources}
    parent = {}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, drop, level in graph[node]:
            if d + drop < distance.get(other, float("inf")):
                distance[other] = d + drop
                parent[other] = (node, level, drop)
                heapq.heappush(queue, (d + drop, other))

    # TERMINALS
    terminals = []
    with open(f"{args.ir}/{args.net}.voltage.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line {row}")
            terminals.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
    if not terminals:
        fail("no terminals in the voltage file")
    worst = min(terminals, key=lambda t: t[3] if args.net != "VSS" else -t[3])
    worst_drop = abs(args.volts - worst[3]) if args.net != "VSS" else worst[3]
    print(f"{args.net}: worst terminal {worst[0]} at ({worst[1]:.2f}, {worst[2]:.2f}), "
          f"drop {1000 * worst_drop:.2f} mV ({100 * worst_drop / args.volts:.2f}%)")

    for spec in args.point:
        name, pattern = spec.split("=", 1)
        chosen = [t for t in terminals if re.search(pattern, t[0])]
        if not chosen:
            fail(f"no terminal matches {pattern}")
        point = max(chosen, key=lambda t: abs((args.volts if args.net != "VSS" else 0.0) - t[3]))
        drop_total = abs((args.volts if args.net != "VSS" else 0.0) - point[3])

        # The solver feeds a register file at the middle of each of its M4 stripes and gives the file the
        # mean of those nodes. The trace starts at the worst of them. A cell is traced from its own rail node,
        # and the path names the via stack that feeds that rail. The stack nearest in the plane can stand on
        # another rail, as over a register file's halo.
        macro = bool(re.search(r"u_macro$", point[0]))
        if macro:
            middle = min((abs(n[1] - point[1]), n[1]) for n in distance if n[0] == "M4"
                         and abs(n[2] - point[2]) < 20)[1]
            candidates = [n for n in distance if n[0] == "M4" and abs(n[1] - middle) < 0.01
                          and abs(n[2] - point[2]) < 20]
            if not candidates:
                fail(f"no M4 stripe node at the middle of {point[0]}")
            start = max(candidates, key=lambda n: distance[n])
            mean = sum(distance[n] for n in candidates) / len(candidates)
        else:
            candidates = [n for n in distance if n[0] == "M1" and abs(n[2] - point[2]) < 0.001]
            if not candidates:
                fail(f"no M1 rail node under {point[0]}")
            start = min(candidates, key=lambda n: abs(n[1] - point[1]))
        shares = defaultdict(float)
        node = start
        stack = None
        while node in parent:
            previous = node
            node, level, drop = parent[node]
            shares[level] += drop
            if level == "V2" and stack is None:
                stack = previous
        grid = sum(shares.values())
        rest = drop_total - grid
        print(f"\n{name}: {point[0]} at ({point[1]:.2f}, {point[2]:.2f}), drop {1000 * drop_total:.2f} mV "
              f"({100 * drop_total / args.volts:.2f}%), traced from {start[0]} ({start[1]:.2f}, {start[2]:.2f})")
        if stack:
            print(f"fed by the via stack at ({stack[1]:.2f}, {stack[2]:.2f}), {abs(stack[1] - point[1]):.2f} um "
                  f"along the rail")
        print(f"{'level':<24}{'mV':>8}{'share':>8}")
        order = ["V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "V2", "M2", "V1", "M1"]
        for level in order:
            if level in shares:
                print(f"{level:<24}{1000 * shares[level]:>8.2f}{100 * shares[level] / drop_total:>7.1f}%")
        if macro:
            print(f"{'traced total':<24}{1000 * grid:>8.2f}")
            print(f"mean over the {len(candidates)} stripe nodes {1000 * mean:.2f} mV against the terminal's "
                  f"{1000 * drop_total:.2f} mV")
        else:
            # A path that follows the current sums to the terminal's drop. Any other path sums to more, and
            # so does one through vias whose cut shares are off, so the remainder is shown apart.
            print(f"{'remainder':<24}{1000 * rest:>8.2f}{100 * rest / drop_total:>7.1f}%")
            if abs(rest) > 0.0005:
                print(f"note: the traced path sums to {1000 * grid:.2f} mV against the terminal's "
                      f"{1000 * drop_total:.2f} mV")


if __name__ == "__main__":
    main()
