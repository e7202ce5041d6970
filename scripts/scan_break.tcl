# Broken copy of a netlist for the scan shift check

set source $env(NETLIST)
set copy $env(BROKEN_NETLIST)
set flop_list $env(FLOPS)
set mode $env(BREAK)

# Take the middle flop of chains 0 and 1 from the trace of the intact netlist
set members {}
set channel [open $flop_list]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        lassign $line chain position flop
        dict lappend members $chain $flop
    }
}
close $channel
set victims {}
foreach chain {0 1} {
    set flops [dict get $members $chain]
    lappend victims [lindex $flops [expr {[llength $flops] / 2}]]
}

# Skip mode takes the second flop as the first one's successor in chain 0
if {$mode eq "skip"} {
    set flops [dict get $members 0]
    lset victims 1 [lindex $flops [expr {[llength $flops] / 2 + 1}]]
}

# Find the two flops and their scan inputs
set channel [open $source]
set statements [split [read $channel] ";"]
close $channel
set found {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*(?:endmodule\s+)?(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> cell instance]
            && [set victim [lsearch -exact $victims [string trimleft $instance \\]]] >= 0} {
        if {![regexp {\.SI\(\s*([^()]*?)\s*\)} $statement -> net]} {
            error "scan_break: [lindex $victims $victim] has no SI pin"
        }
        dict set found $victim [list $index $net]
    }
    incr index
}
if {[dict size $found] != 2} {
    error "scan_break: found [dict size $found] of the flops $victims"
}

# Swap the two scan inputs, tie the first low, take the first off its chain, or hold a clock gate's test enable low
lassign [dict get $found 0] first_index first_net
lassign [dict get $found 1] second_index second_net
switch $mode {
    swap {
        foreach index [list $first_index $second_index] net [list $second_net $first_net] {
            lset statements $index [regsub {\.SI\(\s*[^()]*?\s*\)} [lindex $statements $index] ".SI($net)"]
        }
        puts "scan_break: [lindex $victims 0] takes $second_net and [lindex $victims 1] takes $first_net"
    }
    tie {
        lset statements $first_index [regsub {\.SI\(\s*[^()]*?\s*\)} [lindex $statements $first_index] ".SI(1'b0)"]
        puts "scan_break: SI of [lindex $victims 0] tied low instead of $first_net"
    }
    skip {
        lset statements $second_index [regsub {\.SI\(\s*[^()]*?\s*\)} [lindex $statements $second_index] ".SI($first_net)"]
        lset statements $first_index [regsub {\.SI\(\s*[^()]*?\s*\)} [lindex $statements $first_index] ".SI(1'b0)"]
        puts "scan_break: [lindex $victims 0] taken off chain 0, [lindex $victims 1] takes $first_net and [lindex $victims 0] a tied-low scan input"
    }
    gate {
        # Pass over the spare clock gates, whose clock is tied low
        set gate [lsearch -regexp $statements {^\s*ICG\S*\s+(?!spare_[0-9]+_)}]
        if {$gate < 0} {
            error "scan_break: no clock gate in $source"
        }
        lset statements $gate [regsub {\.SE\(\s*[^()]*?\s*\)} [lindex $statements $gate] ".SE(1'b0)"]
        regexp {^\s*\S+\s+(\S+)} [lindex $statements $gate] -> instance
        puts "scan_break: test enable of clock gate $instance tied low"
    }
    default {
        error "scan_break: BREAK must be swap, tie, skip or gate, not $mode"
    }
}

set channel [open $copy w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "scan_break: wrote $copy"
