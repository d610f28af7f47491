# LAYOUT PICTURE
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# The supply straps would hide the cells, so only the signal layers and the instances are drawn.
set hidden {Nets/Power Nets/Ground Layers/met5 Layers/via4 Layers/met4 Layers/via3 Misc/Instances/names}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
file mkdir [file dirname $::env(PICTURE)]
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE)
