import pya

# a 2.2 um strap 2 um inside an 18 um ring, side by side for 200 um
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_ring_strap")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(pya.Box(0, 0, 300000, 18000))
top.shapes(topmetal2).insert(pya.Box(50000, 20000, 250000, 22200))
layout.write(output_file)
