# Synthesis of one hardened level

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
set stages [setting SYNTH_STAGES]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS]

# Read cells, then macros
# The first library sets the time unit, so the macros' nanosecond views go last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Set tie cells and port buffers
set tag [lindex [split [setting SYNTH_PORT_BUFFER] _] end]
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$tag H] -low [list TIELOx1_ASAP7_75t_$tag L]
set_port_buffer [setting SYNTH_PORT_BUFFER]

# Keep registers as written
# The sign-off RTL check pairs registers by name, so constant and equal
# registers stay, and every register stores its own polarity.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $assignment
    }
}
read_rtl -top $top {*}$parameters {*}[setting SYNTH_RTL]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build
synthesize -stages $stages

# Write the reports and the netlist
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
puts "synth.tcl: wrote $netlist"
