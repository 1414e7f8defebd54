# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# TEST PINS
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rxe_slice.budgets.sdc]
