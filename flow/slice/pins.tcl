# Slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# List a port or bus in bit order
proc port_bits {name} {
    set bits {}
    foreach port [get_ports -quiet $name] {
        set port_name [get_name $port]
        set index 0
        regexp {\[(\d+)\]$} $port_name -> index
        lappend bits [list $index $port_name]
    }
    if {[llength $bits] == 0} {
        error "pins: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Keep a group of pins in order, centred on one edge
proc centred_group {edge centre pitch names} {
    set half [expr {[llength $names] * $pitch / 2.0}]
    set region [format "%s:%.3f-%.3f" $edge [expr {$centre - $half}] [expr {$centre + $half}]]
    set_io_pin_constraint -pin_names $names -region $region -group -order
    puts "pins: [llength $names] pins on $region"
}

# Lane interface on the south edge, in bit order
set lane {}
foreach name {lane_data lane_valid lane_first lane_credit} {
    lappend lane {*}[port_bits $name]
}
centred_group bottom $die_centre 0.48 $lane

# Top interface on the north edge
# Cell data lies over the banks, and descriptors and configuration toward
# the context logic at the east end.
set north {}
foreach name {
    cell_data cell_valid cell_last rd_valid rd_start rd_last rd_head
    clk rst_n scan_en scan_in scan_out sweep_strobe sweep_time
    desc_valid desc_high desc_data desc_credit_high desc_credit_low desc_trim
    cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata cfg_slice_id
} {
    lappend north {*}[port_bits $name]
}
centred_group top $die_centre 0.16 $north

# Check that every port has a place
set placed [expr {[llength $lane] + [llength $north]}]
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "pins: $placed of $ports ports have a place"
}
