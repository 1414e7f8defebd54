# LOADS AND DRIVERS
# The timing views are written without drivers, because a driver on the
# clock port would add its delay to every arc of the view.
if {[info exists ::views_without_drivers]} {
    set_input_transition 20 [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SPINE INPUTS
# Every port faces the top's spine, and each budget is the part of the cycle
# left to the top, counted from the mean clock arrival on both sides. In the
# top's placement the spine registers reach the slice pins within 340 ps on
# the ingress and fill buses and within 400 ps on the narrow inputs. wr_pull
# loads the whole write-request register, so the top keeps it to 300 ps;
# the core reset spreads from one synchronizer to all eight slices and
# takes 550 ps.
set spine_in [get_ports -filter "direction == input" {beat_* entry_* free_grant resp_* rbus_* slice_id* scan_*}]
set_input_delay {*}$core -max 400 $spine_in
set_input_delay {*}$core -min 0 $spine_in
# The top's dispatch and response routing decode the owner before these two
# valids and reached the far slices in up to 455 ps, so they get 460 ps and
# the slice takes each into a register at its edge.
set decoded_in [get_ports {beat_valid resp_valid}]
set_input_delay {*}$core -max 460 $decoded_in
set_input_delay {*}$core -min 0 $decoded_in
set_input_delay {*}$core -max 300 [get_ports wr_pull]
set_input_delay {*}$core -min 0 [get_ports wr_pull]
set_input_delay {*}$core -max 550 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# SPINE OUTPUTS
# The top needs up to 450 ps from a data pin to its row register, up to
# 520 ps for register read data, and up to 620 ps from the free pins
# through the free-report selection. wr_valid and the request pins (the
# pending request and the one behind it) feed the write arbiter's grant,
# which took up to 725 ps, so they get 730 ps and leave the slice straight
# from registers at its edge.
set arbitrated [get_ports -filter "direction == output" free_*]
set granted [get_ports {wr_valid wr_request wr_request_beats* wr_more wr_more_beats*}]
set register_out [get_ports -filter "direction == output" rbus_*]
set spine_out [get_ports -filter "direction == output" {beat_credit entry_credit wr_start wr_last wr_id* wr_addr* wr_len* wr_data* wr_byte_* scan_*}]
set_output_delay {*}$core -max 500 $spine_out
set_output_delay {*}$core -min 0 $spine_out
set_output_delay {*}$core -max 550 $register_out
set_output_delay {*}$core -min 0 $register_out
set_output_delay {*}$core -max 620 $arbitrated
set_output_delay {*}$core -min 0 $arbitrated
set_output_delay {*}$core -max 730 $granted
set_output_delay {*}$core -min 0 $granted

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories
