source [file join [file dirname [info script]] common.tcl]

load_stage 5_detail {SS FF}
read_sdc $::env(SDC)
set_wires
bar_cells
pad_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# MEMORY CLOCKS OFF THE TREE
# The tree builder would give the memories a macro tree of their own, which
# clocks them well before the registers around them and costs hold buffers
# on every macro input. Each memory's clock passes through a clock gate of
# its own; the gates' clock inputs leave the tree here and join it once it
# is built, so that the tree builder sees neither the gates nor the macros.
set memories [concat [macros_of fakeram_256x64] [macros_of fakeram7_128x64]]
set gates [memory_gates]
set memory_roots {}
dict for {memory gate} $gates {
    set pin [$gate findITerm CLK]
    dict set memory_roots [$memory getName] [[$pin getNet] getName]
    $pin disconnect
}

# CLOCK TREE
# The skew bound keeps the tree from spending skew on data paths, which
# sign-off would count against the port registers. Slews stay under 60 ps
# at the slow corner, within the typical limit with room. At the top the
# slices' clock pins are sinks whose insertion delay their timing views
# give, so the top's registers are balanced to the slices' registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 -max_slew 60 -sink_clustering_size 20 -sink_clustering_max_diameter 30

# MEMORY CLOCKS ON THE REGISTER TREE
# The memories sit apart from the registers, so a leaf net of the register
# tree would need a long wire to reach one and would come late. Each memory
# instead gets a buffer of its own, next to its clock pin and driven by its
# clock gate, so that it is clocked with the registers of the leaf buffer
# nearest its pin. The gate and the buffer stand where one leaf buffer
# stood before the gate was added, so the gate's clock input is tapped one
# level up the tree: from the net that drives the buffer that drives that
# leaf buffer's own input. Leaves behind clock gates are never taken.
proc leaf_nets {root} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet $root]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$cell findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set db [ord::get_db]
set memory_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set channel [open $reports/6_memory_clocks.txt w]
set memory_taps {}
foreach memory $memories {
    set root [dict get $memory_roots [$memory getName]]
    set pin [$memory findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach net [leaf_nets $root] {
        set driver [driver_of_net $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no buffered register leaf of $root for [$memory getName]"
    }
    set parent [[$best findITerm A] getNet]
    set above [driver_of_net $parent]
    if {$above eq "" || ![regexp {^(BUF|HB)} [[$above getMaster] getName]]} {
        error "cts: the leaf of [$memory getName] has no buffer above it to tap"
    }
    set tap [[$above findITerm A] getNet]
    # The buffers further up, whose outputs the balancing below may take
    # instead.
    set ladder [list $above]
    set step $above
    while {[llength $ladder] < 4} {
        set step [driver_of_net [[$step findITerm A] getNet]]
        if {$step eq "" || ![regexp {^(BUF|HB)} [[$step getMaster] getName]]} {
            break
        }
        lappend ladder $step
    }
    if {[llength $ladder] < 2} {
        error "cts: the tap of [$memory getName] is not driven by a buffer"
    }
    set gate [dict get $gates $memory]
    [$gate findITerm CLK] connect $tap
    set gated [[$gate findITerm GCLK] getNet]
    set name [string map {. _ [ _ ] _ \\ {}} [$memory getName]]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$name]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    $gated setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # Just outside the pin edge of the mirrored macro, in its pin channel,
    # with the gate beside it.
    lassign $memory_buffer_offset dx dy
    $buffer setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $buffer setPlacementStatus PLACED
    lassign $memory_gate_offset dx dy
    $gate setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $gate setPlacementStatus PLACED
    dict set memory_taps [$memory getName] [list $gate $buffer $ladder]
    puts $channel [format "%-48s leaf %-26s first tap %-26s %.1f um" [$memory getName] [$parent getName] \
        [$tap getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# BALANCING THE MEMORY PINS
# A memory's pin must be clocked with the registers that launch its inputs
# and take its read data, not only near its own leaf, and the gate and its
# buffer take longer than one level of the tree. So, with the tree's wires
# estimated, each memory's delay from its tap to its pin is measured, and
# its gate is moved to the output of whichever buffer up the tree (its
# first tap, or up to two levels above it, or the level below) brings the
# pin nearest the mean arrival at the slice's registers.
proc pin_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [pin_arrival $pin]}]
            incr count
        }
    }
    expr {$sum / $count}
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set target [register_mean]
puts $channel [format "mean arrival at the registers (SS, placement wires): %.1f ps" $target]
dict for {name taps} $memory_taps {
    lassign $taps gate buffer ladder
    set delay [expr {[pin_arrival [get_pins [$buffer getName]/Y]] - [pin_arrival [get_pins [[lindex $ladder 1] getName]/Y]]}]
    set best_level 1
    set best_error 1e9
    set level 0
    foreach step $ladder {
        set estimate [expr {[pin_arrival [get_pins [$step getName]/Y]] + $delay}]
        if {abs($estimate - $target) < $best_error} {
            set best_error [expr {abs($estimate - $target)}]
            set best_level $level
            set best_estimate $estimate
        }
        incr level
    }
    set chosen [[[lindex $ladder $best_level] findITerm Y] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $chosen
    puts $channel [format "%-48s tap %-26s (%d buffers above the leaf's) pin about %.1f ps" $name \
        [$chosen getName] [expr {$best_level + 1}] $best_estimate]
}
close $channel

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the mean arrival at the registers, which is
# taken once the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1 > $reports/6_skew_before_repair.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/6_hold_before_repair.txt
report_worst_slack -max -digits 1 > $reports/6_summary.txt
report_worst_slack -min -digits 1 >> $reports/6_summary.txt

# TIMING REPAIR
# Hold is repaired at both corners with 10 ps in hand, since a slice's
# paths read a few ps worse in flat timing than alone.
hold_test_tree {
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement

save_stage 6_cts

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/6_skew.txt
report_clock_latency -digits 1 > $reports/6_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/6_hold.txt
report_wns -digits 1 >> $reports/6_summary.txt
report_tns -digits 1 >> $reports/6_summary.txt
report_worst_slack -min -digits 1 >> $reports/6_summary.txt
report_design_area >> $reports/6_summary.txt
