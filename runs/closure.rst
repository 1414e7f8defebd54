Closure of both levels
======================

S11 and T19 left the top with two rows that the sign-off command could not
judge well: 3,080 M4.W.3 markers over the memories and the drop at the one
node at which the command feeds each slice. This record covers the fix of
the first at its cause, the reproducible build, and the closing runs C1 to
C6, in each of which both levels were built and signed off from a clean
checkout of one commit, and the release run C7. C6 is the closing run of the
present RTL and flow, and C7 repeated it on the release commit.

Memory supply landings
----------------------

Every M4.W.3 marker of T13 to T19 lay on the M4 landing of a via of the
slice's memory grid. Where an M5 strap crosses a memory's supply pin,
pdngen lands a two-cut via whose M4 enclosure takes the height of the pin,
96 nm, an even multiple of the 24 nm M4 width. Inside the memory the
landing merges with the pin, so the slice's own run passed, but at the top
the command draws the memories as empty boxes and each landing stands
alone. The landing is the slice's own geometry, so we fixed it there.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1 (commit ``93f235d``)
     - an M4 rectangle over every memory-grid via, 24 nm taller
     - the core grid's stacked vias also got one, and their 24 nm landings
       became 48 nm, 12,000 new even-multiple rectangles in the slice GDS
   * - 2 (not committed)
     - the same, only over the 96 nm landings, which became 120 nm
     - legal alone, but each landing now left its pin: the router reported
       1,739 shorts with the memories' M4 obstruction and 3,478
       non-rectangular M4 shapes
   * - 3 (commit ``cf69d1f``)
     - each two-cut via replaced by a one-cut via with a 72 nm landing at
       the foot of the pin
     - no router marker; no M4 rectangle in the slice GDS of an even
       multiple of 24 nm in height (own probe of the merged M4 shapes)

The 1,739 memory vias now have one cut each instead of two. At 3 mW a
memory that adds well under 1 mV to the memories' drop, and the slice's
drop in C1 is given below. The slice's drc, run alone on the new GDS
(``signoff run --only drc``), passed with the memories drawn from their
LEF pins, on 47 of its 234 windows as the command samples them.

Reproducible builds
-------------------

The GDS writer now leaves out timestamps, and the synthesis and layout
stages run on a fixed eight threads whatever ``THREADS`` says. Two
independent clean builds of the slice from commit ``f489040``, the closing
run's own build and a second clone built with ``make final-slice``, gave
the same files:

.. code-block:: text

   b0b7ec37c7212f0482de39a90dcef794  build/rxe_slice/synth/netlist.v
   2201c487fb06b251549c5caf4e6c43fc  build/rxe_slice/final/rxe_slice.def
   1a08fe69503fb13ef661a11bfe5f30a8  build/rxe_slice/final/rxe_slice.gds

The second build took 8 min 39 s. The top's ``levels`` check therefore
holds across clean rebuilds of an unchanged commit.

A hang on a full inline room
----------------------------

The bench's new ``inline_room`` phase holds the AXI write stream while
queue 0 (split point 256) takes eight 256 B messages, lets it go after 300
cycles and sends a ninth. On the RTL of ``ca4a70a`` the slice hangs there
for good:

.. code-block:: text

   hang, no progress for 5000 cycles: oldest waiting: message 1 (queue 0
   seq 1 length 256) closed 1 pending bytes 64 open writes 0; 8 messages
   waiting, 0 beats to send, 0 entries to fill, host idle 1
   BENCH FAIL

With the queue's inline ring full, a beat that still needed both staging
rows kept the classifier's ``rows_wanted`` high for its second row, which
can't be written before the first. The writer launches no inline read while
``rows_wanted`` is high, so the room never came back. ``rows_wanted`` now
follows the write kind's own priority (commit ``2080625``), and the run
passes. The bench has twelve runs already, so the phase ends the
``stalls`` run, which now fails on the old RTL and passes on the new.

The closing run C1 below was made on commit ``f489040``, before this
change. Its layout, timing and drop figures stand for the present layout
flow, but its netlists carry the old classifier, so neither level of C1 is
the release: both levels must be built and signed off again on the fixed
RTL.

Closing run C1
--------------

C1 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a fresh clone
of commit ``f489040`` with an empty build folder. It started at 00:35 and
took 4 h 18 min to the end of the sign-off command: 19 min to build both
levels, 71 min for the slice's whole run and 2 h 48 min for the top's, with
eight jobs. The top's run peaked near the machine's memory, and other runs
beside it were paused meanwhile.

.. code-block:: text

   SIGNOFF PASS rxe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 8694 s
           note: the deck ran on 468 of the die's 2337 windows; --seed draws others
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.425 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.471 % (at most 2), 24.3 mV at u_slice_1 (436.32, 327.636) [open: tool: ...]
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN rxe_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S11 / T19
     - C1
   * - Slice setup, SS / hold, FF
     - +30.3 / +8.0 ps
     - +17.6 / +9.9 ps
   * - Slice drop, VDD / VSS
     - 0.84% / 0.70%
     - 0.86% / 0.71%
   * - Slice port skew
     - 10.9 ps
     - 10.3 ps (FF)
   * - Top setup, SS / hold, FF
     - +69.4 / +7.4 ps
     - +29.8 / +8.4 ps
   * - Top port skew, core_clk, SS
     - 19.1 ps
     - 12.8 ps
   * - Top DRC
     - 3,080 M4.W.3 markers (open)
     - clean
   * - Top drop in the command, VDD / VSS
     - 4.43% / 3.47% (open)
     - 4.43% / 3.47% (open)
   * - Power, engine
     - 375.5 mW
     - 375.65 mW

The worst top setup path, +29.8 ps at SS, runs from ``u_slice_1/wr_valid``
to the write arbiter's ``next_left_q[0]``, and the worst hold, +8.4 ps at
FF, is a scan link in the AXI output register. The slice's worst setup
moved from +30.3 to +17.6 ps because its routing was redone on the new
vias; both levels still meet every corner in both modes.

The ``lock`` check found no locked copy of the limits next to the fresh
clone and was not applicable. It passes when run on the working checkout,
whose limits files are those of ``f489040``. The mutants and coverage of
C1 are those of the bench of ``f489040`` (top 29 of 30 and 18 of 20
caught). With the bench run ``timing`` and the classifier change, CI on
``aef2bca`` catches 30 of 30 and 20 of 20 at the top and 29 of 30 and 20 of
20 in the slice.

The drop rows stay open as limits of the command, which feeds each
slice's whole power at one node. C1 ran with the VSS bumps as they then
stood. The own flat analysis of the whole engine on C1's databases, with
the paired VSS bumps, passes both limits on both rails (Flat static drop
of the engine, Closing run C1).

Own checks of C1
----------------

.. code-block:: text

   check_floorplan: PASS, rxe_slice 3_scan / final/rxe_slice / rxe_top final/rxe_top
   check_clocks: PASS, rxe_slice and rxe_top at SS and FF
   check_threshold: PASS, SLVT is 2.3% of 53344 cells in rxe_slice, 3.8% of 61079 cells in rxe_top
   flat_timing: PASS, func at SS: setup 4.9 ps, hold 32.3 ps
   flat_timing: PASS, func at FF: setup 183.0 ps, hold 10.4 ps
   check_withdrawn: PASS, 241 files hold no fakeram_256x128
   scan_shift: PASS 37 chains (116,750 flops)
   four_state: PASS 9 control outputs known for 400 core cycles after reset
   check_memory_markers: FAIL, no marker of M4.W.3 in build/signoff/rxe_top/drc/violations.txt

Every own check passed and failed on its bad input, except the memory
marker check, which stood in for the M4.W.3 row and found no marker left to
judge. ``make signoff`` therefore ended with exit status 2 after 4 h 26 min
(peak 17.3 GB for one process). The check is removed (commit ``3ad18c7``).
The flat timing's setup margin at SS fell from +21.1 ps (T19) to +4.9 ps,
and the path was not read; it still meets the limit.

Closing run C3, cut off
-----------------------

C3 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a fresh clone
of commit ``e1a1de3`` with an empty build folder: the RTL with the
classifier change, the layout flow of C1, and the own checks run four at a
time after the withdrawn-macro check. The slice's run gave SIGNOFF PASS
(setup +25.9 ps at SS, hold +11.0 ps at FF, drop 0.86% VDD and 0.71% VSS,
43.34 mW). The machine shut down during the top's run, and the build folder
was lost with it, so C3 has no top result and no record.

An earlier start on commit ``f55e548`` asked for ``--record --release`` on
the slice. The sign-off command refused the pair (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``)
before any check, so the top's run began without a slice run beside it, and
that start was stopped after 28 minutes. A release run compares its figures
with the committed record, so it can only follow a recorded run.

Closing run C4
--------------

C4 is the same command on a fresh clone of commit ``36f1b0d`` (C3's
commit with redrawn pictures), from 08:17 to 09:15, 58 minutes in all on
this machine: 2.5 min to build both levels, 12 min for the slice's run,
34 min for the top's and 9 min for the own checks.

The slice repeated C3 exactly: SIGNOFF PASS, 27 passed, with the same
figures to the last digit (setup +25.945 ps, hold +10.953 ps, 43.343 mW,
39,313 cells, 8,610.1 um2 of cells, 591,750 um of wire), as the
reproducible build promises.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 988 s
           fail slew/func/SS: 107 pins over; worst u_axi_write.g_entry[0].control_q[59]$_DFF_P_/SE 1.01 ns (at most 0.32), ...
   OPEN  ir           0 of 2 items passed, 1285 s
           fail drop/VDD: 4.4341 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.178 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
   SIGNOFF FAIL rxe_top (not signed off): 26 passed; failed: electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

   flat_timing: FAIL, func at SS: setup -10.0 ps, hold 28.5 ps

Every other check of the top passed: setup +39.8 ps (SS), hold +8.5 ps
(FF), port skew 14.3 ps, DRC, LVS and routing clean, 376.96 mW, mutants 30
of 30 and 20 of 20, coverage 99.58% of lines and 98.86% of branches. The
own flat drop passed (2.66% VDD and 2.29% VSS at a cell, 1.87% and 1.77% at
the slice contacts), as did every other own check that ran; the flat
timing stops at its first miss, so its FF corner and shift mode did not
run.

Two misses were read to their cause, and both are fixed in the layout
flow:

- **Scan enable slews.** 84 of the 107 pins were scan enables of the AXI
  write path, the rest the buffers of the same branch and a few register
  outputs of the top's merge chain and packet dispatch at 0.32 to 0.34 ns.
  A BUFx2 (``rebuffer497``) drove 22 scan enables across the AXI output
  registers. Placement's ``repair_design`` had built the scan enable tree
  with the case analysis lifted, but the timing repair that follows sizes
  every cell for slack and area, and under case analysis the tree has no
  timed path, so it shrank the tree's buffers blind to their slews. The
  top's ECO, which holds every net but the two test ports' by dont_touch,
  could not mend the branches. The flow now holds the test trees' buffers
  and inverters from every timing repair (placement, clock tree, global
  route, ECO); the top's ECO frees the test trees' nets and the top's own
  nets that reach no slice and already use the ECO's slew margin (174 nets)
  for its repair of design rules (commit ``78859ff``). Rebuilt from
  placement on C4's slice, the top passed electrical alone (``signoff run
  --only electrical``, 13 of 13).
- **Flat timing of the host outputs.** The worst flat path ran from the
  AXI output register ``axi_awaddr[8]`` to its port, -10.0 ps against the
  550 ps output budget, where the top's own run gives +52.7 ps. The budget
  counts from the mean clock arrival at the registers. At the top, that is
  the top's own registers (534.4 ps at SS); timed flat, the mean takes in
  the slices' 105,376 registers too, which the clock reaches sooner, and
  the reference register's clock arrives at 470.6 ps against 558.9 ps at
  the output register. The flat check's reading is the engine's as a whole,
  so the design was brought to it: the top's ECO repairs setup with the
  core clock's output budgets 100 ps tighter and reads the constraints
  again after it (commit ``d9211b5``). On C4's slice this gave +17.1 ps
  flat at SS (func), +204.6 ps at FF and +477.5 ps in shift mode.

A run C5 on ``78859ff`` was stopped after five minutes, before its build
ended, when the second fix was made.

Closing run C6
--------------

C6 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a fresh clone
of commit ``d9211b5`` with an empty build folder. It ran from 17:36 to
18:44, 68 minutes, and ended with exit status 0: the slice gave SIGNOFF
PASS (27 passed), the top SIGNOFF OPEN (27 passed, open: ``ir``), and
every own check passed. Its record is ``runs/signoff.csv``. Its build
folder was lost when the machine was reset; the excerpts below are those
of the release run C7, which repeated every figure of C6 (Release run C7).

.. list-table::
   :header-rows: 1

   * - Figure
     - C1 (``f489040``)
     - C4 (``36f1b0d``)
     - C6 (``d9211b5``)
   * - Slice setup, SS / hold, FF
     - +17.6 / +9.9 ps
     - +25.9 / +11.0 ps
     - +29.2 / +9.7 ps
   * - Slice drop, VDD / VSS
     - 0.86% / 0.71%
     - 0.86% / 0.71%
     - 0.86% / 0.71%
   * - Slice port skew, SS
     - 10.3 ps (FF)
     - 10.7 ps
     - 9.7 ps
   * - Slice cells, synthesized / placed
     - 39,793 / 53,344
     - 39,313 / 53,252
     - 39,313 / 54,411
   * - Top setup, SS / hold, FF
     - +29.8 / +8.4 ps
     - +39.8 / +8.5 ps
     - +56.9 / +9.7 ps
   * - Top port skew, core_clk, SS
     - 12.8 ps
     - 14.3 ps
     - 13.8 ps
   * - Top electrical
     - pass
     - 107 slews over at SS
     - pass, 13 of 13
   * - Top drop in the command, VDD / VSS
     - 4.43% / 3.47% (open)
     - 4.43% / 3.18% (open)
     - 4.43% / 3.17% (open)
   * - Flat timing, setup at SS / hold at FF
     - +4.9 / +10.4 ps
     - -10.0 ps / not run (the check stops at its first miss)
     - +20.5 / +10.1 ps
   * - Flat drop at a cell, VDD / VSS
     - within 3% (paired bumps)
     - 2.66% / 2.29%
     - 2.66% / 2.28%
   * - Power, engine
     - 375.65 mW
     - 376.96 mW
     - 376.10 mW

Worst paths of C6 and C7, as the sign-off command reports them (func
mode; the shift mode's hold paths are the same, its setup paths have the
10 ns shift period):

.. list-table::
   :header-rows: 1

   * - Level, check, corner
     - Slack (ps)
     - Path
   * - slice, setup, SS
     - +29.2
     - ``u_classify.beat_last`` to ``u_scatter.entry_left[12]``
   * - slice, setup, FF
     - +268.6
     - ``beat_valid`` to the input clock gate of ``u_beat_buffer``
   * - slice, output setup, SS / FF
     - +86.6 / +142.1
     - ``u_writer.wr_request`` to ``wr_request``
   * - slice, hold, SS
     - +31.1
     - ``beat_data[151]`` to ``u_beat_buffer.input_data[151]``
   * - slice, hold, FF
     - +9.7
     - ``u_beat_buffer.g_slot[5].stored[79]`` to the scan input of
       ``u_beat_buffer.input_data[32]``
   * - top, setup, SS / FF
     - +56.9 / +258.9
     - ``axi_awready`` to ``u_axi_write.read_pointer_q[2]``
   * - top, output setup, SS / FF
     - +119.6 / +207.8
     - ``u_axi_write.axi_wdata[453]`` to ``axi_wdata[453]``
   * - top, hold, SS
     - +38.1
     - ``u_axi_write.axi_wstrb[11]`` to the scan input of
       ``u_axi_write.axi_wstrb[12]``
   * - top, hold, FF
     - +9.7
     - ``reg_wdata[12]`` to ``u_reg_port.wdata_in_q[12]``
   * - top, output hold, FF
     - +39.7
     - ``u_reg_port.reg_rdata[10]`` to ``scan_out[36]``

The top's clock reaches its core_clk port registers at 542.0 ps (SS),
408.9 ps (TT) and 334.0 ps (FF) on average, within 13.8 ps of the mean
(limit 50 ps), and its cfg_clk port registers at 188.1, 145.1 and 121.0
ps, within 2.0 ps. The slice's insertion delay is 299.4, 222.8 and
180.4 ps, with its port registers within 9.7 ps of their mean.

Own checks of C6
----------------

.. code-block:: text

   check_floorplan: PASS, rxe_slice 3_scan
   check_floorplan: PASS, rxe_slice final/rxe_slice
   check_floorplan: PASS, rxe_top final/rxe_top
        utilization 52.5% (cells 7467 um2, macros 3531 um2, core 20949 um2)
   check_threshold: PASS, SLVT is 2.0% of 54411 cells in rxe_slice final/rxe_slice
   check_threshold: PASS, SLVT is 4.9% of 59486 cells in rxe_top final/rxe_top
   check_clocks: PASS, rxe_slice at SS and FF, rxe_top at SS and FF
   flat_timing: PASS, func at SS: setup 20.5 ps, hold 35.8 ps
   flat_timing: PASS, shift at SS: setup 506.0 ps, hold 35.8 ps
   flat_timing: PASS, func at FF: setup 184.5 ps, hold 10.1 ps
   flat_timing: PASS, shift at FF: setup 766.7 ps, hold 10.1 ps
   flat_drop: VDD cell 2.66% (18.61 mV at u_slice_3/u_cache.u_cache_high.u_macro, 552.70 202.03 um), limit 3.0%: PASS
   flat_drop: VDD top grid at slice contacts 1.87% (13.08 mV at u_slice_6, 10.82 2.40 um), limit 2.0%: PASS
   flat_drop: VSS cell 2.28% (15.99 mV at u_slice_1/u_cache.u_cache_high.u_macro, 552.70 296.69 um), limit 3.0%: PASS
   flat_drop: VSS top grid at slice contacts 1.77% (12.36 mV at u_slice_1, 556.32 287.14 um), limit 2.0%: PASS
   flat_drop: PASS (494822 instances, 376.10 mW, 1010 s)
   check_withdrawn: PASS, 230 files hold no fakeram_256x128
   check_withdrawn: PASS, 20 files hold no fakeram_256x128
   check_uncommitted: PASS, none of 20 files in build/handoff is committed
   pin_order: PASS, 1377 north pins of rxe_top in order (build/handoff/rxe_top/rxe_top.lef)
   scan_chains: PASS 4 chains, 13172 flops
   scan_chains: PASS 37 chains, 116750 flops
   scan_shift: PASS 37 chains
   four_state: PASS 9 control outputs known for 400 core cycles after reset

These lines are C7's, whose own checks gave the same figures as C6's. Every
own check also ran on its bad input and failed there, as ``make signoff``
requires (for example ``flat_timing: FAIL, func at SS: setup -379.5 ps``
on its bad case, ``check_threshold: FAIL, SLVT is 52.0% of 45108 cells``
and ``pin_order: FAIL, 2 faults``). The top's 37 chains are the 32
slice chains of 3,293 flops, four top chains of 2,819 to 2,820 and the
cfg_clk chain of 95.

Release run C7
--------------

C7 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a fresh clone
of commit ``df74998`` (``d9211b5`` with C6's record and redrawn pictures;
the release 1.0 commit) with an empty build folder. It ran from 19:18 to
21:05, 107 minutes, and ended with exit status 0, on a machine that ran
slower than in C6 (the slice's run took 22 minutes against 12). The record
it wrote equals C6's, and every figure quoted above for C6 is C7's too;
the slice's hand-off views have the same SHA-256 sums as C6's (GDS
``af67408b92bd42bf``, LEF ``d2ad58be0facc422``, SS Liberty
``7485c83e09a7d61f``, first 16 digits).

The sign-off command's ``ir`` rows of the top were tried again in C7 and
gave the same figures: the command still feeds each slice at one node.

.. code-block:: text

   SIGNOFF PASS rxe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 2063 s
           fail drop/VDD: 4.4281 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.1743 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
           note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 96 points of power.sources
   PASS  drc          3 of 3 items passed, 3020 s
           note: the deck ran on 468 of the die's 2337 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 3718 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rxe_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Release runs
~~~~~~~~~~~~

After C7, ``signoff run --release`` ran on each level in C7's clone, one
after the other, each with its own ``--out`` folder, on C7's build and
record. A release run holds every check to the release bars, compares the
figures with the committed record, and allows no pending row.

.. code-block:: text

   signoff run signoff/rxe_slice.toml -j 8 --release     21:06 to 21:28
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/rxe_top.toml -j 8 --release       21:28 to 22:34
   FAIL  ir           0 of 2 items passed, 2623 s
           fail drop/VDD: 4.4281 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.1743 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rxe_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The slice is released. The top fails its release run on the two ``ir``
rows alone, as a release run must while any row is open; every other check
passes under the release bars and its figures equal the record. The two
rows are ``rxe_top:ir:drop/VDD`` and ``rxe_top:ir:drop/VSS`` in
``signoff/pending``, with the own flat drop passing beside them.
