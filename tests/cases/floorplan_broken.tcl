# A broken slice floorplan for check_floorplan: a memory turned back so its
# pins face the far end, two ingress bits swapped on the spine edge, and a
# scan chain cut at one flop.
set block [ord::get_db_block]

set memory [lindex [macros_of fakeram_256x64] 1]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setPlacementStatus FIRM

set low [[$block findBTerm {beat_data[8]}] getBPins]
set high [[$block findBTerm {beat_data[9]}] getBPins]
set low_box [lindex [[lindex $low 0] getBoxes] 0]
set high_box [lindex [[lindex $high 0] getBoxes] 0]
set low_rect [list [$low_box xMin] [$low_box yMin] [$low_box xMax] [$low_box yMax] [$low_box getTechLayer]]
set high_rect [list [$high_box xMin] [$high_box yMin] [$high_box xMax] [$high_box yMax] [$high_box getTechLayer]]
odb::dbBox_destroy $low_box
odb::dbBox_destroy $high_box
lassign $high_rect x0 y0 x1 y1 layer
odb::dbBox_create [lindex $low 0] $layer $x0 $y0 $x1 $y1
lassign $low_rect x0 y0 x1 y1 layer
odb::dbBox_create [lindex $high 0] $layer $x0 $y0 $x1 $y1

set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SI] disconnect
        break
    }
}
