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
# At the top the repair would also buffer every net into or over a slice
# for sharper edges (7,805 buffers and 8,500 routing faults on the first
# try; 8,025 buffers in 7,500 nets when only the nets into the slices were
# held), so every net but those of the two test trees is held by
# dont_touch there. The test_mode wire, which no port buffer takes while it
# is under case analysis, ran 307 um unbuffered in T18 and broke the slew
# limit, and in C4 a scan enable branch of the AXI output registers did.
if {$level eq "rxe_top"} {
    set tree_nets [dict create]
    foreach net [lindex [test_tree] 0] {
        dict set tree_nets $net 1
    }
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $tree_nets $net]} {
            lappend held_nets $net
        }
    }
    # The top's own nets whose slew already uses the margin are freed too,
    # so long as they reach no slice (in C4 three register outputs of the
    # merge chain read 0.33 ns at sign-off).
    set block [ord::get_db_block]
    # A quarter under Liberty's 320 ps, in the libraries' unit of ps.
    set_max_transition 240 [current_design]
    set slew_report $out/reports/9_eco_slew_before.txt
    report_check_types -max_slew -violators > $slew_report
    set near_nets [dict create]
    set channel [open $slew_report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set into_slice 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "rxe_slice"} {
                set into_slice 1
            }
        }
        if {!$into_slice} {
            dict set near_nets $net 1
        }
    }
    close $channel
    read_sdc $::env(SDC)
    set held_nets [lmap net $held_nets {expr {[dict exists $near_nets $net] ? [continue] : $net}}]
    puts "eco: [llength $held_nets] nets held, [dict size $tree_nets] test tree nets and [dict size $near_nets] nets near the slew limit free"
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
}
repair_test_nets -slew_margin 25 -cap_margin 10
if {$level eq "rxe_top"} {
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}
set_propagated_clock [all_clocks]
# The top's output budgets count from the top's own registers' mean clock
# arrival. Timed flat, the mean also takes in the slices' registers, which
# the clock reaches about 90 ps sooner (470.6 ps against 558.9 ps at the AXI
# output registers in C4), so a host output with less than that in hand at
# the top missed flat (-10.0 ps at axi_awaddr[8] in C4). The setup repair
# therefore sees the core clock's outputs with 100 ps more taken, and the
# constraints are read again after it.
if {$level eq "rxe_top"} {
    set core [at_mean_arrival core_clk]
    set_output_delay {*}$core -max 650 [get_ports -filter "direction == output" axi_*]
    set_output_delay {*}$core -max 500 [get_ports {pkt_ready fill_ready fill_free_*}]
}
hold_test_tree {
    repair_timing -setup
    if {$level eq "rxe_top"} {
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
    }
    repair_timing -hold -hold_margin 10
}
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
