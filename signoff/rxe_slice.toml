include = ["signoff/rxe_slice.limits.toml", "signoff/rxe_slice.power.toml"]
design = "designs/rxe_slice.json"

[files]
synth = "build/rxe_slice/synth/netlist.v"
def = "build/rxe_slice/final/rxe_slice.def"
gds = "build/rxe_slice/final/rxe_slice.gds"

# The run-time copy of the kit, without the withdrawn staging macro.
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

# MEMORIES
# The kit's 256x64 model ORs writes and its 128x64 model is an empty stub,
# so both run on the project's own models.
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
sdc = ["constraints/rxe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_slice.shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["entry_data[96]", "entry_data[97]", "entry_data[98]", "entry_data[99]", "entry_data[100]", "entry_data[101]", "entry_data[102]", "entry_data[103]", "entry_data[104]", "entry_data[105]", "entry_data[106]", "entry_data[107]", "entry_data[108]", "entry_data[109]", "entry_data[110]", "entry_data[111]", "entry_data[112]", "entry_data[113]", "entry_data[114]", "entry_data[115]", "entry_data[116]", "entry_data[117]", "entry_data[118]", "entry_data[119]", "entry_data[120]", "entry_data[121]", "entry_data[122]", "entry_data[123]", "entry_data[124]", "entry_data[125]", "entry_data[126]", "entry_data[127]"]
reason = "bits 127 to 96 of a scatter entry are reserved by the interface specification (Scatter fill) and the cache stores bits 95 to 0 only"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement; the RTL declares the scan ports with outputs tied low"

# SPINE BUDGETS
# The part of the cycle left to the top at each port, derived from the top's
# placement; the constraints give the derivation. Shift mode keeps the same
# delays.
[[timing.port]]
name = "wr_pull"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rbus_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "free_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "beat_valid"
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "resp_valid"
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "wr_valid"
modes = ["func"]
output_ns = [0.0, 0.73]
load_ff = 6

[[timing.port]]
name = "wr_request*"
modes = ["func"]
output_ns = [0.0, 0.73]
load_ff = 6

[[timing.port]]
name = "wr_more*"
modes = ["func"]
output_ns = [0.0, 0.73]
load_ff = 6

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# POWER (release 1.2)
# The memories' clocks are gated by their chip enables. Release 1.1 drew
# 43.3 mW at the workload, of which 16.1 mW was the six macros' clock pins
# charged on every edge while the workload enables them in about 1% of
# cycles; about 16 mW comes back, and 2.6 mW is left for the gates, the
# changed clock tree and placement.
[[goal]]
figure = "power_mw"
max = 30.0
