import sys

import pya

# variables from the command line (-rd): design, gds, kit, flavours, tile_lef, tile_gds
tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
flavours = [tags[name] for name in flavours.split()]  # noqa: F821
cell_lefs = [f"{kit}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in flavours]  # noqa: F821
cell_gds = [f"{kit}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in flavours]  # noqa: F821

# The platform's technology file is read in place. Its LEF paths count from the DEF's folder, so they are named
# here, or the stream would lose its vias with only a warning.
technology = pya.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")  # noqa: F821
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + cell_lefs + [tile_lef]  # noqa: F821
config.read_lef_with_def = False
config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top = layout.top_cell()
print(f"read {design}: top cell {top.name}")  # noqa: F821

# cells from the DEF hold only their abstracts; the kit's and the tile's layouts replace them
abstracts = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for cell in abstracts:
    cell.clear()
for file in cell_gds:
    layout.read(file)

# The tile's own stream brings the kit's cells again and its own vias. Its kit cells map onto those already read;
# any other cell whose name is taken here gets a name of its own, so that no two layouts are merged into one cell.
tile = pya.Layout()
tile.read(tile_gds)  # noqa: F821
if abs(tile.dbu - layout.dbu) > 1e-12:
    print(f"{tile_gds}: database unit {tile.dbu}, the top's {layout.dbu}")  # noqa: F821
    sys.exit(1)
kit_cells = set()
for file in cell_gds:
    library = pya.Layout()
    library.read(file)
    kit_cells.update(cell.name for cell in library.each_cell())
mapped = {}
for cell in tile.each_cell_bottom_up():
    source = tile.cell(cell)
    name = source.name
    if name in kit_cells:
        mapped[cell] = layout.cell(name).cell_index()
        continue
    if name == "duc_tile":
        target = layout.cell("duc_tile")
    else:
        target = layout.cell(layout.add_cell(name if layout.cell(name) is None else f"duc_tile_{name}"))
    for index in tile.layer_indexes():
        if not source.shapes(index).is_empty():
            target.shapes(layout.layer(tile.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        target.insert(array)
    mapped[cell] = target.cell_index()

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
orphans = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if empty:
    print(f"cells without layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# only the top cell's tree goes out
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)
# no write time in the stream, so that a rebuild of the same layout gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(gds, save_options)  # noqa: F821
print(f"wrote {gds}: {stream.cells()} cells; {len(orphans)} unused cells left out")  # noqa: F821
