set level $::env(LEVEL)
set platform $::env(PLATFORM)
set out $::env(BUILD)/$level
set block_views $::env(BUILD)/rxe_slice/views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vts {R L SL}

# The slow corner is the one that placement repairs. From the clock tree on,
# the stages load the fast corner beside it, so that hold is repaired there
# too. A timing view is written with its own corner alone.
proc read_libraries {corners} {
    global platform level block_views vts
    set nldm $platform/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $vts {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty {*}$scope [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*] 0]
            }
        }
        read_liberty {*}$scope $nldm/fakeram_256x64.lib
        read_liberty {*}$scope $nldm/fakeram7_128x64.lib
        if {$level eq "rxe_top"} {
            read_liberty {*}$scope $block_views/rxe_slice_$corner.lib
        }
    }
}

proc read_physical {} {
    global platform level block_views vts
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    if {$level eq "rxe_top"} {
        read_lef $block_views/rxe_slice.lef
    }
}

proc load_stage {stage {corners SS}} {
    global out
    read_physical
    read_libraries $corners
    read_db $out/$stage.odb
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
    write_def $out/$stage.def
    write_verilog $out/$stage.v
}

# WIRES
proc set_wires {} {
    global platform
    source $platform/setRC.tcl
    # The platform takes clock wires at 51 ohm/um. The tree is routed from M4
    # up, so it takes M5's figures (19 ohm/um).
    set_wire_rc -clock -layer M5
}

# LAYERS
if {$level eq "rxe_slice"} {
    set top_signal_layer M6
} else {
    set top_signal_layer M7
}

# PINS
# Tracks of a layer along one die edge, in microns, that no supply wire of
# that layer covers, from lo to hi along the edge.
proc free_tracks {layer_name lo hi} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set unit [$tech getDbUnitsPerMicron]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set keep_out [expr {[$layer getSpacing] + [$layer getWidth]}]
    set covered {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    lappend covered [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
                } else {
                    lappend covered [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
                }
            }
        }
    }
    set tracks {}
    foreach position $positions {
        set micron [expr {double($position) / $unit}]
        if {$micron < $lo || $micron > $hi} {
            continue
        }
        set free 1
        foreach span $covered {
            if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks [list $micron $layer_name]
        }
    }
    return $tracks
}

# Places the ports in the order given along one edge (north, south, east,
# west), from the end at start towards the end at finish, on the free tracks
# of the layers named, spread evenly.
proc place_edge_pins {ports edge layers start finish} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set lo [expr {min($start, $finish)}]
    set hi [expr {max($start, $finish)}]
    set slots {}
    foreach layer $layers {
        lappend slots {*}[free_tracks $layer $lo $hi]
    }
    set slots [lsort -real -index 0 [expr {$start < $finish ? "-increasing" : "-decreasing"}] $slots]
    set count [llength $ports]
    if {$count > [llength $slots]} {
        error "place_edge_pins: $count ports, [llength $slots] free tracks on $edge"
    }
    switch $edge {
        north {set fixed [expr {double([$die yMax]) / $unit}]}
        south {set fixed [expr {double([$die yMin]) / $unit}]}
        east {set fixed [expr {double([$die xMax]) / $unit}]}
        west {set fixed [expr {double([$die xMin]) / $unit}]}
    }
    set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {round($index * $step)}]] along layer
        if {$edge in {north south}} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
    }
}

# Bits of a bus port, lowest first, as the netlist names them.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# MACROS
proc macros_of {master_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# MEMORY CLOCK GATES
# Each memory's clock passes through a clock gate of its own, found as the
# cell that drives the macro's clock pin, or, once the tree is built, the
# cell that drives the buffer that drives it. Returns a dictionary from
# memory to gate, and stops if a memory has no gate.
proc memory_gates {} {
    set gates {}
    foreach memory [concat [macros_of fakeram_256x64] [macros_of fakeram7_128x64]] {
        set gate [driver_of_pin [$memory findITerm clk]]
        if {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
            set gate [driver_of_pin [$gate findITerm A]]
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "no clock gate drives the clock of [$memory getName]"
        }
        dict set gates $memory $gate
    }
    return $gates
}

proc driver_of_pin {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A memory's clock buffer and its gate stand just outside the pin edge of
# the mirrored macro, in its pin channel, the gate one row above the
# buffer. The offsets are from the macro's clock pin, in database units.
set memory_buffer_offset {1500 -1000}
set memory_gate_offset {1500 -730}

# CELLS
# The synthesis bar list, so that repair never brings back a flop without a
# scan twin or a cell that the platform keeps out for routability.
proc bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# TEST NETS
# scan_en and test_mode are held by case analysis in either mode, which
# hides the slews of their trees from the timer; sign-off still judges
# them. Repairs of design rules therefore run with the case analysis
# lifted, and the constraints are read again afterwards.
proc repair_test_nets {args} {
    foreach name {scan_en test_mode} {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            unset_case_analysis $port
        }
    }
    repair_design -case_ports {*}$args
    read_sdc $::env(SDC)
}

# The buffers and inverters behind scan_en and test_mode, with the nets
# they drive, walked from the two ports down to the registers and blocks.
# Returns a list of the nets and a list of the instances.
proc test_tree {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set insts {}
    set queue {}
    foreach name {scan_en test_mode} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend insts $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [list [dict keys $nets] [lsort -unique $insts]]
}

# Under case analysis the test trees carry no timed path, so a timing
# repair would size their buffers for area alone, blind to their slews:
# in the closing run C4 it had left a BUFx2 driving 22 scan enables of the
# top's AXI output registers, 1.01 ns at SS against 0.32. The trees' cells
# are therefore held while the timing repairs run, and only
# repair_test_nets sizes them.
proc hold_test_tree {script} {
    set insts [lindex [test_tree] 1]
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    puts "test tree: [llength $insts] buffers and inverters held"
    uplevel 1 $script
    foreach inst $insts {
        $inst setDoNotTouch 0
    }
}

# PADDING
# One site on each side of every cell, in global and detailed placement,
# keeps room for pin access where the wide multiplexers of the data path
# crowd the horizontal layers.
proc pad_cells {} {
    set_placement_padding -global -left 1 -right 1
}

# SCAN PLAN
# Clock port, first chain and chain count of each domain.
if {$level eq "rxe_slice"} {
    set scan_plan {{core_clk 0 4}}
} else {
    set scan_plan {{core_clk 32 4} {cfg_clk 36 1}}
}
