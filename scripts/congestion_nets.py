#!/usr/bin/env python3
"""Nets through the overflowing gcells of a global route, in an x window.

usage: congestion_nets.py REPORT X_LOW X_HIGH > NETS

REPORT is the congestion report of OpenROAD's global_route
(-congestion_report_file). Prints one net name a line, and to stderr the
count of overflowing gcells and their overflow, by 20 um of x and by 40 um
of y inside the window. A report with no gcell in it, or an entry without
its box or overflow, stops the script.
"""
import collections
import re
import sys

report, low, high = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
entries = open(report).read().split("violation type:")[1:]
if not entries:
    sys.exit(f"{report}: no overflowing gcell listed")
nets = set()
by_x = collections.Counter()
by_y = collections.Counter()
total = 0
for entry in entries:
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", entry)
    over = re.search(r"overflow:(\d+)", entry)
    sources = re.search(r"srcs:(.*)", entry)
    if not (box and over and sources):
        sys.exit(f"{report}: unparsed entry: {entry[:200]!r}")
    x, y = float(box.group(1)), float(box.group(2))
    total += int(over.group(1))
    by_x[int(x // 20) * 20] += 1
    if low <= x < high:
        by_y[int(y // 40) * 40] += 1
        for name in sources.group(1).split():
            nets.add(name[4:] if name.startswith("net:") else name)
print(f"gcells {len(entries)}, overflow {total}", file=sys.stderr)
print("by x:", sorted(by_x.items()), file=sys.stderr)
print(f"in x {low} to {high}, by y:", sorted(by_y.items()), file=sys.stderr)
print("\n".join(sorted(nets)))
