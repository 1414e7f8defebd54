source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold at the top.
load_stage 5_detail $corner
set views_without_drivers 1
read_sdc $::env(SDC)
set_wires
estimate_parasitics -placement

# VIEWS
file mkdir $block_views
write_timing_model -library_name rxe_slice_$corner $block_views/rxe_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $block_views/rxe_slice.lef
}
