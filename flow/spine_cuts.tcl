# SPINE CUTS
# Every route across the spine crosses each horizontal cut on a vertical
# layer. A cut is taken in each channel and at the foot of the north band;
# its capacity is the tracks of that layer between the spine's edges that no
# supply strap covers, and its demand the route guides that cross it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set slices [macros_of rxe_slice]
set spine_west 1e9
set spine_east -1e9
set cuts {}
foreach slice $slices {
    set box [$slice getBBox]
    if {[$slice getOrient] eq "R0"} {
        set spine_west [expr {min($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {max($spine_east, [$box xMin])}]
    }
}
set tops [lsort -integer -unique [lmap slice $slices {[$slice getBBox] yMax}]]
set bottoms [lsort -integer -unique [lmap slice $slices {[$slice getBBox] yMin}]]
for {set index 0} {$index < [llength $tops] - 1} {incr index} {
    lappend cuts [list "row [expr {[llength $tops] - 2 - $index}]/[expr {[llength $tops] - 1 - $index}]" \
        [expr {([lindex $tops $index] + [lindex $bottoms [expr {$index + 1}]]) / 2}]]
}
lappend cuts [list "band/row 0" [lindex $tops end]]

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] >= 3 && [$layer getRoutingLevel] <= 7} {
        lappend layers [$layer getName]
    }
}
set capacity {}
foreach layer $layers {
    dict set capacity $layer [llength [free_tracks $layer [expr {double($spine_west) / $unit}] [expr {double($spine_east) / $unit}]]]
}

# A guide that crosses a cut takes one track of its layer there; guides of
# one net that overlap in the same gcell column count once.
set demand {}
set crossing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set seen {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set box [$guide getBox]
        if {[$box xMax] <= $spine_west || [$box xMin] >= $spine_east} {
            continue
        }
        foreach cut $cuts {
            lassign $cut name y
            if {[$box yMin] < $y && [$box yMax] > $y && ![dict exists $seen "$name,$layer,[$box xMin]"]} {
                dict set seen "$name,$layer,[$box xMin]" 1
                dict incr demand "$name,$layer"
                dict set crossing_nets $name [$net getName] 1
            }
        }
    }
}

set channel [open $reports/7_spine_cuts.txt w]
puts $channel [format "%-12s %-6s %8s %8s %8s %8s" cut layer tracks usable demand overflow]
foreach cut $cuts {
    lassign $cut name y
    set total_demand 0
    set total_usable 0
    set total_overflow 0
    foreach layer $layers {
        set tracks [dict get $capacity $layer]
        set usable [expr {int(floor($tracks * 0.75))}]
        set wanted [expr {[dict exists $demand "$name,$layer"] ? [dict get $demand "$name,$layer"] : 0}]
        set overflow [expr {max(0, $wanted - $usable)}]
        incr total_demand $wanted
        incr total_usable $usable
        incr total_overflow $overflow
        puts $channel [format "%-12s %-6s %8d %8d %8d %8d" $name $layer $tracks $usable $wanted $overflow]
    }
    set nets [expr {[dict exists $crossing_nets $name] ? [dict size [dict get $crossing_nets $name]] : 0}]
    puts $channel [format "%-12s %-6s %8s %8d %8d %8d   %d nets" $name all "" $total_usable $total_demand $total_overflow $nets]
}
close $channel
puts [read [open $reports/7_spine_cuts.txt]]
