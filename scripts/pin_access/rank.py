#!/usr/bin/env python3
import collections
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rank.py CELLS_TXT MARKERS_RPT")

# cells binned on a 2 um grid
bin_size = 2000
bins = collections.defaultdict(list)
cells = []
count = collections.Counter()
for line in open(sys.argv[1]):
    fields = line.split()
    master = re.sub(r"_ASAP7_75t_\w+$", "", fields[0])
    x1, y1, x2, y2 = map(int, fields[1:5])
    count[master] += 1
    cells.append((master, x1, y1, x2, y2, set(fields[5:])))
    for bx in range(x1 // bin_size, x2 // bin_size + 1):
        for by in range(y1 // bin_size, y2 // bin_size + 1):
            bins[(bx, by)].append(len(cells) - 1)
if not cells:
    sys.exit("no cells read")

marker = re.compile(r"violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = \(([\d.]+), ([\d.]+)\) - "
                    r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)")
text = open(sys.argv[2]).read()
markers = marker.findall(text)
if text.count("violation type:") != len(markers):
    sys.exit("unparsed markers in " + sys.argv[2])

# a marker inside a cell whose two nets both reach that cell is the cell's own
hits = collections.Counter()
own = collections.Counter()
for kind, sources, x1, y1, x2, y2, layer in markers:
    x = int((float(x1) + float(x2)) * 500)
    y = int((float(y1) + float(y2)) * 500)
    nets = {source[4:].replace("\\", "") for source in sources.split() if source.startswith("net:")}
    for index in bins[(x // bin_size, y // bin_size)]:
        master, cx1, cy1, cx2, cy2, cell_nets = cells[index]
        if cx1 <= x <= cx2 and cy1 <= y <= cy2:
            hits[master] += 1
            if len(nets & cell_nets) >= 2:
                own[master] += 1

print(f"{len(markers)} markers on {len(cells)} cells")
print(f"{'master':<12} {'cells':>6} {'markers/cell':>13} {'own/cell':>9}")
for master in sorted(count, key=lambda name: -own[name] / count[name]):
    print(f"{master:<12} {count[master]:>6} {hits[master] / count[master]:>13.3f} {own[master] / count[master]:>9.3f}")
