source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final/$level"}]
load_stage $stage
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

# TARGET
# The specification's bar on the share of SLVT cells.
set limit 32.0

# COUNT
# Every standard cell counts by its threshold; fillers and taps, which hold
# no transistor that switches, do not.
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "     %-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

# VERDICT
if {$share > $limit} {
    puts [format "check_threshold: FAIL, SLVT is %.1f%% of %d cells in %s %s, over %.0f%%" $share $total $level $stage $limit]
    exit 1
}
puts [format "check_threshold: PASS, SLVT is %.1f%% of %d cells in %s %s" $share $total $level $stage]
