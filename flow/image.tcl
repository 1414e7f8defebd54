source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(DEF)

# The die sets the area, since a session without a window has no view to fit.
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $unit}}]
# Cells narrower than a pixel are not drawn, so the scale stays under
# 0.2 um a pixel unless a width in pixels is asked for.
if {[info exists ::env(PIXELS)]} {
    set resolution [expr {[lindex $area 2] / $::env(PIXELS)}]
} else {
    set resolution [expr {min(0.2, max(0.02, [lindex $area 2] / 2000.0))}]
}
# Supply wires would hide the cells.
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
