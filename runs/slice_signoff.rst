Slice sign-off runs
===================

Whole runs of the sign-off command judged the routed slice while its RTL
was still being mended. Each is named after the layout it judged. S8 was
stopped after its layout checks had passed, when the RTL gained the
``wr_more`` request pins.

S7: first whole run
-------------------

The first routed slice with every port on the spine edge. The layout
checks passed once the GDS was streamed with the LEFs read (see "Slice
from placement to GDS"); most items that failed did so only because the
open-items list still held rows of the placement-only flow:

.. code-block:: text

   PASS  size         2 of 2 items passed, 78 s
   FAIL  placement    4 of 5 items passed, 78 s
           fail pending/*: nothing fails under the pending row rxe_*:placement: remove the row
   OPEN  structure    5 of 6 items passed, 90 s
           fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input":
           entry_data[100], entry_data[101] ...
   OPEN  electrical   11 of 13 items passed, 519 s
           fail slew/func/SS: 45 pins over; worst u_staging.u_low_gate.u_icg/SE 0.3436 ns (at most 0.32)
   FAIL  bench        10 of 14 items passed, 1150 s
           fail run/test=workload: ... throughput 845 W beats per 1000 cycles, below 900
   OPEN  power        0 of 1 items passed, 1248 s
           error run: the workload test=workload fails on the final netlist

- The 32 unread inputs are the reserved bits 127 to 96 of a scatter entry,
  which the cache does not store. They are listed under ``[[allow]]`` with
  that reason.
- The slews over the limit are on the ``scan_en`` tree. The flow's timer
  holds ``scan_en`` by case analysis and so reads no slew on it (45 ps on
  one of these nets, against 384 ps with the case analysis lifted), while
  sign-off judges it. Placement and the ECO now repair design rules with
  the case analysis on ``scan_en`` and ``test_mode`` lifted.
- The bench, and with it coverage, mutants, gate simulation, power and
  drop, failed in the RTL of that day. We stopped the run during the clock
  audit, which takes about 20 minutes a mode and corner at this size.

S9: on the mended RTL
---------------------

The RTL had meanwhile gained the ``wr_more`` request pins, which the
floorplan script refused until they had a place (``floorplan: port
wr_more has no pin``); they stand beside ``wr_request`` on the spine edge
with its 730 ps budget. In S9 the bench, coverage, gate simulation, power,
timing, routing, DRC and LVS passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 794 s
   PASS  routing      6 of 6 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 1980 s
           note: 23538 markers lie in 11 rules that stock blocks break too, and are not judged
   FAIL  power        3 of 4 items passed, 1831 s
           pass total: 43.38 mW on the run test=workload, mode func, corner TT
   FAIL  rtl          4 of 6 items passed, 1645 s
           fail registers: 5391 of 13153 registers' next states differ from the RTL

.. code-block:: text

   VDD  Worstcase IR drop: 1.29e-02 V   Percentage drop  : 1.84 %
   VSS  Worstcase IR drop: 1.02e-02 V   Percentage drop  : 1.46 %

- The RTL changed again while S9 ran, so the layout was older than the
  RTL that the rtl check read. The next build takes the new RTL.
- The slews on ``scan_en`` were still over the limit (48 pins, worst
  0.379 ns), since that build still repaired with the case analysis on.
- The drop is worst at the cache macros' supply pins, fed only from the
  top's M7 contacts, two of which lie over each cache macro. The slice
  grid now has M6 straps every 5.4 um (twice the contacts) and M5 straps
  of 0.216 um in place of 0.12 um (run S10).
- The clock audit did not finish in either run, so the clocks check has no
  verdict from the command yet; the project's clock check passes (port
  registers within 12 ps of the mean at SS and FF).

S10: grid and test nets
-----------------------

S10 is the slice with M6 straps every 5.4 um, M5 straps of 0.216 um and
the test nets repaired with their case analysis lifted. Between layouts
the command ran only electrical, slack, power and drop:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 696 s
   PASS  slack        36 of 36 items passed, 697 s
   PASS  power        3 of 3 items passed, 1664 s
   figures: power_mw=43.264 period_ns=1 setup_slack_ns=0.030349 hold_slack_ns=0.007978

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
     - ``scan_en`` slews over the limit
   * - S9
     - M6 every 10.8 um, M5 0.12 um
     - 12.9 mV (1.84%)
     - 10.2 mV (1.46%)
     - 48, worst 0.379 ns
   * - S10
     - M6 every 5.4 um, M5 0.216 um
     - 5.9 mV (0.84%)
     - 4.9 mV (0.70%)
     - none

The drop is taken with sources only at the 384 VDD and 400 VSS contacts of
the top's M7 straps on the slice's M6 pins that both columns share, and
with 3 mW a macro. The slice's global route has 346 tracks over the
adjusted capacity (77 in S9), and the detailed route and the ECO end with
no violation.

S11: whole run, SIGNOFF PASS
----------------------------

S11 is the layout of S10 built again from a clean build folder on commit
7e2650b, with the same settings; the stage databases, the design area
(12,228 um2) and the pictures came out identical. The whole run, with
``--record``, passed every check in both modes at every corner, the clock
audit included, in 53 minutes on six cores:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 952 s
   PASS  clocks       10 of 10 items passed, 3174 s
   PASS  ir           2 of 2 items passed, 2933 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rxe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S11
   * - Setup slack, func, SS
     - +30.3 ps (fill buffer read pointer to a ``FILL_DROPS`` count)
   * - Hold slack, func, FF
     - +8.0 ps (a scan input in the beat buffer)
   * - Port register skew, SS
     - 10.9 ps (at most 50)
   * - Clock slew, TT
     - 34.7 ps (at most 60)
   * - Static drop, VDD and VSS
     - 0.84% (5.9 mV) and 0.70% (4.9 mV)
   * - Power, workload at TT
     - 43.26 mW
   * - Mutants caught
     - 27 of 30, and 20 of 20 in control logic

Three mutants of that draw survived: one in the realigner changes only
lanes whose strobe is low, which the specification leaves undefined, and
two (the ring-space flag of the classifier and the end of a dropped
descriptor in the cache) are not seen by any bench run yet. Both are
listed as open in the README until the bench has a run that sees them.

Timing at sign-off
------------------

Worst slack in ps from the command's timing reports; no path fails, so
the total negative slack is 0 in every case.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - S7
     - func
     - +35.5
     - +25.3
     - +119.9
     - +20.0
     - +143.1
     - +9.1
   * - S9
     - func
     - +29.7
     - +31.2
     - +129.4
     - +20.4
     - +157.4
     - +9.5
   * - S9
     - shift
     - +9,029.7
     - +31.2
     - +9,129.4
     - +20.4
     - +9,157.4
     - +9.5
   * - S10
     - func
     - +30.3
     - +24.1
     - +119.2
     - +18.0
     - +136.8
     - +8.0
   * - S10
     - shift
     - +9,030.4
     - +24.1
     - +9,119.2
     - +18.0
     - +9,136.8
     - +8.0
   * - S11
     - func
     - +30.3
     - +24.1
     - +119.2
     - +18.0
     - +136.8
     - +8.0

Not judged
----------

In S7 and S9 the clocks check (audit unfinished), the mutants of S9 (run
stopped) and the record of the figures were not judged. S11 judged all of
them.
