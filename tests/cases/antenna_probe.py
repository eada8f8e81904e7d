# A small layout with one inverter whose input climbs a via stack to a Metal5 plate. The plate
# is 8 um square (a cumulative ratio of 268) for "bare" and "protected", and 7 um square (206)
# for "standing". With "protected" a diode beside the inverter joins the input on Metal1.
import sys

import klayout.db as db

kit_gds, output, protection = sys.argv[1], sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.read(kit_gds)
top = layout.create_cell("antenna_probe")
um = layout.dbu


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.Box(round(left / um), round(bottom / um), round(right / um), round(top_edge / um)))


# inverter, input pin at (0.31, 1.52) to (0.625, 1.85) on Metal1
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

# via stack over the input pin, then the plate
x, y = 0.3725, 1.59
for metal, via in ((10, 19), (30, 29), (50, 49), (67, 66)):
    box(via, x, y, x + 0.19, y + 0.19)
    box(metal, x - 0.15, y - 0.15, x + 0.34, y + 0.34)
side = 7.0 if protection == "standing" else 8.0
box(67, x - 0.15, y - 0.15, x - 0.15 + side, y - 0.15 + side)

# diode on the next site, joined to the input on Metal1
if protection == "protected":
    diode = layout.cell("sg13g2_antennanp")
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(round(1.44 / um), 0)))
    box(8, 0.31, 1.52, 1.44 + 0.63, 1.85)

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
