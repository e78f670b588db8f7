# Picture of a GDS for the README: klayout -zz -r layout_picture.py -rd gds=IN -rd png=OUT -rd layers=LYP
import pya

WIDTH = 1600

view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Wires on Metal2 to Metal5 and the grid on TopMetal1 and TopMetal2, without the
# cells' own diffusion, poly, wells, Metal1 and outlines, which at this scale cover the
# rows in one colour and hide the wiring.
hidden = {(1, 0), (5, 0), (6, 0), (8, 0), (14, 0), (16, 0), (19, 0), (25, 0), (31, 0), (63, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if (properties.source_layer, properties.source_datatype) in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, box, False)
print(f"layout_picture: {png}, {WIDTH} x {height} pixels")
