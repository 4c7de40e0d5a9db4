#!/usr/bin/env python3
"""Top GDS without the partitions' contents"""

import sys

import klayout.db as db

# Read the assembled layout
source, target = sys.argv[1:3]
emptied = sys.argv[3:]
if not emptied:
    print("top_gds: FAIL no cell to empty")
    sys.exit(1)
layout = db.Layout()
layout.read(source)

# Empty each named cell
# Its instances then point to an empty cell of the same name, and the file holds the top's own
# layout and every cell that is not named (the store macros, unless they are named too).
for name in emptied:
    cell = layout.cell(name)
    if cell is None:
        print(f"top_gds: FAIL no cell {name} in {source}")
        sys.exit(1)
    print(f"top_gds: emptying {name} ({cell.child_cells()} child cells)")
    cell.prune_subcells()
    cell.clear_shapes()
layout.write(target)
print(f"top_gds: wrote {target}")
