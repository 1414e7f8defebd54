# LOADS AND DRIVERS
# The hand-off timing views are written without drivers, because a driver
# on a clock port would add its delay to every arc of the view.
if {[info exists ::views_without_drivers]} {
    set_input_transition 20 [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# PACKET INGRESS AND SCATTER FILL
set ingress [get_ports -filter "direction == input" {pkt_* fill_*}]
set_input_delay {*}$core -max 400 $ingress
set_input_delay {*}$core -min 0 $ingress
set ingress_ready [get_ports {pkt_ready fill_ready fill_free_*}]
set_output_delay {*}$core -max 400 $ingress_ready
set_output_delay {*}$core -min 0 $ingress_ready

# AXI4 WRITE
set host_in [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -max 450 $host_in
set_input_delay {*}$core -min 0 $host_in
set host_out [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -max 550 $host_out
set_output_delay {*}$core -min 0 $host_out

# SCAN
# Chains 0 to 35 shift on core_clk and chain 36 on cfg_clk. The tester
# drives the scan pins in shift mode only, so the mode file sets their
# outside delay (scan_budget), which is small in functional mode, where they
# hold still.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set test_pins [get_ports [concat $core_scan_in scan_en test_mode]]
set_input_delay {*}$core -max $scan_budget $test_pins
set_input_delay {*}$core -min 0 $test_pins
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$cfg -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[36]}]

# REGISTER PORT
set register_in [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$cfg -max 2500 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set register_out [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$cfg -max 2500 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CROSSINGS
# The resets are asynchronous and reach only their two-flop synchronizers,
# and the register handshake crosses through two-flop synchronizers on its
# request and acknowledge while the four-phase protocol holds address, data
# and read data stable. Each crossing is bounded by one core_clk period so
# that the receiving stages see a change within a cycle.
set resets [get_ports {core_rst_n cfg_rst_n}]
# Reset to synchronizer: one core_clk period, counted from the pin.
set_max_delay 1000 -ignore_clock_latency -from $resets
# Reset to synchronizer: no hold check on an asynchronous input.
set_false_path -hold -from $resets
# Register request and held access fields into core_clk: one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Register request and held access fields: no hold between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Acknowledge and held read data into cfg_clk: one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Acknowledge and held read data: no hold between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
