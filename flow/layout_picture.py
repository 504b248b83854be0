# Routed layout picture: the chip's GDS with the kit's layer colours, signal routing metals only
#
# klayout -zz -r flow/layout_picture.py -rd gds_file=GDS -rd lyp_file=LYP -rd png_file=PNG

import pya

# Signal routing layers Metal2 to Metal5 (drawing purpose); the supply straps above and the Metal1 rails
# would hide them
SHOWN = {(10, 0), (30, 0), (50, 0), (67, 0)}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)

# Hide every layer but the metals, and draw those solid so that routing density shows
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in SHOWN
    if node.visible:
        node.dither_pattern = 0
        shown += 1
    iterator.next()
if shown < len(SHOWN):
    raise SystemExit("layout_picture: the layer properties name %d of %d metal layers" % (shown, len(SHOWN)))

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 1300)
print("Wrote", png_file)
