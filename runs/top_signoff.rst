Top sign-off run
================

The top is judged whole on the slice of S11, whose own whole run passed.
T12 was the first whole run of the top and did not finish. T13 is the top
built again from a clean build folder on commit 7e2650b, with the design
area (181,241 um2) and pictures of T12, and its whole run took about 2 h
10 min on eight cores, most of it in DRC. T18 widened the top's M8 and M9
mesh, and T19, which fixes the two misses of T18's whole run, is the top
that is handed over.

T12: first whole run
--------------------

T12 stopped when the session that ran it ended. Up to then lock, size,
design, bench, coverage, equiv, rtl, gatesim, placement, mutants, lvs,
power and grid had passed. Two checks failed on the configuration:

- structure, on the constant AXI outputs (``axi_awsize``,
  ``axi_awburst``, ``axi_awcache``, ``axi_awprot`` and the upper five
  ``axi_awlen`` bits, 17 bits in all), which the interface specification
  fixes. They are listed under ``[[allow]]`` with that reason.
- crossings, on an entry for the resets in shift mode, a mode that the
  check does not search, so the entry matched nothing. The entry is gone,
  and crossings passes (T13).

T13: whole run
--------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3261 s
   PASS  clocks       10 of 10 items passed
   FAIL  drc          3 of 4 items passed, 6361 s
           fail rule/M4.W.3: 3008 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  ir           0 of 2 items passed, 7260 s
           fail drop/VDD: 8.6977 % (at most 2), 60.9 mV at u_slice_7 (436.32, 42.9)
           fail drop/VSS: 6.0626 % (at most 2), 42.4 mV at u_slice_6 (125.82, 42.516)
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row rxe_top:levels: remove the row
   SIGNOFF FAIL rxe_top (not signed off): 26 passed; failed: ir, drc, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
   * - Setup slack, func, SS
     - +18.3 ps (``axi_wready`` to the W queue)
   * - Output setup slack, func, SS
     - +37.5 ps (``axi_wdata[481]``)
   * - Hold slack, FF
     - +12.4 ps (a scan input in the AXI output register)
   * - Port register skew, core_clk, SS
     - 16.5 ps (at most 50)
   * - Power, workload at TT
     - 378.7 mW, the slices at 43.26 mW each
   * - Mutants caught
     - 29 of 30, and 18 of 20 in control logic
   * - Router markers, global route overflow
     - 0, 170 tracks

levels
~~~~~~

The item on the slice's own run passed. The run failed only on the pending
row ``rxe_top:levels``, which had stood there while the slice had no whole
run on its present GDS. The row was taken out during the run, after the run
had read the list.

drc
~~~

All 3,008 markers of M4.W.3 lie over the slices' memories, on the slice's
via arrays from its M5 straps down to the memories' M4 supply pins (via
``via4_5_216_96``, whose M4 landing is 96 nm tall, four times the minimum
width). The slice's own run takes the memories, which have no layout, as
their LEF pins, so each landing merges with a pin and its run passes. At the
top the memories inside the slice's GDS stay empty, and the landings stand
alone. The check ``check-memory-markers`` holds every M4.W.3 marker of the
top's last run to the 48 memory footprints:

.. code-block:: text

   check_memory_markers: PASS, all 3008 markers of M4.W.3 lie over the 48 memories of 8 slices

The item is pending as a limit of the command, and the slice's layout is
unchanged. Every other rule either passes or is one that stock blocks break
too.

ir
~~

The top is fed at one point per rail every 50 um on M9, as the plan states.
Two things make up the drop:

- Each slice draws its 43.3 mW at one node of the top's grid, at its
  centre, so its whole current passes one via stack, and the worst drop
  (60.9 mV on VDD) is at that node of slice 7. In the slice itself the same
  power is spread over its 384 VDD and 400 VSS contacts.
- The top's own rows see up to 22 mV (3.1%) on VDD in the east channels
  between slice rows (for example at (443.4, 88.3)), against the top's 2%
  share.

.. list-table::
   :header-rows: 1

   * - VDD drop at the top's own rows
     - Nodes
   * - 0 to 5 mV
     - 252,395
   * - 5 to 10 mV
     - 654,338
   * - 10 to 15 mV
     - 439,539
   * - 15 to 20 mV
     - 72,686
   * - 20 to 25 mV
     - 21,508

The channels get their supply from the core grid's M5 and M6 straps and the
M7 straps every 20 um over the top's own region. A grid with M7 straps every
10 um there, as over the slices, and wider M8 and M9 straps is the next
step. It was not built in this pass, so both ir items stay pending.

Flat timing
~~~~~~~~~~~

The project's flat timing of T13 (both netlists, read_spef -path for each
slice copy) passes func at FF and shift at both corners, and misses func at
SS:

.. code-block:: text

   mode func, corner SS, 8 slice copies
   setup: worst -24.9 ps, total -301.5 ps
   hold: worst 33.8 ps, total 0.0 ps
   flat_timing: FAIL, func at SS: setup -24.9 ps, hold 33.8 ps

The paths run from the AXI W data registers to their pins. The placer had
pulled those registers down the spine toward the write queue, up to 210 um
from their pins, so each path has about 300 ps of buffered wire, and their
clock arrives 580 ps after the root against a mean of 537 ps. Flat
timing takes the port budgets from the mean arrival of every register, the
slices' included, which lies 16 ps earlier than the top's own mean, so the
top alone passes with +37.5 ps and the flat view misses.

Trial builds T14 to T16
-----------------------

Three trial builds of the top, not judged by the command, tried two
changes in the flow:

- an inclusive region in the north band under the AXI pins for the AXI
  output registers (``u_axi_write.axi_*``), set before global placement;
- a setup margin for the top's repairs from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Router markers
     - Flat func SS setup (ps)
     - Flat func FF hold (ps)
   * - T13
     - none
     - 170
     - 0
     - -24.9 (total -301.5)
     - +10.0
   * - T14
     - region
     - 5,509
     - 0
     - -9.5
     - +7.4
   * - T15
     - region, 20 ps margin
     - 4,649
     - 0
     - -0.0
     - +4.7
   * - T16
     - region, 30 ps margin
     - 4,880
     - 0
     - -2.4
     - +8.6

With the region the W data outputs meet their budget in the flat view. The
worst paths then run from ``axi_awready`` and ``axi_wready`` into the AXI
stage and its clock gates, which the tree clocks about 100 ps before the
reference. The margin closes them to within a picosecond. The global route
overflow rises to 4,600 to 5,500 tracks, tightest in the channel below slice
row 0 (128 to 140% of what detailed routing can fill), and the detailed
route still ends clean. A whole run of
such a top would not have finished in this pass, so the flow keeps the T13
settings, and both changes wait for the next layout of the top together
with its grid.

T18: the wider M8 and M9 mesh
-----------------------------

The top's own rows in T13 dropped 22 mV (3.1%) because the command reads M8
and M9 at 0.4 ohm a square, and the mesh had 1.6 um straps every 20 um (M8)
and 25 um (M9). The LEF allows at most 2 um on both layers, so T18 keeps the
widest straps and halves the pitch: 2 um every 10 um on M8 and every
12.5 um on M9. The feed points stay one bump a rail every 50 um, now on
every fourth M9 strap of each rail. The signal routing ends at M7, so only
the M7 to M8 via arrays change below the mesh, and the top's stages run as
before. A first run of ``power`` and ``ir`` alone on this layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 581 s
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.426 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9)
           fail drop/VSS: 3.4716 % (at most 2), 24.3 mV at u_slice_1 (436.32, 327.636)

.. list-table::
   :header-rows: 1

   * - VDD drop
     - T13
     - T18
   * - Worst, at a slice's node
     - 60.9 mV (8.70%)
     - 31.0 mV (4.43%)
   * - Worst at the top's own rows
     - 22 mV (3.1%)
     - 10.9 mV (1.55%)
   * - Average
     - 9.2 mV
     - 2.6 mV

Over 2% there are now only the eight nodes at which the command feeds each
slice's whole 43.3 mW, one at the centre of each slice. In the slice's own
run the same power is spread over its 384 VDD and 400 VSS contacts with the
top's M7 straps (0.84%). Both ir items are pending as a limit of the
command; the top's own rows meet the 2% share on both rails (VSS at most
11.5 mV, 1.65%).

The new mesh also changed the top's global route (137 tracks of overflow
after repair) and repair, and the project's flat timing of T18 passes in
both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +21.1
     - +33.8
   * - func, FF
     - +200.5
     - +9.6
   * - shift, SS
     - +510.9
     - +33.8
   * - shift, FF
     - +760.6
     - +9.6

The ten worst setup paths of func at SS now lie inside the slices (+21.1 to
+23.4 ps), so the AXI W data outputs pass with at least 23 ps, although
their registers still stand 210 um from their pins. The region of T14 to
T16 stays a way to add margin there.

The first whole run of T18, started with 14 parallel jobs while CI ran
beside it, was stopped by the out-of-memory killer after nine minutes (one
sign-off process at 13 GB), with nine checks passed. The second, with eight
jobs, took 2 h 6 min, peaked at 25 GB and failed on two checks beside the
open ir rows:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 4630 s
           fail slew/func/SS: 2 pins over; worst _33807_/A 0.3381 ns (at most 0.32), _33806_/B 0.3379 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst _33807_/A 0.3381 ns (at most 0.32), _33806_/B 0.3379 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 4633 s
   OPEN  ir           0 of 2 items passed, 4957 s
           fail drop/VDD: 4.426 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.4716 % (at most 2), 24.3 mV at u_slice_1 (436.32, 327.636) [open: tool: ...]
   FAIL  drc          3 of 5 items passed, 6383 s
           fail rule/V6.S.1-2-3: 64 of 'Min. spacing between V6 : 45nm' at (325.57, 277.32) in rxe_top, (325.57, 277.12) in rxe_top, ...
           fail rule/M4.W.3: 3080 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 7080 s
   PASS  routing      6 of 6 items passed, 7543 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rxe_top (not signed off): 26 passed; failed: drc, electrical; open: ir

Both failures are new with T18, and each has one cause:

- electrical. Both pins are loads of ``test_mode``. The port is held by
  case analysis in both modes, so the port buffers of placement leave it
  out, and the repairs after placement do not see it. Its wire runs 307 um
  from the west edge to four gates, two of them at x = 268 um. On the
  wider mesh its route changed enough to go over the limit (0.332 ns in
  the flow's own extraction). The top's ECO now repairs the nets of the
  two test ports, with every other net held by dont_touch, since a repair
  of all nets would buffer every net into a slice.
- drc V6.S.1-2-3. Where an M7 strap of the slices' grid crosses a channel
  between slice rows, it meets the core grid's M6 strap, and both grids put
  vias on the crossing: the core grid a 3x2 array, the slices' grid a 1x2
  array on each edge of the strap, 8 nm away. The widened M8 mesh had
  carried those M7 straps across the channels. The detailed route of T18
  had in fact ended with 200 markers on V6 for this reason, which the run
  table had not shown. The floorplan now removes every M6 to M7 via that
  lies inside a larger one of its net on the same strap (50 on each rail).

M4.W.3 grew from 3,008 markers (T13) to 3,080 in the deck's sampled
windows, all over the 48 memories:

.. code-block:: text

   check_memory_markers: PASS, all 3080 markers of M4.W.3 lie over the 48 memories of 8 slices

T19: test_mode buffered, doubled vias removed
---------------------------------------------

T19 is T18 with those two changes, built on commit 9b20593. The floorplan
removes 100 vias, and the ECO puts a chain of four buffers on
``test_mode`` (one at the port, three toward the two gates at x = 268 um). The detailed route and the ECO's route end with
no marker, and setup and hold of the flow are unchanged (0.0 ps WNS, hold
+10.1 ps). In the flow's own extraction the worst slew of the top is now
0.241 ns, on a clock gate's test enable. The same build was made twice,
with six and with eight threads, and gave the same routed DEF.

Its whole run, with eight jobs, took 2 h 15 min and gave SIGNOFF OPEN:
every check passed except the two that stand in the open-items list as
limits of the command.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3541 s
   PASS  slack        36 of 36 items passed, 3546 s
   OPEN  ir           0 of 2 items passed, 5721 s
           fail drop/VDD: 4.426 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.4717 % (at most 2), 24.3 mV at u_slice_1 (436.32, 327.636) [open: tool: ...]
   OPEN  drc          3 of 4 items passed, 6307 s
           fail rule/M4.W.3: 3080 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 7068 s
   PASS  routing      6 of 6 items passed, 8081 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN rxe_top (not signed off): 27 passed; open: ir, drc

.. code-block:: text

   check_memory_markers: PASS, all 3080 markers of M4.W.3 lie over the 48 memories of 8 slices

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - T18
     - T19
   * - Setup slack, func, SS
     - +18.3 ps
     - +66.5 ps
     - +69.4 ps
   * - Hold slack, FF
     - +12.4 ps
     - +7.4 ps
     - +7.4 ps
   * - Worst slew against 0.32 ns, SS
     - within the limit
     - 0.338 ns
     - within the limit
   * - Port register skew, core_clk, SS
     - 16.5 ps
     - 19.1 ps
     - 19.1 ps
   * - Power, workload at TT
     - 378.7 mW
     - 375.5 mW
     - 375.5 mW
   * - Drop, VDD and VSS
     - 8.70%, 6.06%
     - 4.43%, 3.47%
     - 4.43%, 3.47%
   * - DRC beyond stock blocks
     - 3,008 M4.W.3
     - 3,080 M4.W.3, 64 V6.S.1-2-3
     - 3,080 M4.W.3
   * - Router markers, global route overflow
     - 0, 170
     - 0 (200 at the end of detailed route), 137
     - 0, 137

The project's own checks on T19 all pass: flat timing across the
hierarchy (func SS setup +21.1 ps, func FF hold +9.6 ps, shift SS setup
+510.9 ps, shift FF setup +759.6 ps), clocks, SLVT share (4.1%),
floorplan, the withdrawn macro, the scan shift of all 37 chains
(116,750 flops) and the four-state simulation.

Not judged
----------

- The trial builds T14 to T16 had no sign-off run.
- T13 was judged before the bench gained the checks for two slice mutants
  (the ring test after an acceptance and the end of a dropped descriptor).
- The DRC deck ran on 468 of the die's 2,337 windows in each run, as the
  command samples them; the other windows were not checked.
