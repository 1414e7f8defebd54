# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty 150 [get_clocks cfg_clk]

# TEST PINS
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode takes the reset synchronizers out of the reset path.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds the core reset released while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
# Shift mode: the tester holds the register reset released while it shifts.
set_case_analysis 1 [get_ports cfg_rst_n]

set scan_budget 400
source [file join [file dirname [info script]] rxe_top.budgets.sdc]
