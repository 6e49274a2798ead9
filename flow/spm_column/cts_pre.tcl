# Clock wire values for the tree

# The trunk runs down the spine on the upper layers, so clock wires are
# estimated as M5 rather than by the platform's average.
set_wire_rc -clock -layer M5
