"""Bad case of the GDS antenna check: two bare gates with plates of metal.

Writes a GDS (argument 1) with top cell antenna_bad: a gate of 0.13 um2
whose field poly carries 100 um2 of Metal1 (ratio about 770, over the
allowance), and a gate of the same size with 28 um2 of Metal2 through a
Via1 (ratio about 216, between the limit and the allowance). Layer numbers
are the kit's drawing layers: Activ 1, GatPoly 5, Cont 6, Metal1 8,
Metal2 10, Via1 19.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


# A gate with a Metal1 plate on its poly
box(1, 0, 0, 2, 1)
box(5, 0.9, -0.5, 1.03, 5)
box(6, 0.89, 4.0, 1.05, 4.16)
box(8, 0, 3.5, 10, 13.5)
# A gate with a Metal2 plate above a Via1
box(1, 30, 0, 32, 1)
box(5, 30.9, -0.5, 31.03, 5)
box(6, 30.89, 4.0, 31.05, 4.16)
box(8, 30.8, 3.9, 31.2, 4.3)
box(19, 30.9, 4.0, 31.09, 4.19)
box(10, 30, 3.5, 37, 7.5)
layout.write(sys.argv[1])
