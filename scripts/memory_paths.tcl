# The memories' paths of the slice, for the record of the memory clock
# gates: at each macro the setup and hold slack into its chip enable, write
# enable and address, the slack into the gate that clocks it (where there
# is one), the worst setup slack from its read data to each group of
# registers that takes it, and the clock arrival at the macro pin, at its
# gate and at those registers. It judges nothing: it writes the figures
# and stops with an error if a path that it looks for is missing.
#
# LEVEL=rxe_slice PLATFORM=... BUILD=... SDC=... CORNER=SS|FF STAGE=final/rxe_slice
# (a stage before routing is read with placement parasitics)
source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final/$level"}]
load_stage $stage $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$stage eq "final/$level"} {
    read_spef $out/final/$level.spef
} else {
    estimate_parasitics -placement
}
set built [expr {[llength [get_cells -quiet clkbuf_memory_*]] > 0}]
if {$built} {
    set_propagated_clock [all_clocks]
}

proc ps {value} {
    if {$value eq "" || $value eq "INF"} {
        error "memory_paths: no slack where one was expected"
    }
    return [format %.1f $value]
}

proc worst {pins minmax} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin [expr {$minmax eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && $slack ne ""} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        error "memory_paths: no timed path into [get_full_name [lindex $pins 0]]"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# The cell that drives a net's load pin, through one buffer at most.
proc driver_cell {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

set report [open $out/reports/memory_paths_[string map {/ _} $stage]_$corner.txt w]
proc out {text} {
    global report
    puts $report $text
    puts "memory_paths: $text"
}
out "stage $stage, corner $corner, [expr {$built ? "propagated clock" : "ideal clock"}]"

set memories [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $memories] != 6} {
    error "memory_paths: [llength $memories] memories, not 6"
}
foreach memory $memories {
    set name [get_full_name $memory]
    out "macro $name"
    foreach input {ce_in we_in addr_in} {
        set pins [get_pins $name/$input*]
        out [format "  %-10s setup %7s ps  hold %7s ps" $input [ps [worst $pins max]] [ps [worst $pins min]]]
    }
    set clock_pin [get_pins $name/clk]
    out [format "  clk arrival %.1f ps" [arrival $clock_pin]]

    # The gate: the cell that drives the macro's clock, or the one that
    # drives the buffer that does.
    set driver [driver_cell $clock_pin]
    set gate ""
    if {$driver ne "" && [string match ICG* [get_property $driver ref_name]]} {
        set gate $driver
    } elseif {$driver ne "" && [string match BUF* [get_property $driver ref_name]]} {
        set before [driver_cell [get_pins [get_full_name $driver]/A]]
        if {$before ne "" && [string match ICG* [get_property $before ref_name]]} {
            set gate $before
        }
    }
    if {$gate ne ""} {
        set gate_name [get_full_name $gate]
        out [format "  gate %s (%s) ENA setup %s ps  hold %s ps  CLK arrival %.1f ps" $gate_name \
            [get_property $gate ref_name] [ps [worst [get_pins $gate_name/ENA] max]] \
            [ps [worst [get_pins $gate_name/ENA] min]] [arrival [get_pins $gate_name/CLK]]]
    }

    # Endpoints of the read: the worst path to each register, grouped by
    # the register's name without its bit.
    set groups {}
    foreach path [find_timing_paths -from $memory -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_property $path endpoint]
        set slack [get_property $path slack]
        set cells [get_cells -quiet -of_objects $endpoint]
        if {![llength $cells]} {
            set group "port [get_full_name $endpoint]"
            set clock_arrival 0
        } else {
            set register [get_full_name $cells]
            regsub {(\[[0-9]+\])?(\$_[A-Z_]+_)?$} $register {} group
            regsub -all {\[[0-9]+\]} $group {[*]} group
            set clock_arrival [arrival [get_pins [get_full_name $cells]/CLK]]
        }
        if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
            dict set groups $group [list $slack $clock_arrival]
        }
    }
    if {![dict size $groups]} {
        error "memory_paths: no path from $name"
    }
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] slack clock_arrival
        out [format "  read -> %-44s setup %7s ps  clk arrival %.1f ps" $group [ps $slack] $clock_arrival]
    }
}
close $report
