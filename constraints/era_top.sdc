# Chamomile-ERA block constraints

# Select the mode
# Sign-off names func or shift. The flow names none and gets the functional
# clock with scan_en left free, so that scan_en gets a buffer tree.
set mode flow
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# Define the clock
set period 941.176
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% because their views are typical only
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Time the slices' outputs for hold as early as their budgets allow
# Each slice met hold at its outputs against a minimum delay of 0 from its
# own mean clock arrival, and its outputs change 30 to 80 ps after that.
# Across both levels the clock paths are twice as long and their derates
# take that margin back. Taking a further tenth off the slices' early delays
# makes the top's hold repair pad the paths out of a slice by about as much.
# In flat timing the slices are not cells and the derate does not apply.
# The derate is needed: a build without it (run hold_recovery_1, build z2)
# saved 421 of the top's hold cells, but the least early cover of the paths
# out of the slices in flat timing at FF fell from -6.5 to -22.5 ps in the
# cell group and from -8.4 to -17.5 ps in the descriptor group, beyond what
# the routed port ECO pads, and the flat insertion rose to 595.8 ps.
set slice_cells [get_cells -quiet -filter "ref_name == era_slice" u_slice*]
if {[llength $slice_cells] > 0 && [llength [get_lib_cells -quiet */era_slice]] > 0} {
    set_timing_derate -early -cell_delay 0.85 $slice_cells
}

# Hold scan_en low in func mode and high in shift mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drive and load the ports
# The block's timing views are written with PORT_DRIVERS=0, because a driver
# on clk would be counted into every arc of the views.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set lane_delay 3000
    set egress_delay 3000
    set other_delay 3000
} else {
    set lane_delay 380
    set egress_delay 470
    set other_delay 470
}

# Constrain the lane interface
set lane_inputs [get_ports {lane*_valid lane*_first lane*_data[*]}]
set lane_outputs [get_ports {lane*_credit lane*_reset}]
set_input_delay {*}$outside -max $lane_delay $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $lane_delay $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Constrain the egress interface
set egress_inputs [get_ports egress_ready]
set egress_outputs [get_ports {egress_valid egress_first egress_last egress_bytes[*] egress_data[*]}]
set_input_delay {*}$outside -max $egress_delay $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max $egress_delay $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Constrain the scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $other_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $other_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Give the scan ports a second cycle outside shift mode
# scan_en is 0 in func mode, so no scan flop takes its scan input and no one
# samples scan_out. The outer slices' chain ends lie 330 um from the
# mid-strip scan pins, and the second cycle keeps a bound on those wires.
if {$mode ne "shift"} {
    set_multicycle_path -setup 2 -from [get_ports scan_in*]
    set_multicycle_path -hold 1 -from [get_ports scan_in*]
    set_multicycle_path -setup 2 -to [get_ports scan_out*]
    set_multicycle_path -hold 1 -to [get_ports scan_out*]
}

# Constrain the reset input
# rst_n is asynchronous and reaches only the first stage of the reset
# synchronizer. Its path is bounded to one period after the port's budget,
# counted like every other input from the mean clock arrival, and has no
# hold check.
set_input_delay {*}$outside -max $other_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Drop setup from scan_en in the flow
# Both sign-off modes hold scan_en constant, so its setup paths at the
# functional period are never real. Hold stays, and so does the slew repair.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}
