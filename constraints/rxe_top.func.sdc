# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty 150 [get_clocks cfg_clk]

# TEST PINS
# Functional mode: scan shift off, so every flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]

set scan_budget 50
source [file join [file dirname [info script]] rxe_top.budgets.sdc]
