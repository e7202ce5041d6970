# Abstract and timing view of a hardened level, one corner a session

set corner $::env(CORNER)
set name era_slice
if {[info exists ::env(ABSTRACT_NAME)]} {
    set name $::env(ABSTRACT_NAME)
}
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Read the views of this corner alone
# With several corners loaded, the fast view would take the slow clock-to-output.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Read the constraints without port drivers
# A driver on clk would be counted into every arc of the view.
set ::env(PORT_DRIVERS) 0
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ROUTED)} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
puts "abstract: $out/${name}_$corner.lib"

# Write the abstract once, from the slow session
# Every layer that the level uses is blocked over it, so that a level above
# routes over it on the free layers alone and meets the pins at the edges.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    puts "abstract: $out/$name.lef"
}
