# RXE receive engine

RXE is the scatter-to-completion receive engine of an RDMA NIC, one per 400G
port. It takes whole messages from the receive transport block on a 512-bit
valid/ready port, writes small messages into 64 B completions, writes the
first bytes of larger messages to a per-queue inline area and scatters the
rest across up to four posted buffers, and writes each completion only after
the host has acknowledged every write of its message. All host writes leave on
one AXI4 write port with 512-bit data. The engine is eight identical hardened
slices (`rxe_slice`, four `fakeram_256x64` staging macros and two
`fakeram7_128x64` cache macros each) under a shared top (`rxe_top`), on ASAP7
at 1.0 GHz.

![Routed top: eight slices beside the spine, north band with the ports](doc/images/rxe_top.png)

Staging is banked as four `fakeram_256x64` side by side, enabled together with
one address, so the withdrawn 256x128 shape is replaced without a bank select
and the staging read stays one cycle.

**Status: not signed off.** The RTL of both levels passes all eleven testbench runs (workload 940 W beats
per 1,000 cycles against at least 900, latency 11 edges against at most 13)
with mutants and coverage, and both levels reach routed GDS. The slice passes
every sign-off check that has been run on its present layout (S9 whole, S10
for timing, power and drop), but no whole run of the present slice has given
SIGNOFF PASS yet, and the top's first whole run (T12) was still open when
these figures were taken. What stays open is listed in `signoff/pending` and
below. RTL freeze is not declared.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`),
on commit `cf47833` for layout and `2094a2f` for the testbench. Figures that
rest on the SRAMs' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slice, SS 0.63 V 100 C | slack >= 0 at 1.0 GHz, 30 ps uncertainty, 5% OCV | +30.3 ps (func and shift) | S10 sign-off slack |
| core_clk hold, slice, FF | slack >= 0, 10 ps uncertainty | +8.0 ps | S10 sign-off slack |
| Flat timing across the hierarchy, func | setup and hold >= 0 | SS setup +17.9 ps, hold +32.4 ps; FF setup +189.9 ps, hold +7.4 ps | T11, own flat-timing script |
| Small-message latency, ingress to AXI | at most 13 cycles | 11 edges from the edge that takes the beat | bench run `latency` |
| Sustained write throughput | at least 0.9 W beats a cycle | 0.940 (seeds 1 to 3: 940, 938, 937) | bench run `workload` |
| SLVT share | at most 32% of cells | slice 3.6%, top 2.7% | S10, T12 placement |
| Starting utilization, slice | 52% | 52.0% (250.56 x 85.05 um) | S10 floorplan |
| Channels between slices | at most 12 um | 9.99 um | T12 floorplan |
| Static IR drop, slice share | at most 1% | 0.84% (5.9 mV) | S10 sign-off ir |
| Static IR drop, top share | at most 2% | not yet judged on the present layout | T12 (running) |
| Slice cells (synthesis) | estimate 28,000, ceiling 56,000 | 39,799 at four queues | synthesis, commit `ca4a70a` |
| Top's own cells (synthesis) | estimate 14,000, ceiling 28,000 | 25,716 | synthesis, commit `ca4a70a` |
| Routing, DRC, LVS, slice | clean | clean (0 router markers; DRC and LVS pass) | S9 sign-off |
| Withdrawn 256x128 shape | in no netlist, LEF, DEF or GDS | absent at both levels | own check `check-macro`, `check-cases` |
| Scan chains | every flop, one clock domain a chain | slice 4 chains (3,262 to 3,263 flops); top 37 chains | own scan shift simulation |


## Repository

| Folder | Contents |
|---|---|
| `doc/` | The specification: `plan.rst` (plan, floorplan, clocking, power, budgets), `interface.rst` (ports, registers, resets, ordering), `integration.rst`, `design_review.rst`, `model_check.rst` |
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `sim/` | The project's own simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | Reference model (`rxe_model.sv`) and the Murphi models of the ordering protocol (`murphi/`) |
| `tb/` | Top-level self-checking testbench (11 runs), scan shift and four-state benches (`scan/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the slice's port budgets |
| `flow/` | Layout stages in OpenROAD Tcl: platform copy, floorplan, power grid, scan, placement, clock tree, routing, ECO, abstract and views, GDS |
| `scripts/` | Own checks: floorplan and pin order, placement, withdrawn macro, threshold share, clocks, flat timing |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations per level, the specification's limits and `pending` (open items) |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs that show each own check failing, and the model-check traces |

## Building

Tools needed: the sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout, Python 3, GNU make, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`; the flow works on a run-time copy of it
without the withdrawn `fakeram_256x128`.

| Command | What it does |
|---|---|
| `make ci` | The test command (what CI runs): sign-off checks lock, design, bench and mutants at both levels, the slice through placement with its checks, the equivalence proof of the placed slice, early sign-off of both levels, scan shift and four-state checks with their bad inputs |
| `make final-slice abstract final-top` | Both levels to routed GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |

`build/` holds every result and is not committed.
