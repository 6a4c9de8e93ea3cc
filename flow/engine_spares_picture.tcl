source flow/common.tcl
read_layout_views
read_def $::env(FLOW_PICTURE_DEF)
# The area given (the engine's spine, or the whole tile), with the spare cells and their tie cells
# highlighted over the other cells. The highlight needs the GUI, which runs off screen.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*} {
    lappend options -display_option [list $control false]
}
select -type Inst -name spare_* -highlight 0
lassign $::env(FLOW_PICTURE_AREA) x0 y0 x1 y1
save_image -resolution 0.2 -area [list $x0 $y0 $x1 $y1] {*}$options $::env(FLOW_PICTURE)
exit
