source [file join [file dirname [info script]] common.tcl]

load_stage 9_eco {SS FF}
set reports $out/reports
file mkdir $reports

# FILL
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already there. Each threshold has its own, so that the
# implant of a gap matches its neighbours.
set fillers {}
foreach vt $vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# FINAL DATABASE
# The database and the DEF are written before any extraction, which drops
# the router's patches.
file mkdir $out/final
write_db $out/final/$level.odb
write_def $out/final/$level.def
write_verilog $out/final/$level.v
write_verilog -include_pwr_gnd $out/final/$level.pg.v

# ROUTED TIMING
# Port delays count from the mean arrival, so the constraints are read once
# the extracted wires are in.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final/$level.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/final/$level.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/9_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/9_hold.txt
report_wns -digits 1 > $reports/9_summary.txt
report_tns -digits 1 >> $reports/9_summary.txt
report_worst_slack -min -digits 1 >> $reports/9_summary.txt
report_design_area >> $reports/9_summary.txt
report_clock_skew -digits 1 > $reports/9_skew.txt
report_clock_latency -digits 1 > $reports/9_latency.txt

# CONSTRAINTS AS RESOLVED
# Written for the hand-off, with the mean-arrival reference pins that this
# layout gives.
write_sdc $out/final/$level.func.sdc
read_sdc [string map {.func. .shift.} $::env(SDC)]
write_sdc $out/final/$level.shift.sdc
