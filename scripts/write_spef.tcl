# Extracted parasitics of a final layout for the hand-off
#
# Sign-off extracts the final DEF afresh, with each cut layer given the via
# resistance of the kit's RC settings (setRC.tcl in the platform, in
# kilohms), and one set of rules serves every corner. The released SPEF is
# extracted the same way, so that the released views time as sign-off does.

foreach name {LEFS DEF PLATFORM_DIR SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_spef: FAIL: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Take each via's resistance from the kit's settings
set settings [open $::env(PLATFORM_DIR)/setRC.tcl r]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL" || $layer eq ""} {
            puts "write_spef: FAIL: the kit's settings name a via layer $via that the technology lacks"
            exit 1
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        puts [format "write_spef: %s %.2f ohm a cut" $via [expr {$kilohms * 1000.0}]]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    puts "write_spef: FAIL: no via resistance was found in $::env(PLATFORM_DIR)/setRC.tcl"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF).part
file rename -force $::env(SPEF).part $::env(SPEF)
puts "write_spef: pass: $::env(SPEF), $cuts via layers with the kit's resistance"
