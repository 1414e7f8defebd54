source [file join [file dirname [info script]] common.tcl]

load_stage 7_grt {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wires
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set reports $out/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer -verbose 1

save_stage 8_route
