source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
set picture_dir [input_file PICTURE_DIR build/age_top/route]
read_def [file join $picture_dir final.def]

# supplies hidden, so that the signal routing over the band and the spine shows
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $picture_dir age_top_routed.png]
