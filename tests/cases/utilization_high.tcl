# A slice whose scan flops are all of the largest drive, which takes the
# starting utilization well over the outline's 52%.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFHx[12]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [$db findMaster SDFHx4_ASAP7_75t_$vt]
    }
}
