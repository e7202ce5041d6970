# Layout picture from a DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the grid and tracks
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $::env(IMAGE)
puts "picture: $::env(IMAGE)"
