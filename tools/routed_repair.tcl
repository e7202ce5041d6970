# Routed timing repair of the layout tool

# Repair setup and hold on extracted wires and route each round again
# Setup keeps the flow's margin. Hold is repaired only where it misses its
# margin, because the flow has padded it already, and a margin on every
# endpoint took 3,760 buffers for one that missed. The margin of 15 ps covers
# the sign-off run's own choice of the port reference register at FF, which
# read 9 ps less hold on the lane inputs than this repair's two-corner view.
repair_routed_timing -setup_margin 10 -hold_margin 15 \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
