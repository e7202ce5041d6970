# Scan chain trace of a netlist

set netlists $env(NETLISTS)
set top $env(TOP)
set out $env(CHAINS_DIR)

# Pins that drive a net, for the kit's cells and the macros
set cell_outputs {Y QN Q GCLK H L CON SN rd_out}

# Expand a declared range into bit names, first listed bit first
proc range_bits {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Read every module of the netlists
# Each module keeps its ports by direction, its buses, its instances with
# their pins bit by bit, and the driver of each net.
set modules {}
foreach file $netlists {
    puts "scan_chains: reading $file"
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim [regsub {^\s*endmodule\s*} $statement {}]]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module\s+(\S+)} $statement -> name]} {
            set module $name
            dict set modules $module [dict create inputs {} outputs {} buses {} cells {} pins {} drivers {}]
            continue
        }
        if {[regexp {^(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
            foreach name [split $names ,] {
                set name [string trim $name]
                if {$msb ne ""} {
                    dict set modules $module buses $name [list $msb $lsb]
                    set bits [range_bits $name $msb $lsb]
                } else {
                    set bits [list $name]
                }
                if {$kind in {input output}} {
                    dict with modules $module {
                        lappend ${kind}s {*}$bits
                    }
                }
            }
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            dict set modules $module drivers $left [list assign:$left Y]
            dict set modules $module cells assign:$left assign
            dict set modules $module pins assign:$left [dict create A $right Y $left]
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
            error "scan_chains: cannot read '[string range $statement 0 80]' in $file"
        }
        set instance [string trimleft $instance \\]
        set pins {}
        foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
            if {[string index $connection 0] eq "\{"} {
                set nets [lmap net [split [string trim $connection "{}"] ,] {string trim $net}]
            } elseif {[dict exists $modules $module buses $connection]} {
                set nets [range_bits $connection {*}[dict get $modules $module buses $connection]]
            } else {
                set nets [list $connection]
            }
            dict set pins $pin $nets
        }
        dict set modules $module cells $instance $cell
        dict set modules $module pins $instance $pins
    }
}
if {![dict exists $modules $top]} {
    error "scan_chains: no module $top in $netlists"
}

# Give each net of a module its driver
# A pin of a submodule is taken bit by bit, in the order of its declaration.
proc pin_bits {instance_pins cell pin} {
    global modules
    set nets [dict get $instance_pins $pin]
    if {[dict exists $modules $cell buses $pin]} {
        set bits [range_bits $pin {*}[dict get $modules $cell buses $pin]]
    } else {
        set bits [list $pin]
    }
    return [lmap bit $bits net $nets {list $bit $net}]
}
proc pin_net {instance_pins cell bit} {
    foreach pair [pin_bits $instance_pins $cell [regsub {\[.*} $bit {}]] {
        if {[lindex $pair 0] eq $bit} {
            return [lindex $pair 1]
        }
    }
    return ""
}
dict for {module content} $modules {
    set drivers [dict get $content drivers]
    dict for {instance cell} [dict get $content cells] {
        set instance_pins [dict get $content pins $instance]
        if {[dict exists $modules $cell]} {
            set outputs [dict get $modules $cell outputs]
            dict for {pin nets} $instance_pins {
                foreach pair [pin_bits $instance_pins $cell $pin] {
                    lassign $pair bit net
                    if {$bit in $outputs && $net ne ""} {
                        dict set drivers $net [list $instance $bit]
                    }
                }
            }
        } else {
            dict for {pin nets} $instance_pins {
                if {$pin in $cell_outputs && [llength $nets] == 1} {
                    dict set drivers [lindex $nets 0] [list $instance $pin]
                }
            }
        }
    }
    dict set modules $module drivers $drivers
}

# Trace one chain backwards from an output port to the input port it starts at
# Buffers pass, inverters and scan flops invert, and a submodule's chain is
# traced inside it and taken whole. Anything else breaks the chain.
proc trace {module port} {
    global modules traced
    if {[info exists traced($module,$port)]} {
        return $traced($module,$port)
    }
    set content [dict get $modules $module]
    set inputs [dict get $content inputs]
    set net $port
    set flops {}
    set inversions 0
    set broken ""
    for {set step 0} {$step < 100000} {incr step} {
        if {$net in $inputs} {
            break
        }
        if {[regexp {^\d*'[bh][01xz]+$} $net]} {
            set broken "tied to $net"
            break
        }
        if {![dict exists $content drivers $net]} {
            set broken "net $net has no driver"
            break
        }
        lassign [dict get $content drivers $net] instance pin
        set cell [dict get $content cells $instance]
        set pins [dict get $content pins $instance]
        if {[regexp {^(BUF|HB|assign)} $cell]} {
            set net [lindex [dict get $pins A] 0]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net [lindex [dict get $pins A] 0]
        } elseif {[regexp {^SDFH} $cell] && $pin eq "QN"} {
            incr inversions
            lappend flops $instance
            set net [lindex [dict get $pins SI] 0]
        } elseif {[dict exists $modules $cell] && [regexp {^scan_out(\[\d+\])?$} $pin -> bit]} {
            lassign [trace $cell $pin] inner_start inner_flops inner_inversions inner_broken
            if {$inner_broken ne ""} {
                set broken "$instance: $inner_broken"
                break
            }
            lappend flops {*}[lmap flop $inner_flops {string cat $instance . $flop}]
            incr inversions $inner_inversions
            set net [pin_net $pins $cell $inner_start]
        } else {
            set broken "driven by $cell $instance"
            break
        }
    }
    if {$step == 100000} {
        set broken "no end after $step steps"
    }
    set traced($module,$port) [list $net [lreverse $flops] $inversions $broken]
    return $traced($module,$port)
}

# List the function scan flops and the spare flops of the whole hierarchy
# Spare flops (spare_<group>_) stand off every chain, with their scan inputs
# tied low, so they are kept apart from the flops that a chain must hold.
set spare_pattern {^spare_[0-9]+_}
proc scan_flops {module prefix} {
    global modules spare_pattern
    set function {}
    set spare {}
    dict for {instance cell} [dict get $modules $module cells] {
        if {[string match SDFH* $cell]} {
            if {[regexp $spare_pattern $instance]} {
                lappend spare $prefix$instance
            } else {
                lappend function $prefix$instance
            }
        } elseif {[dict exists $modules $cell]} {
            lassign [scan_flops $cell $prefix$instance.] inner_function inner_spare
            lappend function {*}$inner_function
            lappend spare {*}$inner_spare
        }
    }
    return [list $function $spare]
}

# Trace every chain of the top module
set scan_outputs [lsearch -all -inline -regexp [dict get $modules $top outputs] {^scan_out(\[\d+\])?$}]
set scan_outputs [lsort -command {apply {{a b} {
    expr {[regsub -all {\D} $a {}] - [regsub -all {\D} $b {}]}
}}} $scan_outputs]
if {[llength $scan_outputs] == 0} {
    error "scan_chains: $top has no scan_out port"
}
file mkdir $out
set report [open $out/chains.txt w]
set members [open $out/flops.txt w]
set lengths {}
set inverts {}
array set on_chain {}
foreach port $scan_outputs {
    set chain 0
    regexp {(\d+)\]$} $port -> chain
    lassign [trace $top $port] start flops inversions broken
    set length [llength $flops]
    set note ""
    if {$broken ne ""} {
        set note "broken: $broken"
        set length 0
    } elseif {$start ne "scan_in\[$chain\]"} {
        set note "starts at $start"
    }
    puts $report [format "chain %3d length %3d inversions %3d %s" $chain $length $inversions $note]
    if {$note ne ""} {
        puts "scan_chains: chain $chain $note"
    }
    set position 0
    foreach flop $flops {
        puts $members "$chain $position $flop"
        set on_chain($flop) $chain
        incr position
    }
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
}
close $report
close $members

# Count the function flops on the chains
# A flop counts once, even where two chains share it. A spare flop on a
# chain fails the trace at once, and a function flop on none fails the
# testbench.
lassign [scan_flops $top ""] function_flops spare_flops
set total [llength $function_flops]
set chained 0
set unchained {}
foreach flop $function_flops {
    if {[info exists on_chain($flop)]} {
        incr chained
    } else {
        lappend unchained $flop
    }
}
set spares_chained {}
foreach flop $spare_flops {
    if {[info exists on_chain($flop)]} {
        lappend spares_chained "$flop (chain $on_chain($flop))"
    }
}
foreach flop [lrange $unchained 0 9] {
    puts "scan_chains: function flop $flop is on no chain"
}
puts "scan_chains: [llength $spare_flops] spare flops, [llength $spares_chained] of them on a chain"
if {[llength $spares_chained] > 0} {
    error "scan_chains: spare flops on a chain: [lrange $spares_chained 0 9]"
}

# Write the chain table for the testbench
set header [open $out/chains.svh w]
puts $header "localparam int CHAINS = [llength $lengths];"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
puts $header "localparam int SCAN_FLOPS = $total;"
puts $header "localparam int CHAINED_FLOPS = $chained;"
close $header

set sorted [lsort -integer $lengths]
puts "scan_chains: [llength $lengths] chains of [lindex $sorted 0] to [lindex $sorted end] flops, $chained of $total function scan flops chained"
