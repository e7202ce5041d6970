# Read back one shift-mode timing view

foreach name {LEVEL CORNER VIEW SDC LIBS OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_shift_view: FAIL: $name is not given"
        exit 1
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set view $::env(VIEW)
foreach file [list $view $::env(SDC)] {
    if {![file readable $file]} {
        puts "handoff_shift_view: FAIL: $file cannot be read"
        exit 1
    }
}

# Check that the constraint file is of shift mode at this corner
set corner_names {slow SS typical TT fast FF}
set handle [open $::env(SDC) r]
set first [gets $handle]
set text [read $handle]
close $handle
set expected "# $level constraints in shift mode at [dict get $corner_names $corner] ($corner)"
if {$first ne $expected} {
    puts "handoff_shift_view: FAIL: $::env(SDC) begins with '$first', where '$expected' was expected"
    exit 1
}

# Count the timing groups of the view's text
set handle [open $view r]
set liberty [read $handle]
close $handle
set written {}
foreach type {rising_edge setup_rising hold_rising} {
    dict set written $type [regexp -all "timing_type : $type;" $liberty]
}

# Read the cell views for the port drivers, then the view alone
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_liberty $view
set library ${level}_shift_$corner
set cell [sta::find_liberty_cell $level]
if {$cell eq "" || $cell eq "NULL" || [[$cell liberty_library] name] ne $library} {
    puts "handoff_shift_view: FAIL: $view holds no cell $level in a library $library"
    exit 1
}

# Count the arcs and checks that the timer read
set roles {}
set arc_ports {}
set check_ports {}
foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    dict incr roles $role
    if {$role eq "Reg Clk to Q"} {
        dict set arc_ports [[$arcs to] bus_name] 1
    } elseif {$role in {setup hold}} {
        dict set check_ports [[$arcs to] bus_name] 1
    }
}
set read [dict create \
    rising_edge [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}] \
    setup_rising [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}] \
    hold_rising [expr {[dict exists $roles hold] ? [dict get $roles hold] : 0}]]
foreach type {rising_edge setup_rising hold_rising} {
    if {[dict get $read $type] != [dict get $written $type]} {
        puts "handoff_shift_view: FAIL: $view has [dict get $written $type] $type groups, and the timer read [dict get $read $type]"
        exit 1
    }
    if {[dict get $read $type] == 0} {
        puts "handoff_shift_view: FAIL: $view has no $type group"
        exit 1
    }
}
set arcs_read [dict get $read rising_edge]
set checks_read [expr {[dict get $read setup_rising] + [dict get $read hold_rising]}]
puts [format "handoff_shift_view: %s read, %d clock-to-output arcs on %d outputs, %d checks (%d setup, %d hold) on %d inputs" \
    [file tail $view] $arcs_read [dict size $arc_ports] $checks_read \
    [dict get $read setup_rising] [dict get $read hold_rising] [dict size $check_ports]]

# Wrap the view in a netlist of one instance
# Some readers list a bus beside its bits, so a bus is taken from its bits.
set ports {}
foreach pin [get_lib_pins -of_objects [get_lib_cells $library/$level]] {
    set direction [get_property $pin direction]
    if {$direction in {input output}} {
        dict set ports [get_full_name $pin] $direction
    }
}
set buses {}
dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set ports $bus $direction
    }
}
set wrapper ${level}_view
set stem [file join [file dirname $::env(OUTPUT)] [lindex [split [file tail $::env(OUTPUT)] .] 0]]
set netlist ${stem}_wrapper.v
set handle [open $netlist w]
set names [lsort -unique [lmap name [dict keys $ports] { regsub {\[\d+\]$} $name {} }]]
puts $handle "module $wrapper ([join $names {, }]);"
foreach name $names {
    if {[dict exists $buses $name]} {
        set bits [lsort -integer [dict get $buses $name]]
        puts $handle "  [dict get $ports $name] \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
        puts $handle "  [dict get $ports $name] $name;"
    }
}
puts $handle "  $level u_view ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design $wrapper

# Read the released constraints without their reference pin
# The port delays of the file count from the clock arrival at a register
# inside the level, which the view does not hold. They are read here from
# the clock edge, and the comparison adds sign-off's arrival at that
# register. The view is written without derates, so the file's plain 5%
# derate is kept for its arcs, as chip timing would set it. Derates that
# name the level's own cells or instances have no object here and are left
# out.
set commands {}
set references {}
foreach command [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^\s*current_design\M} $command]} continue
    if {[regexp {^\s*set_timing_derate\M.*\[get_(cells|lib_cells)\M} $command]} continue
    if {[regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $command -> pin]} {
        dict set references $pin 1
        regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
    }
    lappend commands $command
}
if {[dict size $references] != 1} {
    puts "handoff_shift_view: FAIL: $::env(SDC) names [dict size $references] reference pins, where one was expected"
    exit 1
}
set reference [lindex [dict keys $references] 0]
set constraints ${stem}_wrapper.sdc
set handle [open $constraints w]
puts $handle [join $commands \n]
close $handle
read_sdc $constraints

# Check that the mode took effect
set period [get_property [get_clocks clk] period]
if {abs($period - 10000.0) > 0.01} {
    puts "handoff_shift_view: FAIL: clk has a period of $period ps, where 10000 ps was expected"
    exit 1
}

# Worst slack at each port, in ps
# A check that the constraints cut, such as hold from rst_n at the top,
# has no figure and is written as none.
set rows {}
foreach pin [get_lib_pins -of_objects [get_lib_cells $library/$level]] {
    set name [get_full_name $pin]
    if {[dict exists $arc_ports $name]} {
        set object [get_ports $name]
        set direction output
    } elseif {[dict exists $check_ports $name]} {
        set object [get_pins u_view/$name]
        set direction input
    } else {
        continue
    }
    set row [list $name $direction]
    foreach property {slack_max slack_min} {
        set slack [get_property $object $property]
        lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}]
    }
    lappend rows [join $row ,]
}
set handle [open $::env(OUTPUT) w]
puts $handle "# $level $corner $library arcs $arcs_read checks $checks_read outputs [dict size $arc_ports] inputs [dict size $check_ports] reference $reference"
puts $handle [join $rows \n]
close $handle
puts "handoff_shift_view: wrote [llength $rows] ports to $::env(OUTPUT)"
