source [file join [file dirname [info script]] common.tcl]

load_stage 6_cts {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wires
bar_cells
pad_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set reports $out/reports
file mkdir $reports

# GLOBAL ROUTE
# A quarter of every layer's tracks is held back for the detailed router.
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/7_congestion.rpt -verbose

# TIMING REPAIR ON ROUTED WIRES
# The mean clock arrival that the port delays count from is taken again on
# the routed clock wires.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $reports/7_summary.txt
report_worst_slack -min -digits 1 >> $reports/7_summary.txt
global_route -start_incremental
# At the top, repair_design on global routes buffers nearly every net into
# a slice for sharper edges, which no limit asks for, and fills the spine
# with the buffers. The top keeps the repair of its placement and clock
# tree, and the ECO on the routed wires mends what extraction finds.
hold_test_tree {
    if {$level ne "rxe_top"} {
        repair_design
    }
    repair_timing -setup
    repair_timing -hold -hold_margin 10
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repaired.rpt

# ANTENNAS
# The kit's LEF holds no antenna rules, so this finds nothing on ASAP7 and
# stays for a kit that has them.
repair_antennas

check_placement
save_stage 7_grt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/7_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/7_hold.txt
report_wns -digits 1 >> $reports/7_summary.txt
report_tns -digits 1 >> $reports/7_summary.txt
report_worst_slack -min -digits 1 >> $reports/7_summary.txt
report_design_area >> $reports/7_summary.txt
if {$level eq "rxe_top"} {
    source [file join [file dirname [info script]] spine_cuts.tcl]
}
