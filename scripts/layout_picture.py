import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG LEF...
def_file = sys.argv[1]
png_file = sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# macros come from their LEF size, since their abstract views draw nothing
sizes = {}
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        if len(words) >= 4 and words[0] == "SIZE" and name is not None:
            sizes[name] = (float(words[1]), float(words[3]))

# one box per instance: macros, standard cells and the die
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("ipf")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if box.empty() and name in sizes:
        width, height = sizes[name]
        box = db.Box(0, 0, int(width / source.dbu), int(height / source.dbu)).transformed(instance.trans)
    if box.empty():
        continue
    big = box.height() > 5.0 / source.dbu
    canvas.shapes(macro_layer if big else cell_layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {1: (0xffffff, 0x202020), 2: (0x8fb3d9, 0x8fb3d9), 3: (0x35506e, 0x1c2b3b)}
for layer_number, (fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 420)
