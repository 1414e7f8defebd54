Top placement and the spine's routing demand
============================================

The top is placed with the slices as blocks, from their placed abstract and
timing views, and routed globally, to measure the routing demand that
crosses the spine (design review R8). Each cut runs across the spine in a
channel between slice rows, or at the foot of the north band. A cut's
capacity is the tracks of M3, M5 and M7 between the spine's edges that no
supply strap covers, less the router's 25% adjustment; its demand is the
route guides that cross it.

The top's own logic is 25,250 cells with 11,339 flops after synthesis
(estimate 14,000), and about 48,000 instances once placed with its port and
repair buffers.

T1: first floorplan
-------------------

With a 40 um spine, pins spread over the whole north edge and the scan pins
budgeted at 400 ps in functional mode, the placed top missed setup by
140.7 ps after repair. The worst paths were scan pins that run from the west
edge to the far slices (``scan_in[28]`` to ``u_slice_7/scan_in[0]``), which
carry nothing in functional mode, and AXI data outputs whose registers sat
far from their pins:

.. code-block:: text

   Startpoint: u_axi_write.axi_wdata[472]$_DFF_P_
   Endpoint: axi_wdata[472] (output port clocked by core_clk)
        1    5.8   26.4   40.2  450.4 ^ rebuffer36034/Y (BUFx3_ASAP7_75t_SL)
                             495.7   data arrival time
                             -75.7   slack (VIOLATED)

The register stands near the spine, where the ready inputs and the merge
chain pull it, and ten buffers carry its bit 230 um to a pin at the east end
of the edge.

T2: pins near the spine
-----------------------

We gave the scan and test pins no outside delay in functional mode, where
they hold still, and packed the north-edge pins into 0.2 um each, centred on
the spine, so that no AXI or ingress pin is more than about 150 um from it.
Placement then met setup after repair (it was -553 ps before repair, on the
output stage's read pointer that selects between the skid entries for all
512 data bits). The spine stayed overfull:

.. code-block:: text

   Total          10303062       2447647           23.76%            22 / 22 / 146311
   [INFO GRT-9011] Tightest area (270.2, 250.8) (272.5, 253.1) um: 295% of what
   detailed routing can fill; 5.4% of the die is above 100%.

The congestion map shows the overflow in the spine from the north band
down to the second row, and in the mouths of the first two channels. About
2,200 nets cross each of the middle cuts: the 1,400 wires of the plan
(broadcast, fill, one merge bus and the narrow wires) and some 800 local
nets of the spine's own logic, which is 1.8 times the estimate and fills
the spine's rows with its registers and repair buffers.

T3 and T4: a 60 um spine
------------------------

The plan names widening the spine as the remedy. At 59.94 um (1,110 sites)
the cuts have 50% more tracks, and the router's overflow fell from 146,311
to 847. T4 repeats T3 with the slice's current outline (268.70 x 91.53 um),
which brings the die back to 1.40:1 at 598.4 x 427.4 um.

.. list-table::
   :header-rows: 1

   * - Cut
     - T2 nets
     - T2 overflow
     - T4 nets
     - T4 demand
     - T4 capacity
     - T4 overflow
   * - row 2/3
     - 1,395
     - 0
     - 1,464
     - 1,524
     - 2,699
     - 0
   * - row 1/2
     - 2,156
     - 613
     - 2,260
     - 2,462
     - 2,699
     - 0
   * - row 0/1
     - 2,227
     - 778
     - 2,449
     - 2,878
     - 2,699
     - 249 (M3 241, M5 8)
   * - band/row 0
     - 1,878
     - 471
     - 1,862
     - 2,218
     - 2,699
     - 0

Overflow here is demand over the adjusted capacity of each layer, summed
over M3, M5 and M7. The router's own figure for T4:

.. code-block:: text

   Total          11524440       2350890           20.40%            10 /  7 / 934
   [INFO GRT-9011] Tightest area (329.5, 294.1) (331.7, 296.4) um: 123% of what
   detailed routing can fill; 0.4% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router overflow
     - SLVT
   * - T1
     - 39.96
     - -140.7
     - -4,535
     - -80.8
     - 159,420
     - 5.5%
   * - T2
     - 39.96
     - 0.0 (-553.1 before repair)
     - 0
     - -82.4
     - 146,311
     - 5.1%
   * - T3
     - 59.94
     - 0.0 (-152.5 before repair)
     - 0
     - -81.4
     - 847
     - 4.4%
   * - T4
     - 59.94
     - 0.0 (-342.7 before repair)
     - 0
     - -82.2
     - 934
     - 4.0%

Hold is with ideal clocks and is left to the clock tree stage.

Placed again on the slice built to its new budgets (T5), the same floorplan
gave a router overflow of 4,132 and 207 over the adjusted capacity at the
cut above row 1 (2,523 nets), with the tightest gcell at 235%; the demand
there moves by a few hundred tracks between placements.

On the later slice RTL (T6) the router's overflow was 1,937, the cut above
row 1 was 159 over (2,409 nets) and the tightest gcell 144%. Before repair
the worst path there runs from the AXI stage's skid count
(``u_axi_write.count_q[0]``) to ``u_axi_write.axi_awaddr[19]``, -705 ps: the
count selects between the skid entries for every one of the output
register's flops, which stand along 275 um of pins.

Open
----

- The cut above row 0 is still short on M3. Moving the register port and
  the top registers into the band's west end, away from the spine, or
  steering the merge bus onto M7 there, are the next steps; the detailed
  router has not run yet.
- The hold figures, the slices' insertion delay and the fast corner wait for
  the clock tree.
