Runs
====

Every run is at SS with 5% derates, the locked uncertainty and ideal clocks,
on estimated wires; none has reached the clock tree, so hold is shown before
hold repair and no run has a DRC count yet. WNS and TNS are after timing
repair at placement, with the figure before repair in parentheses where the
run had both. Area is the placed design area with the memories (the slice)
or with the slices (the top). All runs are from commit efdc986 with the
flow's files as they stood in the working tree at the time.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - slice, 273.78 x 89.64
     - detailed placement
     - -80.3
     - -7,859
     - +28.4
     - not routed
     - not routed
     - 13,093
     - Slice placement
   * - S2
     - slice, 273.78 x 89.64
     - detailed placement
     - 0.0 (-62.3)
     - 0 (-1,148)
     - +24.7
     - not routed
     - not routed
     - 13,140
     - Slice placement
   * - S3
     - slice, 268.70 x 91.53
     - detailed placement
     - 0.0 (-161.8)
     - 0 (-1,810)
     - +25.0
     - not routed
     - not routed
     - 13,102
     - Slice placement
   * - S4
     - slice, 268.70 x 91.53, budgets from T4
     - detailed placement
     - 0.0 (-47.1)
     - 0 (-4,080)
     - +24.8
     - not routed
     - not routed
     - 13,138
     - Slice port budgets from the top's placement
   * - S5
     - slice, as S4, on the RTL with ``rxe_slice_field``
     - detailed placement
     - 0.0 (-15.3)
     - 0 (-56)
     - +24.8
     - not routed
     - not routed
     - 12,725
     - Slice placement
   * - T1
     - top, 40 um spine
     - global route
     - -140.7
     - -4,535
     - -80.8
     - 159,420
     - not routed
     - 203,944
     - Top placement and the spine's routing demand
   * - T2
     - top, 40 um spine, pins near the spine
     - global route
     - 0.0 (-553.1)
     - 0 (-19,624)
     - -82.4
     - 146,311
     - not routed
     - 203,848
     - Top placement and the spine's routing demand
   * - T3
     - top, 60 um spine
     - global route
     - 0.0 (-152.5)
     - 0 (-4,425)
     - -81.4
     - 847
     - not routed
     - 203,733
     - Top placement and the spine's routing demand
   * - T4
     - top, 60 um spine, slice 268.70 x 91.53
     - global route
     - 0.0 (-342.7)
     - 0 (-5,171)
     - -82.2
     - 934
     - not routed
     - 204,128
     - Top placement and the spine's routing demand
   * - T5
     - top, as T4, on the slice of S4
     - global route
     - 0.0 (-477.4)
     - 0 (-10,688)
     - -83.1
     - 4,132
     - not routed
     - 204,777
     - Slice port budgets from the top's placement
   * - T6
     - top, as T4, on the slice of S5
     - global route
     - 0.0 (-705.4)
     - 0 (-12,965)
     - -82.3
     - 1,937
     - not routed
     - 204,130
     - Top placement and the spine's routing demand

The first synthesis of the slice, which set the slice's outline, is in
"Slice outline from the first synthesis", and the early sign-off runs of the
constraints in "Early sign-off of the constraints".
