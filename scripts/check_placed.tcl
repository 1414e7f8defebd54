source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

load_stage $::env(STAGE)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every query in the constraints must find something, so each query command
# is wrapped while the mode files are read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::check_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::check_QUERY {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
set mode $::env(MODE)
read_sdc constraints/$level.$mode.sdc
foreach query $unmatched {
    fail "constraint matches nothing in $mode mode: $query"
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
        fail "timing setup in $mode mode: [string trim $line]"
    }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [string compare [$other getName] $name] < 0} {
            continue
        }
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
# Standard cells are legal only from detailed placement on; before it the
# macros alone are judged.
if {$::env(STAGE) ni {2_floorplan 3_scan 4_place}} {
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$unconnected < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are not on their net"
}
# Before legalization cells stand off the rails, so the grid is checked as at
# the floorplan, and each cell's supply pins by their nets above.
set grid_options [expr {$::env(STAGE) in {2_floorplan 3_scan 4_place} ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        fail "power grid $net: $message"
    }
}

# VERDICT
if {[llength $failures]} {
    puts "check_placed: FAIL, [llength $failures] faults in $level $::env(STAGE), $mode mode"
    exit 1
}
puts "check_placed: PASS, $level $::env(STAGE), $mode mode: constraints match, endpoints constrained, [llength $macros] macros legal, supplies connected"
