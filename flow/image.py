import os

import klayout.db as db
import klayout.lay as lay

# klayout -b -r flow/image.py -rd def=IN.def -rd png=OUT.png -rd lefs="A.lef B.lef" [-rd width=1600] [-rd wires=1]
#   [-rd area="X0 Y0 X1 Y1"]
# LEF paths are made absolute, since the reader takes them from the DEF's folder.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines, placement blockages, the met4 and met5 grid and the pins.
# With wires=1, the routed layout: met2 to met5 without the cell outlines,
# since fill covers every row and met1 hides everything under its rails.
shown = ("OUTLINE", "PLACEMENT_BLK", "met4 ", "met5 ", "met2.PIN", "met3.PIN", "met5.PIN")
if globals().get("wires") == "1":
    shown = ("met2 ", "met3 ", "met4 ", "met5 ", "met2.PIN", "met3.PIN", "met5.PIN")

# A close view of an area in um shows the cells and met1 to met4, without
# the grid above.
area = globals().get("area")
if area:
    shown = ("OUTLINE", "met1 ", "met2 ", "met3 ", "met4 ")
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source.startswith(shown)
    view.set_layer_properties(node, props)
    node.next()

width = int(globals().get("width", "1600"))
box = view.cellview(index).layout().top_cell().dbbox()
if area:
    box = db.DBox(*[float(value) for value in area.split()])
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"image {png} {width} x {height}")
