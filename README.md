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

**Status.** The slice is signed off: its whole sign-off run S11 gave
SIGNOFF PASS in both modes at every corner. The top is not signed off. Its
whole run T19 gave SIGNOFF OPEN: 27 checks passed, and `ir` and `drc` fail
only on the items that stand in `signoff/pending` as limits of the sign-off
command. The command feeds each slice's whole power at one node of the
top's grid, where the drop reaches 4.43% against the top's 2% share, while
every other node stays within 1.65%. Its DRC reads the memories nested in
the slice's GDS without their pins, which leaves 3,080 M4.W.3 markers, all
of them over the 48 memories (`check-memory-markers`). The project's own
checks pass on S11 and T19. RTL freeze is declared on the RTL of commit
`ca4a70a`.

## Targets and results

Figures come from the runs named in the last column (see `runs/runs.rst`).
S11 is the slice built on commit `7e2650b`. Its RTL, constraints and flow
are those of the present commit, except that the ECO script has since
gained a step for the top alone, and the slice's ECO database rebuilt with
it is identical to S11's. T19 is the top built on commit `9b20593`, whose
top flow is the present one. Figures that rest on the memories'
typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slice, SS 0.63 V 100 C | slack >= 0 at 1.0 GHz, 30 ps uncertainty, 5% OCV | +30.3 ps (func and shift) | S11 sign-off slack |
| core_clk hold, slice, FF | slack >= 0 | +8.0 ps | S11 sign-off slack |
| core_clk setup and hold, top on the slice's views | slack >= 0 | setup +69.4 ps (SS), hold +7.4 ps (FF) | T19 sign-off slack |
| Flat timing across the hierarchy | setup and hold >= 0 | func SS +21.1 / +33.8; func FF +200.5 / +9.6; shift SS +510.9 / +33.8; shift FF +759.6 / +9.6 ps | T19, own flat timing |
| Small-message latency, ingress to AXI | at most 13 cycles | 11 edges from the edge that takes the beat | bench run `latency` (S11, T19) |
| Sustained write throughput | at least 900 W beats per 1,000 cycles | 940 | bench run `workload` (S11, T19) |
| Port register skew | at most 50 ps | slice 10.9 ps, top 19.1 ps (SS) | S11, T19 sign-off clocks |
| SLVT share | at most 32% of cells | slice 2.3%, top 4.1% | S11, T19, own threshold check |
| Starting utilization, slice | 52% | 52.6% (250.56 x 85.05 um) | S11, own floorplan check |
| Channels between slices | 10 um, within the 12 um limit | 9.99 um (37 rows) | T19, own floorplan check |
| Static IR drop, slice share | at most 1% | VDD 0.84% (5.9 mV), VSS 0.70% | S11 sign-off ir |
| Static IR drop, top share | at most 2% | top's own rows VDD 1.55%, VSS 1.65%; **at each slice's feed node VDD 4.43%, VSS 3.47%** | T19 sign-off ir and its node voltages |
| Power, workload at TT | none | slice 43.26 mW, engine 375.5 mW | S11, T19 sign-off power |
| Slice cells (synthesis) | nearest 28,000 by `QUEUES_PER_SLICE` | 39,793 at four queues (the smallest setting) | S11 sign-off size |
| Top's own cells (synthesis) | estimate 14,000 | 25,708 | T19 sign-off size |
| Routing and LVS | clean | clean at both levels | S11, T19 sign-off |
| DRC | no class beyond a stock block's | slice clean; **top 3,080 M4.W.3 markers**, all over the memories | S11, T19 sign-off drc; own `check-memory-markers` |
| Withdrawn 256x128 shape | in no netlist, LEF, DEF or GDS | absent at both levels | own `check-macro` on S11 and T19 |
| Scan chains | every flop, one clock domain a chain | slice 4 chains of 3,293 flops; top 37 chains, 116,750 flops with the slices' | own scan shift simulation on the S11 and T19 netlists |
| Coverage | 90% of lines and branches | top bench: lines 99.6%, branches 98.7% | T19 sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30, 20 of 20; top 29 of 30, 18 of 20 | S11, T19 sign-off mutants |

## Open items

- Top IR drop: in T19 only the node at which the command feeds each
  slice's whole 43.3 mW exceeds the top's 2% (VDD 4.43%, VSS 3.47%).
  The slice's own run, fed at its 384 contacts, gives 0.84%, and the top's
  own rows stay within 1.65%. This is a limit of the command's model of a
  hardened block and is pending as such.
- Top DRC: the 3,080 M4.W.3 markers of T19 lie on the slice's supply vias
  over the memories' M4 pins. The slice's own run, which gives the memories
  their LEF pins, passes; at the top the command leaves the nested memories
  empty. This is a limit of the command, and `check-memory-markers` stands
  in for it. The deck ran on 468 of the top's 2,337 windows, as the command
  samples them.
- The cell counts exceed the plan: the slice has 39,793 cells at the
  smallest queue setting (aim 28,000) and the top 25,708 (estimate 14,000).
- Surviving mutants. Of the top's runs T13 and T19, two in the slice's write
  planner (`plan_pulled`, slices 3 and 5) only keep a pulled slice from
  raising `wr_more` in the same cycle, and one in the scatter engine
  (`read_wait`, slice 7) only accepts a scatter message a cycle or two
  later. Each changes the workload by under 1% (932 to 944 W beats per
  1,000 cycles) and no order, data or bound that the interface
  specification fixes (Throughput, Latency, Slice ports), so no bench check
  can fairly see them. The realigner's `a_complete` survivor of the slice's
  run changes only lanes whose strobe is low, which the specification leaves
  undefined. The two other survivors of S11 (the ring test after an
  acceptance, the end of a dropped descriptor) have bench checks since, and
  the CI mutant runs no longer list them.
- The reference model counts a cache slot as used until its `fill_free`
  report, while the specification frees it when its message has taken its
  last scatter byte or completed. The bench waits for idle before an entry
  is sent into an exactly full share, which hides the difference.
- CI takes 25 to 32 minutes on this machine on a clean clone (31 min
  36 s at commit `52353ec`), over its 20-minute aim. The mutation tests at both levels take
  most of it.
- The GDS carries the time it was written, so a clean rebuild gives a slice
  GDS with equal layout but a new checksum, and the top's `levels` check
  then needs a new slice run (`make signoff` runs both).

## RTL freeze

The RTL of commit `ca4a70a` is frozen. No later commit changes `rtl/`.
From here on an RTL change needs a reason from a sign-off report, a review
finding or a failing test, named in its commit.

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
| `scripts/` | Own checks: floorplan and pin order, placement, withdrawn macro, threshold share, clocks, flat timing, DRC markers over the memories |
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
| `make ci` | The test command (what CI runs): sign-off checks lock, design, bench, coverage and mutants at both levels, the slice through placement with its checks, the equivalence proof of the placed slice, the top through placement for its floorplan check, early sign-off of both levels, and the own checks with their bad inputs |
| `make final-slice abstract final-top` | Both levels to routed GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own scripts |
| `make model` | The Murphi models (outside CI; needs Debian's `rumur`) |

`build/` holds every result and is not committed.
