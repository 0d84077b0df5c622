#!/usr/bin/env python3
"""Where the pass-through crossings run side by side, from a routed DEF.

Reads the DEF's M5 and M7 tracks, the key-store slices' placements (with
their size from the platform's fakeram7_2048x39 LEF) and every routed vertical
wire on M5 and M7. For the crossing nets (pass_cross_net_*) it prints, by layer
and region (north band above the key-store row, over a key-store macro, in a
channel of the row, south band below it), the length of crossing wire and the
length that runs on the next track beside another crossing or beside any other
net. Given a slew report (report_check_types -max_slew -violators) as well,
it prints the table again for the crossings whose load pin is in the report.
Probe only: it judges nothing.

    python3 scripts/cross_adjacency.py 6_final.def [eco_before_electrical.rpt]
"""
import collections
import os
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: cross_adjacency.py ROUTED.def [SLEW_REPORT]")
lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/fakeram7_2048x39.lef")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read())
if not size:
    sys.exit(f"cross_adjacency: no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))

dbu = None
pitch = {}
slices = []
segs = {"M5": collections.defaultdict(list), "M7": collections.defaultdict(list)}
section = None
net = None
loads = {}
with open(sys.argv[1]) as f:
    for line in f:
        s = line.strip()
        if s.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(s.split()[3])
        elif s.startswith("TRACKS X"):
            t = s.split()
            if t[-3] == "LAYER" and t[-2] in segs:
                pitch[t[-2]] = int(t[6])
        elif s.startswith("COMPONENTS "):
            section = "components"
        elif s.startswith("NETS "):
            section = "nets"
        elif s.startswith("END COMPONENTS") or s.startswith("END NETS"):
            section = None
        elif section == "components" and " fakeram7_2048x39 " in s:
            m = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", s)
            if not m:
                sys.exit(f"cross_adjacency: unparsed slice line: {s}")
            slices.append((int(m.group(1)) / dbu, int(m.group(2)) / dbu))
        elif section == "nets":
            if s.startswith("- "):
                net = s.split()[1]
                if net.startswith("pass_cross_net_"):
                    pins = re.findall(r"\( (\S+) (\S+) \)", s)
                    if len(pins) != 2:
                        sys.exit(f"cross_adjacency: crossing net not on one line with two pins: {s}")
                    loads[pins[1][0] + "/" + pins[1][1]] = net
            m = re.search(r"(?:ROUTED|NEW) (M5|M7) \( (\d+) (\d+) (?:\d+ )?\) \( (\*|\d+) (\*|\d+)", s)
            if m:
                layer, x, y, x2, y2 = m.groups()
                x, y = int(x), int(y)
                x2 = x if x2 == "*" else int(x2)
                y2 = y if y2 == "*" else int(y2)
                if x == x2 and y != y2:
                    segs[layer][x].append((min(y, y2), max(y, y2), net))
if dbu is None or set(pitch) != {"M5", "M7"} or len(slices) != 8:
    sys.exit(f"cross_adjacency: DEF incomplete (units {dbu}, tracks {sorted(pitch)}, {len(slices)} key-store slices)")
row_low = min(y for x, y in slices)
row_high = row_low + height
columns = sorted((x, x + width) for x, y in slices)


def region(x, y):
    if y > row_high:
        return "north"
    if y < row_low:
        return "south"
    return "macro" if any(a <= x <= b for a, b in columns) else "channel"


def crossing(name):
    return name.startswith("pass_cross_net_")


def add_by_region(counter, x, lo, hi, layer):
    y = lo
    while y < hi:
        y1 = min(hi, y + dbu)
        counter[(layer, region(x / dbu, (y + y1) / 2 / dbu))] += (y1 - y) / dbu
        y = y1


def table(chosen, title):
    length = collections.Counter()
    beside_crossing = collections.Counter()
    beside_other = collections.Counter()
    per_net = collections.Counter()
    for layer, by_x in segs.items():
        for x, wires in by_x.items():
            for lo, hi, name in wires:
                if not chosen(name):
                    continue
                add_by_region(length, x, lo, hi, layer)
                for dx in (-pitch[layer], pitch[layer]):
                    for lo2, hi2, name2 in by_x.get(x + dx, []):
                        a, b = max(lo, lo2), min(hi, hi2)
                        if b <= a or name2 == name:
                            continue
                        if crossing(name2):
                            add_by_region(beside_crossing, x, a, b, layer)
                            per_net[name] += (b - a) / dbu
                        else:
                            add_by_region(beside_other, x, a, b, layer)
    if not length:
        sys.exit(f"cross_adjacency: no routed wire on M5 or M7 for {title}")
    print(title)
    print("layer region   crossing um  beside a crossing um  beside another net um")
    for key in sorted(length):
        print(f"{key[0]}    {key[1]:8} {length[key]:12.0f} {beside_crossing[key]:21.0f} {beside_other[key]:22.0f}")
    total = sum(length.values())
    print(f"total crossing wire {total:.0f} um, beside a crossing {sum(beside_crossing.values()):.0f} um "
          f"(both sides counted), {len(per_net)} crossings beside another, "
          f"{sum(1 for v in per_net.values() if v > 100)} of them for more than 100 um")


print(f"key-store row y {row_low:.3f} to {row_high:.3f} um, {len(columns)} slices")
table(crossing, f"all {len(loads)} crossings")
if len(sys.argv) == 3:
    over = set()
    for line in open(sys.argv[2]):
        m = re.match(r"(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)", line)
        if m and m.group(1) in loads:
            over.add(loads[m.group(1)])
    if not over:
        sys.exit(f"cross_adjacency: no crossing load over its limit in {sys.argv[2]}")
    table(lambda name: name in over, f"the {len(over)} crossings whose load is over the slew limit")
