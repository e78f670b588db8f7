# Picture of a GDS for the README: klayout -zz -r layout_picture.py -rd gds=IN -rd png=OUT -rd layers=LYP [-rd lefs=A.lef,B.lef]
# [-rd def=DEF], the DEF to mark the spare cell clusters from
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
SPARES = (1002, 0)
MACRO_UM = 20.0
SPARE_MARK_UM = 30.0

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

# Spare clusters
# Each cluster of spare cells gets a red square on its center, from the DEF's
# placement of the spare_NN_* instances.
clusters = {}
def_path = globals().get("def", "")
if def_path:
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for cluster, x, y in re.findall(r"- spare_(\d+)_\w+ \S+ \+ PLACED \( (-?\d+) (-?\d+) \)", text):
        clusters.setdefault(cluster, []).append((int(x) / units, int(y) / units))
spare_marks = layout.layer(*SPARES)
half = SPARE_MARK_UM / 2
for points in clusters.values():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    top.shapes(spare_marks).insert(pya.DBox(x - half, y - half, x + half, y + half))

# Layers
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()

for source, dither, fill, frame in ((OUTLINE, 1, 0xb0b0b0, 0x000000), (BLACK_BOX, 0, 0xb0b0b0, 0x000000),
                                    (SPARES, 0, 0xe00000, 0xe00000)):
    marking = pya.LayerPropertiesNode()
    marking.source = f"{source[0]}/{source[1]}"
    marking.fill_color = fill
    marking.frame_color = frame
    marking.dither_pattern = dither
    marking.width = 2
    view.insert_layer(view.end_layers(), marking)

box = top.dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, box, False)
print(f"layout_picture: {png}, {WIDTH} x {height} pixels, {len(clusters)} spare clusters marked")
