Slice placement at the slow corner
==================================

The slice is placed with scan flops, clock gates, 5% derates and the locked
uncertainty of 30 ps, at SS with ideal clocks. The first run placed it
without timing repair, to show the paths as synthesis built them.

Worst path
----------

Every run has the same worst path, from the classifier's queue number into
the scatter engine's next-entry registers. Before repair, on the current
outline:

.. code-block:: text

   Startpoint: u_classify.beat_queue[2]$_DFF_P_
   Endpoint: u_scatter.next_length[1]$_DFFE_PP_
      24   14.8   59.2   59.8  192.3 v fanout7014/Y (BUFx3_ASAP7_75t_R)
      16   22.8  130.2   39.4  612.7 ^ _054210_/Y (INVx2_ASAP7_75t_SL)
      23   18.2  120.4  101.9  714.6 ^ rebuffer2123/Y (BUFx2_ASAP7_75t_L)
                             1091.8   data arrival time
                             -161.8   slack (VIOLATED)

The path has 20 logic levels between the two registers: the queue number
selects the queue's descriptor state (an eight-way AO32 selection), a chain
of compares builds the scatter engine's start and finish conditions, and
that condition drives the load of ``next_address`` and ``next_length``
(about 80 flops) and the staging macros' inputs. The queue number fans out
to about 40 loads and the start condition to about 60. The same start
point reaches ``u_staging.g_bank[0].u_bank.u_macro`` at -82.7 ps, through the
staging address and write enable, where the memories' 10% derate applies.

Timing repair at placement closes all of it, so the RTL is not blocking, but
this path is where the slice is deep. Registering the selected descriptor
state one stage ahead, in the classifier, would take about 10 levels out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Repair
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
     - Design area (um2)
   * - S1
     - 273.78 x 89.64
     - none
     - -80.3
     - -7,859
     - +28.4
     - 6.4%
     - 13,093
   * - S2
     - 273.78 x 89.64
     - after placement
     - 0.0 (-62.3 before)
     - 0 (-1,148 before)
     - +24.7
     - 5.4%
     - 13,140
   * - S3
     - 268.70 x 91.53
     - after placement
     - 0.0 (-161.8 before)
     - 0 (-1,810 before)
     - +25.0
     - 5.4%
     - 13,102

   * - S5
     - 268.70 x 91.53
     - after placement
     - 0.0 (-15.3)
     - 0 (-56)
     - +24.8
     - 5.6%
     - 12,725

S5 ran on a later RTL of the slice (46,609 cells, 14,970 flops); its worst
path before repair is the same one, now 15 ps short, and the starting
utilization fell to 50.4%.

Hold is with ideal clocks; hold repair belongs to the clock tree stage,
which has not run. The design area counts the memories. Between S1 and S2
the constraints gained drivers on the inputs, so the figures before repair
are not from the same constraints.

Not checked
-----------

No clock tree, routing or extraction has run, so none of these figures
includes clock skew, routed wires or the fast corner.
