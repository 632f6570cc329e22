#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_markers.py  Router markers by pass, layer and region
# ----------------------------------------------------------------------------
import glob
import re
import sys
from collections import Counter

# Regions in revision B's coordinates (um); A adds the north strip.
REGIONS = [
    ("keep-out", 0, 0, 85.32, 52.65),
    ("ingress", 0, 52.65, 24.2, 222.21),
    ("north row", 24.2, 133.8, 316.5, 222.21),
    ("south row", 85.32, 0, 316.5, 88.3),
    ("spine", 24.2, 52.65, 316.5, 133.8),
    ("egress", 316.5, 0, 341.28, 222.21),
]


def region_of(x, y):
    for name, x0, y0, x1, y1 in REGIONS:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "north strip" if y >= 222.21 else "other"


def markers(path):
    found = []
    kind = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                found.append((kind, match.group(5), region_of((x0 + x1) / 2, (y0 + y1) / 2)))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_markers.py REPORT  (the -output_drc name; its per-pass files end in -N.rpt)")
    base = sys.argv[1]
    passes = sorted(glob.glob(base + "-*.rpt"), key=lambda name: int(re.search(r"-(\d+)\.rpt$", name).group(1)))
    if not passes:
        sys.exit(f"no per-pass reports {base}-N.rpt")
    for path in passes:
        # The router writes file -N after its N-th optimization iteration,
        # which is its pass N + 1 (the first pass writes no file).
        number = int(re.search(r"-(\d+)\.rpt$", path).group(1)) + 1
        found = markers(path)
        layers = Counter(layer for _, layer, _ in found)
        regions = Counter(region for _, _, region in found)
        print(f"after pass {number:>3}  {len(found):>6} markers  "
              + "  ".join(f"{name} {count}" for name, count in layers.most_common(4)) + "  |  "
              + "  ".join(f"{name} {count}" for name, count in regions.most_common(4)))


if __name__ == "__main__":
    main()
