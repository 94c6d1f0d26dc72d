# ---------------------------------------------------------------------------
# bad_topmetal2.py : layout that breaks TM2.bR, for the check's own test
# ---------------------------------------------------------------------------
# klayout -zz -r bad_topmetal2.py -rd layout_gds=OUT
#
# Two TopMetal2 lines 6 um wide and 100 um long stand 4 um apart, and a
# third pair of narrow lines at 2 um stays legal.

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
metal = layout.layer(134, 0)
for box in [(0, 0, 100, 6), (0, 10, 100, 16), (0, 40, 100, 44), (0, 46, 100, 50)]:
    top.shapes(metal).insert(db.DBox(*box))
layout.write(layout_gds)
