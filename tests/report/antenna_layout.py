import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# One transistor gate at the place of _07552_/A1 in the routed top, so that
# the report names it from the real database, under a 10 x 5 um Metal1 plate
# (ratio 450). A diffusion joins the plate on Metal1, on Metal2 or not at all.
output, joined = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("kampar_edt"))


def draw(layer, left, bottom, right, top_edge):
    top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))


draw(ACTIV, 1595.50, 924.81, 1596.60, 925.55)
draw(GATPOLY, 1595.97, 923.90, 1596.12, 925.80)
draw(CONT, 1595.965, 924.00, 1596.125, 924.16)
draw(METAL1, 1591.00, 919.20, 1601.00, 924.20)

if joined == "metal1":
    draw(ACTIV, 1598.00, 920.00, 1599.00, 921.00)
    draw(CONT, 1598.42, 920.42, 1598.58, 920.58)
elif joined == "metal2":
    draw(ACTIV, 1604.00, 920.00, 1605.00, 921.00)
    draw(CONT, 1604.42, 920.42, 1604.58, 920.58)
    draw(METAL1, 1604.00, 920.00, 1605.00, 921.00)
    draw(VIA1, 1604.40, 920.40, 1604.60, 920.60)
    draw(VIA1, 1600.40, 920.40, 1600.60, 920.60)
    draw(METAL2, 1600.00, 920.00, 1605.00, 921.00)
elif joined != "none":
    sys.exit(f"unknown join {joined}")

layout.write(output)
