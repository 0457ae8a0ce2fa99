#!/usr/bin/env python3
"""Copy of a block GDS with one LVT flop covered by SLVT in the top cell, as a Vt swap would draw it."""

import sys

import klayout.db as db

MASTER = 'SDFHx1_ASAP7_75t_L'

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
lvt = layout.find_layer(98, 0)
slvt = layout.layer(97, 0)

flop = next((inst for inst in top.each_inst() if inst.cell.name == MASTER), None)
if flop is None or lvt is None:
    sys.exit(f'mask_base_changed: no {MASTER} with LVT in {sys.argv[1]}')
area = flop.cell.bbox_per_layer(lvt).transformed(flop.trans)
top.shapes(slvt).insert(area)

layout.write(sys.argv[2])
print(f'mask_base_changed: SLVT {area.to_dtype(layout.dbu)} um over {MASTER} at {flop.trans.disp.to_dtype(layout.dbu)}')
