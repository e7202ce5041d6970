# Database from a patched DEF

foreach name {LEFS DEF DATABASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "read_def.tcl: FAIL: $name is not set"
    exit 1
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(DATABASE)
puts "read_def.tcl: wrote $::env(DATABASE)"
