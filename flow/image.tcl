source $::env(DESIGN_SETUP)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

set show_power [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.0}]
save_image -resolution $resolution \
    -display_option [list Nets/Power $show_power] \
    -display_option [list Nets/Ground $show_power] \
    -display_option {Layers/TopMetal2 false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(IMAGE_PNG)
