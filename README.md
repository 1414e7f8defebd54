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

![Routed top of release 1.3 (release run C12): eight slices beside the spine, north band with the ports](doc/images/rxe_top.png)

![Routed slice of releases 1.2 and 1.3 (release runs C10 and C12, the same GDS): four staging and two cache macros at the west end](doc/images/rxe_slice.png)

Staging is banked as four `fakeram_256x64` side by side, enabled together with
one address, so the withdrawn 256x128 shape is replaced without a bank select
and the staging read stays one cycle. Each macro's clock is gated by its
chip enable (one `ICGx1` and one `BUFx6f` a macro), so a macro's clock pin
sees an edge only in a cycle in which the macro is enabled, and the gate is
open in scan shift (plan, Memory clock gates).

**Status.** Release 1.3 is commit `beafdb0`. Later commits add its record
(`runs/signoff.csv`), run records and documents; none changes an input of
the build, so every view of the release rebuilds from that commit. The slice
is release 1.2's (the same GDS, LEF and views); the top is laid out from RTL
on the same floorplan and pin order. A register access that a core reset
meets either ends with `reg_error` and changes nothing or runs normally, and
a clean acknowledge carries the access's own read data (interface
specification, Resets; plan, Register port).

The release run C12 (`make signoff` on a clean checkout of `beafdb0`) gave
SIGNOFF PASS for the slice and SIGNOFF OPEN for the top. Every check of the
top passes but `ir`, whose two rows stand in `signoff/pending` as limits of
the sign-off command, which feeds each slice's whole power into the top's
grid at one node: that node reads VDD 2.80% and VSS 2.015% against the
top's 2%. The project's own flat drop analysis of the whole engine stands
in for them and gives 1.48% at the worst cell and 1.05% at the slice
contacts (limits 3% and 2%). **The top is therefore not signed off.** The
release runs C13 (`signoff run --release` on each level, on the build of
C12 at commit `e53bd93` with its record) gave SIGNOFF PASS for the slice
(29 passed, record 17 of 17) and SIGNOFF FAIL for the top on the two `ir`
rows alone (29 passed, record 18 of 18), as a release run must while those
rows stand (`runs/register_port.rst`).

Earlier releases stay buildable from their commits: 1.2 `b3b81b1`, 1.1
`7032371` (a functional ECO on the routed top of 1.0; its stage and patches
stand in `eco/` and run at that commit) and 1.0 `df74998`. `git checkout`
of one and `make signoff` rebuild and judge it as its release run did (C10,
C8, C7).

## Power

The sign-off command's `power` check at TT on the bench's `workload` run.
Each slice's figure includes the specification's 3 mW a macro for IR
analysis (18 mW), which the command adds.

| Figure | Value | Run |
|---|---|---|
| Slice, sign-off `power_mw` | 27.42 mW | C12 |
| Slice, the six macros' dynamic power | 0.19 mW | G2 (the same GDS as C12) |
| Slice, clock network | 2.45 mW | G2 |
| Slice, other flops, logic, leakage | 6.77 mW | G2 |
| Engine, sign-off `power_mw` | 248.83 mW | C12 |

The slice's groups come from the sign-off power run of G2, split by
`scripts/power_groups.py`; the enable duty and the paths are in
`runs/power_recovery.rst`.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`
and `runs/register_port.rst`). C12 is `make signoff THREADS=8
SIGNOFF_OPTIONS=--record` on a clean checkout of commit `beafdb0`; the own
checks named below ran inside it, and `runs/signoff.csv` is its record.
Figures that rest on the memories' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slice, SS 0.63 V 100 C | slack >= 0 at 1.0 GHz, 30 ps uncertainty, 5% OCV | func +26.6 ps; shift +9,026.5 ps at its 10 ns period | C12 slice sign-off slack |
| core_clk hold, slice | slack >= 0 | +10.1 ps at FF, +30.5 ps at SS (both modes) | C12 slice sign-off slack |
| core_clk setup and hold, top on the slice's views | slack >= 0 | setup +55.8 ps (SS), hold +12.2 ps (FF), +38.8 ps (SS) | C12 top sign-off slack |
| Flat timing across the hierarchy | setup and hold >= 0 | func SS +17.1 / +31.9; func FF +186.5 / +10.5; shift SS +505.3 / +31.9; shift FF +771.7 / +10.5 ps | C12, own flat timing |
| Small-message latency, ingress to AXI | at most 13 cycles | 11 edges from the edge that takes the beat, on RTL and on the final netlists of both levels | C12 bench and gatesim `latency` |
| Sustained write throughput | at least 900 W beats per 1,000 cycles | 940, on RTL and on the final netlists of both levels (the `workload` run takes 25,544 cycles) | C12 bench and gatesim `workload` |
| Port register skew | at most 50 ps | slice 9.9 ps, top 13.7 ps (core_clk, worst corner) | C12 sign-off clocks |
| SLVT share | at most 32% of cells | slice 1.6% of 54,392, top 4.5% of 59,028 | C12, own threshold check |
| Outline | slice at most 21,330 um2, top at most 225,900 um2 | slice 21,310 um2 (250.56 x 85.05 um), top 225,694 um2 (562.14 x 401.49 um) | C12 sign-off goals |
| Starting utilization, slice | 52% | 52.7% (cells 7,498 um2 and memories 3,531 um2 in 20,949 um2 of core, after scan) | C12, own floorplan check |
| Static IR drop, slice share | at most 1% | VDD 0.47% (3.3 mV), VSS 0.39% (2.7 mV) | C12 slice sign-off ir |
| Static IR drop, whole engine flat | at most 3% at a cell; top's grid at the slice contacts at most 2% | VDD 1.48% and 1.05%, VSS 1.28% and 0.99% | C12, own flat drop |
| Static IR drop, top, sign-off command | at most 2% | **VDD 2.80% (19.6 mV) at `u_slice_7`, VSS 2.015% (14.1 mV) at `u_slice_0`, at the one node where each slice's power enters**; pending as a limit of the command | C12 top sign-off ir |
| Power, workload at TT (goals of release 1.2) | slice at most 30.0 mW, engine at most 270 mW | slice 27.42 mW, engine 248.83 mW | C12 sign-off power and goals |
| Slice cells | plan estimate 28,000 | 39,793 synthesized (13,172 flops) at four queues; 54,392 placed | C12 sign-off size, own threshold check |
| Top's own cells | plan estimate 14,000; ceiling 28,000 | 25,861 synthesized; 59,028 placed with buffers, clock tree and taps | C12 sign-off size, own threshold check |
| Engine cells, all levels | plan estimate 238,000 | 344,205 synthesized, 494,164 placed (and 48 macros) | C12 (top plus eight slices) |
| Routing, LVS and DRC | clean, no class beyond a stock block's | clean at both levels | C12 sign-off routing, lvs, drc |
| Withdrawn 256x128 shape | in no netlist, LEF, DEF or GDS | absent from the 230 files of the build and the 20 of the hand-off | C12, own `check-macro` and `make handoff` |
| Scan chains | every flop, one clock domain a chain | slice 4 chains, 13,172 flops; top 37 chains, 116,768 flops with the slices' | C12, own scan shift simulation |
| Coverage | 90% of lines and branches | top: lines 99.59%, branches 98.87%; slice: 100%, 99.03% | C12 sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; slice 29 of 30, 20 of 20 | C12 sign-off mutants |
| CI time | 20 minutes | 14 min 52 s for `.ci/run` on a clean clone on an idle machine | CI `9ddcfcc` (`runs/ci_time.rst`) |

## Closed

- A register access that a core reset meets either ends with `reg_error`
  and changes nothing, or runs normally; it never does both, and a clean
  acknowledge carries the access's own read data. The bench run
  `core_reset` meets a write of `ENABLE_LO` with resets of 4, 6 and 8
  cycles at each core cycle from 0 to 8 cycles after `reg_req`, and a read
  of `ID` from 12 to 32 (`runs/register_port.rst`). The interface
  specification (Resets) states the outcome, the window of two `cfg_clk`
  cycles after the assertion in which a request may meet either rule, and
  that a request waiting out a core reset's 16 cycles also waits out a
  further core reset asserted in them. A further reset asserted 17 to 20
  core cycles after the earlier release may instead end it with
  `reg_error`.
- The interface specification states the engine's behaviour at the
  ports: the idle W cycle after a one-beat scatter burst at a 4 KB
  boundary, the low cycles of `pkt_ready` at a reset and at a framing
  close, when the enable and the split point are sampled, data writes in
  message order, `PRODUCER`, which counters saturate and which wrap, byte
  counts under write errors, the descriptor posting window, the share
  check's delay, base writes in flight, the latency edges, `reg_rdata` of a
  write and the write-response latency that the throughput figure assumes.
- Every check of both levels passes but the top's two `ir` rows (C12).
- Each memory's clock is gated by its chip enable, one `ICGx1` and one
  `BUFx6f` a macro; the gate's enable is the chip enable itself, so the
  gate is open in exactly the cycles in which `ce_in` is high, and it is
  open in scan shift. The slice draws 27.42 mW against the goal of 30.0,
  and the engine 248.83 mW against the goal of 270 (C12).
- The layout scripts find the gates by query and place them in the macros'
  pin channels; the clock tree step taps each gate from the tree and then
  at the level that brings the macro pin nearest the registers' mean
  arrival. The macro pins stay within 10 ps at SS and 15 ps at FF of every
  register that takes their read data, the gate's enable keeps at least
  +76.7 ps at SS, and hold at the macro inputs at FF is at least +36.8 ps
  (`runs/power_recovery.rst`; C12's record of the memories' paths).
- `WRITE_ATTRIBUTES` and the AW attributes it drives are in the source
  RTL and the model, and `rxe_top`'s allow list leaves out `axi_awcache` and
  `axi_awprot`. The design review's findings P1 to P3 on the plan of
  release 1.2 are closed (`doc/design_review.rst`).
- The `workload` run takes 25,544 cycles, with a latency of 11 and 940 W
  beats per 1,000 cycles, on RTL and on both final netlists (C12 `bench`
  and `gatesim`).
- CI holds every landing to the sign-off command's lock, design, bench,
  coverage and mutants checks of `rxe_slice` and `rxe_top` (CI time in
  the table above and in `runs/ci_time.rst`).
- The closed items of releases 1.0 and 1.1 stand (`runs/closure.rst`,
  `runs/eco.rst`).

## Open items

- The top is not signed off. In the sign-off command's `ir` check, only
  the node at which the command feeds each slice's whole power exceeds the
  top's 2% (VDD 2.80% at `u_slice_7`, VSS 2.015% at `u_slice_0`, C12), so
  the top's release run fails on these two rows (C13); they stand in
  `signoff/pending` as limits of the command. A rebuild of the release
  from a clean checkout with the same version of the command (1.6d, C14)
  gave the same figures, the same slice GDS and LEF, and equal figures to
  the record at both levels. The own flat analysis stands in for them and
  passes with room (1.48% and 1.05% VDD, 1.28% and 0.99% VSS). The slice is signed off, and its release run passes (C13).
- A top run of the sign-off command that finds no run of the slice in the
  slice's default folder counts the slices at no power, with only a note,
  and its `ir` then passes (0.80% in a try of C9). `make signoff` runs the
  slice first into that folder; a top run by hand needs the same order.
- No bench run can see a memory clock gate that is held open: the macro
  then works as if ungated. The `mutants` check drew two mutants in the
  gating logic and both were caught (the gate's enable stuck at 0, its
  output inverted), but a gate stuck open is a change that only power
  shows. One such gate adds about 2.7 mW, which would put the slice at
  about 30.1 mW, over its goal of 30.0 by a little; this was reasoned from
  the figures, not run.
- The tree step chooses each gate's tap from arrivals averaged over the two
  corners that it loads (SS late and FF early). The result was measured at
  each corner alone (within 10 ps at SS and 15 ps at FF of the read
  registers), but the choice is not made per corner.
- The record of the memories' paths gives the clock arrival at the macro
  pins and at every register that takes their read data, but not at the
  registers that launch their inputs; those arrivals are seen only through
  the input slacks (setup and hold), not as a skew figure.
- Hold at the top is +12.2 ps at FF (C12), on a path from the port
  `reg_wdata[0]` into the register port's input register.
- The top's tree reaches its own registers at 605.8 ps at SS (C12), so the
  slices' registers lie 34.6 to 49.3 ps before the top's mean (own clock
  check); `u_slice_5` clears the 50 ps bar by only 0.7 ps. Flat timing
  across the hierarchy passes (+17.1 ps setup, +10.5 ps hold), but another
  top layout may cross the bar.
- The register port's cases at a core reset run at one offset between the
  bench's clocks (1.37 ns), so the reset's 1 ns steps meet five phases of
  `cfg_clk`, not every phase, and the simulator resolves every
  synchronizer sample one way. The window of two `cfg_clk` cycles is
  derived from the synchronizer stages (plan, Register port); a probe at
  the bench's phase agrees with it. No sign-off mutant fell on the port's
  block counter, so no run shows which shorter count would still pass.
- The port's read data and error registers have no reset, so that an
  acknowledge in flight at a core reset keeps its data. Software cannot
  read them, and we take the interface specification's rule that every
  core-domain register returns to its reset value (Resets) to mean the
  registers of the register map.
- The testbench's fetcher counts a scatter entry as checked 24 cycles
  after it is taken, a delay that the interface specification does not
  promise (the engine keeps no fixed bound). The integration notes' step
  that waits for `STARTED` to equal `PRODUCER` before moving a ring may not
  mean that the queue is quiet: a first beat that has left the dispatcher
  can still wait in the slice's input buffer. Both were found by reading,
  not by a run.
- No bench run checks the edge of `pkt_ready`'s low cycle at a framing
  close: the `framing` run counts the low cycles (one for each close by a
  first beat), not their edges. The edge stated in the interface
  specification (Packet ingress) was checked by a probe of the dispatcher
  alone outside the tree, not by a run of the whole engine.
- No bench run meets a register request that waits out a core reset's 16
  cycles with a second core reset. The rule stated for it in the
  interface specification (Resets) was derived from the port's RTL (plan,
  Register port) and checked by a probe outside the tree that ran the
  register port with the top registers and both reset synchronizers
  alone, not by a run of the whole engine.
- The flat analysis takes the bumps as ideal points and the memories as
  loads spread over their supply pins.
- The cell counts exceed the plan's estimates. The plan (Levels) gives the
  measured sizes by unit; the slice synthesizes to 39,793 cells, six of
  them the memories' clock gates.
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
- `signoff run` in a clean clone placed where the locked limits cannot be
  found has none to compare (its `lock` check is then not applicable). C12
  ran in a clone beside this checkout, where its `lock` check passed.
- Weaknesses of the bench's cases of `WRITE_ATTRIBUTES`: no run cuts a
  register write of `WRITE_ATTRIBUTES` by a reset; the in-flight case of
  the rule is reached only while the `stalls` run holds W ready high for
  about 250 cycles; the rule's edges rely on the bench's `cfg_clk` edges
  lying off the `core_clk` grid; and a register that applied a write up to
  about 11 cycles late would still pass. The bench also checks the two
  fields while AWVALID is low in and just after a core reset, which AXI
  does not ask.

## RTL freeze

The RTL of commit `ca4a70a` was frozen. Later commits change `rtl/` only
for a named reason: `2080625`, for the hang that the bench run `stalls`
shows on a full inline room; `a07c9d9`, release 1.1's register folded into
the source from its ECO patch; `c9acc8e`, release 1.2's memory clock
gates; and `12f75cb`, the register port at a core reset, for the cases of
the bench run `core_reset` that failed before it (`3f39b7e`). `tb/` stands
locked with the specification's limits, except the top-level bench
`tb/rxe_tb.sv`, which is the project's. Any further RTL change needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit.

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
| `scripts/` | Own checks: floorplan and pin order, placement, withdrawn macro, threshold share, clocks, flat timing, flat drop, hand-off, unit sizes; records: the memories' paths, power by group |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations per level, the specification's limits, bump and contact points, and `pending` (open items) |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | The functional ECO of release 1.1 (layout stage, cell map, RTL, model and bench patches); it runs at commit `7032371` and is outside this tree's build and CI |
| `tests/cases/` | Bad inputs that show each own check failing, and the model-check traces |

## Building

Tools needed: the sign-off command `signoff`, OpenROAD, Yosys, Verilator,
KLayout, Python 3, GNU make, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`; the flow works on a run-time copy of it
without the withdrawn `fakeram_256x128`.

| Command | What it does |
|---|---|
| `make ci` | The test command (what CI runs): sign-off checks lock, design, bench, coverage and mutants of the slice and the top, the slice through placement with its checks, the equivalence proof of the placed slice, the top through placement for its floorplan check, early sign-off of both levels, and the own checks with their bad inputs, in three parts side by side |
| `make final-slice abstract final-top` | Both levels to routed GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the slice and of the top under `build/handoff/`, with the north pin order for the neighbours, checked for a clean source tree, no committed view, no trace of the withdrawn macro and the pin order |
| `make signoff` | Both levels from a clean checkout to GDS and their hand-off views, then the sign-off command on the slice and the top, the own scripts four at a time, and the record of the memories' paths (`SIGNOFF_OPTIONS=--record` writes the figures to `runs/signoff.csv`; `SLICE_SIGNOFF_OPTIONS` and `TOP_SIGNOFF_OPTIONS` set one level's options) |
| `make check-flat-drop` | The flat static drop of the whole engine, after the sign-off power runs |
| `make memory-paths` | The memories' paths of the slice (enables, reads, hold, clock arrivals) at SS and FF, after the tree and routed |
| `make doc-images` | The routed slice and top, into `doc/images/` |
| `make unit-sizes` | Cells and flops per unit of both levels from their synthesized netlists |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |

`build/` holds every result and is not committed.
