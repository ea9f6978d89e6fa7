import pya

# klayout -rd sets these
view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.load_layout(globals()["gds"], 0)
view.load_layer_props(globals()["layers"])
view.max_hier()

# routing layers only, since cell layers and outlines would cover the wires
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if (properties.source_layer, properties.source_datatype) not in shown:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

outline = view.active_cellview().cell.dbbox()
view.zoom_box(outline.enlarged(outline.width() * 0.01, outline.width() * 0.01))
width = int(globals()["width"])
view.save_image(globals()["output"], width, int(width * outline.height() / outline.width()) + 18)
