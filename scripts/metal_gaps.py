# Gaps between signal metal shapes below each layer's smallest spacing, measured
# on the whole die at every edge length. The kit's deck reads a share of the
# die's windows, and its M1 to M3 spacing rules pass a gap whose edge is 36 nm
# or shorter, so this measurement stands in for both.
#   klayout -b -r scripts/metal_gaps.py -rd gds=FILE -rd report=FILE
import sys

import pya

# layer, GDS layer, smallest spacing in nm, metric
rules = [
    ("M1", 19, 18, pya.Region.Euclidian),
    ("M2", 20, 18, pya.Region.Euclidian),
    ("M3", 30, 18, pya.Region.Euclidian),
    ("M4", 40, 24, pya.Region.Projection),
    ("M5", 50, 24, pya.Region.Projection),
    ("M6", 60, 32, pya.Region.Projection),
    ("M7", 70, 32, pya.Region.Projection),
]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    raise RuntimeError("metal gaps: no single top cell in " + gds)

# gaps below the spacing, each with its midpoint and width
places = []
counts = {}
present = 0
for name, number, spacing_nm, metric in rules:
    index = layout.find_layer(number, 0)
    counts[name] = 0
    if index is None:
        continue
    present += 1
    shapes = pya.Region(top.begin_shapes_rec(index))
    spacing = int(round(spacing_nm * 0.001 / layout.dbu))
    pairs = shapes.space_check(spacing, False, metric)
    counts[name] = pairs.count()
    for pair in pairs.each():
        box = pair.bbox()
        centre = box.center()
        places.append((name, centre.x * layout.dbu, centre.y * layout.dbu,
                       pair.distance() * layout.dbu * 1000.0, spacing_nm))

if present == 0:
    raise RuntimeError("metal gaps: no signal metal in " + gds)

with open(report, "w") as out:
    out.write("layer x_um y_um gap_nm spacing_nm\n")
    for name, x, y, gap, spacing_nm in places:
        out.write("%s %.3f %.3f %.1f %d\n" % (name, x, y, gap, spacing_nm))

total = len(places)
print("metal gaps: %d below the spacing (%s)" % (
    total, ", ".join("%s %d" % (name, counts[name]) for name, _, _, _ in rules)))
for name, x, y, gap, spacing_nm in places[:20]:
    print("  %s %.1f nm at (%.3f, %.3f) um, spacing %d nm" % (name, gap, x, y, spacing_nm))
if total:
    print("metal gaps: FAIL, places in " + report)
    sys.exit(1)
print("metal gaps: pass")
