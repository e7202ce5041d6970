# Database to DEF

read_db $::env(DATABASE)
write_def $::env(DEF)
puts "write_def: $::env(DEF)"
