source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]

read_physical
read_libraries {SS FF}
read_db $::env(START)
source $platform/setRC.tcl
bar_cells
pad_cells
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set log [open $reports/eco_changes.txt w]

proc note {text} {
    global log
    puts "eco: $text"
    puts $log $text
    flush $log
}

# TIMING BEFORE
proc annotate {name} {
    global platform out
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $out/$name.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of each corner over the paths that the
# options select (every path by default), from the worst paths of each
# group.
proc report_corners {name args} {
    global reports
    set summary [open $reports/$name.txt w]
    foreach corner {SS FF} {
        foreach {kind delay} {setup max hold min} {
            set file $reports/${name}_${kind}_$corner.txt
            report_checks -corner $corner -path_delay $delay -group_path_count 5 -digits 1 {*}$args > $file
            set channel [open $file]
            set text [read $channel]
            close $channel
            set slacks [regexp -all -inline {(-?[0-9]+\.[0-9])\s+slack} $text]
            if {![llength $slacks]} {
                error "eco: no slack in $file"
            }
            set slack [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
            puts $summary "$corner $kind $slack"
            note "$name $corner $kind $slack ps"
        }
    }
    close $summary
}

# The read data and error registers whose inputs the change widens.
proc changed_endpoints {} {
    set pins {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lappend pins [get_pins -of_objects [get_cells "u_top_regs.bus_rdata\\\[$bit\\\]*"] -filter "lib_pin_name == D"]
    }
    lappend pins [get_pins -of_objects [get_cells "u_top_regs.bus_error*"] -filter "lib_pin_name == D"]
    return $pins
}

annotate eco_start
report_corners eco_before
report_corners eco_before_changed -to [changed_endpoints]

# START LAYOUT
# Every cell of release 1.0 is locked where it stands, so that only the
# new cells and the buffers that repair puts on new or touched nets can
# move.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells $inst [list [$inst getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
}
note "[dict size $start_cells] cells of release 1.0 locked"
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -start_incremental

# SOURCES
# The register block's inputs come from the register port's access and
# strobe registers, which release 1.0 keeps under their RTL names. Each is
# taken at its inverted output.
# The database keeps the brackets of a register's name escaped.
proc register_inst {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc inverted_output {name} {
    return [[[register_inst $name] findITerm QN] getNet]
}

set valid_n [inverted_output u_reg_port.top_valid]
set write_n [inverted_output u_reg_port.access_write_q]
for {set bit 0} {$bit < 6} {incr bit} {
    set address_n($bit) [inverted_output "u_reg_port.access_addr_q\[$bit\]"]
}
for {set bit 0} {$bit < 7} {incr bit} {
    set data_n($bit) [inverted_output "u_reg_port.access_wdata_q\[$bit\]"]
}

# The core reset tree: every net behind the reset synchronizer's output,
# through buffers and inverters, with its polarity (1 where it carries
# core_reset_n itself). The slices' reset registers take core_reset_n at
# their data pins, which is where the walk starts.
proc reset_tree {} {
    set net [[[register_inst "slice_rst_n_q\[0\]"] findITerm D] getNet]
    set polarity 1
    while {1} {
        set driver [driver_of $net]
        set master [[$driver getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {^INV} [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set polarity [expr {1 - $polarity}]
        } else {
            break
        }
    }
    set tree [dict create $net $polarity]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set name [[$cell getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $name]} {
                continue
            }
            set next [[$cell findITerm Y] getNet]
            if {$next eq "NULL" || [dict exists $tree $next]} {
                continue
            }
            set flip [regexp {^INV} $name]
            dict set tree $next [expr {$flip ? 1 - [dict get $tree $net] : [dict get $tree $net]}]
            lappend queue $next
        }
    }
    return $tree
}

proc net_point {net} {
    set driver [driver_of $net]
    return [[$driver getInst] getLocation]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net of the given polarity nearest to a point.
proc nearest_reset {tree polarity point} {
    set best ""
    foreach {net level} $tree {
        if {$level != $polarity} {
            continue
        }
        set gap [distance [net_point $net] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

set resets [reset_tree]
note "core reset tree: [dict size $resets] nets"

# ANCHORS
# The attribute register sits among the register block's read data
# registers. The AW attribute registers sit by the output buffers of their
# ports, on the north edge, and take the clock of the nearest AW output
# register, behind the same clock gate.
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

for {set bit 0} {$bit < 7} {incr bit} {
    set rdata($bit) [register_inst "u_top_regs.bus_rdata\[$bit\]"]
}
set error_register [register_inst u_top_regs.bus_error]
set register_point [centre [lmap bit {0 1 2 3 4 5 6} {set rdata($bit)}]]

set fields {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend fields [list "axi_awcache\[$bit\]" "u_top_regs.write_cache\[$bit\]\$_DFFE_PP_" \
        "u_axi_write.axi_awcache\[$bit\]\$_DFF_P_" [expr {$bit == 1}]]
}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend fields [list "axi_awprot\[$bit\]" "u_top_regs.write_prot\[$bit\]\$_DFFE_PP_" \
        "u_axi_write.axi_awprot\[$bit\]\$_DFF_P_" 0]
}

# The register of release 1.0 nearest to a point whose name matches.
proc nearest_inst {pattern point} {
    global block
    set best ""
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![is_scan_flop $inst]} {
            continue
        }
        set gap [distance [$inst getLocation] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}

set register_neighbour [nearest_inst {u_top_regs.*} $register_point]
set register_clock [[$register_neighbour findITerm CLK] getNet]
set register_scan_enable [[$register_neighbour findITerm SE] getNet]

# NEW CELLS
set new_cells {}
set new_nets {}
set touched_nets {}

# Nets take names apart from the cells', which a netlist reader needs.
proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block [regsub {^eco_} $name eco_net_]]
    lappend new_nets $net
    return $net
}

proc touch {net} {
    global touched_nets
    lappend touched_nets $net
}

# Creates a cell at a point with its pins on the nets given.
proc add_cell {master name point pins} {
    global block new_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

set reset_here [nearest_reset $resets 0 $register_point]
set reset_n_here [nearest_reset $resets 1 $register_point]
touch $reset_here
touch $reset_n_here
foreach net [list $valid_n $write_n {*}[lmap bit {0 1 2 3 4 5} {set address_n($bit)}] \
        {*}[lmap bit {0 1 2 3 4 5 6} {set data_n($bit)}] $register_clock $register_scan_enable] {
    touch $net
}

# ADDRESS DECODE
set address_three [new_net eco_address_three]
set address_rest [new_net eco_address_rest]
set attributes_miss [new_net eco_attributes_miss]
set write_strobe [new_net eco_write_strobe]
set write_strobe_n [new_net eco_write_strobe_n]
set access_write [new_net eco_access_write]
set read_early [new_net eco_read_early]
set read_strobe [new_net eco_read_strobe]
add_cell INVx1_ASAP7_75t_R eco_address_three $register_point [list A $address_n(3) Y $address_three]
add_cell AND5x1_ASAP7_75t_R eco_address_rest $register_point [list A $address_n(0) B $address_n(1) \
    C $address_n(2) D $address_n(4) E $address_n(5) Y $address_rest]
add_cell NAND2x1_ASAP7_75t_R eco_attributes_miss $register_point [list A $address_rest B $address_three \
    Y $attributes_miss]
add_cell NOR3x1_ASAP7_75t_R eco_write_strobe $register_point [list A $valid_n B $write_n C $attributes_miss \
    Y $write_strobe]
add_cell INVx1_ASAP7_75t_R eco_write_strobe_n $register_point [list A $write_strobe Y $write_strobe_n]
add_cell INVx1_ASAP7_75t_R eco_access_write $register_point [list A $write_n Y $access_write]
add_cell NOR3x1_ASAP7_75t_R eco_read_early $register_point [list A $valid_n B $access_write C $attributes_miss \
    Y $read_early]
# A read answers 0 during reset, as the other read data bits do.
add_cell AND2x2_ASAP7_75t_R eco_read_strobe $register_point [list A $read_early B $reset_n_here Y $read_strobe]

# ERROR
# 0x0008 answered with an error in release 1.0; it is now a known address.
set error_data [[$error_register findITerm D] getNet]
set error_next [new_net eco_error_next]
touch $error_data
[$error_register findITerm D] disconnect
[$error_register findITerm D] connect $error_next
add_cell AND2x2_ASAP7_75t_R eco_error [$error_register getLocation] [list A $error_data B $attributes_miss \
    Y $error_next]

# ATTRIBUTE REGISTER, READ DATA AND AW REGISTERS
set register_flops {}
set aw_flops {}
for {set bit 0} {$bit < 7} {incr bit} {
    lassign [lindex $fields $bit] port register_name aw_name reset_high
    set suffix $bit

    # Attribute register bit: hold, load on a write, reset to its constant.
    set stored_n [new_net eco_attribute_n_$suffix]
    set stored [new_net eco_attribute_$suffix]
    set held_n [new_net eco_attribute_held_n_$suffix]
    set next [new_net eco_attribute_next_$suffix]
    set flop [add_cell SDFHx1_ASAP7_75t_R $register_name $register_point [list CLK $register_clock D $next \
        QN $stored_n SE $register_scan_enable]]
    lappend register_flops $flop
    add_cell AO22x1_ASAP7_75t_R eco_attribute_hold_$suffix $register_point [list A1 $write_strobe A2 $data_n($bit) \
        B1 $write_strobe_n B2 $stored_n Y $held_n]
    if {$reset_high} {
        add_cell NAND2x1_ASAP7_75t_R eco_attribute_reset_$suffix $register_point [list A $reset_n_here B $held_n \
            Y $next]
    } else {
        add_cell NOR2x1_ASAP7_75t_R eco_attribute_reset_$suffix $register_point [list A $reset_here B $held_n \
            Y $next]
    }
    add_cell INVx1_ASAP7_75t_R eco_attribute_$suffix $register_point [list A $stored_n Y $stored]

    # Read data: the register's bit joins the old read value.
    set read_register $rdata($bit)
    set read_data [[$read_register findITerm D] getNet]
    set read_next [new_net eco_read_next_$suffix]
    touch $read_data
    [$read_register findITerm D] disconnect
    [$read_register findITerm D] connect $read_next
    add_cell AO21x1_ASAP7_75t_R eco_read_$suffix [$read_register getLocation] [list A1 $read_strobe A2 $stored \
        B $read_data Y $read_next]

    # AW register bit by its port's output buffer, in place of the tie.
    set port_net [[$block findBTerm $port] getNet]
    set port_buffer [[driver_of $port_net] getInst]
    set buffer_input [$port_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    set aw_point [$port_buffer getLocation]
    set aw_neighbour [nearest_inst {u_axi_write.axi_awaddr*} $aw_point]
    set aw_clock [[$aw_neighbour findITerm CLK] getNet]
    set aw_scan_enable [[$aw_neighbour findITerm SE] getNet]
    set aw_reset [nearest_reset $resets [expr {$reset_high ? 1 : 0}] $aw_point]
    touch $aw_clock
    touch $aw_scan_enable
    touch $aw_reset
    touch $tie_net
    set aw_next [new_net eco_aw_next_$suffix]
    set aw_stored_n [new_net eco_aw_n_$suffix]
    set aw_out [new_net eco_aw_$suffix]
    if {$reset_high} {
        add_cell NAND2x1_ASAP7_75t_R eco_aw_load_$suffix $aw_point [list A $aw_reset B $stored_n Y $aw_next]
    } else {
        add_cell NOR2x1_ASAP7_75t_R eco_aw_load_$suffix $aw_point [list A $aw_reset B $stored_n Y $aw_next]
    }
    set flop [add_cell SDFHx1_ASAP7_75t_R $aw_name $aw_point [list CLK $aw_clock D $aw_next QN $aw_stored_n \
        SE $aw_scan_enable]]
    lappend aw_flops $flop
    $buffer_input disconnect
    add_cell INVx1_ASAP7_75t_R eco_aw_$suffix $aw_point [list A $aw_stored_n Y $aw_out]
    $buffer_input connect $aw_out
    note "$port: [$port_buffer getName] now driven by $aw_name, was on [$tie_net getName]"
}

# FREED TIES
# A tie cell whose every load moved to the new registers is removed.
set removed {}
foreach inst [dict keys $start_cells] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [[$iterm getNet] getBTerms]]
        }
    }
    if {$loads == 0} {
        set tie_name [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set dead [$iterm getNet]
                set touched_nets [lmap net $touched_nets {expr {$net eq $dead ? [continue] : $net}}]
                $iterm disconnect
                odb::dbNet_destroy $dead
            }
        }
        dict unset start_cells $inst
        odb::dbInst_destroy $inst
        lappend removed $tie_name
        note "removed $tie_name, which drove nothing any more"
    }
}

# SCAN
# Each group of new registers goes into the core_clk chain at the link
# that leaves the nearest register of release 1.0: the link's old
# successor now follows the group's last register.
proc chain_successor {flop} {
    set queue [list [[$flop findITerm QN] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                lappend queue [[$cell findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc insert_in_chain {group point} {
    global start_cells
    set best ""
    dict for {inst entry} $start_cells {
        if {![is_scan_flop $inst] || [clock_domain $inst] ne "core_clk"} {
            continue
        }
        set gap [distance [$inst getLocation] $point]
        if {$best ne "" && $gap >= $best_gap} {
            continue
        }
        if {[chain_successor $inst] eq ""} {
            continue
        }
        set best $inst
        set best_gap $gap
    }
    set link [chain_successor $best]
    set feed [$link getNet]
    touch $feed
    $link disconnect
    foreach flop $group {
        [$flop findITerm SI] connect $feed
        set feed [[$flop findITerm QN] getNet]
    }
    $link connect $feed
    note "scan: [llength $group] registers after [$best getName], before [[$link getInst] getName]"
}

insert_in_chain $register_flops $register_point
insert_in_chain $aw_flops [[lindex $aw_flops 0] getLocation]

# The chains walked from each scan input, in the form of the stitching
# report, for the scan shift simulation of this layout.
proc chain_length {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set domain ""
    while {1} {
        set next ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list $domain $count]
            }
        }
        set queue [list $net]
        set seen {}
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue at]
            if {[dict exists $seen $at]} {
                continue
            }
            dict set seen $at 1
            foreach bterm [$at getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return [list $domain $count]
                }
            }
            foreach iterm [$at getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $cell
                    break
                }
                if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    lappend queue [[$cell findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "eco: chain $chain ends after $count registers without reaching scan_out\[$chain\]"
        }
        if {$domain eq ""} {
            set domain [clock_domain $next]
        }
        incr count
        set net [[$next findITerm QN] getNet]
    }
}

set chain_report [open $out/eco_chains.log w]
foreach entry $scan_plan {
    lassign $entry domain first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lassign [chain_length $chain] walked length
        puts $chain_report "scan: chain $chain on $walked, $length flops"
        note "chain $chain on $walked, $length flops"
    }
}
close $chain_report

# PLACEMENT
# Only the new cells are placed, each from its anchor to the nearest free
# sites.
detailed_placement
check_placement
foreach inst $new_cells {
    note "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# REPAIR
# Slew, capacitance, setup and hold are repaired on the new and touched
# nets alone; every other net is held, and so is every cell of release 1.0.
set free_nets [dict create]
foreach net [concat $new_nets $touched_nets] {
    dict set free_nets $net 1
}
foreach net [$block getNets] {
    if {![dict exists $free_nets $net] || [$net getSigType] ne "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
dict for {inst entry} $start_cells {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[dict exists $free_nets $net] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 40} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set before [llength [$block getInsts]]
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 10
note "repair added [expr {[llength [$block getInsts]] - $before}] buffers"
detailed_placement
check_placement
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# MOVED AND RESIZED
set moved 0
set resized 0
dict for {inst entry} $start_cells {
    lassign $entry name x y master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        incr moved
        note "moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        note "resized $name"
    }
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
}
note "cells_moved $moved, cells_resized $resized"

# ROUTING
# The wires of every net whose pins changed are taken away and routed
# again with the new nets.
set rerouted [dict create]
foreach net [concat $touched_nets $new_nets] {
    dict set rerouted $net 1
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted $net 1
        }
    }
}
foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells $inst] && [lsearch -exact $new_cells $inst] < 0} {
        note "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] by repair"
    }
}
note "cells_added $added ([llength $new_cells] of the change), cells_removed [llength $removed], nets_rerouted [dict size $rerouted]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer -verbose 1

save_stage 9_eco

# TIMING AFTER
annotate 9_eco
report_corners eco_after
report_corners eco_after_changed -to [changed_endpoints]
report_corners eco_after_new -through [get_pins eco_*/Y]
close $log
