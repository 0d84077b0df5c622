#!/usr/bin/env python3
# Router marker map

import re
import sys
from collections import Counter

if len(sys.argv) < 2:
    sys.exit("usage: drc_markers.py 5_route_drc.rpt [bin_um]")
report = sys.argv[1]
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0

# Read every marker's type, layer and box centre
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
markers = []
kind = None
with open(report) as stream:
    for line in stream:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = pattern.search(line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
if not markers:
    sys.exit(f"drc_markers: no marker read from {report}")
print(f"drc_markers: {len(markers)} markers in {report}")

# Count by type and layer
for (kind, layer), count in Counter((m[0], m[1]) for m in markers).most_common(12):
    print(f"  {count:7d}  {kind} on {layer}")

# Count along x and y
for axis, name in ((2, "x"), (3, "y")):
    bins = Counter(int(m[axis] // bin_um) for m in markers)
    print(f"drc_markers: along {name}, {bin_um:g} um bins")
    for index in sorted(bins):
        share = 100.0 * bins[index] / len(markers)
        print(f"  {name} {index * bin_um:6.0f} to {(index + 1) * bin_um:6.0f}: {bins[index]:7d}  {share:5.1f}%  " + "#" * int(share))

# List the densest tiles
tiles = Counter((int(m[2] // bin_um), int(m[3] // bin_um)) for m in markers)
print(f"drc_markers: densest {bin_um:g} um tiles")
for (tx, ty), count in tiles.most_common(15):
    print(f"  x {tx * bin_um:6.0f} y {ty * bin_um:6.0f}: {count}")
