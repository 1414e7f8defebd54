# A slice with every other logic cell swapped to its SLVT twin, which puts
# SLVT well over the specification's share.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt] && ![regexp {^(FILLER|TAPCELL)} $name]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [incr count] % 2 == 0} {
            $inst swapMaster $twin
        }
    }
}
