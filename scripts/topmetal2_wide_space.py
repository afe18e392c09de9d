# The space of TopMetal2 beside wide lines, as the SG13G2 Layout Rules state rule TM2.bR (section 5.25,
# TopMetal2): lines at least one of which is wider than 5.0 um and whose parallel run is more than 50.0 um keep
# 5.0 um apart. Inductor regions (IND) are not checked, as the rule says.
#
# The kit's KLayout deck, which the sign-off's DRC runs, takes this rule as the separation of all TopMetal2 from
# its parts wider than 5.0 um. Run flat with KLayout 0.30.8 on the layout of commit 7ad70df it reported no marker,
# while the core ring's two 10 um lines on the north and south sides were 2.0 um apart over their whole length;
# on tests/cases/topmetal2_wide_space.py's layout it finds the narrow line beside a wide one and neither of the
# cases in which both lines are wide. This check takes every space under 5.0 um with a parallel run of more
# than 50.0 um and keeps those that border a part wider than 5.0 um.
#
# run as: klayout -b -r scripts/topmetal2_wide_space.py -rd gds=FILE [-rd top=CELL]
# prints each marker and a verdict line; exits 1 on a marker, and on a layout that it cannot read or that holds
# no TopMetal2

import sys

import pya

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"topmetal2 wide space: FAIL {message}")
    sys.exit(1)


try:
    path = gds
except NameError:
    fail("no layout given (-rd gds=FILE)")
try:
    top_name = top
except NameError:
    top_name = "som_chip"

layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"cannot read {path}: {error}")
cell = layout.cell(top_name)
if cell is None:
    fail(f"no cell {top_name} in {path}")
dbu = layout.dbu


def drawn(number):
    index = layout.find_layer(number, 0)
    return pya.Region() if index is None else pya.Region(cell.begin_shapes_rec(index))


metal = (drawn(134) - drawn(27)).merged()
if metal.is_empty():
    fail(f"no TopMetal2 (134/0) in {top_name} of {path}")

# parts wider than 5.0 um: what survives shrinking by half the width and growing back
half = round(WIDTH_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)

# every space or notch under 5.0 um whose edges project onto each other over more than 50.0 um
pairs = metal.space_check(round(SPACE_UM / dbu), False, pya.Metrics.Euclidian, None, round(RUN_UM / dbu) + 1, None)
markers = [pair for pair in pairs.each()
           if not pya.Region(pair.polygon(0)).interacting(wide).is_empty()]

print(f"topmetal2 wide space: {top_name} of {path}: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider "
      f"than {WIDTH_UM} um, {pairs.count()} spaces under {SPACE_UM} um over runs of more than {RUN_UM} um")


def parallel_run(pair):
    """The length over which the pair's second edge projects onto its first, in um."""
    first, second = pair.first, pair.second
    dx, dy = first.p2.x - first.p1.x, first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along))) * dbu


for pair in markers:
    box = pair.bbox()
    print(f"topmetal2 wide space: TM2.bR space {pair.distance() * dbu:.3f} um over a run of {parallel_run(pair):.2f} um "
          f"at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
if markers:
    fail(f"{len(markers)} of TM2.bR (min. {SPACE_UM} um beside a line wider than {WIDTH_UM} um over a run of more "
         f"than {RUN_UM} um)")
print("topmetal2 wide space: PASS, no marker")
