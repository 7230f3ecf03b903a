# clock wires estimated as M5
# The platform estimates clock wires at 51 ohm/um against 19 on M5, where the tree is routed, and a tree built on
# that estimate comes out deeper and later than it needs to be.
set_wire_rc -clock -layer M5
