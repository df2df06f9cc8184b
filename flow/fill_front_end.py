import pya

# the kit's own activ and poly fill flattens the whole die and does not end
# in useful time at this size, so fill tiles are laid in arrays over the free
# space inside the seal ring, with every cell outline kept clear
layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top_cell)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# one tile of 5 um: an activ square crossed by a poly bar that overhangs it
# by the end cap of 0.18 um and keeps 0.84 um from the next tile's bar; the
# bar is 3 um tall, since the cells and banks alone leave GatPoly under its
# global density of 15% (GFil.g read 14.0% with a bar of 2.4 um)
pitch_um = 5.0
activ_box = (0.6, 0.6, 4.4, 4.4)
poly_box = (0.42, 1.0, 4.58, 4.0)
keep_out_um = 2.0

edge_seal = layout.layer(39, 0)
inside = pya.Region()
seal_cells = set()
for inst in top.each_inst():
    shapes = pya.Region(inst.cell.begin_shapes_rec(edge_seal))
    if not shapes.is_empty():
        seal_cells.add(inst.cell_index)
        shapes.transform(inst.trans)
        inside += shapes.holes()
if inside.is_empty():
    raise SystemExit("no seal ring in " + input_file)

# cells with front-end layers or a passivation opening are kept clear; vias
# and metal fill are not
kept_layers = [layout.layer(*pair) for pair in ((1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (9, 0))]
kept_cells = {}
keep_out = pya.Region()
for inst in top.each_inst():
    index = inst.cell_index
    if index not in kept_cells:
        kept_cells[index] = index not in seal_cells and any(not inst.cell.bbox(layer).empty() for layer in kept_layers)
    if kept_cells[index]:
        keep_out.insert(inst.bbox())
keep_out.merge()
keep_out.size(um(keep_out_um))
region = (inside.sized(-um(keep_out_um)) - keep_out).merged()

tile = layout.create_cell(top_cell + "_front_end_fill")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(*[um(value) for value in activ_box]))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(*[um(value) for value in poly_box]))
top.fill_region(region, tile.cell_index(), pya.Box(0, 0, um(pitch_um), um(pitch_um)), pya.Point(0, 0))

count = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell_index == tile.cell_index())
print("front-end fill: %d tiles of %.1f um over %.3f mm2 of free space"
      % (count, pitch_um, region.area() * dbu * dbu / 1e6))
layout.write(output_file)
