# Picture of the routed ring_stop from its GDS, with the platform's layer colours
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
