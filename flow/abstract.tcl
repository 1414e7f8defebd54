source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold at the level above.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final/$level"}]
load_stage $stage $corner
set views_without_drivers 1
if {[string match final/* $stage]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    read_sdc $::env(SDC)
    set_wires
    estimate_parasitics -placement
}

# VIEWS
file mkdir $out/views
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
