#!/usr/bin/env python3
"""Inverter whose input carries a long Metal2 wire and no diode"""

import os
import sys
from pathlib import Path

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Read the kit's inverter
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layout = db.Layout()
layout.read(str(kit))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_long_wire")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

# Join 1,000 um of Metal2 to the input pin (gate area 0.2418 um2, so a ratio near 800)
top.shapes(layout.layer(*VIA1)).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.31, 1.53, 0.625, 1.84))
top.shapes(layout.layer(*METAL2)).insert(db.DBox(0.31, 1.585, 1000.31, 1.785))

# Write the new top cell and the inverter alone
top_only = db.SaveLayoutOptions()
top_only.select_cell(top.cell_index())
layout.write(sys.argv[1], top_only)
print(f"antenna_long_wire: wrote {sys.argv[1]}")
