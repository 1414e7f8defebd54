# A broken placed slice for check_placed: a port that the constraints name is
# gone, one flop has lost its clock, a cache macro sits on a staging macro,
# and one cell has lost its supply.
set block [ord::get_db_block]

odb::dbBTerm_destroy [$block findBTerm wr_pull]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm VDD] disconnect
        break
    }
}

set staging [lindex [macros_of fakeram_256x64] 0]
set cache [lindex [macros_of fakeram7_128x64] 0]
$cache setPlacementStatus PLACED
$cache setLocation {*}[$staging getLocation]
$cache setPlacementStatus FIRM
