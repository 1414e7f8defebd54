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

![Routed top of the closing run C6: eight slices beside the spine, north band with the ports](doc/images/rxe_top.png)

Staging is banked as four `fakeram_256x64` side by side, enabled together with
one address, so the withdrawn 256x128 shape is replaced without a bank select
and the staging read stays one cycle.

**Status.** Release 1.0 is commit `df74998`. Later commits change only
documents (the README, `doc/`, `runs/` and the reasons written in
`signoff/pending`), so every view of the release rebuilds from that commit.
The closing run C6 (`make signoff` on a clean checkout of commit `d9211b5`,
the same design and flow) gave the figures below, and the release run C7
(the same command on a clean checkout of `df74998`) repeated every one of
them, and the slice's hand-off views to the last bit. The slice gives
SIGNOFF PASS, also under `signoff run --release`. The top gives SIGNOFF
OPEN: every check passes but `ir`, whose two rows stand in
`signoff/pending` as limits of the sign-off command, which feeds each
slice's whole power into the top's grid at one node. The project's own
flat drop analysis of the whole engine stands in for them and meets the 3%
per rail and the top's 2% at the slice contacts. **The top is therefore
not signed off**, and `signoff run --release` fails on it for those two
rows. The hand-off (`make handoff`) is built from the release commit.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`
and `runs/closure.rst`). C6 is `make signoff THREADS=8
SIGNOFF_OPTIONS=--record` on a clean checkout of commit `d9211b5`; the own
checks named below ran inside it, and `runs/signoff.csv` is its record.
Figures that rest on the memories' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slice, SS 0.63 V 100 C | slack >= 0 at 1.0 GHz, 30 ps uncertainty, 5% OCV | +29.2 ps (func and shift) | C6 slice sign-off slack |
| core_clk hold, slice, FF | slack >= 0 | +9.7 ps (+31.1 ps at SS) | C6 slice sign-off slack |
| core_clk setup and hold, top on the slice's views | slack >= 0 | setup +56.9 ps (SS), hold +9.7 ps (FF) | C6 top sign-off slack |
| Flat timing across the hierarchy | setup and hold >= 0 | func SS +20.5 / +35.8; func FF +184.5 / +10.1; shift SS +506.0 / +35.8; shift FF +766.7 / +10.1 ps | C6, own flat timing |
| Small-message latency, ingress to AXI | at most 13 cycles | 11 edges from the edge that takes the beat, on RTL and on the final netlists of both levels | C6 bench and gatesim `latency` |
| Sustained write throughput | at least 900 W beats per 1,000 cycles | 940 (11,284 in 12,000 cycles), on RTL and on the final netlists of both levels | C6 bench and gatesim `workload` |
| Port register skew | at most 50 ps | slice 9.7 ps, top 13.8 ps (core_clk, SS) | C6 sign-off clocks |
| SLVT share | at most 32% of cells | slice 2.0% of 54,411, top 4.9% of 59,486 | C6, own threshold check |
| Outline | slice at most 21,330 um2, top at most 225,900 um2 | slice 21,310 um2 (250.56 x 85.05 um), top 225,694 um2 (562.14 x 401.49 um) | C6 sign-off goals |
| Starting utilization, slice | 52% | 52.5% (cells 7,467 um2 and memories 3,531 um2 in 20,949 um2 of core, after scan) | C6, own floorplan check |
| Static IR drop, slice share | at most 1% | VDD 0.86% (6.0 mV), VSS 0.71% (5.0 mV) | C6 slice sign-off ir |
| Static IR drop, whole engine flat | at most 3% at a cell; top's grid at the slice contacts at most 2% | VDD 2.66% and 1.87%, VSS 2.28% and 1.77% | C6, own flat drop |
| Static IR drop, top, sign-off command | at most 2% | **VDD 4.43% (31.0 mV), VSS 3.17% (22.2 mV) at the one node where each slice's power enters**; pending as a limit of the command | C6 top sign-off ir |
| Power, workload at TT | none | slice 43.29 mW, engine 376.10 mW | C6 sign-off power |
| Slice cells | plan estimate 28,000 | 39,313 synthesized (13,172 flops) at four queues; 54,411 placed | C6 sign-off size and placement |
| Top's own cells | plan estimate 14,000; ceiling 28,000 | 25,708 synthesized (11,374 flops); 59,486 placed with buffers, clock tree and taps | C6 sign-off size and placement |
| Engine cells, all levels | plan estimate 238,000 | 340,212 synthesized, 494,774 placed | C6 (top plus eight slices) |
| Routing, LVS and DRC | clean, no class beyond a stock block's | clean at both levels | C6 sign-off routing, lvs, drc |
| Withdrawn 256x128 shape | in no netlist, LEF, DEF or GDS | absent from the 230 files of the build and the 20 of the hand-off | C6, own `check-macro` and `make handoff` |
| Scan chains | every flop, one clock domain a chain | slice 4 chains, 13,172 flops; top 37 chains, 116,750 flops with the slices' | C6, own scan shift simulation |
| Coverage | 90% of lines and branches | top: lines 99.58%, branches 98.86%; slice: 100%, 99.03% | C6 sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; slice 29 of 30, 20 of 20 | C6 sign-off mutants |
| CI time | 20 minutes | 9 min 8 s for `.ci/run` on a clean clone, on an otherwise idle machine | CI `cc8af52` (design and flow of `df74998`) |

## Closed

- Both levels are built and judged from one clean checkout of one commit
  on the present RTL and flow (C6, repeated by C7). The slice passes every
  check of the sign-off command, and passes its release bars; the top
  passes every check but `ir` (see Open items).
- The top's electrical failure of C4 (107 scan-enable pins up to 1.01 ns at
  SS behind a buffer that timing repair had shrunk) is fixed at its cause:
  the flow holds the test trees' buffers from every timing repair, and the
  top's ECO repairs the design rules of the test trees and of the top's own
  nets near the slew limit. The top passes `electrical`, 13 of 13.
- The flat timing of the host outputs (-10.0 ps at `axi_awaddr[8]` in C4)
  is fixed in the top's ECO, which repairs setup with the core clock's
  output budgets 100 ps tighter, since timed flat the clock's mean arrival
  takes in the slices' registers. Flat timing passes at both corners in
  both modes.
- The top's 3,080 M4.W.3 markers are gone at their cause. The memory grid's
  two-cut vias landed on the memories' 96 nm supply pins with 96 nm of M4,
  which stood alone where the top draws the memories empty. They are now
  one-cut vias with a 72 nm landing inside the pin, and DRC passes at both
  levels (`runs/closure.rst`).
- The drop of the whole engine is judged by an own flat analysis
  (`check-flat-drop`), which solves the top's grid with every slice's cells
  and supply wires in place at their sign-off power, fed at the M9 bumps. It
  found the VSS bumps badly placed, and they now pair with the VDD bumps
  (`runs/flat_drop.rst`).
- The reference model frees a cache slot when its message ends, as the
  interface specification now states in port terms, and the `overrun` run
  fills exactly full shares under traffic.
- The top's surviving mutants (`plan_pulled` twice, `read_wait`) are caught
  by the bench run `timing`, which checks the first-write edge and the
  gap-free W stream that the interface specification now states (Latency,
  Throughput).
- The slice's hang on a full inline room, found by the bench, is fixed in
  the classifier (`runs/closure.rst`).
- Builds repeat exactly: two clean builds of the slice gave the same GDS
  checksum, the layout stages run on a fixed thread count, and C4 repeated
  C3's slice figures to the last digit.
- CI runs its three parts side by side and takes 9 min 8 s on an idle
  machine (`runs/ci_time.rst`).
- `make handoff` writes the north-edge pin order for the neighbouring blocks
  and checks the hand-off folder. The plan gives the measured size by unit.
- The own checks pass on C6, each also failing on its bad input:
  floorplan, clocks, threshold share, flat timing, flat drop, withdrawn
  macro, pin order, scan shift through all chains and the four-state run.

## Open items

- The top is not signed off: `signoff run --release` fails on it for the
  two `ir` rows below (C7). The slice's release run passes.
- Top IR drop in the sign-off command: only the node at which the command
  feeds each slice's whole 43.3 mW exceeds the top's 2% (VDD 4.43% at
  `u_slice_7`, VSS 3.17% at `u_slice_0`, C6). The flat analysis stands in
  for it and passes.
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

## RTL freeze

The RTL of commit `ca4a70a` was frozen. One later commit changes `rtl/`:
`2080625`, for the hang that the bench run `stalls` shows on a full inline
room. Any further RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The specification: `plan.rst` (plan, floorplan, clocking, power, budgets, sizes), `interface.rst` (ports, registers, resets, ordering), `integration.rst` (what chip integration needs), `design_review.rst`, `model_check.rst` |
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `sim/` | The project's own simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | Reference model (`rxe_model.sv`) and the Murphi models of the ordering protocol (`murphi/`) |
| `tb/` | Top-level self-checking testbench (12 runs), scan shift and four-state benches (`scan/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) and the slice's port budgets |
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
| `make ci` | The test command (what CI runs): sign-off checks lock, design, bench, coverage and mutants at both levels, the slice through placement with its checks, the equivalence proof of the placed slice, the top through placement for its floorplan check, early sign-off of both levels, and the own checks with their bad inputs, in three parts side by side |
| `make final-slice abstract final-top` | Both levels to routed GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff/`, with the north pin order for the neighbours, checked for a clean source tree, no committed view, no trace of the withdrawn macro and the pin order |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts, four at a time (`SIGNOFF_OPTIONS=--record` writes the figures to `runs/signoff.csv`; `SLICE_SIGNOFF_OPTIONS` and `TOP_SIGNOFF_OPTIONS` set one level's options) |
| `make check-flat-drop` | The flat static drop of the whole engine, after the sign-off power runs |
| `make unit-sizes` | Cells and flops per unit of both levels from their synthesized netlists |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |

`build/` holds every result and is not committed.
