#!/usr/bin/env python3

import sys

import klayout.db as db

# A top with one drawn shape and eight copies of a lane cell that holds nothing
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("svr")
lane = layout.create_cell("svr_lane")
metal = layout.layer(db.LayerInfo(19, 0))
top.shapes(metal).insert(db.DBox(0, 0, 365.904, 1.6))
for copy in range(8):
    place = db.DTrans(db.DVector(12 + 103.5 * (copy % 4), 20 + 120 * (copy // 4)))
    top.insert(db.DCellInstArray(lane.cell_index(), place))
layout.write(sys.argv[1])
