# ----------------------------------------------------------------------------
# check_spacing.py: metal gaps under minimum spacing, whole die
# ----------------------------------------------------------------------------
# The flow's deck drops a spacing marker on M1 to M3 that touches an edge of
# 36 nm or less, so a gap under 18 nm at a line end passes it, and sign-off
# runs the deck on a sample of windows. This check measures every gap on
# those layers over the whole layout, with no condition on edge length, and
# fails on any gap under 18 nm, the least spacing that any of the kit's
# M1.S, M2.S and M3.S rules allows. A case script may add shapes to the top
# cell first, on an empty layout when no gds is given.
import os
import sys

import pya

LAYERS = [("M1", 19), ("M2", 20), ("M3", 30)]
MIN_SPACE_NM = 18


def fail(message):
    print(f"SPACING ERROR {message}")
    sys.stdout.flush()
    os._exit(1)


# Layout
layout = pya.Layout()
gds_path = globals().get("gds", "")
if gds_path:
    if not os.path.isfile(gds_path):
        fail(f"no layout at {gds_path}")
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells, not one")
    top = tops[0]
else:
    layout.dbu = 0.001
    top = layout.create_cell("case")

case_path = globals().get("case", "")
if case_path:
    if not os.path.isfile(case_path):
        fail(f"no case script at {case_path}")
    case_globals = {"pya": pya, "layout": layout, "top": top}
    exec(compile(open(case_path).read(), case_path, "exec"), case_globals)
if not gds_path and not case_path:
    fail("neither a layout nor a case script given")

place_count = int(globals().get("places", "20"))
dbu = layout.dbu
limit = int(round(MIN_SPACE_NM * 0.001 / dbu))

# Gaps, measured in the layout's hierarchy and listed flat
store = pya.DeepShapeStore()
store.threads = 4
failed = False
for name, number in LAYERS:
    index = layout.find_layer(number, 0)
    if index is None:
        if gds_path:
            fail(f"{name} ({number}/0) is missing from {gds_path}")
        print(f"SPACING {name:<3} N/A   no shapes in the case")
        continue
    shapes = pya.Region(top.begin_shapes_rec(index), store)
    pairs = shapes.space_check(limit, False, pya.Metrics.Euclidian)
    count = pairs.count()
    places = pairs.polygons(1).merged().count()
    verdict = "FAIL" if count else "PASS"
    failed = failed or count > 0
    print(f"SPACING {name:<3} {verdict:<5} {places} places under {MIN_SPACE_NM} nm "
          f"({count} edge pairs) among {shapes.count()} shapes")
    for number_shown, pair in enumerate(pairs.each()):
        if number_shown >= place_count:
            print(f"  ... {count - place_count} more")
            break
        first = pair.first.bbox().center()
        second = pair.second.bbox().center()
        gap_nm = pair.distance() * dbu * 1000
        print(f"  {name} gap {gap_nm:.0f} nm between ({first.x * dbu:.3f}, {first.y * dbu:.3f}) "
              f"and ({second.x * dbu:.3f}, {second.y * dbu:.3f}) um")

print("SPACING FAIL" if failed else "SPACING PASS")
sys.stdout.flush()
os._exit(1 if failed else 0)
