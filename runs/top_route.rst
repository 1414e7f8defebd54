Top from placement to GDS
=========================

The top is placed on the slice's abstract and timing views, with the
slices in two columns beside a 60 um spine, and taken through the clock
tree, global and detailed routing, an ECO on the routed database, fill and
the GDS merge, which takes the slice's own GDS. Runs T7 to T9 decided the
settings below.

Buffers for sharper edges (T7)
------------------------------

On the first global route of the top, ``repair_design`` buffered almost
every net that reaches a slice, although only one net broke a limit: it
found one slew violation and 25,909 nets into or over blocks that it
judged to need sharper edges, and inserted 28,529 buffers in 27,052 nets
(the log lines are among the excerpts in tools/). The buffers crowded the spine, and the overflow after repair rose from
1,791 to 5,139 tracks. No limit of the specification asks for these edges,
so the top's global-route stage runs ``repair_timing`` alone; the slice
keeps its ``repair_design`` there. The same rule holds in the ECO: with
``repair_design`` on the routed top (T8) the router added 7,805 buffers and
1,598 hold buffers and stood at 3,260 violations after several passes, so
the top's ECO mends timing alone.

Channel mouths (T7, T8)
-----------------------

After that change the overflow sat in the channel between slice rows 0 and
1 and in the band above slice 0, at the spine corners of the slices. The
tightest gcell, at (311.2, 273.6) um, held 141% of what detailed routing
can fill, and 0.5% of the die was above 100%. Each slice had 245 narrow ports on its north edge near the spine corner.
Those of slice 2 and slice 3 both turn into the 10 um channel below row 0,
about 490 wires where M4 and M6 offer about 270 horizontal tracks after the
reserve. Widening the channel to the specification's 12 um would add a
fifth of that. The slice now puts every port on its spine edge (run S7),
and its narrow wires enter the spine directly.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice pins
     - Overflow before repair
     - Overflow after repair
     - Worst spine cut (own count)
     - Tightest gcell
   * - T7
     - narrow ports on the north edge
     - 1,791
     - 1,937
     - row 0/1, 284 over
     - 141%
   * - T8
     - all ports on the spine edge
     - 114
     - 372
     - row 0/1, 175 over (M3)
     - 104%

The spine's own cut count in T8 (2,374 nets above row 1, 2,665 tracks of
demand against 2,698 usable) leaves the cut at row 0/1 175 tracks short on
M3, with M5 and M7 below their capacity; the router moves that demand to
the upper layers, and the detailed route of T8 finished with no violation.

Clock tree against the slices' insertion delay
----------------------------------------------

The project's clock check compares the top's registers with the slices'
registers, taken as the top's arrival at each slice clock pin plus the
slice's own mean insertion delay. In T8 the slices came 109 to 124 ps late:

.. code-block:: text

   insertion delay: mean 442.6, earliest 428.9, latest 457.9 ps
   slice insertion delay (its own run): 313.3 ps
   slice u_slice_1/core_clk: pin 253.3 ps, registers 566.6 ps, +124.0 from the top's mean
   check_clocks: FAIL, 8 faults in rxe_top at SS

The tree builder balances a slice pin by the insertion delay that the
slice's timing view states, and those views had been written without the
slice's wires: the extractor hands its result to the timer only with
``-for_timing`` or through a SPEF file, and the view session had used
neither. The flat timing of T8 shows the same fault (func, SS: setup
-141 ps, hold -38 ps). The views are now written on the extracted wires,
and T9 builds the top's tree on them.

T9: the top on views with the slice's wires
-------------------------------------------

With the views written on extracted wires, the tree builder delays the
top's registers to the slices' insertion delay, and the project's clock
check passes at both corners:

.. code-block:: text

   corner SS, 11252 registers
   insertion delay: mean 522.8, earliest 505.3, latest 532.9 ps
   slice insertion delay (its own run): 282.2 ps
   slice u_slice_2/core_clk: pin 225.4 ps, registers 507.6 ps, -15.2 from the top's mean
   check_clocks: PASS, rxe_top at SS

.. list-table::
   :header-rows: 1

   * - Run
     - Slices' registers from the top's mean, SS (ps)
     - Same, FF (ps)
     - Flat timing func SS, setup / hold (ps)
     - Flat timing func FF, setup / hold (ps)
   * - T8
     - +109 to +124
     - not run
     - -141.3 / -37.9
     - not run
   * - T9
     - -15 to -8
     - +7 to +10
     - +19.1 / +39.2
     - +209.0 / +11.1

In T9 the global route leaves 174 tracks over the adjusted capacity after
repair (0.3% of the die, tightest gcell 107%), the spine's own count puts
the cut above row 1 214 tracks short on M3 with room on M5 and M7, and the
detailed route and the ECO end with no violation. Hold repair added 7,459
buffers at the tree, 292 on global routes and 6,065 in the ECO.
