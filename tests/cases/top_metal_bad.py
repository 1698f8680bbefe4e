import os
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout_checks")
out.mkdir(parents=True, exist_ok=True)

# LAYER NUMBERS FROM THE KIT
layer_map = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
layers = {}
for line in layer_map.read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#"):
        name, types, number, datatype = fields
        if name in ("Metal1", "TopMetal2") and "NET" in types.split(","):
            layers[name] = (int(number), int(datatype))
        elif name == "NAME" and types == "TopMetal2/PIN":
            layers["TopMetal2 text"] = (int(number), int(datatype))

# ONE STRAP ON TOPMETAL2
# The rectangle sits in a child cell, so the check must look through the hierarchy to see it.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("segfind")
strap = layout.create_cell("strap")
top.shapes(layout.layer(*layers["Metal1"])).insert(db.Box(0, 0, 20000, 10000))
strap.shapes(layout.layer(*layers["TopMetal2"])).insert(db.Box(0, 0, 4000, 10000))
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Vector(8000, 0))))
top.shapes(layout.layer(*layers["TopMetal2 text"])).insert(db.Text("VDD", db.Trans(db.Vector(10000, 5000))))
layout.write(str(out / "top_metal_bad.gds"))

# EMPTY TOP CELL
empty = db.Layout()
empty.dbu = 0.001
empty.create_cell("segfind")
empty.write(str(out / "top_metal_empty.gds"))
print(f"wrote {out / 'top_metal_bad.gds'} and {out / 'top_metal_empty.gds'}")
