# renders a routed GDS with the kit's layer colours to a PNG; run as
# klayout -zz -r scripts/layout_picture_gds.py -rd source=X.gds -rd layers=sg13g2.lyp -rd png=X.png
import pya

view = pya.LayoutView()
view.load_layout(source, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

# fill and cell interiors would hide the routing, so only metals and vias of the interconnect are shown
shown = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    layer.visible = layer.source_name.split("@")[0].split(".")[0] in shown or layer.name.split(".")[0] in shown
    iterator.next()
view.save_image(png, 900, 900)
