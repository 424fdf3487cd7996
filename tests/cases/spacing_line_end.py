# ----------------------------------------------------------------------------
# spacing_line_end.py: M3 line end 15 nm from a wire
# ----------------------------------------------------------------------------
# The stub's 18 nm end faces the long wire's side, a gap that the flow's
# deck passes, so the check must fail. The second pair of wires stands
# exactly 18 nm apart and must not be listed.
m3 = layout.layer(30, 0)
box = pya.Box

top.shapes(m3).insert(box(0, 0, 18, 2000))
top.shapes(m3).insert(box(33, 500, 300, 518))

top.shapes(m3).insert(box(600, 0, 618, 2000))
top.shapes(m3).insert(box(636, 0, 654, 2000))
