import re
import sys

import klayout.db

gds_file, lef_file = sys.argv[1:3]

layout = klayout.db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["frl_tx"]:
    sys.exit(f"views: frl_tx.gds has the top cells {tops}, not frl_tx alone")
top = layout.top_cell()
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
if shapes == 0 or top.child_instances() == 0:
    sys.exit("views: frl_tx.gds has an empty top cell")

# The outline must be the abstract's, so the two come from one database.
with open(lef_file) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.MULTILINE)
if not size:
    sys.exit("views: frl_tx.lef has no SIZE")
box = top.dbbox()
if abs(box.width() - float(size[1])) > 0.001 or abs(box.height() - float(size[2])) > 0.001:
    sys.exit(f"views: frl_tx.gds spans {box.width():.3f} by {box.height():.3f} um, "
             f"frl_tx.lef {size[1]} by {size[2]} um")
print(f"views: frl_tx.gds: top cell frl_tx, {box.width():.3f} by {box.height():.3f} um, "
      f"{top.child_instances()} instances, {shapes} shapes")
