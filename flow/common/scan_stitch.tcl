# Scan chain stitching by location

set block [ord::get_db_block]
set max_length 250
if {[info exists ::env(SCAN_MAX_LENGTH)]} {
    set max_length $::env(SCAN_MAX_LENGTH)
}

# Collect the scan ports in bit order
proc scan_ports {block base} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend ports [list 0 $bterm]
        } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> bit]} {
            lappend ports [list $bit $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}
set scan_inputs [scan_ports $block scan_in]
set scan_outputs [scan_ports $block scan_out]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
    error "scan_stitch: $chains scan_in ports against [llength $scan_outputs] scan_out ports"
}

# Collect the placed scan flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $max_length} {
    error "scan_stitch: [llength $flops] flops need chains of $length, over $max_length, with $chains chains"
}

# Cut the die into stripes of equal flop counts, one chain each, and run
# down the west half of a stripe and back up the east half, so that every
# chain starts and ends near the north edge where its ports lie.
set by_x [lsort -integer -index 1 $flops]
set count [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {([llength $stripe] + 1) / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    lappend order [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Wire each chain from its scan_in port to its scan_out port
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_input [lindex $scan_inputs $chain]
    set scan_output [lindex $scan_outputs $chain]
    set members [lindex $order $chain]
    if {[llength $members] == 0} {
        error "scan_stitch: chain $chain has no flops"
    }

    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_input getName]]
        $scan_input connect $net
    }
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]"]
            $output connect $net
        }
    }

    # Move the output port from its tie cell to the last flop
    set tied [$scan_output getNet]
    if {$tied ne "NULL"} {
        $scan_output disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_output connect $net
    set longest [expr {max($longest, [llength $members])}]
}
puts "scan_stitch: [llength $flops] flops in $chains chains, the longest of $longest"
