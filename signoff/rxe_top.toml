include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top.power.toml"]
design = "designs/rxe_top.json"

[files]
synth = "build/rxe_top/synth/netlist.v"
def = "build/rxe_top/final/rxe_top.def"
gds = "build/rxe_top/final/rxe_top.gds"

# The run-time copy of the kit, without the withdrawn staging macro.
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# HARDENED SLICE
[[macro]]
name = "rxe_slice"
lef = "build/rxe_slice/views/rxe_slice.lef"
gds = "build/rxe_slice/final/rxe_slice.gds"
lib = { slow = "build/rxe_slice/views/rxe_slice_SS.lib", typical = "build/rxe_slice/views/rxe_slice_TT.lib", fast = "build/rxe_slice/views/rxe_slice_FF.lib" }

# MEMORIES INSIDE THE SLICE
[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top.shift.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst",
         "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "the interface specification (AXI4 write) fixes size and burst type, and a burst has at most eight beats, so the upper five bits of axi_awlen stay 0"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the top's chains 32 to 36 are stitched after global placement; the RTL declares the scan ports with those outputs tied low"

# PORT BUDGETS
# The interfaces' own budgets stand in the limits. The scan and test pins
# hold still in functional mode and take the ingress figure in shift mode,
# where the interfaces keep their functional delays.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
# Shift mode only shifts the scan chains and is not searched, so the resets
# need no entry of their own there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each sampled by a two-flop synchronizer on its own clock and applied synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q"]
reason = "the register request, held until acknowledged, crosses to core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack_q", "u_reg_port.core_busy_q", "u_reg_port.core_blocked_q"]
reason = "acknowledge, busy and the block flag that a core reset sets cross back to cfg_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_in_q", "u_reg_port.addr_in_q", "u_reg_port.wdata_in_q"]
gated_by = ["u_reg_port.u_request_sync.second_stage"]
reason = "access fields held stable by the four-phase handshake while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.result_rdata_q", "u_reg_port.result_error_q"]
gated_by = ["u_reg_port.u_ack_sync.second_stage"]
reason = "read data and error are written in the cycle that raises the acknowledge and not again until the cfg side has taken them and dropped the request; they have no reset, so a core reset leaves them stable while an acknowledge crosses"

# POWER (release 1.2)
# Release 1.1 drew 376.1 mW at the workload: the top's own 29.8 mW and
# eight slices of 43.3 mW. With the memories' clocks gated each slice
# should come to 30 mW at most (its own goal), so the engine to about
# 270 mW.
[[goal]]
figure = "power_mw"
max = 270
