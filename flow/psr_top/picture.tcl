# Placed top picture

read_db $::env(TOP_PICTURE_ODB)

# Show cells, partitions and pins without the supply grid
set options {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8 \
                } {
    lappend options -display_option [list $control false]
}

# Save the requested number of pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / $::env(TOP_PICTURE_PIXELS)}] {*}$options $::env(TOP_PICTURE_PNG)
