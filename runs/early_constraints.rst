Early sign-off of the constraints
=================================

The early run reads each mode's constraints on the placed slice and on the
top's netlist, and judges them against the limits. The first runs failed on
both levels.

Slice
-----

.. code-block:: text

   FAIL  sdc          10 of 20 items passed
     fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_128x64
       -early -cell_check: the derate helps, by 10%
     fail input_delay/shift: beat_abort, beat_data[0], beat_data[100] and 694
       more: no [[timing.port]] gives input_ns
     fail driver/func: beat_abort, beat_data[0], beat_data[100] and 696 more:
       no set_driving_cell for both edges, min and max
     fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 6)

- An early derate of 0.9 on the memories' checks shortens their hold time,
  so it helps. Only the late check derate (1.1) stays, beside the early and
  late derates on their delays.
- Every port needs a budget entry in every mode. The configuration now has
  one for ``wr_pull`` and one for all other ports in each mode, with their
  drivers and loads.
- The inputs now have a driving cell (BUFx4). The session that writes the
  timing views reads the same file with a flag that swaps the drivers for an
  input slew, since a driver on the clock port would add its delay to every
  arc of the view.

After the fixes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 229 s
   PASS  sdc          20 of 20 items passed, 231 s
   SIGNOFF PARTIAL rxe_slice (not signed off): 5 passed

Top
---

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 103 s
     fail reasons: 6 of 12 exceptions have no reason (a comment of three words
       or more right above or after it, or -comment): set_max_delay at
       constraints/rxe_top.budgets.sdc:51, set_false_path at ...:52 ...

One comment above a group of six crossing exceptions counts for the first
line only. Each exception now carries its own line of reason, and so does
each case analysis. The clock-to-clock bounds between ``core_clk`` and
``cfg_clk`` were accepted as no blanket, and ``constrained`` noted that the
two resets are timed by their ``set_max_delay`` alone, as intended.
