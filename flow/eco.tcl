source [file join [file dirname [info script]] common.tcl]

load_stage 8_route {SS FF}
source $platform/setRC.tcl
bar_cells
pad_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set reports $out/reports
file mkdir $reports

# EXTRACTED TIMING
# The extraction reaches the timer, at both corners, through a SPEF file.
proc annotate {} {
    global platform out
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/9_eco.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $out/9_eco.spef
    }
}
annotate
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $reports/9_eco_summary.txt
report_worst_slack -min -digits 1 >> $reports/9_eco_summary.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/9_eco_hold_before.txt

# REPAIR
# Routed wires differ from their global routes by enough to leave a few
# slews over Liberty's limit and a few hold and setup misses, so these are
# mended here on extracted wires, and only the touched nets are routed
# again.
global_route -start_incremental
# Sign-off extracts afresh and read slews up to a quarter over this
# extraction on the first routed slice, so the limits keep a margin here.
# At the top the repair would also buffer every net into a slice for
# sharper edges (7,805 buffers and 8,500 routing faults on the first try),
# so every net but the two test ports' is held by dont_touch there. The
# test_mode wire, which no port buffer takes while it is under case
# analysis, ran 307 um unbuffered in T18 and broke the slew limit.
if {$level eq "rxe_top"} {
    set held_nets [get_nets -filter "name != test_mode && name != scan_en" *]
    set_dont_touch $held_nets
}
repair_test_nets -slew_margin 25 -cap_margin 10
if {$level eq "rxe_top"} {
    unset_dont_touch $held_nets
}
set_propagated_clock [all_clocks]
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/9_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer -verbose 1

save_stage 9_eco

# REPORTS
annotate
report_wns -digits 1 >> $reports/9_eco_summary.txt
report_tns -digits 1 >> $reports/9_eco_summary.txt
report_worst_slack -min -digits 1 >> $reports/9_eco_summary.txt
report_design_area >> $reports/9_eco_summary.txt
