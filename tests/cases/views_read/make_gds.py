import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
from views_read import TOP, read_layer_map, read_lef  # noqa: E402

# $PYTHON_EXE tests/cases/views_read/make_gds.py BLOCK.lef OUT.gds [fault]
# Writes the layout that the test block's LEF describes. With "fault", the
# smp_valid pin and its label sit 3 um off their LEF place and a met2 wire
# lies in the strip that the LEF leaves open.
lef_path, out_path = sys.argv[1:3]
fault = sys.argv[3:] == ["fault"]
macro = read_lef(lef_path)
layers = read_layer_map(Path(os.environ["PDK_ROOT"]) / "sky130A/libs.tech/klayout/tech/sky130A.map")

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(TOP)


def shape(name, purpose, x0, y0, x1, y1):
    number, datatype = layers[name][purpose] if purpose != "outline" else layers["outline"]
    cell.shapes(layout.layer(number, datatype)).insert(db.Box(x0, y0, x1, y1))


width, height = macro["size"]
shape(None, "outline", 0, 0, width, height)

# PINS
for pin_name, pin in macro["pins"].items():
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if fault and pin_name == "smp_valid":
            x0, x1 = x0 + 3000, x1 + 3000
        shape(layer, "pin", x0, y0, x1, y1)
        shape(layer, "drawing", x0, y0, x1, y1)
        number, datatype = layers[layer]["label"]
        cell.shapes(layout.layer(number, datatype)).insert(db.Text(pin_name, (x0 + x1) // 2, (y0 + y1) // 2))

# INSIDE THE OBSTRUCTIONS
shape("met1", "drawing", 5000, 5000, 55000, 35000)
shape("met4", "drawing", 20000, 2000, 22000, 36000)
if fault:
    shape("met2", "drawing", 20000, 38500, 25000, 39500)

layout.write(out_path)
