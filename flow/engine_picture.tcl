source [file dirname [info script]]/common.tcl
read_layout_views
read_def $::env(FLOW_PICTURE_DEF)

# The supply grid and the tap cells would hide the spine's cells.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(FLOW_PICTURE)
