# renders a DEF with its LEF views to a PNG; run as
# klayout -zz -r scripts/layout_picture.py -rd source=X.def -rd lefs="a.lef b.lef" -rd png=X.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.produce_placement_blockages = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

# cells in grey, outlines in black, the Metal5 and TopMetal1 grid in colour
colours = {"Metal1": 0xb0b0b0, "Metal5": 0x4060c0, "TopMetal1": 0xc04040, "OUTLINE": 0x000000}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = view.cellview(layer.cellview()).layout().get_info(layer.layer_index()).name or ""
    base = name.split(".")[0]
    layer.visible = base in colours
    if base in colours:
        layer.fill_color = colours[base]
        layer.frame_color = colours[base]
    if base == "OUTLINE":
        layer.dither_pattern = 1
        layer.width = 2
    iterator.next()
view.save_image(png, 900, 900)
