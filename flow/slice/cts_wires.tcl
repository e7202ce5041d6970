# Slice clock wire estimate

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's figure for signal wires.
set_wire_rc -clock -layer M5
