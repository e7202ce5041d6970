# Database to Verilog netlist

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the scan outputs off, since the RTL ties them low
if {[info exists ::env(REMOVE_SCAN_OUTPUTS)] && $::env(REMOVE_SCAN_OUTPUTS)} {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    puts "write_netlist: $removed scan outputs removed"
}

write_verilog $::env(NETLIST)
puts "write_netlist: $::env(NETLIST)"
