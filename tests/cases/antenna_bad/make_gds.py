#!/usr/bin/env python3
"""Writes the antenna check's bad case: one transistor gate whose poly joins a 20 x 20 um Metal1 plate
through a field contact, with no diode on the net (a Metal1 ratio of about 6,000 against the kit's 200).
Layers by their GDS numbers in the kit's layer table: Activ 1, GatPoly 5, Cont 6, Metal1 8."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def rect(number, x1, y1, x2, y2):
    top.shapes(layout.layer(number, 0)).insert(db.DBox(x1, y1, x2, y2))


rect(1, 0.0, 0.0, 1.0, 0.5)      # Activ
rect(5, 0.4, -0.3, 0.53, 1.5)    # GatPoly across it: a gate of 0.13 x 0.5 um
rect(5, 0.3, 1.2, 0.7, 1.6)      # poly landing in the field
rect(6, 0.42, 1.32, 0.58, 1.48)  # Cont on the landing
rect(8, 0.3, 1.2, 20.3, 21.2)    # Metal1 plate over it
layout.write(sys.argv[1])
