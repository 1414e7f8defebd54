Power recovery of release 1.2
=============================

Release 1.2 gates each memory's clock with its chip enable (plan, Memory
clock gates). This record gives the enable duty, the power by group and the
memories' paths before and after, the cells added, and what failed on the
way.

Runs
----

* **G0** is release 1.1's slice rebuilt from commit ``9d0ab6a`` (release
  1.1's RTL and model in the source, nothing else changed in the slice):
  its GDS equals release 1.1's (``af67408b92bd42bf``). Its power is the
  sign-off command's ``power`` check alone, its paths ``make
  memory-paths``.
* **G1** is the first gated slice: the gate tapped one level above 1.1's
  memory tap, with no balancing step, routed in the development folder;
  only its paths were kept (its databases were replaced by G2's).
* **G2** is the gated slice of commit ``d3d9d72`` with the balancing step,
  judged by a whole sign-off run of the slice, which passed every check
  but ``record`` (its power and wire length differed from 1.1's record,
  before C10 wrote the new one).
* **C10** is the release run of 1.2 (``make signoff THREADS=8
  SIGNOFF_OPTIONS=--record`` on a clean checkout of ``b3b81b1``); its
  slice GDS equals G2's (``191c3b0515d506a9``), and so do its paths.

All power figures are the sign-off command's, at TT on the ``workload``
run of the locked bench; timing figures are at SS and FF with the
specification's 5% OCV (10% on the macros) and uncertainty, on the routed,
extracted slice alone.

Enable duty
-----------

The duty of each macro's ``ce_in`` and the edge rate of its gated clock, in
the sign-off activity of ``u_slice_0`` (G2; the same bench as G0):

.. list-table::
   :header-rows: 1

   * - Macros
     - ``ce_in`` high
     - Clock edges at the macro pin, G0
     - Clock edges at the macro pin, G2
   * - ``u_staging.g_bank[0..3]`` (each)
     - 1.073% of cycles
     - 2.0e9 a second (every edge)
     - 2.15e7 a second (1.07% of edges)
   * - ``u_cache.u_cache_low``, ``u_cache_high``
     - 1.245% of cycles
     - 2.0e9 a second
     - 2.49e7 a second (1.24% of edges)

Power by group
--------------

Liberty power of the slice's cells and macros, split by
``scripts/power_groups.py`` from the sign-off power run's table of
instances (macro: the six macros' dynamic power; clock: the tree's buffers,
the memories' clock buffers and every clock gate; sequential: the other
flops; leakage: all cells and macros). The sign-off figure adds the
specification's 3 mW a macro for IR analysis (18 mW), which stays.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - G0 (release 1.1)
     - G2 (gated)
     - Change
   * - Macros, dynamic
     - 16.147
     - 0.190
     - -15.957
   * - Clock network, dynamic
     - 2.314
     - 2.451
     - +0.137
   * - Sequential, dynamic
     - 4.926
     - 4.921
     - -0.005
   * - Combinational, dynamic
     - 1.096
     - 1.055
     - -0.041
   * - Leakage
     - 0.802
     - 0.798
     - -0.004
   * - Liberty total
     - 25.285
     - 9.415
     - -15.870
   * - Sign-off ``power_mw`` of the slice
     - 43.285
     - 27.415
     - -15.870

The six gates draw 2.2 uW and the six memory buffers 1.1 uW (they fed the
macros on every edge in 1.1, 92.5 uW). The clock group's rise is the tree
builder's different tree for the changed placement, not the gates.

The engine, from the release runs (the sign-off ``power`` check of
``rxe_top``, whose figure is the top's own cells plus eight slices at the
slice's figure):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.1 (C8, ECO top)
     - Release 1.2 (C10)
     - Change
   * - Top's own cells, Liberty
     - 29.8
     - 29.65 (clock 4.94, sequential 12.35, combinational 12.29, leakage 0.07)
     - -0.2
   * - Eight slices
     - 346.3
     - 219.3
     - -127.0
   * - Engine, sign-off ``power_mw``
     - 376.12
     - 248.96
     - -127.2

The top was built anew from the source in 1.2, so its own cells are not
1.1's; its power is within 0.2 mW of the ECO top's.

The memories' paths
-------------------

Worst slack into each macro's inputs (SS setup, FF hold over ``ce_in``,
``we_in`` and ``addr_in``) and into its gate's enable, G0 / G2, from ``make
memory-paths`` on the routed slice. G0 has no gate.

.. list-table::
   :header-rows: 1

   * - Macro
     - ``ce_in`` setup SS
     - ``we_in`` setup SS
     - ``addr_in`` setup SS
     - Gate enable setup SS (G2)
     - Hold at the inputs, FF
     - Gate enable hold FF (G2)
   * - staging 0
     - +166.6 / +175.3
     - +184.0 / +223.8
     - +48.0 / +63.1
     - +76.7
     - +39.1 / +39.3
     - +210.6
   * - staging 1
     - +168.7 / +178.2
     - +186.3 / +226.0
     - +50.3 / +65.3
     - +80.1
     - +36.7 / +36.9
     - +207.5
   * - staging 2
     - +159.7 / +173.5
     - +171.6 / +219.5
     - +57.3 / +57.9
     - +180.9
     - +41.7 / +49.6
     - +173.8
   * - staging 3
     - +166.0 / +270.8
     - +177.1 / +225.7
     - +59.9 / +58.0
     - +181.9
     - +36.2 / +50.8
     - +173.2
   * - cache high
     - +222.9 / +226.6
     - +266.3 / +278.6
     - +93.3 / +122.4
     - +131.5
     - +55.6 / +41.7
     - +205.5
   * - cache low
     - +231.9 / +236.2
     - +275.0 / +286.8
     - +102.3 / +130.0
     - +239.0
     - +51.0 / +36.8
     - +163.5

The gate's enable is the chip enable itself. In G0 the chip enable had at
least 159.7 ps of slack at ``ce_in``; in G2 the gate's enable keeps at
least 76.7 ps at SS after its earlier deadline (the gate's setup and the
gate and buffer ahead of the pin), so no earlier, registered enable was
needed. The worst hold at the macro inputs at FF moves from +36.2 ps to
+36.8 ps.

The same paths read after the clock tree, before routing, on placement
wires (``make memory-paths``, stage ``6_cts``), G0 / C10:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``ce_in`` setup SS
     - ``addr_in`` setup SS
     - Gate enable setup SS (C10)
     - Hold at the inputs, FF
   * - staging 0
     - +139.1 / +182.3
     - +54.0 / +59.0
     - +82.1
     - +50.0 / +52.2
   * - staging 1
     - +142.9 / +188.1
     - +57.9 / +64.3
     - +89.4
     - +47.0 / +47.3
   * - staging 2
     - +137.3 / +184.5
     - +69.8 / +63.0
     - +165.8
     - +48.1 / +54.8
   * - staging 3
     - +153.4 / +257.7
     - +100.4 / +61.8
     - +168.1
     - +34.1 / +56.4
   * - cache high
     - +243.6 / +218.0
     - +128.8 / +116.4
     - +122.0
     - +67.9 / +48.4
   * - cache low
     - +255.9 / +228.8
     - +141.2 / +126.6
     - +227.8
     - +60.3 / +41.0

After the tree the gate's enable read +82.1 ps at worst, against +76.7 ps
after routing. The development builds ran through to routing in one go,
and these placed figures were read afterwards from the saved stage, not
before routing was started.

Worst setup slack from each macro's read data to each group of registers
that takes it, and the clock skew between the macro pin and those
registers (macro pin arrival minus register arrival), G0 / G2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Endpoint
     - Setup SS (ps)
     - Macro / register clock SS, G0 (ps)
     - Macro / register clock SS, G2 (ps)
     - Skew FF, G0 / G2 (ps)
   * - staging 0
     - ``u_writer.wr_data``
     - +395.6 / +365.2
     - 303.2 / 298.7 (+4.5)
     - 297.2 / 290.4 (+6.8)
     - +12.2 / +11.6
   * - staging 0
     - ``u_staging.hold_low``
     - +463.7 / +422.2
     - 303.2 / 302.8 (+0.4)
     - 297.2 / 289.6 (+7.6)
     - +10.7 / +14.9
   * - staging 0
     - ``u_staging.hold_high``
     - +459.8 / +417.2
     - 303.2 / 299.0 (+4.2)
     - 297.2 / 287.8 (+9.4)
     - +12.6 / +12.3
   * - staging 1
     - ``u_writer.wr_data``
     - +390.9 / +395.4
     - 303.8 / 299.3 (+4.5)
     - 297.9 / 288.3 (+9.6)
     - +10.0 / +13.7
   * - staging 1
     - ``u_staging.hold_low``
     - +465.3 / +453.7
     - 303.8 / 302.2 (+1.6)
     - 297.9 / 290.5 (+7.4)
     - +11.7 / +14.2
   * - staging 1
     - ``u_staging.hold_high``
     - +460.3 / +450.2
     - 303.8 / 298.6 (+5.2)
     - 297.9 / 289.0 (+8.9)
     - +13.1 / +12.2
   * - staging 2
     - ``u_writer.wr_data``
     - +414.4 / +442.0
     - 304.1 / 299.1 (+5.0)
     - 286.3 / 288.7 (-2.4)
     - +7.1 / +3.7
   * - staging 2
     - ``u_staging.hold_low``
     - +469.6 / +519.1
     - 304.1 / 301.7 (+2.4)
     - 286.3 / 290.6 (-4.3)
     - +8.2 / +4.9
   * - staging 2
     - ``u_staging.hold_high``
     - +463.8 / +511.3
     - 304.1 / 299.3 (+4.8)
     - 286.3 / 287.9 (-1.6)
     - +8.4 / +4.2
   * - staging 3
     - ``u_writer.wr_data``
     - +465.7 / +472.9
     - 303.4 / 300.0 (+3.4)
     - 285.8 / 288.7 (-2.9)
     - +5.5 / +2.8
   * - staging 3
     - ``u_staging.hold_low``
     - +528.7 / +531.4
     - 303.4 / 301.7 (+1.7)
     - 285.8 / 292.3 (-6.5)
     - +6.7 / +3.3
   * - staging 3
     - ``u_staging.hold_high``
     - +520.3 / +524.8
     - 303.4 / 298.7 (+4.7)
     - 285.8 / 289.9 (-4.1)
     - +6.5 / +1.2
   * - cache high
     - ``u_scatter.next_length``
     - +215.5 / +177.3
     - 290.7 / 293.7 (-3.0)
     - 288.6 / 286.5 (+2.1)
     - -0.5 / -2.2
   * - cache high
     - ``u_cache.g_head[*].stored_length``
     - +296.2 / +251.2
     - 290.7 / 292.6 (-1.9)
     - 288.6 / 285.3 (+3.3)
     - +3.5 / +2.6
   * - cache low
     - ``u_scatter.next_address``
     - +540.3 / +551.9
     - 298.1 / 292.7 (+5.4)
     - 294.5 / 285.8 (+8.7)
     - +3.6 / +0.5
   * - cache low
     - ``u_cache.g_head[*].stored_address``
     - +614.6 / +605.9
     - 298.1 / 291.8 (+6.3)
     - 294.5 / 286.0 (+8.5)
     - +8.0 / +5.2

The macro pins stay within 10 ps of every register that takes their read
data at SS, and within 15 ps at FF, as in 1.1 (within 6.3 ps at SS and
13.1 ps at FF). The read paths' setup slack stays above +177 ps. The
registers that launch the macros' inputs are the same flops as in 1.1; the
input slacks above include their clock arrival.

Cells added
-----------

Six ``ICGx1_ASAP7_75t_R`` gates, one a macro, from the RTL. The six
``BUFx6f`` memory buffers stand as in 1.1, now between gate and pin.
Synthesis gave 39,793 cells against 1.1's 39,313 (+480); the gates account
for six, the rest is synthesis mapping the changed netlist differently.
Placed, with the tree, repair buffers and taps, the slice has 54,392 cells
against 1.1's 54,411 (C10 and C8, own threshold check), and its cell area
is 8,684 um2 against 8,716 um2. The top, built anew with the register in
the source, has 25,803 synthesized and 61,204 placed cells, against the
ECO top's 25,803 and 59,580.

What failed on the way
----------------------

* G1: with the gate tapped one level above 1.1's memory tap, the macro
  pins kept their 1.1 arrival (299 to 307 ps at SS) but the rebuilt tree
  brought the registers 12 ps earlier than in 1.1 (mean 285.7 ps against
  298.2 ps), and the gate (about 30 ps) was slower than the tree level it
  replaced (18 to 28 ps). The macro pins came 15 to 22 ps after the
  registers that take their read data (306.6 ps against 284.0 ps at
  ``u_writer.wr_data`` for staging 0), and FF hold at the cache's
  ``addr_in`` fell to +25.5 ps. The balancing step of the tree script
  (measure the tap-to-pin delay, then tap at the level nearest the
  registers' mean) was written for it, and G2 took the gates one level
  higher still.
* Global placement of the gated slice read -72.8 ps before repair against
  G0's -24.7 ps (the gates held in the pin channels pull the enables'
  logic), and repair met timing at placement in both.

Release run C10
---------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clean checkout of
``b3b81b1`` (build folder empty), 11:10 to 12:41 UTC. Both levels were
built to GDS (slice GDS ``191c3b0515d506a9``, top GDS ``6dd82554ea91f3f6``,
each equal to the development build's), handed off with the hand-off checks
passing, judged by the sign-off command, and checked by the own scripts;
``runs/signoff.csv`` is its record. Excerpts of the command's output:

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: ... power_mw=27.415 period_ns=1 setup_slack_ns=0.02655 hold_slack_ns=0.010129 ...
   SIGNOFF PASS rxe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.8049 % (at most 2), 19.6 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 2.015 % (at most 2), 14.1 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=248.96 period_ns=1 setup_slack_ns=0.04825 hold_slack_ns=0.006653 ...
   SIGNOFF OPEN rxe_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``lock`` check was not applicable in the clean clone, which lies
outside this checkout's folder; it passes on this checkout. The own
checks, all passing, and each failing on its bad input first:

.. code-block:: text

   check_floorplan: PASS, rxe_slice final/rxe_slice
   check_floorplan: PASS, rxe_top final/rxe_top
   check_threshold: PASS, SLVT is 1.6% of 54392 cells in rxe_slice final/rxe_slice
   check_threshold: PASS, SLVT is 4.5% of 61204 cells in rxe_top final/rxe_top
   check_clocks: PASS, rxe_slice at SS / at FF; rxe_top at SS / at FF
   flat_timing: PASS, func at SS: setup 17.1 ps, hold 26.5 ps
   flat_timing: PASS, shift at SS: setup 511.5 ps, hold 29.3 ps
   flat_timing: PASS, func at FF: setup 193.9 ps, hold 10.5 ps
   flat_timing: PASS, shift at FF: setup 777.6 ps, hold 10.5 ps
   flat_drop: VDD cell 1.48% (10.36 mV at u_slice_3/u_cache.u_cache_high.u_macro), limit 3.0%: PASS
   flat_drop: VDD top grid at slice contacts 1.05% (7.33 mV at u_slice_6), limit 2.0%: PASS
   flat_drop: VSS cell 1.28% (8.94 mV at u_slice_1/u_cache.u_cache_low.u_macro), limit 3.0%: PASS
   flat_drop: VSS top grid at slice contacts 0.99% (6.93 mV at u_slice_1), limit 2.0%: PASS
   scan_chains: PASS 4 chains, 13172 flops     (slice)
   scan_chains: PASS 37 chains, 116764 flops   (top with the slices)
   four_state: PASS 9 control outputs known for 400 core cycles after reset
   check_withdrawn: PASS, 230 files hold no fakeram_256x128
   pin_order: PASS, 1377 north pins of rxe_top in order

The record of the memories' paths that C10 wrote (``make memory-paths``)
equals G2's line for line at SS and at FF, so the G2 columns above are
C10's.

The two ``ir`` rows of the top stay open as limits of the command: its
one node per slice now carries 27.4 mW instead of 43.3 mW, and the drop
there fell from 4.43% to 2.80% (VDD) and from 3.17% to 2.015% (VSS), still
over the top's 2%. The own flat analysis, which places every slice's cells
and supply wires, gives 1.48% and 1.05% (VDD) and 1.28% and 0.99% (VSS).

Release runs C11
----------------

``signoff run --release`` on each level, on C10's build in C10's clone
brought to commit ``6f89b01`` (C10's record added, no build input
changed), 12:42 to 13:56 UTC; the slice's run in its default folder, the
top's in a folder of its own, so that the top read the slice's run there:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   FAIL  ir           0 of 2 items passed, 2070 s
           fail drop/VDD: 2.8049 % (at most 2), 19.6 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 2.015 % (at most 2), 14.1 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rxe_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A release run allows no open row, so the top's fails on its two pending
``ir`` rows, and on nothing else; every figure equals C10's record.
