# Bad input for the stricter antenna check: one gate under a 100 x 100 um Metal1 plate, no diode
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("long_plate")
layers = {name: layout.layer(number, 0) for name, number in
          (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8))}

def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

# Gate of 0.5 x 0.13 um, its poly run out to a contact pad
box("Activ", 0.0, 0.0, 0.5, 1.0)
box("GatPoly", -0.3, 0.435, 1.5, 0.565)
box("GatPoly", 1.0, 0.3, 1.5, 0.8)
box("Cont", 1.16, 0.46, 1.34, 0.64)

# Plate on Metal1 over the contact
box("Metal1", 1.1, 0.4, 101.1, 100.4)

layout.write(sys.argv[1])
