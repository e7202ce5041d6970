# Reassembly slice constraints

# Select the mode
# The flow reads this file without MODE and gets the functional constraints
# with scan_en left free, so that the shift paths also get hold repair.
set mode func
set scan_enable_free 1
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    set scan_enable_free 0
}
if {$mode ni {func shift}} {
    error "era_slice.sdc: unknown mode $mode"
}

# Load the port budgets
source constraints/era_slice_budget_v1.tcl

# Define the clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 941.176 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their views are typical only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Hold scan_en low in functional mode and high in shift mode
# It is a static test control in both, and only the test clock sees it switch
# between shift and capture.
if {!$scan_enable_free} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drive and load the ports
# The slice's timing views are written with PORT_DRIVERS=0, because a driver
# on clk would be counted into every arc of the views.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set north_delay $shift_budget
    set lane_delay $shift_budget
} else {
    set north_delay $north_budget
    set lane_delay $lane_budget
}

# Constrain the north interface
set north_inputs [get_ports {desc_* rd_* cfg_* sweep_* rst_n scan_en scan_in*} -filter "direction == input"]
set north_outputs [get_ports {desc_* cell_* cfg_* scan_out*} -filter "direction == output"]
set_input_delay {*}$outside -max $north_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_delay $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Constrain the lane interface
set lane_inputs [get_ports lane_* -filter "direction == input"]
set lane_outputs [get_ports lane_* -filter "direction == output"]
set_input_delay {*}$outside -max $lane_delay $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $lane_delay $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Time the free scan_en from the clock edge
# The flow builds its tree at the functional clock, but it switches only at
# the test clock, so it takes no share of the north budget.
if {$scan_enable_free} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
