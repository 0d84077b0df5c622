#!/usr/bin/env python3
"""Layer breakdown of a static drop solution."""

import argparse
import csv
import heapq
import re
import sys

import numpy

# Layers above a cell, top down, and the bin size (um) for the nearest-node search
ABOVE = [("M9", 30.0), ("M8", 30.0), ("M7", 12.0), ("M6", 6.0), ("M5", 6.0), ("M4", 3.0), ("M2", 2.0)]
# Steps of a path, each the wires of a layer with the via into it from above
CARRIERS = ["M9", "M8", "M7", "M6", "M5", "M4 and M3", "M2 and M1"]
CARRIER_OF_LAYER = {"M9": 0, "M8": 1, "M7": 2, "M6": 3, "M5": 4, "M4": 5, "M3": 5, "M2": 6, "M1": 6}
RESISTOR = re.compile(r"^R\S+ ((\w+?)_(M\d)_(-?\d+)_(-?\d+)) ((\w+?)_(M\d)_(-?\d+)_(-?\d+)) R=(\S+)$")


def fail(message):
    print(f"ir_layers: FAIL, {message}")
    sys.exit(1)


def read_network(spice_name):
    """Read the resistors of a write_pg_spice netlist."""
    names = {}
    kinds = []
    layers = []
    xs = []
    ys = []
    edges = []
    sinks_seen = False

    def node(name, kind, layer, x, y):
        index = names.get(name)
        if index is None:
            index = len(kinds)
            names[name] = index
            kinds.append(kind)
            layers.append(layer)
            xs.append(int(x))
            ys.append(int(y))
        return index

    with open(spice_name) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("* Sinks"):
                sinks_seen = True
                break
            if not line or line.startswith("*"):
                continue
            match = RESISTOR.match(line)
            if not match:
                fail(f"{spice_name}: unreadable line: {line}")
            first = node(*match.group(1, 2, 3, 4, 5))
            second = node(*match.group(6, 7, 8, 9, 10))
            edges.append((first, second, float(match.group(11))))
    if not sinks_seen:
        fail(f"{spice_name}: the resistor network ends before its sinks header")
    print(f"ir_layers: {spice_name}: {len(kinds)} nodes, {len(edges)} resistors")
    return kinds, layers, numpy.array(xs), numpy.array(ys), edges


def read_currents(current_name, scale):
    """Read the branch currents, keyed by both end nodes in database units."""
    currents = {}
    with open(current_name) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            fail(f"{current_name}: unexpected header {header}")
        for row in reader:
            try:
                first = (row[0], round(float(row[1]) * scale), round(float(row[2]) * scale))
                second = (row[3], round(float(row[4]) * scale), round(float(row[5]) * scale))
                currents[(first, second)] = abs(float(row[6]))
            except (ValueError, IndexError):
                fail(f"{current_name}: unreadable row {row}")
    print(f"ir_layers: {current_name}: {len(currents)} branch currents")
    return currents


def read_pins(voltage_name):
    """Read the solver's pin voltages."""
    pins = []
    with open(voltage_name) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{voltage_name}: unexpected header {header}")
        for row in reader:
            try:
                pins.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                fail(f"{voltage_name}: unreadable row {row}")
    print(f"ir_layers: {voltage_name}: {len(pins)} pin voltages")
    return pins


def nearest_drops(layer_nodes, bin_size, xs, ys, drop, points_x, points_y):
    """Drop at the node of one layer nearest each point."""
    bins = {}
    for index, bin_x, bin_y in zip(layer_nodes, xs[layer_nodes] // bin_size, ys[layer_nodes] // bin_size):
        bins.setdefault((bin_x, bin_y), []).append(index)
    bins = {key: numpy.array(value) for key, value in bins.items()}
    result = numpy.zeros(len(points_x))
    point_bins = {}
    for position, (bin_x, bin_y) in enumerate(zip(points_x // bin_size, points_y // bin_size)):
        point_bins.setdefault((bin_x, bin_y), []).append(position)
    for (bin_x, bin_y), positions in point_bins.items():
        positions = numpy.array(positions)
        near = [bins[key] for key in ((bin_x + dx, bin_y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)) if key in bins]
        candidates = numpy.concatenate(near) if near else layer_nodes
        distance = numpy.hypot(xs[candidates][None, :] - points_x[positions][:, None],
                               ys[candidates][None, :] - points_y[positions][:, None])
        best = numpy.argmin(distance, axis=1)
        # A node farther than one bin may have a nearer one outside the nine bins
        far = distance[numpy.arange(len(positions)), best] > bin_size
        result[positions] = drop[candidates[best]]
        for position in positions[far]:
            everywhere = numpy.hypot(xs[layer_nodes] - points_x[position], ys[layer_nodes] - points_y[position])
            result[position] = drop[layer_nodes[numpy.argmin(everywhere)]]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spice", required=True, help="resistor network from scripts/ir_layers.tcl")
    parser.add_argument("--current", required=True, help="branch currents of the solution (NET.current.csv)")
    parser.add_argument("--voltage", required=True, help="pin voltages of the solution (NET.voltage.csv)")
    parser.add_argument("--supply", type=float, required=True, help="source voltage of the net")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per micron")
    parser.add_argument("--cells", default="", help="comma-separated instances to break down")
    parser.add_argument("--worst", type=int, default=5, help="number of worst instances to break down")
    parser.add_argument("--tolerance", type=float, default=0.2e-3, help="largest pin mismatch in volts")
    args = parser.parse_args()

    kinds, layers, xs, ys, edges = read_network(args.spice)
    currents = read_currents(args.current, args.dbu)
    count = len(kinds)

    # Give every resistor its drop from the solved current
    heads = []
    tails = []
    branch_currents = []
    drops = []
    carriers = []
    matched = set()
    for first, second, ohms in edges:
        if kinds[first] == "Node" and kinds[second] == "Node":
            key = ((layers[first], xs[first], ys[first]), (layers[second], xs[second], ys[second]))
            current = currents.get(key)
            if current is None:
                key = (key[1], key[0])
                current = currents.get(key)
            if current is None:
                fail(f"no current for the resistor from {key[0]} to {key[1]}")
            matched.add(key)
            carrier = CARRIER_OF_LAYER[min(layers[first], layers[second], key=lambda name: int(name[1:]))]
        else:
            # Pin and source links are 1 mohm and have no current in the file
            current = 0.0
            carrier = -1
        heads += [first, second]
        tails += [second, first]
        branch_currents += [current, current]
        drops += [current * ohms] * 2
        carriers += [carrier, carrier]
    unmatched = len(currents) - len(matched)
    if unmatched:
        fail(f"{unmatched} branch currents match no resistor of the network")
    print(f"ir_layers: every one of {len(matched)} branch currents matched a resistor")
    order = numpy.argsort(heads, kind="stable")
    starts = numpy.searchsorted(numpy.array(heads)[order], numpy.arange(count + 1)).tolist()
    tails = numpy.array(tails)[order].tolist()
    branch_currents = numpy.array(branch_currents)[order].tolist()
    drops = numpy.array(drops)[order].tolist()
    carriers = numpy.array(carriers)[order].tolist()

    # Walk from the source points: on a net of sinks only the drop grows along
    # the current, so each node's drop is its shortest distance in branch drops
    sources = [index for index in range(count) if kinds[index] == "BPinNode"]
    if not sources:
        fail("the network has no source point")
    total = [float("inf")] * count
    settled = [False] * count
    sequence = []
    for index in sources:
        total[index] = 0.0
    queue = [(0.0, index) for index in sources]
    heapq.heapify(queue)
    while queue:
        distance, index = heapq.heappop(queue)
        if settled[index]:
            continue
        settled[index] = True
        sequence.append(index)
        for position in range(starts[index], starts[index + 1]):
            other = tails[position]
            candidate = distance + drops[position]
            if candidate < total[other]:
                total[other] = candidate
                heapq.heappush(queue, (candidate, other))
    if len(sequence) < count:
        fail(f"{count - len(sequence)} nodes are not joined to any source point")
    total = numpy.array(total)
    print(f"ir_layers: worst node drop {1000 * total.max():.2f} mV")

    # Share each node's drop among the layers that carry its current, taking
    # the nodes in the order of the walk and weighting each incoming branch by
    # its current. A macro's supply pins all meet at one lumped pin node through
    # 1 mohm links, which carry current from pin to pin across the macro, so a
    # pin that gives out more than its branches bring in is fed by those links.
    rank = [0] * count
    for position, index in enumerate(sequence):
        rank[index] = position
    shares = numpy.zeros((count, len(CARRIERS)))
    for index in sequence:
        if kinds[index] == "BPinNode":
            continue
        accumulated = numpy.zeros(len(CARRIERS))
        weight_sum = 0.0
        balance = 0.0
        links = []
        plain = []
        for position in range(starts[index], starts[index + 1]):
            other = tails[position]
            earlier = rank[other] < rank[index]
            if carriers[position] >= 0:
                balance += branch_currents[position] if earlier else -branch_currents[position]
            if not earlier:
                continue
            plain.append(position)
            if carriers[position] < 0:
                links.append(other)
            elif kinds[index] == "Node" and branch_currents[position] > 0:
                weight = branch_currents[position]
                accumulated += weight * shares[other]
                accumulated[carriers[position]] += weight * drops[position]
                weight_sum += weight
        if kinds[index] == "Node" and links and balance < 0:
            weight = -balance
            accumulated += weight * shares[links].mean(axis=0)
            weight_sum += weight
        if weight_sum > 0:
            shares[index] = accumulated / weight_sum
        elif plain:
            # Pins, and nodes whose currents are at rounding level, follow their neighbours
            for position in plain:
                shares[index] += shares[tails[position]]
                if carriers[position] >= 0:
                    shares[index, carriers[position]] += drops[position]
            shares[index] /= len(plain)

    # Check the walk against the solver's pin voltages
    pins = read_pins(args.voltage)
    pin_nodes = {}
    for index in range(count):
        if kinds[index] == "ITermNode":
            pin_nodes.setdefault((layers[index], xs[index], ys[index]), index)
    pin_drops = numpy.zeros(len(pins))
    pin_indices = numpy.zeros(len(pins), dtype=int)
    for position, (instance, layer, x, y, volts) in enumerate(pins):
        key = (layer, round(x * args.dbu), round(y * args.dbu))
        index = pin_nodes.get(key)
        if index is None:
            fail(f"no pin node at {key} for {instance}")
        pin_drops[position] = abs(args.supply - volts)
        pin_indices[position] = index
    walk_error = numpy.abs(pin_drops - total[pin_indices]).max()
    share_error = numpy.abs(shares[pin_indices].sum(axis=1) - pin_drops).max()
    print(f"ir_layers: over {len(pins)} pins the walk differs from the solver by at most {1e6 * walk_error:.1f} uV,"
          f" the layer shares by {1e6 * share_error:.1f} uV")
    if walk_error > args.tolerance or share_error > args.tolerance:
        fail(f"the breakdown differs from the solver by more than {1000 * args.tolerance:.2f} mV")

    # Find the drop of the nearest node on each layer above every pin. A pin
    # joined on M4 is a macro's, and its rail is its own M4 pin.
    layer_array = numpy.array(layers)
    node_kinds = numpy.array(kinds)
    pin_layer = {}
    for index in set(pin_indices.tolist()):
        for position in range(starts[index], starts[index + 1]):
            pin_layer[index] = layers[tails[position]]
    macro_pin = numpy.array([pin_layer[index] == "M4" for index in pin_indices])
    points_x = xs[pin_indices]
    points_y = ys[pin_indices]
    above = {}
    for layer, bin_um in ABOVE:
        layer_nodes = numpy.flatnonzero((layer_array == layer) & (node_kinds == "Node"))
        above[layer] = nearest_drops(layer_nodes, int(bin_um * args.dbu), xs, ys, total, points_x, points_y)
    rail = numpy.where(macro_pin, above["M4"], above["M2"])
    levels = [numpy.zeros(len(pins)), above["M9"], above["M8"], above["M7"], above["M6"], above["M5"], rail, pin_drops]
    steps = numpy.stack([levels[step + 1] - levels[step] for step in range(len(levels) - 1)], axis=1)
    step_names = ["bump to M9", "M9 to M8", "M8 to M7", "M7 to M6", "M6 to M5", "M5 to rail", "rail to pin"]

    # Report the worst instances, the named ones and the average pin
    worst = {}
    for position, (instance, _, _, _, _) in enumerate(pins):
        if instance not in worst or pin_drops[position] > pin_drops[worst[instance]]:
            worst[instance] = position
    ranked = sorted(worst, key=lambda name: -pin_drops[worst[name]])[:args.worst]
    named = [name for name in args.cells.split(",") if name and name not in ranked]
    for name in named:
        if name not in worst:
            fail(f"no pin voltage for {name}")
    print("ir_layers: nearest node above the pin, drop per step in mV: " + ", ".join(step_names))
    for name in ranked + named:
        position = worst[name]
        figures = " ".join(f"{1000 * value:6.2f}" for value in steps[position])
        print(f"ir_layers: {name} at ({pins[position][2]:.2f}, {pins[position][3]:.2f}):"
              f" {1000 * pin_drops[position]:.2f} mV: {figures}")
    figures = " ".join(f"{1000 * value:6.2f}" for value in steps.mean(axis=0))
    print(f"ir_layers: average of {len(pins)} pins: {1000 * pin_drops.mean():.2f} mV: {figures}")
    print("ir_layers: drop by the layer that carries the current, in mV: " + ", ".join(CARRIERS))
    for name in ranked + named:
        position = worst[name]
        figures = " ".join(f"{1000 * value:6.2f}" for value in shares[pin_indices[position]])
        print(f"ir_layers: {name}: {1000 * pin_drops[position]:.2f} mV: {figures}")
    figures = " ".join(f"{1000 * value:6.2f}" for value in shares[pin_indices].mean(axis=0))
    print(f"ir_layers: average of {len(pins)} pins: {1000 * pin_drops.mean():.2f} mV: {figures}")


if __name__ == "__main__":
    main()
