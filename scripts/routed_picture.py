import sys

import klayout.lay as lay

# usage: routed_picture.py GDS LYP PNG
# the routed design from its GDS with the kit's layer colours; the cells' own layers below M2 are hidden so that
# the wiring and the macros read; the fakeram macros have no layout of their own, so they show as the wiring over them
gds_file, lyp_file, png_file = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
# the signal layers M2 to M7 by their GDS layer numbers in the kit's layer map, each in a colour of its own (the
# kit's own are pale at this scale); the grid's M8 and M9 straps would cover them and are left out
shown = {20: 0x9e9e9e, 30: 0x4363d8, 40: 0x3cb44b, 50: 0xe6194b, 60: 0xf58231, 70: 0x911eb4}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    colour = shown.get(props.source_layer) if props.source_datatype == 0 else None
    props.visible = colour is not None
    if colour is not None:
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if props.source_layer in (20, 30) else 5
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2112, 1056)
print(f"routed picture: {png_file}")
