Slice outline from the first synthesis
======================================

The first synthesis of the complete slice RTL, at ``QUEUES_PER_SLICE`` = 8,
gave far more logic than the plan's estimate of 28,000 cells:

.. code-block:: text

   Note: [FLOW-040] 48528 cells, 15633 of them registers, area 11344.2; the clock
   of 1000 ps is met with 2 ps to spare, by an estimate of the layout

The registers by module show where the size comes from:

.. list-table::
   :header-rows: 1

   * - Module
     - Flops
   * - ``u_beat_buffer`` (eight-beat input buffer, in flops)
     - 4,291
   * - ``u_realign``
     - 3,057
   * - ``u_tracker``
     - 2,384
   * - ``u_regs``
     - 1,502
   * - ``u_cache``
     - 1,447
   * - others
     - 2,952

Two trial syntheses with the package constant changed in a scratch copy show
that the queue count moves the size only partly, because the beat buffer and
the realigner do not depend on it:

.. list-table::
   :header-rows: 1

   * - ``QUEUES_PER_SLICE``
     - Cells
     - Flops
   * - 4
     - 40,688
     - 13,644
   * - 8
     - 48,528
     - 15,633
   * - 12
     - 53,688
     - 16,811

Cause and fix
-------------

At 216 x 69 um the slice would start at about 86% instead of 52%. The logic
takes 7,904 um2 after synthesis and 9,044 um2 once every flop is a scan flop
(SDFHx1 is 1.35 um wide against 1.08 for DFFHQNx1); with the memories' 3,531
um2 that is 12,575 um2, which needs a core of 24,180 um2 at 52%.

We keep the top at 1.4:1 and solve for the slice. With the 60 um spine of
the top's second floorplan (see the spine record), the die is ``2W + 61.02``
wide and ``4H + 61.32`` high for a slice of W x H, so ``W = 2.8 H + 12.4``.
Together with the core area this gives the outline below, on the row and
site grid:

.. list-table::
   :header-rows: 1

   * - Outline
     - Slice (um)
     - Core (um2)
     - Starting utilization
     - Top die (um)
   * - Plan
     - 216.00 x 69.12
     - 14,623
     - 86%
     - 473 x 338
   * - First refinement (40 um spine)
     - 273.78 x 89.64
     - 24,150
     - 52.1%
     - 588.6 x 419.9
   * - Current (60 um spine)
     - 268.70 x 91.53
     - 24,207
     - 51.9%
     - 598.4 x 427.4

The memory block keeps its place at the west end; the taller slice leaves
more room above the cache macros and more pin tracks on the spine edge.

Open
----

A later RTL of the slice (46,609 cells, 14,970 flops) starts at 50.4% in
the current outline (8,673 um2 of cells with scan flops). The outline follows the RTL as it is. If the slice is brought nearer the
estimate (the input buffer in a memory, or fewer queues), the outline is to
be derived again from that synthesis in the same way.

At four queues a slice
----------------------

With ``QUEUES_PER_SLICE`` at 4 the slice synthesizes to 38,842 cells with
13,049 registers and 9,859 um2, memories included, and synthesis
estimates the 1,000 ps clock met with 1 ps to spare. The logic takes 6,328 um2 (9,859 less the memories' 3,531). Each scan flop is
0.073 um2 larger than the flop it replaces, which brings the logic to
7,279 um2, and the taps add about 85 um2. At 52% the core must hold
(7,279 + 85 + 3,531) / 0.52 = 20,950 um2. With the relation of the 60 um
spine, ``W = 2.8 H + 12.4``, and a margin of 0.54 um on every side:

.. list-table::
   :header-rows: 1

   * - Outline
     - Slice (um)
     - Core (um2)
     - Starting utilization
     - Top die (um)
   * - Eight queues (previous)
     - 268.70 x 91.53
     - 24,207
     - 41% at four queues
     - 598.4 x 427.4
   * - Four queues
     - 250.56 x 85.05
     - 20,949
     - 52.0% (52.4% with taps)
     - 562.1 x 401.5

The height is 315 rows and the width 4,640 sites. The die stays at 1.40:1
with channels of 9.99 um. The starting utilization is measured on the
database after the scan swap, before placement adds its buffers:

.. code-block:: text

   utilization 52.0% (cells 7368 um2, macros 3531 um2, core 20949 um2)
   check_floorplan: PASS, rxe_slice 3_scan
