source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def [file join $place_dir placed.def]

# the standard cells are too small to draw at this width, so their density is shown
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} [file join $place_dir $design.png]
