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

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final/$level"}]
load_stage $stage $corner
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$stage eq "final/$level" && ![info exists ::env(EDIT)]} {
    read_spef $out/final/$level.spef
} else {
    estimate_parasitics -placement
}

# TARGETS
# Port registers, memory clock pins and the slices' registers seen from
# the top must all lie within 5% of the period (50 ps) of the mean arrival
# at the registers of their level, the bar that sign-off holds port
# registers to on ASAP7.
set period [get_property [get_clocks core_clk] period]
set bar [expr {0.05 * $period}]

# ARRIVALS
# The arrival of a clock pin is taken midway between its early and late
# arrival, as sign-off takes it.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2}
}

set registers {}
set memories {}
set slices {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
        lappend memories $pin
    } elseif {$master eq "rxe_slice"} {
        lappend slices $pin
    } elseif {![string match ICG* $master]} {
        lappend registers $pin
    }
}
set times {}
foreach pin $registers {
    set time [arrival $pin]
    if {$time ne ""} {
        dict set times [get_full_name $pin] $time
    }
}
if {[dict size $times] == 0} {
    puts "check_clocks: FAIL, no register of $level has a propagated clock"
    exit 1
}
set values [dict values $times]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set lines {}
lappend lines [format "corner %s, %d registers" $corner [llength $values]]
lappend lines [format "insertion delay: mean %.1f, earliest %.1f, latest %.1f ps" $mean $earliest $latest]
lappend lines [format "skew: %.1f ps" [expr {$latest - $earliest}]]

# PORT REGISTERS
set port_registers {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq ""} {
        continue
    }
    foreach clock_name [list "$name/CLK" "$name/core_clk"] {
        if {[dict exists $times $clock_name]} {
            dict set port_registers $clock_name [dict get $times $clock_name]
        }
    }
}
set worst 0.0
set worst_pin ""
set over 0
dict for {name time} $port_registers {
    set off [expr {abs($time - $mean)}]
    if {$off > $worst} {
        set worst $off
        set worst_pin $name
    }
    if {$off > $bar} {
        incr over
    }
}
lappend lines [format "port registers: %d, worst %.1f ps from the mean (%s)" [dict size $port_registers] $worst $worst_pin]
if {$over} {
    fail [format "%d port registers lie over %.0f ps from the mean, worst %.1f ps at %s" $over $bar $worst $worst_pin]
}

# MEMORIES
foreach pin $memories {
    set time [arrival $pin]
    lappend lines [format "memory %s: %.1f ps, %+.1f from the mean" [get_full_name $pin] $time [expr {$time - $mean}]]
    if {abs($time - $mean) > $bar} {
        fail [format "memory clock %s lies %.1f ps from the mean" [get_full_name $pin] [expr {$time - $mean}]]
    }
}

# ACROSS THE BOUNDARY
# A slice's registers see the top's arrival at its clock pin plus the
# slice's own mean insertion delay, which the slice's run of this script
# leaves in its report.
if {[llength $slices]} {
    set slice_report $::env(BUILD)/rxe_slice/reports/clocks_$corner.txt
    if {![file exists $slice_report]} {
        fail "no clock report of the slice at $corner ($slice_report)"
    } else {
        set channel [open $slice_report]
        set text [read $channel]
        close $channel
        if {![regexp {insertion delay: mean ([0-9.]+)} $text -> inside]} {
            fail "$slice_report gives no mean insertion delay"
        } else {
            lappend lines [format "slice insertion delay (its own run): %.1f ps" $inside]
            foreach pin $slices {
                set time [expr {[arrival $pin] + $inside}]
                set off [expr {$time - $mean}]
                lappend lines [format "slice %s: pin %.1f ps, registers %.1f ps, %+.1f from the top's mean" \
                    [get_full_name $pin] [arrival $pin] $time $off]
                if {abs($off) > $bar} {
                    fail [format "registers of %s lie %.1f ps from the top's mean" [get_full_name [get_cells -of_objects $pin]] $off]
                }
            }
        }
    }
}

set reports $out/reports
file mkdir $reports
set name [expr {[info exists ::env(EDIT)] ? "clocks_case" : "clocks_$corner"}]
set channel [open $reports/$name.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
    note $line
}

# VERDICT
if {[llength $failures]} {
    puts "check_clocks: FAIL, [llength $failures] faults in $level at $corner"
    exit 1
}
puts "check_clocks: PASS, $level at $corner"
