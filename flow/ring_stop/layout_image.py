# Picture of a routed layout from its GDS, with the platform's layer colours
#
#   klayout -zz -rd gds=... -rd layers=<lyp> -rd image=out.png -rd width=W -rd height=H \
#     [-rd metals=20/0,30/0,...] -r flow/ring_stop/layout_image.py
#
# With metals given, only those GDS layers are shown, on black, which keeps
# the routing readable where the density fill covers the die.
import pya

view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
try:
    shown = metals
except NameError:
    shown = ""
if shown:
    view.set_config("background-color", "#000000")
    keep = set()
    for entry in shown.split(","):
        layer, datatype = entry.split("/")
        keep.add((int(layer), int(datatype)))
    it = view.begin_layers()
    while not it.at_end():
        props = it.current().dup()
        props.visible = (props.source_layer, props.source_datatype) in keep
        view.set_layer_properties(it, props)
        it.next()
else:
    view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
