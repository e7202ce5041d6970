# Slice port budgets, version 1

# Delays outside the slice in ps, counted from the mean clock arrival at the
# slice registers. North ports meet one top register across the north channel.
# Lane ports carry 380 ps from the link layer, the block's port buffer and
# wire, and 30 ps of cover.
set budget_version 1
set north_budget 560
set lane_budget 460
set shift_budget 3000
