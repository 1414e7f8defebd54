source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

load_stage 3_scan
read_sdc $::env(SDC)
set_wires
bar_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# AXI OUTPUT REGISTERS
# Left free, the placer pulled the AXI output registers down the spine
# toward the write queue, up to 210 um from their pins, and the output
# paths missed their budget by 25 ps in flat timing. They are held in the
# north band under the AXI pins, and the queue paths take the distance.
if {$level eq "rxe_top"} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin_x {}
    foreach bterm [$block getBTerms] {
        if {[string match axi_* [$bterm getName]]} {
            lappend pin_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
        }
    }
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block axi_output]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$pin_x] - 10 * $micron}] \
        [expr {[$core yMax] - int(30.24 * $micron)}] [expr {[tcl::mathfunc::max {*}$pin_x] + 10 * $micron}] [$core yMax]
    set group [odb::dbGroup_create $region axi_output]
    foreach inst [$block getInsts] {
        if {[string match {u_axi_write.axi_*} [$inst getName]]} {
            $group addInst $inst
        }
    }
}

# GLOBAL PLACEMENT
# Cells swell until the routes reach 90% of the capacity that global
# routing leaves after its reserve.
pad_cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 -routability_target_rc_metric 0.9

# SCAN CHAINS
stitch_chains $scan_plan

# PORT BUFFERS
# After the stitching, so the scan outputs get theirs too. RVT keeps the
# threshold share of the ports out of the SLVT count.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# DESIGN RULES
# The fanout limit gives scan_en its buffer tree.
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_test_nets

# TIMING REPAIR
# The paths as synthesis built them are kept, since they show where the RTL
# is deep.
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 50 -fields {fanout cap slew} -digits 1 > $reports/4_setup_before_repair.txt
report_wns -digits 1 > $reports/4_summary.txt
report_tns -digits 1 >> $reports/4_summary.txt
repair_timing -setup
report_wns -digits 1 >> $reports/4_summary.txt
report_tns -digits 1 >> $reports/4_summary.txt

save_stage 4_place
