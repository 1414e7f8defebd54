source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}
proc note {text} {
    puts "     $text"
}

load_stage $::env(STAGE)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::unit}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
# Starting utilization of the slice in percent, judged before placement
# adds its buffers (at the scan stage), with the tolerance of the outline's
# grid; the memories' and slices' halo in um.
set utilization_target 52.0
set utilization_tolerance 1.0
set starting [expr {$::env(STAGE) in {2_floorplan 3_scan}}]
set halo 1.0
set halo_tolerance 0.3

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$level eq "rxe_slice" && $starting && abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "slice starting utilization %.1f%% is not within %.0f of %.0f%%" $utilization $utilization_tolerance $utilization_target]
}

# KEEP-OUTS
# No row, and so no cell, may enter the halo round a macro.
set overlaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        set reach [expr {round(($halo - $halo_tolerance) * $unit)}]
        if {[$box xMin] < [$m xMax] + $reach && [$m xMin] - $reach < [$box xMax] && [$box yMin] < [$m yMax] + $reach && [$m yMin] - $reach < [$box yMax]} {
            incr overlaps
        }
    }
}
if {$overlaps} {
    fail "$overlaps rows enter the $halo um halo of a macro"
}
if {$level eq "rxe_slice"} {
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        }
    }
    if {$soft < 4} {
        fail "$soft soft blockages over the memories' pin channels, 4 expected"
    }
}

# PINS
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x1 >= [$::die xMax]} {return east}
    if {$x0 <= [$::die xMin]} {return west}
    if {$y1 >= [$::die yMax]} {return north}
    if {$y0 <= [$::die yMin]} {return south}
    return inside
}

# Ports of a pattern on one edge, on the layers given, and each bus in bit
# order along the edge (rising: the coordinate grows with the bit index).
proc hold_pins {pattern edge layers rising} {
    set buses {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} {
            continue
        }
        set box [pin_box $name]
        if {$box eq ""} {
            fail "port $name has no pin"
            continue
        }
        if {[edge_of $box] ne $edge} {
            fail "port $name is on the [edge_of $box] edge, not the $edge edge"
        }
        if {[lindex $box 4] ni $layers} {
            fail "port $name is on [lindex $box 4], not on [join $layers { or }]"
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set along [expr {$edge in {north south} ? ([lindex $box 0] + [lindex $box 2]) / 2 : ([lindex $box 1] + [lindex $box 3]) / 2}]
            dict lappend buses $bus [list $bit $along]
        }
    }
    dict for {bus bits} $buses {
        set previous ""
        foreach entry [lsort -integer -index 0 $bits] {
            lassign $entry bit along
            if {$previous ne "" && (($rising && $along <= $previous) || (!$rising && $along >= $previous))} {
                fail "bus $bus is out of bit order at bit $bit on the $edge edge"
                break
            }
            set previous $along
        }
    }
}

proc span_of {pattern} {
    set low 1e12
    set high -1e12
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [pin_box [$bterm getName]]
            set low [expr {min($low, [lindex $box 0])}]
            set high [expr {max($high, [lindex $box 2])}]
        }
    }
    return [list $low $high]
}

# Every slice port faces the spine (east), the narrow ports north of the
# wide ones, so that none of them turns into a channel.
if {$level eq "rxe_slice"} {
    foreach pattern {core_clk core_rst_n slice_id* scan_* beat_* entry_* free_* resp_* rbus_* wr_*} {
        hold_pins $pattern east {M4 M6} 0
    }
    set narrow_south 1e12
    foreach pattern {core_clk core_rst_n slice_id* scan_* entry_* free_* resp_* rbus_*} {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                set narrow_south [expr {min($narrow_south, [lindex [pin_box [$bterm getName]] 1])}]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[regexp {^(beat_data|wr_data)} [$bterm getName]] && [lindex [pin_box [$bterm getName]] 3] > $narrow_south} {
            fail "data port [$bterm getName] lies north of a narrow port"
            break
        }
    }
} else {
    foreach pattern {pkt_* fill_* axi_*} {
        hold_pins $pattern north {M5} 1
    }
    lassign [span_of pkt_*] packet_west packet_east
    lassign [span_of fill_*] fill_west fill_east
    lassign [span_of axi_*] axi_west axi_east
    if {!($packet_east < $fill_west && $fill_east < $axi_west)} {
        fail "north edge is not packet, fill, AXI write from west to east"
    }
    set slice_top [tcl::mathfunc::max {*}[lmap slice $macros {[$slice getBBox] yMax}]]
    foreach pattern {reg_* core_clk cfg_clk core_rst_n cfg_rst_n scan_* test_mode} {
        hold_pins $pattern west {M4 M6} 0
        if {[lindex [lsort -real [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [lindex [pin_box [$bterm getName]] 1] : 1e12}}]] 0] < $slice_top} {
            fail "ports $pattern enter below the north band"
        }
    }
}

# MACROS
# Memories: mirrored so that their pins face east, at the west end of the
# slice. Slices: even numbers in the west column as drawn, odd ones in the
# east column mirrored, two to a row from the north.
foreach macro $macros {
    set name [$macro getName]
    set master [$macro getMaster]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {[$master getName] in {fakeram_256x64 fakeram7_128x64}} {
        if {$orient ne "MY"} {
            fail "memory $name is $orient, not MY"
        }
        set east 0
        set west 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMax] >= [$box xMax] - 100} {incr east} else {incr west}
        }
        if {$west > 0} {
            fail "memory $name has $west signal pins off its east side"
        }
        if {[um [$box xMin]] > 100.0} {
            fail "memory $name is not at the west end of the slice"
        }
    } elseif {[$master getName] eq "rxe_slice"} {
        regexp {(\d+)} $name -> number
        set wanted [expr {$number % 2 ? "MY" : "R0"}]
        if {$orient ne $wanted} {
            fail "slice $name is $orient, not $wanted"
        }
        set west_column [expr {[$box xMin] < ([$die xMin] + [$die xMax]) / 2}]
        if {$west_column != ($number % 2 == 0)} {
            fail "slice $name is in the wrong column"
        }
    }
}
if {$level eq "rxe_top"} {
    set rows [lsort -integer -decreasing -unique [lmap slice $macros {[$slice getBBox] yMin}]]
    foreach slice $macros {
        regexp {(\d+)} [$slice getName] -> number
        if {[lsearch $rows [[$slice getBBox] yMin]] != $number / 2} {
            fail "slice [$slice getName] is not in row [expr {$number / 2}] from the north"
        }
    }
    set bottoms [lsort -integer -unique [lmap slice $macros {[$slice getBBox] yMin}]]
    set tops [lsort -integer -unique [lmap slice $macros {[$slice getBBox] yMax}]]
    for {set index 0} {$index < [llength $tops] - 1} {incr index} {
        set gap [um [expr {[lindex $bottoms [expr {$index + 1}]] - [lindex $tops $index]}]]
        if {$gap > 12.0} {
            fail [format "channel of %.2f um between slice rows, over 12 um" $gap]
        }
    }
}

# SCAN CHAINS
# Every flop is a scan flop and lies on exactly one chain, which runs from
# its scan_in port to its scan_out port on one clock, and never ends on a
# flop that feeds only another flop. Chains are stitched at placement.
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
if {$starting} {
    set scan_plan {}
}
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict set flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
        fail "flop [$inst getName] ($name) is no scan flop"
    }
}
# The next scan input, or the scan output port, behind a net; buffers and
# inverters that repair put in between are passed.
proc chain_step {net port} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return port
            }
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$cell getMaster] getName]]} {
                return $cell
            }
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return ""
}

set on_chain {}
foreach entry $scan_plan {
    lassign $entry domain first count
    set lengths {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set port "scan_out\[$chain\]"
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set step [chain_step $net $port]
        while {$step ne "" && $step ne "port"} {
            if {[dict exists $on_chain [$step getName]]} {
                fail "flop [$step getName] is on two chains"
                break
            }
            dict set on_chain [$step getName] $chain
            if {[clock_domain $step] ne $domain} {
                fail "chain $chain on $domain takes [$step getName] of [clock_domain $step]"
            }
            set last $step
            incr length
            set step [chain_step [[$step findITerm QN] getNet] $port]
        }
        if {$step ne "port"} {
            fail "chain $chain does not reach $port (it stops after $length flops)"
        }
        if {$last ne "" && [only_successor $last] ne ""} {
            fail "chain $chain ends on [$last getName], which feeds only [[only_successor $last] getName]"
        }
        lappend lengths $length
    }
    note "chains $first to [expr {$first + $count - 1}] on $domain: [join $lengths {, }] flops"
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths] + 2} {
        fail "chains on $domain differ in length: [join $lengths {, }]"
    }
}
set loose [expr {[dict size $flops] - [dict size $on_chain]}]
if {$loose && !$starting} {
    fail "$loose scan flops are on no chain"
}

# ROUTING LAYERS
# The flow's top signal layer and the supply pins' layer agree with the
# limits file, and no signal pin lies above the top signal layer.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $text -> limit_signal
regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> limit_supply
if {$top_signal_layer ne $limit_signal} {
    fail "flow routes signals up to $top_signal_layer, the limits say $limit_signal"
}
set signal_level [[$tech findLayer $limit_signal] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set box [pin_box [$bterm getName]]
    if {$box eq ""} {
        continue
    }
    set layer [lindex $box 4]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne [list $limit_supply]} {
            fail "supply pin [$bterm getName] is on [join [lsort -unique $layers] {, }], not $limit_supply"
        }
    } elseif {[[$tech findLayer $layer] getRoutingLevel] > $signal_level} {
        fail "pin [$bterm getName] is on $layer, above $limit_signal"
    }
}

# VERDICT
if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] faults in $level $::env(STAGE)"
    exit 1
}
puts "check_floorplan: PASS, $level $::env(STAGE)"
