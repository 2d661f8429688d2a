# Picture of a routed layout from its GDS, with the platform's layer colours
#
#   klayout -zz -rd gds=... -rd layers=<lyp> -rd image=out.png -rd width=W -rd height=H \
#     [-rd metals=20/0,30/0,...] [-rd box=x0,y0,x1,y1] -r flow/ring_stop/layout_image.py
#
# With metals given, only those GDS layers are shown, solid and each in its
# own colour on black, which keeps the routing readable where the density
# fill covers the die. A box (um)
# shows that window instead of the whole layout.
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
    palette = [0x3060ff, 0x30c060, 0xff4040, 0xffb000, 0xc040ff, 0x00c0c0, 0xffffff]
    keep = {}
    for index, entry in enumerate(shown.split(",")):
        layer, datatype = entry.split("/")
        keep[(int(layer), int(datatype))] = palette[index % len(palette)]
    it = view.begin_layers()
    while not it.at_end():
        props = it.current().dup()
        colour = keep.get((props.source_layer, props.source_datatype))
        props.visible = colour is not None
        if colour is not None:
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
        view.set_layer_properties(it, props)
        it.next()
else:
    view.set_config("background-color", "#ffffff")
view.max_hier()
try:
    window = box
except NameError:
    window = ""
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(image, int(width), int(height))
