# Scan flop swap

# Replace each DFFHQN flop with the SDFH flop of the same drive and flavour.
# The two masters have different pins, so each flop is rebuilt under its own
# name with its nets, which keeps the register names that equivalence pairs.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # Note the flop's nets
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Rebuild it as a scan flop
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Refuse flops without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan_swap: $swapped flops swapped for scan flops"
