#!/usr/bin/env python3
"""Nearest Metal1 (8/0) to each side edge of each master, between the rails, in um.

    edges.py STDCELL.gds masters.txt
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
names = [line.split()[0] for line in open(sys.argv[2]) if line.strip()]
for name in names + ["sg13g2_decap_4", "sg13g2_decap_8"]:
    cell = layout.cell(name)
    boundary = db.Region(cell.begin_shapes_rec(layout.layer(189, 4))).bbox()
    metal = db.Region(cell.begin_shapes_rec(layout.layer(8, 0)))
    band = metal & db.Region(db.Box(boundary.left - 1000, round(0.22 / layout.dbu), boundary.right + 1000, round(3.56 / layout.dbu)))
    box = band.bbox()
    print(f"{name}\t{(box.left - boundary.left) * layout.dbu:.3f}\t{(boundary.right - box.right) * layout.dbu:.3f}")
