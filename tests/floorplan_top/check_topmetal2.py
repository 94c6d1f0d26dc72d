# ---------------------------------------------------------------------------
# check_topmetal2.py : TopMetal2 spacing of wide lines (TM2.bR)
# ---------------------------------------------------------------------------
# klayout -zz -r check_topmetal2.py -rd layout_gds=GDS
#
# A TopMetal2 line wider than 5 um keeps 5 um to every other TopMetal2
# shape that runs beside it for more than 50 um. The kit's deck does not
# hold this rule.

import sys

import klayout.db as db

topmetal2 = (134, 0)
wide = 5.0
spacing = 5.0
run = 50.0

try:
    layout = db.Layout()
    layout.read(layout_gds)
except Exception as error:
    print("TopMetal2 check: FAIL (cannot read %s: %s)" % (layout_gds, error))
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print("TopMetal2 check: FAIL (%d top cells)" % len(tops))
    sys.exit(1)
top = tops[0]
dbu = layout.dbu

index = layout.find_layer(*topmetal2)
if index is None:
    print("TopMetal2 check: FAIL (no TopMetal2 layer)")
    sys.exit(1)
metal = db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    print("TopMetal2 check: FAIL (no TopMetal2 shapes)")
    sys.exit(1)

# Wide parts survive a shrink by half the width limit and the growth back.
half = int(round(wide / 2 / dbu))
wide_parts = metal.sized(-half).sized(half) & metal

# Pairs of facing edges closer than the spacing, projecting over the run;
# a pair counts where either edge borders a wide part.
pairs = metal.space_check(int(round(spacing / dbu)), False, db.Metrics.Projection,
                          None, int(round(run / dbu)) + 1)
border = wide_parts.edges()
violations = []
for pair in pairs.each():
    for edge in (pair.first, pair.second):
        probe = db.Region(edge.bbox().enlarged(1, 1))
        if not border.interacting(probe).is_empty():
            violations.append(pair)
            break

print("TopMetal2 shapes: %d, wide: %d, facing pairs under %.1f um: %d" %
      (metal.count(), wide_parts.count(), spacing, pairs.count()))
for pair in violations[:10]:
    box = pair.bbox()
    print("  %.2f um apart at (%.2f, %.2f)-(%.2f, %.2f)" % (pair.distance() * dbu, box.left * dbu,
          box.bottom * dbu, box.right * dbu, box.top * dbu))
if violations:
    print("TopMetal2 check: FAIL (%d pair(s) of lines closer than %.1f um)" % (len(violations), spacing))
    sys.exit(1)
print("TopMetal2 check: pass")
