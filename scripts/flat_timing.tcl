# Flat timing of the block across both levels

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    fail "$name is not set"
}

proc capture {command} {
    with_output_to_variable text $command
    return $text
}

proc last_number {text} {
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        return ""
    }
    return $value
}

proc ps {value} {
    return [format %.1f $value]
}

# Take the run's settings
# A flat run times the block. A slice run times the slice alone under its
# own constraints, as its hold closure saw it, and writes the early times at
# its ports for the flat run of the same mode and corner.
set scope [setting SCOPE flat]
set mode [setting MODE]
set corner [setting CORNER]
if {$scope ni {flat slice}} {
    fail "SCOPE must be flat or slice, not $scope"
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not $mode"
}
set out [setting OUT]
file mkdir $out
set_thread_count [setting THREADS 4]
set libs [setting LIBS]
set slice_netlist [setting SLICE_NETLIST]
set budgets [setting SLICE_BUDGETS]
if {![file isfile $budgets] || ![file readable $budgets]} {
    fail "$budgets is missing"
}

# Read the slice port budgets
set budget_interp [interp create]
interp eval $budget_interp [list source $budgets]
if {![interp eval $budget_interp {info exists budget_version}]} {
    fail "$budgets does not set budget_version"
}
set budget_version [interp eval $budget_interp {set budget_version}]
# The slice's constraints set globals of their own, groups among them, when
# the slice alone reads them, so the group table takes another name.
set port_groups {lane lane_* desc desc_* rd rd_* cell cell_* cfg cfg_* sweep sweep_* rst_n rst_n scan scan_*}

# Take each group's budget in both modes
# Version 1 gives one budget to the lane ports, one to the north ports and
# one to shift mode. Later versions give each group its own pair.
set port_budgets [dict create]
if {[interp eval $budget_interp {info exists port_budgets}]} {
    set port_budgets [interp eval $budget_interp {set port_budgets}]
} else {
    foreach name {lane_budget north_budget shift_budget} {
        if {![interp eval $budget_interp [list info exists $name]]} {
            fail "$budgets does not set $name"
        }
        set $name [interp eval $budget_interp [list set $name]]
    }
    foreach {group pattern} $port_groups {
        dict set port_budgets $group [list [expr {$group eq "lane" ? $lane_budget : $north_budget}] $shift_budget]
    }
}
foreach {group pattern} $port_groups {
    if {![dict exists $port_budgets $group] || [llength [dict get $port_budgets $group]] != 2} {
        fail "$budgets gives group $group no func and shift budget"
    }
}

# Take each group's minimum delay
# The slice's constraints give every group a minimum delay of 0, which the
# budgets can raise for a group in port_minimums (func and shift).
set port_minimums [dict create]
if {[interp eval $budget_interp {info exists port_minimums}]} {
    set port_minimums [interp eval $budget_interp {set port_minimums}]
}
interp delete $budget_interp
dict for {group pair} $port_minimums {
    if {![dict exists $port_groups $group] || [llength $pair] != 2} {
        fail "$budgets gives port_minimums entry $group, which is no group with a func and shift minimum"
    }
}

proc group_of {port} {
    foreach {group pattern} $::port_groups {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return ""
}
proc budget_of {group} {
    lassign [dict get $::port_budgets $group] func shift
    return [expr {$::mode eq "shift" ? $shift : $func}]
}
proc minimum_of {group} {
    if {![dict exists $::port_minimums $group]} {
        return 0.0
    }
    lassign [dict get $::port_minimums $group] func shift
    return [expr {$::mode eq "shift" ? $shift : $func}]
}
# Spare flops are left out, since their clock pins are tied off the tree
proc register_sinks {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[regexp {(^|/)spare_[0-9]+_} [get_full_name $cell]]} continue
        if {![get_property $cell is_clock_gate]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc worst {side args} {
    set text [capture [list report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format json {*}$args]]
    set slacks [regexp -all -inline {"slack": (-?[0-9.e+-]+)} $text]
    set worst ""
    foreach {match value} $slacks {
        set value [expr {$value * 1e12}]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}
proc level_of {name} {
    if {[regexp {^(u_slice[0-9]+)/} $name -> level]} {
        return $level
    }
    return top
}
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc clock_means {pins} {
    set early 0.0
    set late 0.0
    foreach pin $pins {
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        if {![finite $pin_early] || ![finite $pin_late]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
    }
    set count [llength $pins]
    if {!$count} {
        fail "missing report section: no register clock pins"
    }
    return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# Time the slice alone
if {$scope eq "slice"} {
    set slice_spef [setting SLICE_SPEF]
    set slice_sdc [setting SLICE_SDC]
    foreach path [concat $libs $slice_netlist $slice_spef $slice_sdc] {
        if {![file isfile $path] || ![file readable $path]} {
            fail "$path is missing"
        }
    }
    puts "flat_timing: slice alone, mode $mode, corner $corner"
    foreach lef [setting LEFS] {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $slice_netlist
    if {[catch {link_design era_slice} message]} {
        fail "era_slice does not link: $message"
    }
    read_spef $slice_spef
    set ::env(MODE) $mode
    set ::clock_tree_built 1
    read_sdc $slice_sdc
    set_propagated_clock [all_clocks]

    # Apply the budgets' minimum delays
    if {[dict size $port_minimums]} {
        set outside [at_mean_arrival clk]
        foreach {group pattern} $port_groups {
            if {![dict exists $port_minimums $group]} {
                continue
            }
            set minimum [minimum_of $group]
            set inputs [get_ports -quiet $pattern -filter "direction == input"]
            set outputs [get_ports -quiet $pattern -filter "direction == output"]
            if {[llength $inputs]} {
                set_input_delay {*}$outside -min $minimum $inputs
            }
            if {[llength $outputs]} {
                set_output_delay {*}$outside -min $minimum $outputs
            }
            puts "flat_timing: group $group takes a minimum delay of $minimum ps"
        }
    }

    # Write the early times at the first cells inside each port
    # Inputs take the earliest arrival at every load of the port's net,
    # outputs the hold required time at its driver.
    lassign [clock_means [register_sinks]] early late
    set file_name $out/slice_${mode}_$corner.csv
    set file [open $file_name.part w]
    puts $file "record,port,pin,ps"
    puts $file "clock_early,,,$early"
    puts $file "clock_late,,,$late"
    set timed 0
    set pins 0
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name eq "clk"} {
            continue
        }
        if {[group_of $port_name] eq ""} {
            fail "slice port $port_name belongs to no budget group"
        }
        set direction [get_property $port direction]
        set property [expr {$direction eq "input" ? "arrival_min" : "required_min"}]
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
            if {[get_property $pin direction] ne $direction} {
                continue
            }
            set value [get_property $pin $property]
            incr pins
            if {[finite $value]} {
                incr timed
            } else {
                set value ""
            }
            puts $file "$direction,$port_name,[get_full_name $pin],$value"
        }
    }
    close $file
    if {!$timed} {
        fail "missing report section: no slice port has an early time"
    }
    file rename -force $file_name.part $file_name

    # Report the slice's own hold slack on its port paths
    set from_inputs [worst min -from [all_inputs -no_clocks]]
    set to_outputs [worst min -to [all_outputs]]
    puts "flat_timing: slice alone: register clock arrival early [ps $early] ps, late [ps $late] ps"
    foreach name {from_inputs to_outputs} {
        set $name [expr {[set $name] eq "" ? "none" : [ps [set $name]]}]
    }
    puts "flat_timing: slice alone: hold worst slack from its inputs $from_inputs ps, to its outputs $to_outputs ps"
    puts "flat_timing: slice alone: early times at $timed of $pins port pins in $file_name"
    puts "flat_timing: PASS: slice alone $mode $corner"
    exit 0
}

# Take the flat run's settings
set stage [setting STAGE]
set top_clock [setting TOP_CLOCK]
if {$top_clock ni {ideal aligned propagated}} {
    fail "TOP_CLOCK must be ideal, aligned or propagated, not $top_clock"
}
set prefix $out/${mode}_$corner
puts "flat_timing: stage $stage, mode $mode, corner $corner, top clock $top_clock"

# Check every input file
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set sdc [setting SDC]
set slice_own [setting SLICE_OWN]
set slice_spefs [dict create]
foreach pair [setting SLICE_SPEFS] {
    if {![regexp {^([^=]+)=(.+)$} $pair -> instance file]} {
        fail "SLICE_SPEFS entry $pair is not INSTANCE=FILE"
    }
    dict set slice_spefs $instance $file
}
foreach path [concat $libs $top_netlist $slice_netlist $top_spef [dict values $slice_spefs] $sdc $slice_own] {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$path is missing"
    }
}
puts "flat_timing: inputs present"

# Read the cells and link both netlists
# The slice's gate netlist defines module era_slice, so that each instance
# links to its cells and not to the slice's abstract. The LEFs serve only the
# physical cells (taps) of the placed top's netlist, which have no timing.
foreach lef [setting LEFS] {
    if {![file isfile $lef]} {
        fail "$lef is missing"
    }
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {link_design -hier era_top} message]} {
    fail "era_top does not link: $message"
}
set leaf_count 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaf_count
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        set master [get_property $cell ref_name]
        if {![string match TAPCELL* $master]} {
            lappend unlinked "[get_full_name $cell] ($master)"
        }
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
}

# Find the slices among the hierarchical instances
# Linking with the hierarchy gives each instance its own copy of the module,
# named era_slice_INSTANCE after the first.
set slice_names {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match era_slice* [get_property $cell ref_name]]} {
        lappend slice_names [get_full_name $cell]
    }
}
set slice_names [lsort -dictionary $slice_names]
if {![llength $slice_names]} {
    fail "no instance of era_slice in era_top"
}
foreach name $slice_names {
    if {![get_property [get_cells $name] is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
        fail "$name is not linked to the slice's gate netlist"
    }
}
puts "flat_timing: linked era_top with $leaf_count cells and slices $slice_names"

# Read the parasitics of both levels
read_spef $top_spef
foreach name $slice_names {
    if {![dict exists $slice_spefs $name]} {
        puts "flat_timing: no SPEF named for $name, its nets stay unannotated"
        continue
    }
    read_spef -path $name [dict get $slice_spefs $name]
}
foreach name [dict keys $slice_spefs] {
    if {$name ni $slice_names} {
        fail "SLICE_SPEFS names $name, which is no slice instance"
    }
}
puts "flat_timing: parasitics read"

# Read the block constraints in the chosen mode
# A built top tree lets the constraints count port delays from the mean
# register clock arrival, as sign-off does.
set ::env(MODE) $mode
if {$top_clock eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc

# Derate the slice SRAMs by 10% because their views are typical only
# The block constraints name only the top's own SRAMs, and the slice's
# constraints are not read in a flat run.
set slice_memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $slice_memories
set_timing_derate -late -cell_delay 1.10 $slice_memories

# Set up the clocks
# With an ideal top, the top's registers and SRAMs are clocked at the edge
# itself, or with aligned at the slices' mean register clock arrival, as a
# balanced top tree would clock them. The slices keep their own built trees:
# clk stops at each slice's root buffer, where slice_clk starts with zero
# slew, the same period and the same uncertainty, so that paths between the
# levels are timed as before.
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    fail "missing report section: $sdc defines no clock clk, so nothing is timed"
}
set period [get_property $clock period]
write_sdc $prefix.constraints.sdc
set uncertainty [dict create setup 0.0 hold 0.0]
set constraints [open $prefix.constraints.sdc]
foreach line [split [read $constraints] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) clk$} $line -> side value]} {
        dict set uncertainty $side $value
    }
}
close $constraints
set top_latency 0.0
if {$top_clock in {ideal aligned}} {
    set roots {}
    foreach name $slice_names {
        foreach pin [get_pins -of_objects [get_nets $name/clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend roots $pin
            }
        }
    }
    if {[llength $roots] != [llength $slice_names]} {
        fail "expected one clock root in each slice, found [llength $roots]"
    }
    set_sense -stop_propagation -clocks $clock $roots
    create_clock -name slice_clk -period $period $roots
    set_propagated_clock [get_clocks slice_clk]
    set_assigned_transition 0 $roots
    set_clock_uncertainty -setup [dict get $uncertainty setup] [get_clocks slice_clk]
    set_clock_uncertainty -hold [dict get $uncertainty hold] [get_clocks slice_clk]
    set root_names [join [lmap pin $roots {get_full_name $pin}] {, }]
    set clock_mode "top ideal (latency 0 at every top register and SRAM), slices propagated from their root buffers ($root_names) with zero slew there"
    if {$top_clock eq "aligned"} {
        set sum 0.0
        set count 0
        foreach pin [register_sinks] {
            if {[string match u_slice*/* [get_full_name $pin]]} {
                set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
                incr count
            }
        }
        set top_latency [expr {$sum / $count}]
        set_clock_latency $top_latency $clock
        set clock_mode "top ideal with [ps $top_latency] ps of latency (the slices' mean register clock arrival) at every top register and SRAM, slices propagated from their root buffers ($root_names) with zero slew there"
    }
} else {
    set_propagated_clock [all_clocks]
    set clock_mode "propagated from the block's clk pin through the top's tree and each slice's tree"
}
puts "flat_timing: clocks: $clock_mode"
puts "flat_timing: period [ps $period] ps, uncertainty setup [ps [dict get $uncertainty setup]] ps, hold [ps [dict get $uncertainty hold]] ps"

set figures [dict create stage $stage mode $mode corner $corner top_clock $top_clock period_ps [ps $period]]
set summary {}
proc note {line} {
    lappend ::summary $line
    puts "flat_timing: $line"
}

# Count the nets without parasitics
# A driver without loads has no wire, and a tie cell's net carries no edge,
# so neither is counted against the run. Every other net must be annotated.
set text [capture {report_parasitic_annotation -report_unannotated}]
set annotation [open $prefix.annotation.txt w]
puts $annotation $text
close $annotation
set unannotated {}
set constant 0
set unloaded 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        foreach other [get_pins -of_objects $net] {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
                incr loads
            }
        }
    }
    set cell ""
    if {![get_property $pin is_port]} {
        set cell [get_property $pin instance]
    }
    if {$loads == 0 && $cell ne ""} {
        incr unloaded
    } elseif {$cell ne "" && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
        incr constant
    } else {
        lappend unannotated $name
    }
}
dict set figures unannotated_nets [llength $unannotated]
dict set figures constant_nets_without_parasitics $constant
dict set figures unloaded_drivers $unloaded
note "annotation: [llength $unannotated] switching nets without parasitics, $constant tie nets and $unloaded unloaded drivers left aside"

# Report setup and hold
set setup_wns [last_number [capture {report_worst_slack -max -digits 2}]]
set setup_tns [last_number [capture {report_tns -max -digits 2}]]
set hold_wns [last_number [capture {report_worst_slack -min -digits 2}]]
set hold_tns [last_number [capture {report_tns -min -digits 2}]]
foreach {key value} [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns] {
    if {$value ne ""} {
        dict set figures $key [ps $value]
    }
}
note "setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps; hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

# Split the worst slack by the levels a path joins
set slice_inputs {}
set slice_outputs {}
set instance_inputs [dict create]
set instance_outputs [dict create]
set instance_cells [dict create]
foreach name $slice_names {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin name] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend slice_inputs $pin
            dict lappend instance_inputs $name $pin
        } else {
            lappend slice_outputs $pin
            dict lappend instance_outputs $name $pin
        }
    }
}
set slice_cells {}
set top_cells {}
foreach cell [concat [all_registers -edge_triggered] [get_cells -hierarchical -filter is_memory]] {
    set level [level_of [get_full_name $cell]]
    if {$level ne "top"} {
        lappend slice_cells $cell
        dict lappend instance_cells $level $cell
    } else {
        lappend top_cells $cell
    }
}
foreach side {max min} check {setup hold} {
    set classes [list \
        within_top [worst $side -from [concat [all_inputs] $top_cells] -to [concat [all_outputs] $top_cells]] \
        into_slices [worst $side -through $slice_inputs] \
        out_of_slices [worst $side -through $slice_outputs] \
        within_slices [worst $side -from $slice_cells -to $slice_cells]]
    set parts {}
    foreach {class value} $classes {
        if {$value ne ""} {
            dict set figures ${check}_${class}_ps [ps $value]
            lappend parts "$class [ps $value]"
        } else {
            lappend parts "$class none"
        }
    }
    note "$check worst slack by level (ps): [join $parts {, }]"
}

# Split it again for each instance
# Into and out of an instance count every path through its input or output
# pins, including those from or to another instance.
set instance_slack [dict create]
foreach name $slice_names {
    foreach key {inputs outputs cells} {
        if {![dict exists [set instance_$key] $name]} {
            fail "missing report section: $name has no $key"
        }
    }
    set cells [dict get $instance_cells $name]
    foreach side {max min} check {setup hold} {
        set classes [list \
            within [worst $side -from $cells -to $cells] \
            into [worst $side -through [dict get $instance_inputs $name]] \
            out_of [worst $side -through [dict get $instance_outputs $name]]]
        foreach {class value} $classes {
            dict set instance_slack $name $check $class $value
            if {$value ne ""} {
                dict set figures ${check}_${name}_${class}_ps [ps $value]
            }
        }
    }
}

# Measure the clock insertion at every register and SRAM clock pin
# The mean follows the port budgets' definition: registers only, midway
# between the early and the late arrival of the rising edge.
set sinks [dict create]
foreach pin [register_sinks] {
    dict set sinks [get_full_name $pin] register
}
foreach cell [get_cells -hierarchical -filter is_memory] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] memory
        }
    }
}
set latency [dict create]
dict for {name kind} $sinks {
    set level [level_of $name]
    if {$top_clock ne "propagated" && $level eq "top"} {
        set early $top_latency
        set late $top_latency
    } else {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
    }
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no clock arrival at $name"
    }
    dict lappend latency $level [list $name $kind $early $late]
}
set levels [concat top $slice_names]
set all_early {}
set all_late {}
set all_middle {}
set level_means [dict create]
set level_early [dict create]
set level_late [dict create]
set level_registers [dict create]
set latency_table [list [format "%-10s %9s %8s %10s %10s %10s" level registers memories "min (ps)" "max (ps)" "mean (ps)"]]
foreach level $levels {
    if {![dict exists $latency $level]} {
        fail "missing report section: no clock sinks in $level"
    }
    set registers 0
    set memories 0
    set sum 0.0
    set early_sum 0.0
    set late_sum 0.0
    set early_min ""
    set late_max ""
    foreach sink [dict get $latency $level] {
        lassign $sink name kind early late
        if {$kind eq "register"} {
            incr registers
            set sum [expr {$sum + ($early + $late) / 2.0}]
            set early_sum [expr {$early_sum + $early}]
            set late_sum [expr {$late_sum + $late}]
        } else {
            incr memories
        }
        if {$early_min eq "" || $early < $early_min} {
            set early_min $early
        }
        if {$late_max eq "" || $late > $late_max} {
            set late_max $late
        }
        lappend all_early $early
        lappend all_late $late
        lappend all_middle [expr {($early + $late) / 2.0}]
    }
    if {!$registers} {
        fail "missing report section: no registers in $level"
    }
    set mean [expr {$sum / $registers}]
    dict set level_means $level $mean
    dict set level_early $level [expr {$early_sum / $registers}]
    dict set level_late $level [expr {$late_sum / $registers}]
    dict set level_registers $level $registers
    dict set figures latency_${level}_min_ps [ps $early_min]
    dict set figures latency_${level}_max_ps [ps $late_max]
    dict set figures latency_${level}_mean_ps [ps $mean]
    dict set figures sinks_${level} [expr {$registers + $memories}]
    lappend latency_table [format "%-10s %9d %8d %10s %10s %10s" $level $registers $memories [ps $early_min] [ps $late_max] [ps $mean]]
}
set insertion [tcl::mathfunc::max {*}$all_late]
set spread [expr {$insertion - [tcl::mathfunc::min {*}$all_early]}]
set middle_spread [expr {[tcl::mathfunc::max {*}$all_middle] - [tcl::mathfunc::min {*}$all_middle]}]
dict set figures insertion_max_ps [ps $insertion]
dict set figures skew_all_sinks_ps [ps $spread]
dict set figures skew_all_sinks_middle_ps [ps $middle_spread]
note "clock insertion by level:"
foreach line $latency_table {
    note "  $line"
}
note "insertion at most [ps $insertion] ps (target 595); skew over all sinks of both levels [ps $spread] ps late against early, [ps $middle_spread] ps between midpoints (target 100)"

# Report the clock offset between the levels
# Each side is the mean register clock arrival of the port budgets, taken
# over all registers of the four slices together and over the top's own.
proc signed {value} {
    return [format %+.1f $value]
}
set slice_sum 0.0
set slice_registers 0
foreach name $slice_names {
    set count [dict get $level_registers $name]
    set slice_sum [expr {$slice_sum + $count * [dict get $level_means $name]}]
    incr slice_registers $count
}
set slices_mean [expr {$slice_sum / $slice_registers}]
set top_mean [dict get $level_means top]
set clock_offset [expr {$slices_mean - $top_mean}]
dict set figures clock_mean_slices_ps [ps $slices_mean]
dict set figures clock_mean_top_ps [ps $top_mean]
dict set figures clock_offset_ps [ps $clock_offset]
note "clock offset slices - top: [signed $clock_offset] ps (slices [ps $slices_mean], top [ps $top_mean]) at $corner"
foreach name $slice_names {
    set mean [dict get $level_means $name]
    dict set figures clock_offset_${name}_ps [ps [expr {$mean - $top_mean}]]
    note "clock offset $name - top: [signed [expr {$mean - $top_mean}]] ps ($name [ps $mean], top [ps $top_mean])"
}

# Report the worst skew between launching and capturing registers
# An ideal clock has no tree to report, so only the slices' clock is taken
# while the top is ideal.
set skew_clock [expr {$top_clock eq "propagated" ? "clk" : "slice_clk"}]
set skew_report [open $prefix.skew.rpt w]
foreach side {setup hold} {
    set text [capture [list report_clock_skew -$side -digits 1 -clocks $skew_clock]]
    puts $skew_report $text
    if {![regexp {(-?[0-9.]+) \S+ skew} $text -> value]} {
        fail "missing report section: $side skew of $skew_clock"
    }
    dict set figures skew_${side}_paths_ps $value
    note "worst $side skew between launching and capturing registers of $skew_clock: $value ps"
}
close $skew_report

# Measure each slice port's external arrival as its budget counts it
# Inputs take the latest arrival at a cell inside the slice, outputs the
# earliest required time at the cell that drives them, so the short wire
# from the pin to that cell is counted twice. Times count from the launch
# edge at the slice's mean register clock arrival. With an ideal top that
# point is the edge itself, because a balanced top tree clocks the top's
# registers with the slice's mean. An output whose capture the top gives
# more than one cycle is counted within its own cycles.
set setup_uncertainty [dict get $uncertainty setup]
set ports [dict create]
set untimed {}
foreach name $slice_names {
    set mean [dict get $level_means $name]
    set reference [expr {$top_clock eq "ideal" ? 0.0 : $mean}]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin name]
        if {$port eq "clk"} {
            continue
        }
        set group [group_of $port]
        if {$group eq ""} {
            fail "slice port $port belongs to no budget group"
        }
        set direction [get_property $pin direction]
        set inner [get_nets -quiet $name/$port]
        set value ""
        set cycles 1
        if {$inner ne ""} {
            foreach other [get_pins -of_objects $inner] {
                if {[get_property $other is_hierarchical]} {
                    continue
                }
                if {$direction eq "input" && [get_property $other direction] eq "input"} {
                    set arrival [get_property $other arrival_max]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($value eq "" || $arrival > $value)} {
                        set value $arrival
                    }
                } elseif {$direction eq "output" && [get_property $other direction] eq "output"} {
                    set required [get_property $other required_max]
                    if {[string is double -strict $required] && abs($required) < 1e6} {
                        set offset [expr {$required - $reference}]
                        set cycles [expr {max(1, int(ceil(($offset + $setup_uncertainty) / $period)))}]
                        set value [expr {$cycles * $period - $setup_uncertainty - $offset + $reference}]
                    }
                }
            }
        }
        if {$value eq ""} {
            lappend untimed "$name/$port"
            continue
        }
        set external [expr {$value - $reference}]
        set literal [expr {$value - $mean}]
        dict set ports $port direction $direction
        dict set ports $port group $group
        dict set ports $port $name [list $external $literal $cycles]
    }
}
if {![dict size $ports]} {
    fail "missing report section: no slice port has a timed path"
}
set port_file [open $prefix.ports.csv w]
puts $port_file "port,group,direction,cycles,[join [lmap name $slice_names {set name}] ,],worst_instance,arrival_ps,arrival_against_flat_mean_ps,budget_ps,cover_ps"
set group_worst [dict create]
set failing {}
foreach port [lsort -dictionary [dict keys $ports]] {
    set entry [dict get $ports $port]
    set group [dict get $entry group]
    set budget [budget_of $group]
    set worst_name ""
    set cells {}
    foreach name $slice_names {
        if {![dict exists $entry $name]} {
            lappend cells ""
            continue
        }
        lassign [dict get $entry $name] external literal cycles
        lappend cells [ps $external]
        if {$worst_name eq "" || $external > $worst_external} {
            set worst_name $name
            set worst_external $external
            set worst_literal $literal
            set worst_cycles $cycles
        }
    }
    set cover [expr {$budget - $worst_external}]
    puts $port_file "$port,$group,[dict get $entry direction],$worst_cycles,[join $cells ,],$worst_name,[ps $worst_external],[ps $worst_literal],$budget,[ps $cover]"
    if {$cover < 30.0} {
        lappend failing "$worst_name/$port cover [ps $cover] ps"
    }
    if {![dict exists $group_worst $group] || $worst_external > [lindex [dict get $group_worst $group] 0]} {
        dict set group_worst $group [list $worst_external $port $worst_name $worst_literal]
    }
}
close $port_file
note "slice port budgets v$budget_version against flat arrivals ([llength $untimed] ports untimed: constant or unconstrained in this mode):"
note [format "  %-6s %-22s %-9s %12s %10s %10s %13s" group "worst port" instance "arrival (ps)" "budget" "cover" "next (ps)"]
foreach {group pattern} $port_groups {
    if {![dict exists $group_worst $group]} {
        note [format "  %-6s %-22s" $group "untimed"]
        continue
    }
    lassign [dict get $group_worst $group] external port name literal
    set budget [budget_of $group]
    set cover [expr {$budget - $external}]
    set proposal [expr {int(ceil(($external + 30.0) / 10.0)) * 10}]
    dict set figures cover_${group}_arrival_ps [ps $external]
    dict set figures cover_${group}_budget_ps $budget
    dict set figures cover_${group}_cover_ps [ps $cover]
    dict set figures cover_${group}_worst "$name/$port"
    dict set figures cover_${group}_next_ps $proposal
    note [format "  %-6s %-22s %-9s %12s %10s %10s %13s" $group $port $name [ps $external] $budget [ps $cover] $proposal]
}
note "worst flat arrival by group and instance (ps):"
note [format "  %-6s %s" group [join [lmap name $slice_names {format %9s $name}] ""]]
foreach {group pattern} $port_groups {
    set cells {}
    foreach name $slice_names {
        set worst ""
        dict for {port entry} $ports {
            if {[dict get $entry group] eq $group && [dict exists $entry $name]} {
                set external [lindex [dict get $entry $name] 0]
                if {$worst eq "" || $external > $worst} {
                    set worst $external
                }
            }
        }
        lappend cells [format %9s [expr {$worst eq "" ? "untimed" : [ps $worst]}]]
    }
    note [format "  %-6s %s" $group [join $cells ""]]
}
# Write the worst path through each group's worst port
set port_paths [open $prefix.ports.rpt w]
foreach {group pattern} $port_groups {
    if {[dict exists $group_worst $group]} {
        lassign [dict get $group_worst $group] external port name literal
        puts $port_paths "Group $group: $name/$port, arrival [ps $external] ps"
        puts $port_paths [capture [list report_checks -path_delay max -through [get_pins $name/$port] -format full_clock_expanded -digits 1]]
    }
}
close $port_paths

if {[llength $untimed]} {
    set untimed_file [open $prefix.untimed_ports.txt w]
    puts $untimed_file [join $untimed "\n"]
    close $untimed_file
}

# Measure each slice port's early cover
# The slice's own run (SLICE_OWN) gives the early times that its hold
# closure assumed at the first cells inside each port: the earliest arrival
# at every load of an input and the hold required time at the driver of an
# output, minimum delay included. The flat run takes the same times at the
# same pins of each instance. Input times count from the mean late register
# clock arrival, which captures the slice's side of their hold checks, and
# output times from the mean early arrival, which launches it, at the
# instance in the flat run and at the slice in its own. The cover is the
# flat arrival less the slice's at an input and the slice's required time
# less the flat one at an output. A cover of 0 or more leaves every hold
# check through the port at least the slack that the slice closed it with,
# as long as the instance's tree shifts as a whole.
set own_early ""
set own_late ""
set own_rows {}
set own_file [open $slice_own]
gets $own_file header
if {$header ne "record,port,pin,ps"} {
    fail "$slice_own does not begin with the slice run's header"
}
while {[gets $own_file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 4} {
        fail "unparsed line in $slice_own: $line"
    }
    lassign $fields record port pin value
    switch -- $record {
        clock_early {set own_early $value}
        clock_late {set own_late $value}
        input - output {lappend own_rows [list $record $port $pin $value]}
        default {fail "unparsed line in $slice_own: $line"}
    }
}
close $own_file
if {![finite $own_early] || ![finite $own_late] || ![llength $own_rows]} {
    fail "missing report section: $slice_own gives no clock arrival or no port"
}
set own_mean [expr {($own_early + $own_late) / 2.0}]
set early_ports [dict create]
set unchecked {}
foreach row $own_rows {
    lassign $row direction port pin own
    set group [group_of $port]
    foreach name $slice_names {
        set flat_pin [get_pins -quiet $name/$pin]
        if {$flat_pin eq ""} {
            fail "$name/$pin, which the slice's own run times, is not in the flat netlist"
        }
        set value [get_property $flat_pin [expr {$direction eq "input" ? "arrival_min" : "required_min"}]]
        if {![finite $value]} {
            continue
        }
        if {$own eq ""} {
            lappend unchecked "$name/$pin"
            continue
        }
        set mean [dict get $level_means $name]
        set reference [expr {$top_clock eq "ideal" ? 0.0 : $mean}]
        if {$direction eq "input"} {
            set clock_time [expr {$reference + [dict get $level_late $name] - $mean}]
            set cover [expr {($value - $clock_time) - ($own - $own_late)}]
        } else {
            set clock_time [expr {$reference - $mean + [dict get $level_early $name]}]
            set cover [expr {($own - $own_early) - ($value - $clock_time)}]
        }
        set key [list $port $name]
        if {![dict exists $early_ports $key] || $cover < [lindex [dict get $early_ports $key] 0]} {
            dict set early_ports $key [list $cover $pin [expr {$value - $reference}] [expr {$own - $own_mean}] $direction $group]
        }
    }
}
if {![dict size $early_ports]} {
    fail "missing report section: no slice port has a flat early time"
}

# Write the flat hold and setup slack of every timed output of the block
# The routed port ECO pads an output that misses hold here from this file,
# since the top's own view times its output delays from other clock paths.
set outputs_file [open $prefix.outputs.csv w]
puts $outputs_file "port,hold_ps,setup_ps"
set outputs_timed 0
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set hold [worst min -to [get_ports $port]]
    set setup [worst max -to [get_ports $port]]
    if {$hold eq "" && $setup eq ""} continue
    puts $outputs_file "$port,[expr {$hold eq "" ? "" : [ps $hold]}],[expr {$setup eq "" ? "" : [ps $setup]}]"
    incr outputs_timed
}
close $outputs_file
if {!$outputs_timed} {
    fail "missing report section: no output of the block is timed flat"
}

# Write every port's early cover and keep each group's worst
set early_file [open $prefix.early.csv w]
puts $early_file "port,group,direction,instance,pin,flat_ps,own_ps,cover_ps"
set early_worst [dict create]
set early_failing {}
foreach key [lsort -dictionary [dict keys $early_ports]] {
    lassign $key port name
    lassign [dict get $early_ports $key] cover pin flat own direction group
    puts $early_file "$port,$group,$direction,$name,$pin,[ps $flat],[ps $own],[ps $cover]"
    if {$cover < 0.0} {
        lappend early_failing "$name/$port [ps $cover] ps"
    }
    set slot [list $group $name]
    if {![dict exists $early_worst $slot] || $cover < [lindex [dict get $early_worst $slot] 0]} {
        dict set early_worst $slot [list $cover $port]
    }
}
close $early_file
note "early cover of the slice ports against the slice's own hold closure, minimum delays counted in ([llength $unchecked] pins timed flat but not by the slice's own run)"
note "  slice's own run: register clock arrival early [ps $own_early] ps, late [ps $own_late] ps"
note [format "  %-6s %s" group [join [lmap name $slice_names {format %9s $name}] ""]]
foreach {group pattern} $port_groups {
    set cells {}
    foreach name $slice_names {
        if {[dict exists $early_worst [list $group $name]]} {
            set cover [lindex [dict get $early_worst [list $group $name]] 0]
            dict set figures early_cover_${group}_${name}_ps [ps $cover]
            lappend cells [format %9s [ps $cover]]
        } else {
            lappend cells [format %9s untimed]
        }
    }
    note [format "  %-6s %s" $group [join $cells ""]]
}

# Tabulate each instance
foreach name $slice_names {
    set mean [dict get $level_means $name]
    note "$name: register clock arrival mean [ps $mean] ps (early [ps [dict get $level_early $name]], late [ps [dict get $level_late $name]]), [signed [expr {$mean - $top_mean}]] ps from the top's"
    note [format "  %-14s %9s %9s %9s" "slack (ps)" within into "out of"]
    foreach check {setup hold} {
        set cells {}
        foreach class {within into out_of} {
            set value [dict get $instance_slack $name $check $class]
            lappend cells [format %9s [expr {$value eq "" ? "none" : [ps $value]}]]
        }
        note [format "  %-14s %s" $check [join $cells ""]]
    }
    note [format "  %-6s %-22s %9s %7s %9s  %-22s %9s" group "latest port" arrival budget cover "earliest port" "early"]
    foreach {group pattern} $port_groups {
        set late_port ""
        set late_value ""
        dict for {port entry} $ports {
            if {[dict get $entry group] eq $group && [dict exists $entry $name]} {
                set external [lindex [dict get $entry $name] 0]
                if {$late_value eq "" || $external > $late_value} {
                    set late_value $external
                    set late_port $port
                }
            }
        }
        set budget [budget_of $group]
        if {$late_value eq ""} {
            set late_cells [list untimed "" $budget ""]
        } else {
            set late_cells [list $late_port [ps $late_value] $budget [ps [expr {$budget - $late_value}]]]
            dict set figures late_cover_${group}_${name}_ps [ps [expr {$budget - $late_value}]]
        }
        set early_cells {untimed ""}
        if {[dict exists $early_worst [list $group $name]]} {
            lassign [dict get $early_worst [list $group $name]] cover port
            set early_cells [list $port [ps $cover]]
        }
        note [format "  %-6s %-22s %9s %7s %9s  %-22s %9s" $group {*}$late_cells {*}$early_cells]
    }
}

# Write the figures and the summary
set required_keys {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_nets insertion_max_ps skew_all_sinks_ps clock_offset_ps}
foreach level $levels {
    lappend required_keys latency_${level}_mean_ps
}
set table [open $prefix.csv w]
puts $table "key,value"
dict for {key value} $figures {
    puts $table "$key,$value"
}
close $table
set text [open $prefix.txt w]
puts $text "Flat timing of era_top, $stage, mode $mode, corner $corner"
puts $text "Clocks: $clock_mode"
puts $text [join $summary "\n"]
close $text
puts "flat_timing: figures in $prefix.csv, summary in $prefix.txt"

# Fail on what the run must not show
set problems {}
foreach key $required_keys {
    if {![dict exists $figures $key]} {
        lappend problems "missing report section: $key"
    }
}
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    if {[string is double -strict $wns] && $wns < 0.0} {
        lappend problems "negative $check slack: ${check}_wns_ps $wns, ${check}_tns_ps $tns, worst paths in $prefix.$check.rpt"
    }
}
if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] nets without parasitics, first [lrange $unannotated 0 4]"
}
if {$insertion > 595.0} {
    lappend problems "clock insertion [ps $insertion] ps exceeds 595 ps"
}
if {$middle_spread > 100.0} {
    lappend problems "clock skew [ps $middle_spread] ps between the midpoints of the sinks of both levels exceeds 100 ps"
}
if {[llength $failing]} {
    lappend problems "[llength $failing] slice ports cover their flat arrival by less than 30 ps, first [lrange $failing 0 4]"
}
if {[llength $early_failing]} {
    lappend problems "[llength $early_failing] slice ports have a negative early cover, first [lrange $early_failing 0 4]"
}
if {[llength $unchecked]} {
    lappend problems "[llength $unchecked] slice port pins have flat hold paths that the slice's own run does not time, first [lrange $unchecked 0 4]"
}
foreach problem $problems {
    puts "flat_timing: FAIL: $problem"
}
if {[llength $problems]} {
    exit 1
}
puts "flat_timing: PASS: $stage $mode $corner"
