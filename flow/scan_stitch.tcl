proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a flop's clock pin, through clock gates and buffers.
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan: no clock port found behind [$flop getName]"
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# The one flop whose D the flop's output alone feeds, through buffers and
# inverters, or "".
proc only_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set found ""
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "D" && $found eq ""} {
                set found $cell
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$cell findITerm Y] getNet]
                if {$next eq "NULL"} {
                    return ""
                }
                lappend nets $next
            } else {
                return ""
            }
        }
    }
    return $found
}

# Removes a net that nothing reads any more, with the tie cells, buffers and
# inverters that only drove it.
proc remove_dead_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [driver_of $net]
        set next "NULL"
        if {$driver ne ""} {
            set cell [$driver getInst]
            if {![regexp {^(TIE|BUF|INV|HB)} [[$cell getMaster] getName]]} {
                return
            }
            set input [$cell findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Splits the units (lists of flops) into count chains of about equal length,
# in bands along y, and walks each band out along its upper half and back
# along its lower half, so both ends lie on the side of the scan ports.
proc plan_chains {units count ports_east} {
    set flops 0
    foreach unit $units {
        incr flops [llength $unit]
    }
    set ordered [lsort -integer -index 1 [lmap unit $units {list $unit {*}[location_of [lindex $unit 0]]}]]
    set chains {}
    set band {}
    set taken 0
    set target [expr {double($flops) / $count}]
    foreach entry $ordered {
        lappend band $entry
        incr taken [llength [lindex $entry 0]]
        if {$taken >= [expr {$target * ([llength $chains] + 1)}] && [llength $chains] < $count - 1} {
            lappend chains $band
            set band {}
        }
    }
    lappend chains $band
    set walks {}
    foreach band $chains {
        set half [expr {[llength $band] / 2}]
        set lower [lrange $band 0 [expr {$half - 1}]]
        set upper [lrange $band $half end]
        set out [expr {$ports_east ? "-decreasing" : "-increasing"}]
        set back [expr {$ports_east ? "-increasing" : "-decreasing"}]
        set walk {}
        foreach entry [lsort -integer -index 2 $out $upper] {
            lappend walk {*}[lindex $entry 0]
        }
        foreach entry [lsort -integer -index 2 $back $lower] {
            lappend walk {*}[lindex $entry 0]
        }
        lappend walks $walk
    }
    return $walks
}

# Chains are stitched by placement, one clock domain each; plan is a list of
# {clock_port first_chain chain_count}. A flop that feeds only the data pin
# of one other flop (a synchronizer stage, a plain delay) is followed in its
# chain by that flop, so no chain ends on a synchronizer's first stage or
# makes it feed a second flop.
proc stitch_chains {plan} {
    set block [ord::get_db_block]
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

    # DOMAINS AND UNITS
    set successor {}
    set has_predecessor {}
    set domains {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        dict set domains $inst [clock_domain $inst]
    }
    dict for {flop domain} $domains {
        set next [only_successor $flop]
        if {$next ne "" && [dict get $domains $next] eq $domain && ![dict exists $has_predecessor $next]} {
            dict set successor $flop $next
            dict set has_predecessor $next 1
        }
    }
    set units {}
    dict for {flop domain} $domains {
        if {[dict exists $has_predecessor $flop]} {
            continue
        }
        set unit [list $flop]
        set at $flop
        while {[dict exists $successor $at]} {
            set at [dict get $successor $at]
            lappend unit $at
        }
        dict lappend units $domain $unit
    }
    set planned [lmap entry $plan {lindex $entry 0}]
    foreach domain [dict keys $units] {
        if {$domain ni $planned} {
            error "scan: flops on $domain, which no chain takes"
        }
    }

    # STITCH
    foreach entry $plan {
        lassign $entry domain first count
        if {![dict exists $units $domain]} {
            error "scan: no flops on $domain"
        }
        set in_x [lindex [[$block findBTerm "scan_in\[$first\]"] getFirstPinLocation] 1]
        set walks [plan_chains [dict get $units $domain] $count [expr {$in_x > $die_middle}]]
        for {set index 0} {$index < $count} {incr index} {
            set chain [expr {$first + $index}]
            set walk [lindex $walks $index]
            set in_port [$block findBTerm "scan_in\[$chain\]"]
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            set feed [$in_port getNet]
            if {$feed eq "NULL"} {
                set feed [odb::dbNet_create $block "scan_in\[$chain\]"]
                $in_port connect $feed
            }
            foreach flop $walk {
                [$flop findITerm SI] connect $feed
                set feed [net_of [$flop findITerm QN]]
            }
            set old [$out_port getNet]
            $out_port disconnect
            if {$old ne "NULL"} {
                remove_dead_net $old
            }
            $out_port connect $feed
            puts "scan: chain $chain on $domain, [llength $walk] flops"
        }
    }
}
