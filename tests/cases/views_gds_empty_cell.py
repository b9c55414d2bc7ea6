# A GDS whose INVx1_ASAP7_75t_L has lost its layout, as when the merge misses a cell library.
# expect: GDS: cell INVx1_ASAP7_75t_L is empty
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("INVx1_ASAP7_75t_L").clear_shapes()
layout.write(sys.argv[2])
