#!/usr/bin/env python3
"""Bad case for scripts/handoff_gds.py: a top GDS whose lane cells were never merged"""

import os
import sys

import klayout.db as kdb

out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# Lane: one M1 box in a 92.016 x 71.28 um cell
lane_layout = kdb.Layout()
lane_layout.dbu = 0.001
lane = lane_layout.create_cell("r2m_lane")
lane.shapes(lane_layout.layer(19, 0)).insert(kdb.Box(0, 0, 92016, 71280))
lane_layout.write(os.path.join(out, "r2m_lane.gds"))

# Top: eight lanes and an SRAM, all empty cells, and one M1 box of its own
top_layout = kdb.Layout()
top_layout.dbu = 0.001
top = top_layout.create_cell("r2m_top")
empty_lane = top_layout.create_cell("r2m_lane")
sram = top_layout.create_cell("fakeram7_64x256")
for index in range(8):
    top.insert(kdb.CellInstArray(empty_lane.cell_index(), kdb.Trans(4320 + index * 101520, 72360)))
top.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans(4320, 13500)))
top.shapes(top_layout.layer(19, 0)).insert(kdb.Box(0, 0, 861408, 143640))
top_layout.write(os.path.join(out, "r2m_top.gds"))
