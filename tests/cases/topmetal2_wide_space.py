# Seven TopMetal2 cases for scripts/topmetal2_wide_space.py (rule TM2.bR of the SG13G2 Layout Rules, section 5.25).
# run as: klayout -b -r tests/cases/topmetal2_wide_space.py -rd out=FILE.gds
# The check must report cases 1, 5 and 7 and no other: three markers, exit 1 (make check-topmetal2-cases).
# The kit's KLayout deck, run flat with its own runner on this layout (table topmetal2), reports case 1 alone.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("som_chip")
metal = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(metal).insert(pya.DBox(x0, y0, x1, y1))


# 1: a 2 um line 3 um below a 10 um line over 100 um: marker
line(0, 100, 200, 110)
line(0, 95, 100, 97)
# 2: two 2 um lines 3 um apart over 100 um, neither wide: no marker
line(300, 100, 400, 102)
line(300, 105, 400, 107)
# 3: two 10 um lines 5 um apart over 200 um: no marker
line(500, 100, 700, 110)
line(500, 115, 700, 125)
# 4: two 10 um lines 2 um apart over 40 um, a run too short: no marker
line(800, 100, 840, 110)
line(800, 112, 840, 122)
# 5: two 10 um lines 2 um apart over 60 um, as the core ring's lines of commit 7ad70df: marker
line(900, 100, 960, 110)
line(900, 112, 960, 122)
# 6: a 4 um line joined to the side of a 10 um line: no marker
line(1000, 100, 1010, 200)
line(1010, 140, 1200, 144)
# 7: a notch 3 um wide and 80 um deep between two 10 um arms of one shape: marker
line(1300, 100, 1400, 110)
line(1300, 110, 1310, 190)
line(1313, 110, 1323, 190)

layout.write(out)
print(f"topmetal2 cases: {out} written")
