import sys

import pya

# variables from the command line (-rd): top, tile
# The top's stream must hold the tile's own layout under duc_tile, not its abstract: the same shapes on every layer.


# shapes on each layer, in the cell and in each cell below it once
def shapes(layout, cell):
    counts = {}
    cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
    for index in layout.layer_indexes():
        count = sum(each.shapes(index).size() for each in cells)
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


top_layout = pya.Layout()
top_layout.read(top)  # noqa: F821
tile_layout = pya.Layout()
tile_layout.read(tile)  # noqa: F821

placed = top_layout.cell("duc_tile")
# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given.
if placed is None:
    print(f"{top}: no cell duc_tile")  # noqa: F821
    sys.exit(1)
inside = shapes(top_layout, placed)
own = shapes(tile_layout, tile_layout.cell("duc_tile"))
differ = sorted(layer for layer in set(inside) | set(own) if inside.get(layer) != own.get(layer))
if differ:
    for layer in differ:
        print(f"{layer}: {inside.get(layer, 0)} shapes in the top's duc_tile, {own.get(layer, 0)} in the tile's")
    print(f"{top}: duc_tile is not the tile's layout")  # noqa: F821
    sys.exit(1)
instances = sum(1 for instance in top_layout.top_cell().each_inst() if instance.cell.name == "duc_tile")
print(f"{top}: {instances} duc_tile instances; {sum(own.values())} shapes on {len(own)} layers as in {tile}")  # noqa: F821
