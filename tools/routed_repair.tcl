# Routed timing repair of the layout tool

# Repair setup and hold on extracted wires and route each round again
# Setup keeps the flow's margin. Hold is repaired only where it misses a
# small margin, because the flow has padded it already, and a margin of
# 10 ps here took 3,760 buffers for one endpoint that missed.
repair_routed_timing -setup_margin 10 -hold_margin 3 \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
