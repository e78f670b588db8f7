# Writes a bad input for the stricter antenna check (scripts/antenna_strict.py): one sg13g2_inv_1
# whose input pin carries a 100 x 10 um Metal1 plate through a strip that touches no supply rail,
# so that the plate charges the gate with no diffusion on its net. The check must fail on it.
#
#   klayout -b -r tests/antenna/antenna_bad.py -rd cells=STDCELL_GDS -rd out=FILE.gds
import pya

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
metal1 = layout.layer(8, 0)
pin = layout.layer(8, 2)

# The input pin is the inverter's smallest Metal1 pin shape; the rails and Y are larger.
boxes = sorted((shape.dbox for shape in inverter.shapes(pin).each() if shape.is_box()), key=lambda box: box.area())
if not boxes:
    raise RuntimeError("antenna_bad: sg13g2_inv_1 has no Metal1 pin shapes")
x = boxes[0].center().x
y = boxes[0].center().y
top.shapes(metal1).insert(pya.DBox(x - 30.0, y - 0.1, x + 0.1, y + 0.1))
top.shapes(metal1).insert(pya.DBox(x - 130.0, y - 5.0, x - 30.0, y + 5.0))
options = pya.SaveLayoutOptions()
options.select_all_cells = False
options.add_cell(top.cell_index())
layout.write(out, options)
print(f"antenna_bad: {out}, plate at the input pin ({x:.3f}, {y:.3f}) um")
