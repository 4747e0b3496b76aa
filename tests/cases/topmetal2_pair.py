import sys

import klayout.db as db

# two 6 um TopMetal2 lines 3 um apart over 60 um break TM2.bR once; the 4 um lines beside them,
# 3 um apart, and the wide lines 6 um apart do not
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_pair")
metal = layout.layer(134, 0)
for left, width in [(0.0, 6.0), (9.0, 6.0), (40.0, 4.0), (47.0, 4.0), (80.0, 6.0), (92.0, 6.0)]:
    top.shapes(metal).insert(db.DBox(left, 0.0, left + width, 60.0))
layout.write(sys.argv[1])
