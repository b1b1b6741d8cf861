import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
tags = [flavours[vt] for vt in os.environ["ASAP7_USE_VT"].split()]
top_name = "duc_tile"

# technology and layer map, read where the platform keeps them
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, where the
# database's via definitions would then be missing and the vias would drop
# out of the stream with only a warning. Name every LEF by its full path.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
missing = [lef for lef in lefs if not os.path.isfile(lef)]
if missing:
    print(f"missing LEF: {missing}")
    sys.exit(1)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)

# empty the cells that the LEF drew, keeping the vias, and take the kit's
# layout of each cell instead
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in tags:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
print(f"cells {stream.cells()}, via cells {vias}")
if errors or not vias:
    print(f"{errors} faulty cells, {vias} via cells")
    sys.exit(1)

# no write time in the stream, so that a rebuild of the same layout gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)  # noqa: F821
print(f"wrote {gds_file}")  # noqa: F821
