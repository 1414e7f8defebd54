Slice from placement to GDS
===========================

The slice at four queues (outline 250.56 x 85.05 um) now runs through the
clock tree, global and detailed routing, an ECO on the routed database,
fill and the GDS merge. Runs S6 and S7 decided the settings below.

Global route
------------

At the placement density of 0.65 the first global route of the slice left
6,382 tracks over the adjusted capacity, all on the horizontal layers (M2,
M4, M6 at 61 to 64% use against 20 to 31% on M3 and M5). The congestion map
showed columns of overflow in the east half, where the realigner's and the
writer's 512-bit multiplexers sit between the spine edge and the staging
macros, and almost none in the west half.

Two changes spread that logic. Every cell is placed with one site of
padding on each side, in global and detailed placement, and the target
density of global placement is 0.56, just above the starting utilization,
with the routability target at 90% of the capacity left after the router's
reserve. The reserve itself is the platform's 25% on every layer.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow before repair
     - Overflow after repair
     - Tightest gcell
   * - density 0.65
     - 6,382
     - 6,206
     - 105%
   * - 0.65, padded
     - 5,668
     - 3,098
     - 104%
   * - 0.56, padded
     - 3,419
     - 1,750
     - 100%
   * - 0.56, padded, 25% reserve on M2 too (S7)
     - 1,047
     - 169
     - 102%

The remaining 169 tracks over the adjusted capacity lie on 167 gcell edges
(0.1% of the die), and no edge is short of physical tracks. The detailed
router finished with no violation in every run.

Memories off the macro tree
---------------------------

The memories' clock pins are taken off the clock net before the tree is
built, since the tree builder would give them a macro tree of their own.
Hanging each memory on the register leaf nearest its pin clocked the four
staging macros from one buffer through 80 um of wire, 539 ps after the
root, 250 ps after the registers around them, and hold repair then added
8,392 buffers. Each memory now gets a buffer of its own beside its pin,
driven by the parent net of the nearest register leaf:

.. list-table::
   :header-rows: 1

   * - Memory clock
     - Memory latency (SS)
     - Hold buffers at the tree
   * - on the nearest register leaf
     - 539 ps
     - 8,392
   * - own buffer, sibling of that leaf (S7)
     - 316 to 321 ps (register mean 312 ps)
     - 6,086

Detailed route
--------------

The first detailed route stopped before it began: none of the 800 signal
pins of the six memories had an access point (the router's message is
among the log excerpts in tools/). The floorplan placed the memories with ``place_macro -exact`` at row-grid
positions, which leaves their M4 pins between tracks. Without ``-exact``
each memory moves by less than a track and its pins land on the tracks.

Routed timing
-------------

After the route the slice met setup, but the final report read -47 ps of
hold at input ports. The extractor hands its result to the timer only
through a SPEF file or ``-for_timing``, so that report had been made on the
placement estimate and a mean clock arrival taken before any wire existed.
The ECO and final stages now pass the extraction to both corners through
``read_spef -corner`` and read the constraints afterwards. The ECO then
repairs what the extracted wires leave (in S7, 23 hold endpoints and 925
buffers) and routes the touched nets again with no violation.

GDS
---

The first GDS failed the sign-off LVS with every cell off its place:

.. code-block:: text

   fail gds/cells: 365840 cells differ between the GDS and the database:
   FILLER_101_10 (FILLER_ASAP7_75t_R) is not at its place in the GDS ...

The merge script had given the LEF reader relative paths, which it takes
from the DEF's folder, so it read no LEF and placed every flipped cell one
row off. With absolute paths the LVS of S7 passes.

Pins
----

The narrow ports (245 pins) first stood on the north edge near the spine
corner, on M3 and M5. A mirrored slice can put the pins of only one
vertical layer on the top's tracks, since the M3 and M5 tracks start at
different offsets, so the floorplan of the top stopped (``MPL-0005``); M5
alone cured that. Then the top's global route showed that these pins
overload the channel mouths: two slices' narrow wires, about 490, turn into
a 10 um channel that holds about 270 horizontal tracks (run T8 in "Top
from placement to GDS"). In S7 every port stands on the spine edge, the
narrow ones at its north end, 1,390 pins on M4 and M6 over 83 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at global route (ps)
     - Hold at global route (ps)
     - Overflow
     - DRC after route
     - Cells
     - Clock insertion SS, FF (ps)
     - Skew SS (ps)
   * - S6
     - 0.0 (-5.1 before repair)
     - +10.0
     - 1,750
     - 0
     - 52,266
     - 313, 182
     - 21.0
   * - S7
     - 0.0 (+2.5 before repair)
     - +10.0
     - 169
     - 0
     - 53,419
     - 312, 196
     - 21.6

Cells are standard cells without fill and taps. Insertion and skew are
from the project's clock check on the final database.
