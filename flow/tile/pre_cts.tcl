# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has
# 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5
