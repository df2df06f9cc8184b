import sys
import pya

# TM2.bR as the kit states it: two TopMetal2 shapes, either of them wider than
# 5 um, that run side by side for more than 50 um keep 5 um apart. Drawn
# metal, straps, rings and fill count alike.
space_um = 5.0
width_um = 5.0
run_um = 50.0

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

metal = pya.Region()
for datatype in (0, 22):
    metal += pya.Region(top.begin_shapes_rec(layout.layer(134, datatype)))
metal.merge()

# a shape exactly 5 um wide vanishes when shrunk by half its width
half = int(round(width_um / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal

space = int(round(space_um / dbu))
run = int(round(run_um / dbu)) + 1
narrow = metal - wide
to_narrow = wide.separation_check(narrow, space, False, pya.Region.Euclidian, None, run, None)
to_wide = wide.space_check(space, False, pya.Region.Euclidian, None, run, None)
markers = to_narrow + to_wide

print("TopMetal2: %d merged shapes, %d parts wider than %.1f um" % (metal.count(), wide.count(), width_um))
for pair in list(markers.each())[:20]:
    box = pair.bbox()
    print("  %.2f um apart at %.1f %.1f to %.1f %.1f" % (pair.distance() * dbu, box.left * dbu, box.bottom * dbu,
                                                        box.right * dbu, box.top * dbu))
if markers.count() > 0:
    print("FAIL TM2.bR: %d places under %.1f um" % (markers.count(), space_um))
    sys.exit(1)
print("PASS TM2.bR: no place under %.1f um" % space_um)
