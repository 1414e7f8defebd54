source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
read_sdc $::env(SDC)
set_wires
bar_cells
pad_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_detail

# REPORTS
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/5_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_hold.txt
report_wns -digits 1 > $reports/5_summary.txt
report_tns -digits 1 >> $reports/5_summary.txt
report_worst_slack -min -digits 1 >> $reports/5_summary.txt
report_design_area >> $reports/5_summary.txt
check_setup -verbose > $reports/5_check_setup.txt
report_cell_usage -verbose > $reports/5_cells.txt

# THRESHOLD SHARE
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $reports/5_threshold.txt w]
dict for {vt count} $counts {
    puts $channel [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $channel
