# Slice port budgets, version 2

# Delays outside the slice in ps for each port group, in func and in shift
# mode, counted from the mean clock arrival at the slice registers. Each is
# the worst flat arrival of its group over the four placements of two routed
# builds of the block, plus 60 ps, rounded up to 10 ps: 30 ps of cover and 30
# ps for the arrivals' spread from one build to the next, which reached 45 ps
# (runs flat_timing_2 and signoff_1). The cell group stops at 630 ps, which
# leaves the slice 30 ps of its own. The lane group takes the most that the
# slice meets with 40 ps to spare, which is less than its flat arrival. The
# scan group has two cycles in func mode.
set budget_version 2
set port_budgets {
    lane  {630 3390}
    desc  {600 3000}
    rd    {630 3000}
    cell  {630 3000}
    cfg   {610 3000}
    sweep {620 3000}
    rst_n {610 3000}
    scan  {1170 3700}
}
