# The identifier's tie cells, kept by name
#
# Each bit of the identifier has a tie cell of each polarity (u_high and
# u_low of its era_id_bit), one of which drives the bit's net while the
# other's output stays open, so that a change to the metal layers alone can
# move the net to the other cell. Both cells and the net are kept from dead
# logic removal, tie fanout repair and every later repair. With ID_PLACE set,
# each open cell is set beside the one that drives the bit, once global
# placement has put that one by its loads.

set block [ord::get_db_block]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![regexp {gen_id[^0-9]*([0-9]+).*u_bit.*(u_high|u_low)$} [$inst getName] -> bit kind]} continue
  dict set pairs $bit $kind $inst
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
if {[dict size $pairs] != 32} {
  error "identifier.tcl: [dict size $pairs] identifier bits found, not 32"
}
set moved 0
dict for {bit pair} $pairs {
  if {![dict exists $pair u_high] || ![dict exists $pair u_low]} {
    error "identifier.tcl: bit $bit lacks a tie cell"
  }
  set driving {}
  set open {}
  foreach kind {u_high u_low} {
    set inst [dict get $pair $kind]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      lappend open $inst
    } else {
      lappend driving $inst
    }
  }
  if {[llength $driving] != 1 || [llength $open] != 1} {
    error "identifier.tcl: bit $bit has [llength $driving] driving tie cells, not 1"
  }
  if {[info exists ::env(ID_PLACE)] && $::env(ID_PLACE)} {
    set used [lindex $driving 0]
    lassign [$used getLocation] x y
    set spare [lindex $open 0]
    $spare setOrient [$used getOrient]
    $spare setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $spare setPlacementStatus PLACED
    incr moved
  }
}
puts "identifier.tcl: 32 identifier bits kept, $moved open tie cells set beside their pair"
