# Picture of an ECO's new wiring: klayout -zz -r eco_picture.py -rd gds=NEW -rd base=OLD
# -rd png=OUT -rd layers=LYP [-rd cell=rect_lane]
# The window around every shape that differs between the two GDS, with Metal2 to
# Metal4 drawn faint and the differing shapes of Via1 to Metal4 over them: red where
# the new GDS has metal that the old has not, blue for the reverse.
import pya

WIDTH = 1200
MARGIN_UM = 15.0
SHOWN = {(10, 0), (30, 0), (50, 0)}
CHANGED = [(19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
ADDED = (1003, 0)
REMOVED = (1004, 0)

cell_name = globals().get("cell", "rect_lane")
view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = layout.cell(cell_name)
old = pya.Layout()
old.read(base)
old_top = old.cell(cell_name)

added = layout.layer(*ADDED)
removed = layout.layer(*REMOVED)
window = pya.Box()
for layer, datatype in CHANGED:
    new_index = layout.find_layer(layer, datatype)
    old_index = old.find_layer(layer, datatype)
    new_region = pya.Region(top.begin_shapes_rec(new_index)) if new_index is not None else pya.Region()
    old_region = pya.Region(old_top.begin_shapes_rec(old_index)) if old_index is not None else pya.Region()
    for region, target in ((new_region - old_region, added), (old_region - new_region, removed)):
        top.shapes(target).insert(region)
        if not region.is_empty():
            window += region.bbox()
if window.empty():
    raise SystemExit("eco picture: the two GDS do not differ")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in SHOWN
    if source in SHOWN:
        properties.fill_color = 0xd8d8d8
        properties.frame_color = 0xc0c0c0
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
for source, color in ((REMOVED, 0x2060ff), (ADDED, 0xe00000)):
    marking = pya.LayerPropertiesNode()
    marking.source = f"{source[0]}/{source[1]}"
    marking.fill_color = color
    marking.frame_color = color
    marking.dither_pattern = 0
    marking.width = 3
    view.insert_layer(view.end_layers(), marking)

box = window.to_dtype(layout.dbu).enlarged(MARGIN_UM, MARGIN_UM)
height = int(WIDTH * box.height() / box.width())
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, box, False)
print(f"eco picture: {png}, {WIDTH} x {height} pixels, window {box}")
