import os
import re

import pya

# cells that may have no layout: the memories, which stay black boxes with their LEF pins
black_boxes = re.compile(r"fake.*")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef")
              for macro in ("fakeregfile_64x64", "fakeram_256x128", "fakeram_256x64")]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# the kit's technology gives the layer map; its LEF paths count from the DEF's folder, so they are set here in full
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 0
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every used cell must come from the cell libraries, except the black boxes
library_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

used = {layout.cell(index).name for index in top.called_cells()} & macros
missing = sorted(name for name in used if name not in library_cells and not black_boxes.fullmatch(name))
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, such as {missing[:10]}")
if not used & library_cells:
    raise RuntimeError("no cell took its layout from the cell libraries")

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(list(top.each_inst()))} instances")
