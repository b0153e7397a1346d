#!/usr/bin/env python3

import argparse
import csv
import heapq
import re
import statistics
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORDER = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4 macro", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
REGIONS = ["west cluster", "south logic", "channels", "east of the row", "macro row", "context memory"]
RESISTOR = re.compile(r"^R\d+ (\w+) (\w+) R=(\S+)$")


class Failure(Exception):
    pass


def node_of(name):
    kind, layer, x, y = name.split("_")
    return kind, (layer, int(x), int(y))


def point(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def level(layer_a, layer_b):
    if layer_a == layer_b:
        return layer_a
    low = min(LAYERS.index(layer_a), LAYERS.index(layer_b))
    return f"V{low + 1}"


def read_network(path):
    wires = {}
    terminals = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("R"):
                if line.startswith("* Sinks"):
                    break
                continue
            match = RESISTOR.match(line.strip())
            if not match:
                raise Failure(f"{path} line {number} not read: {line.strip()}")
            kind_a, a = node_of(match[1])
            kind_b, b = node_of(match[2])
            ohms = float(match[3])
            if kind_a == "Node" and kind_b == "Node":
                wires[tuple(sorted((a, b)))] = ohms
            elif kind_a == "ITermNode" and kind_b == "Node":
                terminals[a].append(b)
            elif kind_b == "ITermNode" and kind_a == "Node":
                terminals[b].append(a)
    if not wires:
        raise Failure(f"{path} holds no resistors")
    return wires, terminals


def resistances(rows, wires):
    # The sign-off run feeds each rail at its bump boxes, which the flow's pins do not have, so a few
    # wires and vias beside each bump end on other nodes. A via keeps the cuts of the one under it,
    # and a wire takes its layer's median ohms per um in its direction.
    via_below = {}
    for (a, b), ohms in wires.items():
        if a[0] != b[0]:
            via_below[(a, b[0])] = ohms
            via_below[(b, a[0])] = ohms
    per_um = defaultdict(list)
    for (a, b), ohms in wires.items():
        if a[0] == b[0] and (a[1] == b[1]) != (a[2] == b[2]):
            length = abs(a[1] - b[1]) + abs(a[2] - b[2])
            per_um[(a[0], a[1] == b[1])].append(ohms / length)
    median = {key: statistics.median(values) for key, values in per_um.items()}

    result = []
    estimated = 0
    for a, b, current in rows:
        ohms = wires.get(tuple(sorted((a, b))))
        if ohms is None:
            estimated += 1
            if a[0] != b[0]:
                ohms = via_below.get((a, b[0]), via_below.get((b, a[0])))
            else:
                length = abs(a[1] - b[1]) + abs(a[2] - b[2])
                vertical = abs(a[2] - b[2]) > abs(a[1] - b[1])
                ohms = median.get((a[0], vertical), 0.0) * length
            if not ohms:
                raise Failure(f"no resistance for {a} to {b}")
        result.append((a, b, current, ohms))
    return result, estimated


def read_currents(path):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0"):
            raise Failure(f"{path} has no current header")
        for number, fields in enumerate(reader, 2):
            try:
                layer_a, xa, ya, layer_b, xb, yb, current = fields
                rows.append((point(layer_a, xa, ya), point(layer_b, xb, yb), float(current)))
            except ValueError:
                raise Failure(f"{path} line {number} not read: {','.join(fields)}")
    if not rows:
        raise Failure(f"{path} holds no segments")
    return rows


def read_pins(path, rail, supply):
    pins = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[0] != "Instance":
            raise Failure(f"{path} has no voltage header")
        for number, fields in enumerate(reader, 2):
            try:
                instance, _, layer, x, y, volts = fields
                volts = float(volts)
            except ValueError:
                raise Failure(f"{path} line {number} not read: {','.join(fields)}")
            drop = supply - volts if rail == "VDD" else volts
            pins.append((instance, point(layer, x, y), drop))
    if not pins:
        raise Failure(f"{path} holds no pins")
    return pins


def read_instances(path):
    die = None
    instances = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"{path} line {number} not read: {line.strip()}")
            box = tuple(float(value) for value in fields[3:])
            if fields[0] == "die":
                die = box
            else:
                instances[fields[0]] = (fields[1], fields[2], box)
    if die is None or not instances:
        raise Failure(f"{path} has no die or no instances")
    return die, instances


def regions_of(instances):
    # The context memory is found by name, the rest of the row by the macros' outline. The west
    # cluster lies below the row, west of the first bitmap macro, where the intake and tag compare sit.
    macros = {name: box for name, (_, kind, box) in instances.items() if kind == "macro"}
    context = [name for name in macros if name.startswith("u_context")]
    bitmaps = [box for name, box in macros.items() if name.startswith("u_bitmap")]
    if len(context) != 1 or not bitmaps:
        raise Failure("no single context memory or no bitmap macro in the database")
    row = {name: box for name, box in macros.items() if name not in context}
    row_bottom = min(box[1] for box in row.values())
    row_east = max(box[2] for box in row.values())
    west_edge = min(box[0] for box in bitmaps)

    region = {}
    for name, (_, kind, box) in instances.items():
        if kind == "macro":
            region[name] = "context memory" if name in context else "macro row"
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if y >= row_bottom:
            region[name] = "channels" if x <= row_east else "east of the row"
        else:
            region[name] = "west cluster" if x < west_edge else "south logic"
    return region, macros


def solve(edges, anchors):
    # Each segment's drop is its current times its resistance. Every local extreme of a rail lies at a
    # pin, so the drop at any node is the largest pin drop less the path between them.
    adjacent = defaultdict(list)
    for a, b, current, ohms in edges:
        volts = current * ohms
        adjacent[a].append((b, volts, current))
        adjacent[b].append((a, volts, current))
    key = {node: -drop for node, drop in anchors.items()}
    heap = [(value, node) for node, value in key.items()]
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if value > key[node]:
            continue
        for other, volts, _ in adjacent[node]:
            candidate = value + volts
            if candidate < key.get(other, float("inf")):
                key[other] = candidate
                heapq.heappush(heap, (candidate, other))
    return {node: -value for node, value in key.items()}, adjacent


def feed_path(start, drops, adjacent, inside_macro, noise):
    # From the pin up to the bump, along the wire that carries the most current into each node. The
    # currents have four digits, so on the wide straps, where a segment drops well under a microvolt,
    # the next node can read a little higher than this one: within the noise it is taken as well.
    shares = defaultdict(float)
    seen = {start}
    node = start
    while drops[node] > noise:
        here = drops[node]
        lower = [(current, other, volts) for other, volts, current in adjacent[node] if drops[other] < here and other not in seen]
        level_ones = [(current, other, volts) for other, volts, current in adjacent[node] if drops[other] < here + noise and other not in seen]
        if not lower and not level_ones:
            break
        _, other, volts = max(lower or level_ones)
        name = level(node[0], other[0])
        if name == "M4" and inside_macro(node):
            name = "M4 macro"
        shares[name] += volts
        seen.add(other)
        node = other
    return shares, drops[node]


def analyse(rail, args, region, macros):
    wires, terminals = read_network(f"{args.network}/{rail}.sp")
    rows = read_currents(f"{args.signoff}/ir/{rail}.current.csv")
    edges, estimated = resistances(rows, wires)
    pins = read_pins(f"{args.signoff}/ir/{rail}.voltage.csv", rail, args.supply)

    anchors = {}
    starts = {}
    unmatched = 0
    for instance, where, drop in pins:
        grid = terminals.get(where)
        if not grid:
            unmatched += 1
            continue
        for node in grid:
            anchors[node] = max(anchors.get(node, 0.0), drop)
        name = region.get(instance)
        if name is None:
            raise Failure(f"{instance} is not in the database")
        if name not in starts or drop > starts[name][0]:
            starts[name] = (drop, instance, where)
    if unmatched > len(pins) // 1000:
        raise Failure(f"{unmatched} of {len(pins)} {rail} pins have no node in the network")

    drops, adjacent = solve(edges, anchors)
    spread = max(drops[node] - anchors[node] for node in anchors)
    lowest = min(drops.values())

    def inside_macro(node):
        x, y = node[1] / 1000, node[2] / 1000
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros.values())

    table = {}
    for name in REGIONS:
        if name not in starts:
            continue
        drop, instance, where = starts[name]
        start = max(terminals[where], key=lambda node: drops[node])
        shares, left = feed_path(start, drops, adjacent, inside_macro, 1e-6)
        table[name] = (drop, instance, shares, left, drops[start])
    return table, estimated, len(edges), spread, lowest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with ir/")
    parser.add_argument("--network", required=True, help="the folder that scripts/ir_network.tcl wrote")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--tolerance", type=float, default=0.02, help="share of the drop that may stay unexplained")
    args = parser.parse_args()

    try:
        _, instances = read_instances(f"{args.network}/instances.tsv")
        region, macros = regions_of(instances)
        failed = []
        for rail in ("VDD", "VSS"):
            table, estimated, segments, spread, lowest = analyse(rail, args, region, macros)
            print(f"{rail}: {segments} segments of {args.signoff}/ir/{rail}.current.csv, {estimated} by their layer's median near the bumps")
            print(f"{rail}: pins agree within {1e3 * spread:.3f} mV, lowest node {1e3 * lowest:.3f} mV")
            names = [name for name in REGIONS if name in table]
            print()
            print(f"{'mV':<10}" + "".join(f"{name:>16}" for name in names))
            for layer in ORDER:
                if any(table[name][2].get(layer, 0.0) > 0 for name in names):
                    print(f"{layer:<10}" + "".join(f"{1e3 * table[name][2].get(layer, 0.0):>16.2f}" for name in names))
            print(f"{'at bump':<10}" + "".join(f"{1e3 * table[name][3]:>16.2f}" for name in names))
            print(f"{'sum':<10}" + "".join(f"{1e3 * (sum(table[name][2].values()) + table[name][3]):>16.2f}" for name in names))
            print(f"{'pin drop':<10}" + "".join(f"{1e3 * table[name][0]:>16.2f}" for name in names))
            print()
            for name in names:
                drop, instance, shares, left, start_drop = table[name]
                print(f"{rail} {name}: {1e3 * drop:.2f} mV at {instance}")
                explained = sum(shares.values()) + left
                if abs(explained - drop) > args.tolerance * drop + 2e-5 or left > args.tolerance * drop + 2e-5:
                    failed.append(f"{rail} {name}: the path explains {1e3 * explained:.2f} mV of {1e3 * drop:.2f} mV, {1e3 * left:.2f} mV left at its end")
            print()
            if spread > args.tolerance * max(table[name][0] for name in names):
                failed.append(f"{rail}: pins disagree by {1e3 * spread:.3f} mV with the segments' drops")
        for line in failed:
            print(f"FAIL  ir-layers: {line}")
        if failed:
            return 1
        print("PASS  ir-layers: every path explains its pin's drop")
        return 0
    except (Failure, OSError) as error:
        print(f"FAIL  ir-layers: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
