source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
set picture_dir [input_file PICTURE_DIR build/age_tile/route]
read_def [file join $picture_dir final.def]

# supplies hidden, so that the signal routing over the array shows
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $picture_dir age_tile_routed.png]
