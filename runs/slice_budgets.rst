Slice port budgets from the top's placement
===========================================

Every slice port faces a spine register of the top, so each port's budget
is the part of the 1,000 ps cycle that the top uses on its side, counted
from the mean clock arrival at the registers of both levels. The first
budgets (400 ps for inputs, 300 ps for ``wr_pull``, 500 ps for outputs) came
from the plan's floorplan; we then measured the top's side in its placement
(T4) and set the budgets from it.

In the top's timing the slice is its timing view, so a path into the slice
ends at the slice's own setup time for that pin, and a path out of it starts
at the view's clock-to-output time. The top's share of an input is the
arrival at the slice pin. The top's share of an output is the cycle less
the path's slack less the arrival at the slice pin.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share in T4 (ps)
     - Budget (ps)
     - Left to the slice (ps)
     - Why
   * - ``beat_*``, ``entry_*``, ``resp_*``, ``rbus_*``, ``free_grant``,
       ``slice_id``, ``scan_*`` (inputs)
     - 259 to 402
     - 400
     - 570
     - a spine register and up to 100 um of wire to the far end of the edge
   * - ``wr_pull``
     - 295
     - 300
     - 670
     - the pull drives the load enable of about 600 flops of the slice's
       write-request register
   * - ``core_rst_n``
     - 515
     - 550
     - 420
     - one synchronizer output spreads to all eight slices
   * - ``wr_data``, ``wr_addr``, ``wr_id``, ``wr_len``, ``wr_byte_*``,
       ``wr_start``, ``wr_last``, credits, ``scan_out`` (outputs)
     - 310 to 448
     - 500
     - 470
     - a row multiplexer and the row register in the spine
   * - ``rbus_ack``, ``rbus_error``, ``rbus_rdata``
     - 514
     - 550
     - 420
     - the register port's read multiplexer over eight slices
   * - ``wr_valid``, ``wr_request``, ``wr_request_beats``, ``free_*``
       (outputs)
     - 556 to 618
     - 620
     - 350
     - the write arbiter and the free-report selection decide on them

The slice meets all of these at placement (run S4). In the slice these
outputs leave their registers 211 to 326 ps after the clock, within the 350
to 470 ps that the budgets leave.

Check against the next placement
--------------------------------

Placed again (T5), with the slice built to these budgets, the top's share
moved by up to 110 ps, because the top is timed with the slice's views and
its placer has no reason to keep its side within the budget:

.. list-table::
   :header-rows: 1

   * - Pin (worst)
     - Top's share in T5 (ps)
     - Budget (ps)
     - Path slack at the top (ps)
   * - ``u_slice_7/beat_valid``
     - 455
     - 400
     - 276
   * - ``u_slice_7/resp_valid``
     - 417
     - 400
     - 203
   * - ``u_slice_7/wr_valid``
     - 725
     - 620
     - 64
   * - ``u_slice_7/wr_request``
     - 668
     - 620
     - 93
   * - ``u_slice_7/rbus_rdata[9]``
     - 547
     - 550
     - 177
   * - ``u_slice_7/wr_pull``
     - 288
     - 300
     - 133

The top meets timing on all of them with the slice as built, but on four
pins it uses more than the slice was promised. Either these budgets rise
(``beat_valid`` and ``resp_valid`` to 460 ps, ``wr_valid`` and ``wr_request``
to 730 ps, with their registers kept at the slice's edge) or the top is held
to its side. Flat timing across the two levels is not run yet, and no script
compares the two sides automatically.

Budgets raised
--------------

The top's placement needs more than it was given on four pins, and the top
cannot shorten those paths without moving its arbiters into the slices. We
therefore raised their budgets to what the top used, and the slice keeps
the registers behind them at its spine edge:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget before (ps)
     - Budget now (ps)
     - Left to the slice (ps)
   * - ``beat_valid``, ``resp_valid`` (inputs)
     - 400
     - 460
     - 510
   * - ``wr_valid``, ``wr_request``, ``wr_request_beats`` (outputs)
     - 620
     - 730
     - 240

The slice constraints and the sign-off configuration carry the new
figures. At sign-off (run S7) the slice meets them at every corner. At the
slow corner ``beat_valid`` reaches the enable of the input buffer's clock
gate with 75 ps to spare, and ``wr_request_beats[2]`` leaves its register
with 80 ps to spare:

.. code-block:: text

   slack  max  setup         0.074913  u_beat_buffer.u_input_gate.u_icg/ENA  beat_valid
   slack  max  output setup  0.079875  wr_request_beats[2]  u_writer.wr_request_beats[2]$_SDFFE_PP0P_/QN
