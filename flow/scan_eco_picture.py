import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
def_units = float(units)

# markers: the cells at each end of a changed chain link, new cells, and swapped or moved flops, drawn in that order
kinds = {"link": (903, 0x00c000), "added": (902, 0x40a0ff), "moved": (901, 0xff2020)}
half_sizes = {"link": 1.5, "added": 2.5, "moved": 3.5}
markers = {kind: layout.layer(pya.LayerInfo(number, 0, kind)) for kind, (number, color) in kinds.items()}
counts = {kind: 0 for kind in kinds}
with open(changes_file) as changes:
    for line in changes:
        fields = line.split()
        if not fields or fields[0] not in kinds:
            continue
        if fields[0] == "moved":
            x, y = fields[-3], fields[-2]
        elif fields[0] == "added":
            x, y = fields[-3], fields[-2]
        else:
            x, y = fields[-2], fields[-1]
        x = int(x) / def_units
        y = int(y) / def_units
        half = half_sizes[fields[0]]
        top.shapes(markers[fields[0]]).insert(pya.DBox(x - half, y - half, x + half, y + half))
        counts[fields[0]] += 1
if counts["moved"] == 0:
    raise RuntimeError("no moved cell in " + changes_file)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# cells, M1 and the macros in their own colours, the upper metals hidden so that the rows stay readable, and the
# markers drawn as thick open frames on top
hidden = set(range(30, 100))
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    number = properties.source_layer
    if number in (901, 902, 903):
        color = [c for n, c in kinds.values() if n == number][0]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1
        properties.width = 4 if number == 901 else 2
    elif number in hidden:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * top.dbbox().height() / top.dbbox().width()))
print("scan eco picture: %d swapped flops (red), %d new cells (blue), %d changed chain links (green) in %s"
      % (counts["moved"], counts["added"], counts["link"], png_file))
