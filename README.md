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

![Routed top of release 1.1 (release run C8): eight slices beside the spine, north band with the ports](doc/images/rxe_top_eco.png)

Staging is banked as four `fakeram_256x64` side by side, enabled together with
one address, so the withdrawn 256x128 shape is replaced without a bank select
and the staging read stays one cycle.

**Status.** Release 1.1 is commit `7032371`. Later commits add its record
(`runs/signoff.csv`) and change only documents, so every view of the release
rebuilds from that commit. Release 1.1 adds the top register
`WRITE_ATTRIBUTES` (0x0008), whose fields drive `axi_awcache` and
`axi_awprot` through the AW output register. Release 1.0 drove them as
constants, Secure and Non-cacheable, which an engine behind a TrustZone or an
I/O-coherent interconnect cannot use. The register resets to 1.0's values.
The change is a functional ECO on the routed top of release 1.0
(`eco/`): the slice, the floorplan and every cell of the 1.0 top keep their
place, routing and closure, and the sign-off `frozen` check confirms it.

The release run C8 (`make signoff` on a clean checkout of `7032371`) gave
SIGNOFF PASS for the slice, with the figures and hand-off checksums of
release 1.0, and SIGNOFF OPEN for the ECO's top (`rxe_top_eco`): every check
passes but `ir`, whose two rows stand in `signoff/pending` as limits of the
sign-off command, which feeds each slice's whole power into the top's grid at
one node. The project's own flat drop analysis of the whole engine stands in
for them and meets the 3% per rail and the top's 2% at the slice contacts.
**The top is therefore not signed off.** The release runs C9, on every level
rebuilt from a clean checkout of `90420a1` with C8's checksums, gave SIGNOFF
PASS for the slice and SIGNOFF FAIL for the ECO's top on those two rows
alone, with every other check passing and every figure equal to C8's
record (`runs/eco.rst`, Release runs). `make signoff` rebuilds the 1.0 top
as the ECO's start but does not sign it off (`TOP_1_0_SIGNOFF=1` adds that
run).

Release 1.0 is commit `df74998` and stays buildable: `git checkout df74998`
and `make signoff` rebuild and judge it as its release run C7 did. At the
present commit, `make final-top` still rebuilds the 1.0 top exactly from its
unchanged RTL, flow and constraints.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`,
`runs/eco.rst` and `runs/closure.rst`). C8 is `make signoff THREADS=8
SIGNOFF_OPTIONS=--record` on a clean checkout of commit `7032371`; the own
checks named below ran inside it, and `runs/signoff.csv` is its record. The
slice's figures of C8 equal those of C6, the closing run of release 1.0.
Figures that rest on the memories' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slice, SS 0.63 V 100 C | slack >= 0 at 1.0 GHz, 30 ps uncertainty, 5% OCV | +29.2 ps (func and shift) | C8 slice sign-off slack |
| core_clk hold, slice, FF | slack >= 0 | +9.7 ps (+31.1 ps at SS) | C8 slice sign-off slack |
| core_clk setup and hold, ECO top on the slice's views | slack >= 0 | setup +62.4 ps (SS), hold +9.7 ps (FF) | C8 top sign-off slack |
| Flat timing across the hierarchy | setup and hold >= 0 | func SS +20.5 / +35.8; func FF +184.4 / +10.1; shift SS +506.0 / +35.8; shift FF +761.2 / +10.1 ps | C8, own flat timing of the ECO top |
| Small-message latency, ingress to AXI | at most 13 cycles | 11 edges from the edge that takes the beat, on RTL and on the final netlists of the slice and the ECO top | C8 bench and gatesim `latency` |
| Sustained write throughput | at least 900 W beats per 1,000 cycles | 940 (11,284 in 12,000 cycles), on RTL and on the final netlists of the slice and the ECO top | C8 bench and gatesim `workload` |
| Port register skew | at most 50 ps | slice 9.7 ps, top 13.5 ps (core_clk, SS) | C8 sign-off clocks |
| SLVT share | at most 32% of cells | slice 2.0% of 54,411, top 4.9% of 59,580 | C8, own threshold check |
| Outline | slice at most 21,330 um2, top at most 225,900 um2 | slice 21,310 um2 (250.56 x 85.05 um), top 225,694 um2 (562.14 x 401.49 um) | C8 sign-off goals |
| Starting utilization, slice | 52% | 52.5% (cells 7,467 um2 and memories 3,531 um2 in 20,949 um2 of core, after scan) | C8, own floorplan check |
| Static IR drop, slice share | at most 1% | VDD 0.86% (6.0 mV), VSS 0.71% (5.0 mV) | C8 slice sign-off ir |
| Static IR drop, whole engine flat | at most 3% at a cell; top's grid at the slice contacts at most 2% | VDD 2.66% and 1.87%, VSS 2.28% and 1.77% | C8, own flat drop of the ECO top |
| Static IR drop, top, sign-off command | at most 2% | **VDD 4.43% (31.0 mV), VSS 3.17% (22.2 mV) at the one node where each slice's power enters**; pending as a limit of the command | C8 ECO top sign-off ir |
| Power, workload at TT | none | slice 43.29 mW, engine 376.12 mW | C8 sign-off power |
| Slice cells | plan estimate 28,000 | 39,313 synthesized (13,172 flops) at four queues; 54,411 placed | C8 sign-off size and placement |
| Top's own cells | plan estimate 14,000; ceiling 28,000 | 25,803 synthesized (11,388 flops); 59,580 placed with buffers, clock tree and taps | C8 sign-off size and placement |
| Engine cells, all levels | plan estimate 238,000 | 340,250 synthesized, 494,868 placed | C8 (top plus eight slices) |
| Routing, LVS and DRC | clean, no class beyond a stock block's | clean at both levels | C8 sign-off routing, lvs, drc |
| Withdrawn 256x128 shape | in no netlist, LEF, DEF or GDS | absent from the 229 files of the build, the 194 of the ECO's check and the 20 of the hand-off | C8, own `check-macro`, `check-macro-eco` and `make handoff` |
| Scan chains | every flop, one clock domain a chain | slice 4 chains, 13,172 flops; top 37 chains, 116,764 flops with the slices' | C8, own scan shift simulation of the ECO top |
| Coverage | 90% of lines and branches | ECO top: lines 99.59%, branches 98.86%; slice: 100%, 99.03% | C8 sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | ECO top 30 of 30, 20 of 20; slice 29 of 30, 20 of 20 | C8 sign-off mutants |
| CI time | 20 minutes | 12 min 12 s for `.ci/run` on a clean clone, beside a sign-off run; 14 min 32 s at lowered priority beside a layout build | CI `106e35f`; CI `90420a1` (`runs/ci_time.rst`) |

### The ECO of release 1.1

| Figure | Goal | C8 |
|---|---|---|
| Cells added | at most 120 | 95 (65 of the change, 30 repair buffers) |
| Cells removed | at most 1 | 1 (the tie cell that the change freed) |
| Cells moved, cells resized | 0 | 0, 0 |
| Nets rerouted | at most 400 | 266 |
| Frozen placement, pins, pin order, outline | unchanged | unchanged |
| Proof of the ECO netlist against the resynthesized patched RTL | equal | equal (`equiv`, 6 of 6) |

## Closed

- Release 1.1: the AXI write attributes come from `WRITE_ATTRIBUTES`,
  loaded with the address into the AW output register, so they hold still
  while an AW waits. The interface specification states the register and
  its rule at the AWVALID edge, and the design review's findings E1 to E7
  on the change's plan are fixed (`doc/design_review.rst`).
- The change is made on the routed top of release 1.0: RTL, bench and
  model patches in `eco/` applied to a copy under `build/`, and the layout
  stage `eco/layout.tcl`, which locks every 1.0 cell, adds 65 hand-written
  cells, stitches the 14 new scan flops into chains 32 and 35, repairs the
  new and touched nets alone and routes them (`runs/eco.rst`).
- The ECO's own sign-off configuration (`signoff/rxe_top_eco.toml`, with the
  specification's limits) passes every check but `ir`, `frozen` and its size
  goals included, on exactly the slice views and GDS of release 1.0.
- The patched bench checks the register's reset value and read-back, six
  writes under AW back-pressure with all three cases of the rule, the
  register after each reset alone, and every AW's attributes. Coverage and
  mutants pass on the patched copy; no mutant survives.
- The own checks pass on the ECO's top: flat timing in both modes at both
  corners, flat drop, scan shift through every chain with the ECO's chain
  report, the four-state run on the patched RTL, its netlist and the ECO's
  layout, floorplan, pin order, clocks, threshold share and the
  withdrawn-macro check. Each fails on its bad input, and the scan shift of
  the ECO's top against the 1.0 stitching report fails as it must.
- CI also judges the ECO's configuration (lock, design, bench, coverage,
  mutants) and its early sign-off, and takes 12 min 12 s.
- `make handoff` hands off the ECO's top with the slice of release 1.0, and
  its checks pass.
- Release 1.0's closed items stand (`runs/closure.rst`): both levels built
  and judged from one clean checkout, the slice's release bars, the fixes of
  C4's electrical and flat timing failures and of the M4.W.3 markers, the
  flat drop analysis, reproducible builds and the north pin order file.

## Open items

- The top is not signed off: `signoff run --release` fails on the ECO's top
  for the two `ir` rows below (C9). The slice's release run passes (C9).
- Top IR drop in the sign-off command: only the node at which the command
  feeds each slice's whole 43.3 mW exceeds the top's 2% (VDD 4.43% at
  `u_slice_7`, VSS 3.17% at `u_slice_0`, C8, as for 1.0). The flat analysis
  stands in for it and passes. The rows were tried again with the command's
  version 1.6d in C9, on the ECO's top and on the 1.0 top, with the same
  figures.
- A top run of the sign-off command that finds no run of the slice in the
  slice's default folder counts the slices at no power, with only a note,
  and its `ir` then passes (0.80% in a try of C9). `make signoff` runs the
  slice first into that folder; a top run by hand needs the same order.
- The flat analysis takes the bumps as ideal points and the memories as
  loads spread over their supply pins. At the slice contacts it leaves
  0.13 points (VDD) and 0.23 points (VSS) to the 2%.
- The cell counts exceed the plan's estimates. The plan (Levels) gives the
  measured sizes by unit.
- The realigner's `a_complete` survivor of the slice's mutants changes only
  lanes whose strobe is low, which the specification leaves undefined, so
  no bench check can fairly see it.
- A scatter message with split point 128 and a one-line scatter part leaves
  an idle W cycle. The interface specification neither states nor excludes
  it, and no run checks it.
- The owners of the receive transport block, the descriptor fetcher and the
  host interface block have not yet accepted the north pin order.
- The kit has one extraction set, so the hand-off carries one SPEF per level
  rather than one per corner.
- The DRC deck ran on 468 of the top's 2,337 windows and 47 of the
  slice's 234, as the command samples them.
- `signoff run` in a clean clone outside this checkout's folder finds no
  locked limits to compare (its `lock` check is then not applicable); the
  `lock` check was run on this checkout and passes.
- Weaknesses of the patched bench: no run cuts a register write of
  `WRITE_ATTRIBUTES` by a reset; the in-flight case of the rule is reached
  only while the `stalls` run holds W ready high for about 250 cycles; the
  rule's edges rely on the bench's `cfg_clk` edges lying off the `core_clk`
  grid; and a register that applied a write up to about 11 cycles late
  would still pass, as the rule allows either value in that window. The
  bench also checks the two fields while AWVALID is low in and just after
  a core reset, which AXI does not ask.
- None of the 50 mutants that the sign-off command drew fell in the new
  logic. Eight hand-made faults of the new logic (listed in `runs/eco.rst`)
  each fail the patched bench.
- The CI time was measured beside a sign-off run, not on an idle machine.

## RTL freeze

The RTL of commit `ca4a70a` was frozen. One later commit changes `rtl/`:
`2080625`, for the hang that the bench run `stalls` shows on a full inline
room. Since release 1.0, `rtl/` and `tb/` stand locked with the
specification's limits, and release 1.1 changes them only through the
patches in `eco/`. Any further RTL change needs a reason from a sign-off
report, a review finding or a failing test, named in its commit.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The specification: `plan.rst` (plan, floorplan, clocking, power, budgets, sizes), `interface.rst` (ports, registers, resets, ordering), `integration.rst` (what chip integration needs), `design_review.rst`, `model_check.rst` |
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `sim/` | The project's own simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | Reference model (`rxe_model.sv`) and the Murphi models of the ordering protocol (`murphi/`) |
| `tb/` | Top-level self-checking testbench (12 runs), scan shift and four-state benches (`scan/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the slice's port budgets |
| `eco/` | The ECO of release 1.1: RTL, bench and model patches that make applies to a copy under `build/`, the layout stage on the routed top (`layout.tcl`) and the picture of its cells |
| `flow/` | Layout stages in OpenROAD Tcl: platform copy, floorplan, power grid, scan, placement, clock tree, routing, ECO, abstract and views, GDS, bump points |
| `scripts/` | Own checks: floorplan and pin order, placement, withdrawn macro, threshold share, clocks, flat timing, flat drop, hand-off, unit sizes |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations per level, the specification's limits, bump and contact points, and `pending` (open items) |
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
| `make ci` | The test command (what CI runs): sign-off checks lock, design, bench, coverage and mutants of the slice, the 1.0 top and the ECO's patched copy, the slice through placement with its checks, the equivalence proof of the placed slice, the top through placement for its floorplan check, early sign-off of all three configurations, and the own checks with their bad inputs, in four parts side by side |
| `make final-slice abstract final-top` | Both levels of release 1.0 to routed GDS |
| `make final-eco abstract-eco` | The ECO of release 1.1 on the routed 1.0 top, then fill, GDS and views, under `build/rxe_top_eco/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the slice and of the ECO's top under `build/handoff/`, with the north pin order for the neighbours, checked for a clean source tree, no committed view, no trace of the withdrawn macro and the pin order |
| `make signoff` | Every level from a clean checkout to GDS, the ECO included, then the sign-off command on the slice and the ECO's top and the own scripts, four at a time (`SIGNOFF_OPTIONS=--record` writes the figures to `runs/signoff.csv`; `SLICE_SIGNOFF_OPTIONS` and `ECO_SIGNOFF_OPTIONS` set one level's options; `TOP_1_0_SIGNOFF=1` also signs off the 1.0 top) |
| `make check-flat-drop-eco` | The flat static drop of the whole engine with the ECO's top, after the sign-off power runs (`check-flat-drop` for the 1.0 top) |
| `make eco-images` | The routed ECO top and the picture of where its cells went, into `doc/images/` |
| `make unit-sizes` | Cells and flops per unit of both levels from their synthesized netlists |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |

`build/` holds every result and is not committed.
