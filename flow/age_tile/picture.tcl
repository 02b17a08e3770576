source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
read_def [file join $place_dir placed.def]

# placement density, to show where the tile is crowded or left empty
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} [file join $place_dir $design.png]
