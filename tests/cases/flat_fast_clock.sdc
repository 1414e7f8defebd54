# The top's functional constraints with core_clk cut to 600 ps, which no
# path of the engine meets in flat timing.
source constraints/rxe_top.func.sdc
create_clock -name core_clk -period 600 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
