# the tree is built on M5, whose resistance is far below the platform's
# default for clock wires
set_wire_rc -clock -layer M5
