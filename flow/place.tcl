source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

load_stage 3_scan
read_sdc $::env(SDC)
set_wires
bar_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# MEMORY CLOCK GATES
# Each memory's clock gate goes into the macro's pin channel beside its
# clock pin, where the clock tree step puts the buffer that it drives, and
# stays there while the global placer pulls the enable's logic towards it.
set gate_cells {}
dict for {memory gate} [memory_gates] {
    lassign [[$memory findITerm clk] getAvgXY] found x y
    lassign $memory_gate_offset dx dy
    $gate setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $gate setPlacementStatus FIRM
    lappend gate_cells $gate
}

# GLOBAL PLACEMENT
# Cells swell until the routes reach 90% of the capacity that global
# routing leaves after its reserve.
pad_cells
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1 -routability_target_rc_metric 0.9

foreach gate $gate_cells {
    $gate setPlacementStatus PLACED
}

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
hold_test_tree {
    repair_timing -setup
}
report_wns -digits 1 >> $reports/4_summary.txt
report_tns -digits 1 >> $reports/4_summary.txt

save_stage 4_place
