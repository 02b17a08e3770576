source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def [file join build age_top route final.def]

# supplies hidden, so that the signal routing over the band and the spine shows
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join build age_top route age_top_routed.png]
