# Slice ECO logic constraints

# Time the patch as a stage of its own
# The level register and the reservation count reach the trim registers
# across the slice, so the logic takes less than half the cycle.
create_clock -name virtual -period 941.176
set_input_delay 250 -clock virtual [all_inputs]
set_output_delay 300 -clock virtual [all_outputs]
set_load 4 [all_outputs]
