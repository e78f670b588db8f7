# Picture of a GDS for the README: klayout -zz -r layout_picture.py -rd gds=IN -rd png=OUT -rd layers=LYP [-rd lefs=A.lef,B.lef]
import glob
import re

import pya

WIDTH = 1600

# Metal2 alone shows where the cells stand and how densely they are wired. The
# power grid on TopMetal1 and TopMetal2 and the upper signal layers are left out,
# since at this scale they cover the whole strip.
SHOWN = {(10, 0)}
OUTLINE = (1000, 0)
BLACK_BOX = (1001, 0)
MACRO_UM = 20.0

view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Macro outlines
# Lanes and SRAMs get a frame. A macro without layout, such as the PHY, is
# filled grey over the outline from its LEF, by default the views we write.
sizes = {}
lef_paths = globals().get("lefs", ",".join(sorted(glob.glob("views/*.lef"))))
for path in filter(None, lef_paths.split(",")):
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))
frames = layout.layer(*OUTLINE)
marks = layout.layer(*BLACK_BOX)
for instance in top.each_inst():
    box = instance.dbbox()
    if instance.cell.bbox().empty() and instance.cell.name in sizes:
        top.shapes(marks).insert(instance.dcplx_trans * pya.DBox(0, 0, *sizes[instance.cell.name]))
    elif box.width() > MACRO_UM and box.height() > MACRO_UM:
        top.shapes(frames).insert(box)

# Layers
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()

for source, dither in ((OUTLINE, 1), (BLACK_BOX, 0)):
    marking = pya.LayerPropertiesNode()
    marking.source = f"{source[0]}/{source[1]}"
    marking.fill_color = 0xb0b0b0
    marking.frame_color = 0x000000
    marking.dither_pattern = dither
    marking.width = 2
    view.insert_layer(view.end_layers(), marking)

box = top.dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, box, False)
print(f"layout_picture: {png}, {WIDTH} x {height} pixels")
