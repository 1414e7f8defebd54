Runs
====

Runs S1 to S5 and T1 to T6 stopped at placement or global route, at SS
with 5% derates, the locked uncertainty and ideal clocks, on estimated
wires; their hold is before hold repair and they have no DRC count. From
S6 and T7 on, runs go through the clock tree and routing. For those, WNS,
TNS and hold are the sign-off command's figures where a sign-off run was
made, else the flow's own at global route after repair (marked "grt"),
with the figure before repair in parentheses. The trial builds T14 to T16
had no sign-off run, and give the flow's own figures on the routed,
extracted top (marked "flow"). Overflow is the global
router's, in tracks over the adjusted capacity after repair; DRC is the
detailed router's count. Area is the placed design area with the memories
(the slice) or with the slices (the top).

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
   * - S6
     - slice at four queues, 250.56 x 85.05
     - GDS
     - grt 0.0 (-5.1)
     - grt 0
     - grt +10.0
     - 1,750
     - 0
     - 12,223
     - Slice from placement to GDS
   * - S7
     - slice, all ports on the spine edge
     - sign-off
     - +35.5 (SS), +143.1 (FF)
     - 0
     - +25.3 (SS), +9.1 (FF)
     - 169
     - 0
     - 12,224
     - Slice from placement to GDS, Slice sign-off
   * - T7
     - top on S6
     - global route
     - grt -9.4 (-62.9)
     - grt -16
     - grt +10.1
     - 5,139 (1,937 without the edge buffers)
     - not routed
     - 181,189
     - Top from placement to GDS
   * - T8
     - top on S7, views without wires
     - GDS
     - grt 0.0 (-60.0)
     - grt 0
     - grt +11.0
     - 372
     - 0
     - 179,715
     - Top from placement to GDS
   * - S8
     - slice on mended RTL
     - sign-off, stopped
     - not judged
     - not judged
     - not judged
     - 142
     - 0
     - 12,152
     - Slice sign-off runs
   * - S9
     - slice, ``wr_more`` pins
     - sign-off
     - +29.7 (SS), +157.4 (FF)
     - 0
     - +31.2 (SS), +9.5 (FF)
     - 77
     - 0
     - 12,205
     - Slice sign-off runs
   * - S10
     - slice, denser grid, test nets repaired
     - sign-off (electrical, slack, power, drop)
     - +30.3 (SS), +136.8 (FF)
     - 0
     - +24.1 (SS), +8.0 (FF)
     - 346
     - 0
     - 12,228
     - Slice sign-off runs
   * - T9
     - top on S8, views with wires
     - GDS
     - grt 0.0 (-83.5)
     - grt 0
     - grt +10.8
     - 174
     - 0
     - 179,348
     - Top from placement to GDS
   * - T10
     - top on S9, ``wr_more`` arbiter
     - GDS
     - grt -62.6 (-66.2)
     - grt -931
     - grt +10.2
     - 2,981
     - 0
     - 181,189
     - Top from placement to GDS
   * - T11
     - top as T10, density 0.5
     - GDS
     - grt -66.8 (-70.2)
     - grt -1,029
     - grt +10.4
     - 284
     - 0
     - 179,465
     - Top from placement to GDS
   * - T12
     - top on S10
     - sign-off
     - see the record
     - see the record
     - see the record
     - 208
     - 0
     - 181,241
     - Top sign-off run
   * - S11
     - slice as S10, rebuilt on commit 7e2650b
     - sign-off, SIGNOFF PASS
     - +30.3 (SS), +136.8 (FF)
     - 0
     - +24.1 (SS), +8.0 (FF)
     - 346
     - 0
     - 12,228
     - Slice sign-off runs
   * - T13
     - top on S11, rebuilt on commit 7e2650b
     - sign-off, SIGNOFF FAIL (drc, ir, levels)
     - +18.3 (SS), +178.6 (FF)
     - 0
     - +37.1 (SS), +12.4 (FF)
     - 170
     - 0
     - 181,241
     - Top sign-off run
   * - T14
     - T13 with the AXI output registers in the north band
     - GDS
     - 0.0 (flow, SS)
     - 0
     - +10.6 (flow)
     - 5,509
     - 0
     - 179,440
     - Top sign-off run
   * - T15
     - T14 with a 20 ps setup margin at the top
     - GDS
     - 0.0 (flow, SS)
     - 0
     - +10.9 (flow)
     - 4,649
     - 0
     - 179,327
     - Top sign-off run
   * - T16
     - T14 with a 30 ps setup margin at the top
     - GDS
     - 0.0 (flow, SS)
     - 0
     - +11.1 (flow)
     - 4,880
     - 0
     - 179,524
     - Top sign-off run
   * - T18
     - T13 with 2 um M8 and M9 straps at 10 and 12.5 um pitch
     - sign-off, SIGNOFF FAIL (drc, electrical; ir open)
     - +66.5 (SS), +224.3 (FF)
     - 0
     - +38.3 (SS), +7.4 (FF)
     - 137
     - 200
     - 179,109
     - Top sign-off run
   * - T19
     - T18 with ``test_mode`` buffered in the ECO and the doubled V6 vias removed
     - sign-off, SIGNOFF OPEN (ir, drc pending)
     - +69.4 (SS), +224.3 (FF)
     - 0
     - +38.3 (SS), +7.4 (FF)
     - 137
     - 0
     - 179,110
     - Top sign-off run
   * - C1 slice
     - S11 on one-cut memory vias, built clean on commit f489040
     - sign-off, SIGNOFF PASS
     - +17.6 (SS), +143.2 (FF)
     - 0
     - +24.6 (SS), +9.9 (FF)
     - 363
     - 0
     - 12,152
     - Closure of both levels
   * - C1 top
     - T19 on the C1 slice, built clean on commit f489040
     - sign-off, SIGNOFF OPEN (ir pending)
     - +29.8 (SS), +213.1 (FF)
     - 0
     - +38.5 (SS), +8.4 (FF)
     - 125
     - 0
     - 179,174
     - Closure of both levels
   * - C3 slice
     - C1 slice with the classifier change, built clean on commit e1a1de3
     - sign-off, SIGNOFF PASS
     - +25.9 (SS), +140.2 (FF)
     - 0
     - +32.8 (SS), +11.0 (FF)
     - 278
     - 0
     - 12,141
     - Closure of both levels
   * - C3 top
     - C1 top on the C3 slice, built clean on commit e1a1de3
     - cut off by a machine shutdown during sign-off; no result
     -
     -
     -
     -
     -
     -
     - Closure of both levels
   * - C4 slice
     - C3 rebuilt clean on commit 36f1b0d
     - sign-off, SIGNOFF PASS (C3's figures exactly)
     - +25.9 (SS), +140.2 (FF)
     - 0
     - +32.8 (SS), +11.0 (FF)
     - 278
     - 0
     - 12,141
     - Closure of both levels
   * - C4 top
     - C1 top on the C4 slice, built clean on commit 36f1b0d
     - sign-off, SIGNOFF FAIL (electrical; ir open); own flat timing -10.0 ps
     - +39.8 (SS), +249.9 (FF)
     - 0
     - +38.0 (SS), +8.5 (FF)
     - 140
     - 0
     - 179,350
     - Closure of both levels
   * - C6 slice
     - C4 slice with the test trees held from the timing repairs, built clean on commit d9211b5
     - sign-off, SIGNOFF PASS
     - +29.2 (SS), +268.6 (FF)
     - 0
     - +31.1 (SS), +9.7 (FF)
     - 382
     - 0
     - 12,247
     - Closure of both levels
   * - C6 top
     - C4 top with the test trees held and freed in the ECO, and the ECO's setup repair on 100 ps tighter output budgets, built clean on commit d9211b5
     - sign-off, SIGNOFF OPEN (ir pending); every own check passes
     - +56.9 (SS), +258.9 (FF)
     - 0
     - +38.1 (SS), +9.7 (FF)
     - 600
     - 0
     - 179,091
     - Closure of both levels
   * - C7 slice
     - C6 rebuilt clean on commit df74998 (release 1.0)
     - sign-off, SIGNOFF PASS (C6's figures exactly); release run PASS
     - +29.2 (SS), +268.6 (FF)
     - 0
     - +31.1 (SS), +9.7 (FF)
     - 382
     - 0
     - 12,247
     - Closure of both levels
   * - C7 top
     - C6 rebuilt clean on commit df74998 (release 1.0)
     - sign-off, SIGNOFF OPEN (ir pending; C6's figures exactly); release run FAIL on the two ir rows alone
     - +56.9 (SS), +258.9 (FF)
     - 0
     - +38.1 (SS), +9.7 (FF)
     - 600
     - 0
     - 179,091
     - Closure of both levels
   * - E1 top ECO
     - release 1.1 ECO on the 1.0 top rebuilt by C7 (development build)
     - ECO stage, fill, GDS; sign-off in parts: frozen, structure, equiv, rtl, size, crossings, bench, gatesim, power pass, ir fails on the two rows of 1.0
     - +54.2 (SS, flow)
     - 0
     - +11.1 (FF, flow)
     - 600 (1.0 start)
     - 0
     - 179,103
     - ECO of release 1.1
   * - C8 slice
     - release 1.1, clean checkout of commit 7032371
     - sign-off, SIGNOFF PASS (C6's figures exactly); release run PASS in C9
     - +29.2 (SS), +268.6 (FF)
     - 0
     - +31.1 (SS), +9.7 (FF)
     - 382
     - 0
     - 12,247
     - ECO of release 1.1
   * - C8 top ECO
     - release 1.1, clean checkout of commit 7032371
     - sign-off, SIGNOFF OPEN (ir pending); release run FAIL on the two ir rows alone in C9
     - +62.4 (SS), +206.1 (FF)
     - 0
     - +38.1 (SS), +9.7 (FF)
     - 600 (1.0 start)
     - 0
     - 179,103
     - ECO of release 1.1
   * - C9 slice
     - C8 rebuilt on a clean checkout of commit 90420a1 (build inputs of 7032371), same GDS, LEF and Liberty
     - release run (``--release``), SIGNOFF PASS, figures equal to the record
     - +29.2 (SS), +268.6 (FF)
     - 0
     - +31.1 (SS), +9.7 (FF)
     - 382
     - 0
     - 12,247
     - ECO of release 1.1
   * - C9 top ECO
     - C8 rebuilt on a clean checkout of commit 90420a1 (build inputs of 7032371), same GDS
     - release run (``--release``), SIGNOFF FAIL on the two ir rows alone, figures equal to the record
     - +62.4 (SS)
     - 0
     - +9.7 (FF)
     - 600 (1.0 start)
     - 0
     - 179,103
     - ECO of release 1.1
   * - G0
     - slice, release 1.1 rebuilt at commit 9d0ab6a (same GDS as C8)
     - routed; sign-off ``power`` alone, 43.285 mW
     - +29.2 (SS), C8's (same GDS)
     - 0
     - +31.1 (SS), +9.7 (FF), C8's
     - 382
     - 0
     - 12,331
     - Power recovery of release 1.2
   * - G1
     - slice, memory clocks gated, gate tapped one level above 1.1's tap
     - routed (development build, only the memories' paths kept)
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - Power recovery of release 1.2
   * - G2
     - slice, gated, tap chosen by the balancing step (commit d3d9d72)
     - sign-off, every check passing but ``record`` (1.1's figures); 27.415 mW
     - +26.6 (SS)
     - 0
     - +30.5 (SS), +10.1 (FF)
     - 1,184
     - 0
     - 12,299
     - Power recovery of release 1.2
   * - C10 slice
     - release run of 1.2, clean checkout of commit b3b81b1, same GDS as G2
     - sign-off, SIGNOFF PASS (recorded); 27.415 mW
     - +26.6 (SS)
     - 0
     - +30.5 (SS), +10.1 (FF)
     - 1,184
     - 0
     - 12,299
     - Power recovery of release 1.2
   * - C10 top
     - release run of 1.2, top built anew from the source with 1.1's register, on C10's slice
     - sign-off, SIGNOFF OPEN (ir pending, VDD 2.80%, VSS 2.015%); 248.96 mW
     - +48.3 (SS)
     - 0
     - +37.9 (SS), +6.7 (FF)
     - 129
     - 0
     - 179,382
     - Power recovery of release 1.2
   * - C11 slice
     - C10's build and clone at commit 6f89b01 (C10's record)
     - release run (``--release``), SIGNOFF PASS, figures equal to the record
     - +26.6 (SS)
     - 0
     - +30.5 (SS), +10.1 (FF)
     - 1,184
     - 0
     - 12,299
     - Power recovery of release 1.2
   * - C11 top
     - C10's build and clone at commit 6f89b01 (C10's record)
     - release run (``--release``), SIGNOFF FAIL on the two ir rows alone, figures equal to the record
     - +48.3 (SS)
     - 0
     - +37.9 (SS), +6.7 (FF)
     - 129
     - 0
     - 179,382
     - Power recovery of release 1.2
   * - C12 slice
     - release run of 1.3, clean checkout of commit beafdb0, same GDS as C10
     - sign-off, SIGNOFF PASS (recorded); 27.415 mW
     - +26.6 (SS)
     - 0
     - +30.5 (SS), +10.1 (FF)
     - 1,184
     - 0
     - 12,299
     - Register port at a core reset
   * - C12 top
     - release run of 1.3, clean checkout of commit beafdb0, register port mended, top laid out anew from RTL on C12's slice
     - sign-off, SIGNOFF OPEN (ir pending, VDD 2.80%, VSS 2.015%); 248.83 mW
     - +55.8 (SS)
     - 0
     - +38.8 (SS), +12.2 (FF)
     - 118
     - 0
     - 179,257
     - Register port at a core reset
   * - C13 slice
     - C12's build and clone at commit e53bd93 (C12's record)
     - release run (``--release``), SIGNOFF PASS, figures equal to the record
     - +26.6 (SS)
     - 0
     - +30.5 (SS), +10.1 (FF)
     - 1,184
     - 0
     - 12,299
     - Register port at a core reset
   * - C13 top
     - C12's build and clone at commit e53bd93 (C12's record)
     - release run (``--release``), SIGNOFF FAIL on the two ir rows alone, figures equal to the record
     - +55.8 (SS)
     - 0
     - +38.8 (SS), +12.2 (FF)
     - 118
     - 0
     - 179,257
     - Register port at a core reset
   * - C14 slice
     - rebuild of 1.3 for a further try of the ir rows, clean checkout of commit 89caccd (build inputs of beafdb0), signoff 1.6d, no record written
     - sign-off, SIGNOFF PASS, record 17 of 17 equal; GDS and LEF equal to C12's; 27.41 mW
     - +26.6 (SS)
     - 0
     - +30.5 (SS), +10.1 (FF)
     - 1,184
     - 0
     - 12,299
     - Register port at a core reset
   * - C14 top
     - as C14 slice
     - sign-off, SIGNOFF OPEN (ir pending, VDD 2.80%, VSS 2.015%), record 18 of 18 equal; 248.8 mW
     - +55.8 (SS)
     - 0
     - +38.8 (SS), +12.2 (FF)
     - 118
     - 0
     - 179,257
     - Register port at a core reset

The first synthesis of the slice, which set the slice's outline, is in
"Slice outline from the first synthesis", and the early sign-off runs of the
constraints in "Early sign-off of the constraints". The own flat analysis of
the static drop of T19 on S11 is in "Flat static drop of the engine".
