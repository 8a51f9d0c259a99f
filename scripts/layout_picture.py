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
options.lefdef_config.instance_property_name = "name"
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

# registers keep their unit's name through synthesis, so they show where each unit was placed
units = [
    ("u_tracker", 0xe6194b), ("u_history", 0x3cb44b), ("u_miss_tracker", 0xffe119), ("u_expand", 0x4363d8),
    ("u_pf_queue", 0xf58231), ("u_update", 0x911eb4), ("u_lookup", 0x42d4f4), ("u_table_ctrl", 0xf032e6),
    ("g_way", 0xbfef45), ("u_age", 0xbfef45), ("u_fill_bus", 0x800000), ("u_regs", 0x469990),
    ("u_reg_port", 0x9a6324), ("u_mbist", 0x000075),
]
unit_layers = {}
for number, (prefix, colour) in enumerate(units):
    unit_layers[prefix] = picture.layer(10 + number, 0)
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
    layer = macro_layer if big else cell_layer
    instance_name = instance.property("name") or ""
    if not big:
        for prefix, _ in units:
            if instance_name.startswith(prefix + ".") or instance_name.startswith(prefix + "\\["):
                layer = unit_layers[prefix]
                break
    canvas.shapes(layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {1: (0xffffff, 0x202020), 2: (0xd0d0d0, 0xd0d0d0), 3: (0x35506e, 0x1c2b3b)}
for number, (prefix, colour) in enumerate(units):
    styles[10 + number] = (colour, colour)
for layer_number, (fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
