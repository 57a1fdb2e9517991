# Layout picture with marked rectangles over it
#
# Usage: klayout -zz -r marked_image.py -rd gds=GDS -rd marks=MARKS -rd png=PNG -rd properties=LYP
# MARKS holds one rectangle a line: a name, then x0 y0 x1 y1 in um.

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# Hide met5, labels, markers and outlines, as the plain picture does
HIDDEN_LAYERS = {72, 81, 83, 235}
HIDDEN_DATATYPES = {5, 16}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    if layer.source_layer in HIDDEN_LAYERS or layer.source_datatype in HIDDEN_DATATYPES:
        layer.visible = False
    node.next()

# Draw the marks on a layer of their own, in solid red on top
layout = view.cellview(0).layout()
top = view.cellview(0).cell
mark_layer = layout.layer(1000, 0)
count = 0
with open(marks) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            raise RuntimeError("marked_image: unparsed line in " + marks + ": " + line)
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(mark_layer).insert(pya.DBox(x0, y0, x1, y1))
        count += 1
if count == 0:
    raise RuntimeError("marked_image: no mark in " + marks)
mark = pya.LayerPropertiesNode()
mark.source = "1000/0@1"
mark.fill_color = 0xff0000
mark.frame_color = 0xff0000
mark.dither_pattern = 0
mark.width = 2
view.insert_layer(view.end_layers(), mark)

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png, 1600, 1000)
print("marked_image: %d marks, wrote %s" % (count, png))
