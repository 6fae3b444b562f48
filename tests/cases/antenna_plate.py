# Gates on metal plates for the antenna check

import pya

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_plate")

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def draw(layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(x0, y0, x1, y1))


# Draw three gates with their poly contacts and Metal1 plates
# Each gate is 0.5 x 0.5 um (0.25 um2). The plate of 52.5 um2 at x = 0 gives
# a ratio of 210, which may stand. The plates of 100 um2 at x = 30 and 60
# give 400 on Metal1.
for x, width, height in ((0.0, 7.5, 7.0), (30.0, 10.0, 10.0), (60.0, 10.0, 10.0)):
    draw(ACTIV, x - 0.5, 0.0, x + 1.0, 0.5)
    draw(GATPOLY, x, -0.3, x + 0.5, 2.0)
    draw(CONT, x + 0.17, 1.6, x + 0.33, 1.76)
    draw(METAL1, x, 1.5, x + width, 1.5 + height)

# Stack a Metal2 plate of 100 um2 on the gate at x = 30, for 800 from Metal2 up
draw(VIA1, 35.0, 5.0, 35.19, 5.19)
draw(METAL2, 30.0, 1.5, 40.0, 11.5)

# Join a drain to the plate at x = 60 through Metal2 only
# The kit's deck counts this diffusion as a diode for every layer of the net,
# so only the strict deck reports the Metal1 ratio of 400.
draw(ACTIV, 72.0, 0.0, 73.0, 1.0)
draw(CONT, 72.42, 0.42, 72.58, 0.58)
draw(METAL1, 72.0, 0.0, 73.0, 1.0)
draw(VIA1, 72.4, 0.4, 72.59, 0.59)
draw(VIA1, 69.5, 2.0, 69.69, 2.19)
draw(METAL2, 69.3, 0.3, 73.0, 2.3)

# Write the GDS named by -rd gds=PATH
layout.write(gds)
print(f"antenna_plate: wrote {gds}")
