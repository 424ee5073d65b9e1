import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(999, 0, "eco"))

# a square of 3 um around the origin of each cell that the ECO added, from the change list in DEF units
def_units = float(units)
count = 0
with open(changes_file) as changes:
    for line in changes:
        fields = line.split()
        if not fields or fields[0] != "added":
            continue
        x = int(fields[-4]) / def_units
        y = int(fields[-3]) / def_units
        box = pya.DBox(x - 1.0, y - 1.0, x + 2.0, y + 2.0)
        top.shapes(marker).insert(box)
        count += 1
if count == 0:
    raise RuntimeError("no added cell in " + changes_file)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()

# the layout in grey, the added cells in red on top
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    if properties.source_layer == 999:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.fill_color = 0xb0b0b0
        properties.frame_color = 0xb0b0b0
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * top.dbbox().height() / top.dbbox().width()))
print("eco picture: %d added cells marked in %s" % (count, png_file))
