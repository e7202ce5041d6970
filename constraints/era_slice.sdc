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
source constraints/era_slice_budget_v2.tcl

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

# Take each port group's budget in this mode
# Version 1 gives one budget to the lane ports, one to the north ports and
# one to shift mode. Later versions give each group its own pair.
set groups {lane desc rd cell cfg sweep rst_n scan}
if {![info exists port_budgets]} {
    set port_budgets {}
    foreach group $groups {
        lappend port_budgets $group [list [expr {$group eq "lane" ? $lane_budget : $north_budget}] $shift_budget]
    }
}
foreach group $groups {
    set delay($group) [lindex [dict get $port_budgets $group] [expr {$mode eq "shift" ? 1 : 0}]]
}

# Constrain each port group
set group_ports {
    lane  {lane_*}
    desc  {desc_*}
    rd    {rd_*}
    cell  {cell_*}
    cfg   {cfg_*}
    sweep {sweep_*}
    rst_n {rst_n}
    scan  {scan_in* scan_out*}
}
foreach {group patterns} $group_ports {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay($group) $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay($group) $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}
set_input_delay {*}$outside -max $delay(scan) [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Give the scan ports a second cycle outside shift mode
# The block does the same at its own scan ports. With scan_en at 0 no scan
# flop takes its scan input and nothing samples scan_out, which the
# equivalence check of the netlist with scan_en held at 0 and the scan
# inputs left free confirms.
if {$mode ne "shift" && $budget_version >= 2} {
    set_multicycle_path -setup 2 -from [get_ports scan_in*]
    set_multicycle_path -hold 1 -from [get_ports scan_in*]
    set_multicycle_path -setup 2 -to [get_ports scan_out*]
    set_multicycle_path -hold 1 -to [get_ports scan_out*]
}

# Time the free scan_en from the clock edge
# The flow builds its tree at the functional clock, but it switches only at
# the test clock, so it takes no share of the north budget.
if {$scan_enable_free} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
