import re

import pya

# cell outlines from the DEF placement and the LEF sizes, with no wires: the macros, the standard cells, the clock
# tree, the two clock roots and the cells that an ECO added, each in a colour of its own
lef_files = lef_list.split()

sizes = {}
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                macro = None

added = set()
with open(changes_file) as changes:
    for line in changes:
        fields = line.split()
        if fields and fields[0] == "added":
            added.add(fields[1].strip("{}").replace("\\", ""))
if not added:
    raise RuntimeError("no added cell in " + changes_file)

roots = set(root_list.split())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cymbal_rcb")
groups = ["outline", "logic", "register", "clock", "macro", "eco", "root"]
layers = {name: layout.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(groups)}

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = None
counts = dict.fromkeys(groups, 0)
skipped = 0
in_components = False
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if re.match(r"(FILLER|DECAP|TAPCELL)", master):
                skipped += 1
                continue
            if master not in sizes:
                raise RuntimeError("no LEF size for " + master)
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            if name in roots:
                group = "root"
            elif name in added:
                group = "eco"
            elif master.startswith("fake"):
                group = "macro"
            elif name.startswith("clkbuf") or name.startswith("clkload"):
                group = "clock"
            elif re.match(r"(DFF|SDF|DHL|DLL|ICG)", master):
                group = "register"
            else:
                group = "logic"
            left = int(x) / units
            bottom = int(y) / units
            top.shapes(layers[group]).insert(pya.DBox(left, bottom, left + cell_width, bottom + cell_height))
            counts[group] += 1
if units is None or not counts["macro"]:
    raise RuntimeError("no units or no macro in " + def_file)
top.shapes(layers["outline"]).insert(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))

# a ring around each clock root, which is a single small cell
for shape in list(top.shapes(layers["root"]).each()):
    box = shape.dbbox()
    center = box.center()
    ring = pya.DBox(center.x - 4.0, center.y - 4.0, center.x + 4.0, center.y + 4.0)
    top.shapes(layers["root"]).insert(pya.DPath([ring.p1, pya.DPoint(ring.right, ring.bottom), ring.p2,
                                                 pya.DPoint(ring.left, ring.top), ring.p1], 0.6))
if counts["root"] != len(roots):
    raise RuntimeError("found %d of the %d clock roots" % (counts["root"], len(roots)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

# fill colour, frame colour and stipple of each group; later groups draw on top
style = {
    "outline": (0xffffff, 0x000000, 1),
    "logic": (0xc8c8c8, 0xc8c8c8, 0),
    "register": (0x8a8a8a, 0x8a8a8a, 0),
    "clock": (0xf08c00, 0xf08c00, 0),
    "macro": (0x9fc5e8, 0x1f4e8c, 0),
    "eco": (0xe01010, 0xe01010, 0),
    "root": (0x10a040, 0x10a040, 0),
}
view.clear_layers()
for name in groups:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (groups.index(name) + 1, index + 1)
    fill, frame, stipple = style[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = 2 if name in ("macro", "eco", "root", "outline") else 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
outline = top.dbbox()
view.save_image(png_file, int(width), int(int(width) * outline.height() / outline.width()))
print("placement picture: " + ", ".join("%s %d" % (name, counts[name]) for name in groups[1:]) +
      ", %d fill, decap and tap cells left out, in %s" % (skipped, png_file))
