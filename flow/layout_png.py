import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1700, 1000)
