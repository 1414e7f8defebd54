source [file join [file dirname [info script]] .. flow common.tcl]

# Times the top and every slice copy as one design: both final netlists,
# the top's parasitics, and each copy's slice parasitics on its own path.
# One mode and one corner a session, as sign-off times them.
set mode $::env(MODE)
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/rxe_top.$mode.sdc"}]
set slice_out $::env(BUILD)/rxe_slice/final
set top_out $::env(BUILD)/rxe_top/final

# The slices are read from their netlist here, not from their views.
set level rxe_flat
read_libraries $corner
read_verilog $slice_out/rxe_slice.v
read_verilog $top_out/rxe_top.v
link_design rxe_top

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_out/rxe_top.spef
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rxe_slice" *] {get_full_name $cell}]]
foreach copy $copies {
    read_spef -path $copy $slice_out/rxe_slice.spef
}

# REPORTS
set reports $::env(BUILD)/rxe_top/reports
file mkdir $reports
set name [expr {[info exists ::env(MODE_SDC)] ? "flat_case" : "flat_${mode}_$corner"}]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/$name.setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/$name.hold.txt
# The timer's own figures are in seconds.
proc in_ps {seconds} {
    sta::time_sta_ui $seconds
}
set setup [in_ps [sta::worst_slack_cmd max]]
set hold [in_ps [sta::worst_slack_cmd min]]
set lines [list [format "mode %s, corner %s, %d slice copies" $mode $corner [llength $copies]]]
lappend lines [format "setup: worst %.1f ps, total %.1f ps" $setup [in_ps [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold: worst %.1f ps, total %.1f ps" $hold [in_ps [sta::total_negative_slack_cmd min]]]
set channel [open $reports/$name.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
    puts "     $line"
}

# VERDICT
if {[llength $copies] != 8} {
    puts "flat_timing: FAIL, [llength $copies] slice copies found, 8 expected"
    exit 1
}
if {$setup < 0 || $hold < 0} {
    puts [format "flat_timing: FAIL, %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
    exit 1
}
puts [format "flat_timing: PASS, %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
