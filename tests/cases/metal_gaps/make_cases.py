# Writes the GDS cases of the metal gap measurement into the folder given as out.
#   klayout -b -r tests/cases/metal_gaps/make_cases.py -rd out=FOLDER
import os

import pya

# layer numbers of the kit's GDS
M1 = 19
M3 = 30
M4 = 40
M7 = 70


def write_case(name, shapes):
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("scampi_lsc")
    for number, box_nm in shapes:
        index = layout.layer(number, 0)
        left, bottom, right, top_edge = [int(round(value / 0.25)) for value in box_nm]
        top.shapes(index).insert(pya.Box(left, bottom, right, top_edge))
    layout.write(os.path.join(out, name + ".gds"))


# a 30 nm stub 15 nm above a long M1 wire, the gap that the deck's M1.S.1 passes
write_case("m1_short_edge", [(M1, (0, 0, 600, 18)), (M1, (200, 33, 230, 63))])

# two long M3 wires 16 nm apart
write_case("m3_long_edges", [(M3, (0, 0, 18, 800)), (M3, (34, 0, 52, 800))])

# two M7 wires 28 nm apart across their tracks
write_case("m7_across", [(M7, (0, 0, 32, 1000)), (M7, (60, 0, 92, 1000))])

# every gap exactly at its layer's spacing
write_case("clean", [
    (M1, (0, 0, 600, 18)), (M1, (200, 36, 230, 66)),
    (M4, (0, 200, 800, 224)), (M4, (0, 248, 800, 272)),
    (M7, (1000, 0, 1032, 1000)), (M7, (1064, 0, 1096, 1000)),
])

# only supply metal, no signal layer
write_case("no_signal_metal", [(80, (0, 0, 1000, 1000))])
