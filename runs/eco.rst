ECO of release 1.1
==================

Release 1.1 takes the AXI write attributes from the new top register
``WRITE_ATTRIBUTES`` (plan, Write attributes). The change was made as a
functional ECO on the routed top of release 1.0: ``eco/layout.tcl`` runs on
``build/rxe_top/final/rxe_top.odb`` as make rebuilds it from the unchanged
flow, and writes the top's ``9_eco`` stage in the ECO's own build folder,
from which fill, GDS and views follow as for release 1.0.

This is the record of release 1.1. Since release 1.2 the register is in the
source and the ECO's stage, patches, configuration and make targets are no
longer on main; the files and targets that this record names are those of
commit 7032371, from which release 1.1 still builds (``git checkout
7032371`` and ``make signoff``).

E1 was the ECO's development run, on the 1.0 top that the release run C7 had
built, with the sign-off command run in parts on its result. C8 is the
release run of 1.1 (below). C8 rebuilt the 1.0 top and the ECO from a clean
checkout and gave the same ECO record line for line and the same GDS
(SHA-256 b175e635103c8377...) as E1, so the figures of E1 below are also
those of C8.

The change in the layout
------------------------

The cells are written by hand, since the change is small: 65 cells in all
(plan, Write attributes). They take their inputs at the inverted outputs of
the register port's access registers, which keep their RTL names, and at
the nearest net of the core reset tree of the right polarity. The attribute
registers take the clock and scan enable of the nearest ``u_top_regs``
register, and the AW registers those of the nearest AW address register,
behind the same clock gate. The AW registers' inverters drive the output
buffers of ``axi_awcache`` and ``axi_awprot`` in place of the tie cells of
1.0. Of the three tie cells, two still drive other constant outputs, and the
third, ``_44631__25434``, drove nothing afterwards and was removed.

Every cell of 1.0 was locked in place before the new cells were placed from
their anchors, and held from resizing and removal during the repair. The
repair saw the new and touched nets alone:

.. code-block:: text

   Found 16 slew violations.
   Found 1 capacitance violations.
   Found 7 long wires.
   Inserted 30 buffers in 16 nets.
   No setup violations found
   No hold violations found.

The sixteen nets are the seven attribute wires of about 300 um to the north
edge and the fanout of the decode. The wires of every net whose pins
changed were removed, and the router routed them again with the new nets,
with no violation at the end (129, 34, 37, 26 and 18 after its first five passes).

.. figure:: ../doc/images/rxe_top_eco_cells.png

   Where the new cells went (C8): the change's cells in red, the repair's
   buffers in yellow, the slices outlined in blue. The register block's
   group sits in the channel west of the spine below ``u_slice_0``, the AW
   registers by their ports on the north edge.

.. list-table:: Size of the ECO (sign-off ``frozen`` figures, and the ECO's record)
   :header-rows: 1

   * - Figure
     - E1 and C8
     - Goal
   * - Cells added
     - 95 (65 of the change, 30 buffers)
     - at most 120
   * - Cells removed
     - 1 (the freed tie cell)
     - at most 1
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets rerouted
     - 266 (130 whose wires the ECO removed, and neighbours that the router
       moved)
     - at most 400
   * - Scan chains
     - chain 32 and chain 35 seven flops longer (2,827 and 2,826)
     -

Timing before and after
-----------------------

The ECO stage times the top on its own extraction with the slice's views,
before the change and after routing. "Changed endpoints" are the data
inputs of the seven read data registers and the error register whose logic
the change widens; "new paths" run through any new cell.

.. list-table:: Slack in ps, the ECO's own extraction (E1 and C8)
   :header-rows: 1

   * - Paths
     - SS setup before
     - SS setup after
     - FF hold before
     - FF hold after
   * - Whole top
     - +54.0
     - +54.2
     - +11.1
     - +11.1
   * - Changed endpoints
     - +236.1
     - +176.1
     - +51.7
     - +60.3
   * - New paths
     - none
     - +139.6 (AW register to ``axi_awprot[2]``)
     - none
     - +29.7 (AW register to ``axi_awcache[2]``)

At SS hold of the changed endpoints went from +121.4 to +138.1 ps, and the
new paths' SS hold is +73.0 ps; at FF their setup is +579.4 and +290.9 ps.
The sign-off figures of the whole top are those of C8 in the README.

What failed on the way
----------------------

- The first E1 trial held every 1.0 cell with ``setDoNotTouch`` before making
  the new connections, and the router refused the first disconnection. The
  stage now connects first and holds the 1.0 cells only for the repair.
- The first complete E1 layout failed the sign-off ``structure`` check: its
  netlist reader stopped because each new net had the name of the cell that
  drives it. New nets are now named ``eco_net_*``.
- The register lookup first missed ``u_reg_port.access_addr_q[0]``, because
  the database keeps a register's brackets escaped; the lookup now compares
  the names without the escapes.
- The sign-off run of E1 in parts passed ``frozen``, ``structure``, ``equiv``,
  ``rtl``, ``size``, ``crossings``, ``bench``, ``gatesim`` and ``power``, and
  the size goals. ``ir`` failed on the two rows that stand open for 1.0,
  with the same figures (VDD 4.4281%, VSS 3.1743%), since the ECO changes
  neither the grid nor the slices. Its ``goals`` check reported an error on
  ``die_area_um2`` only because the parts run left out the check that
  measures it.
- The scan shift of the ECO's top against the stitching log of 1.0 fails on
  chains 32 and 35, 2,827 and 2,826 flops against 2,820 and 2,819 stitched,
  as it must. The ECO's own chain report is what the simulation reads, and
  this case stays as ``sim-cases-eco``.

Bench of the change
-------------------

The patched bench passed its twelve runs on the patched RTL, with coverage
of 99.6% of lines and 98.9% of branches and every one of the 50 mutants
caught. None of those mutants fell in the new logic, so eight faults of it
were planted by hand in scratch copies of the patched RTL, and each failed
the patched bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
     - First message
   * - fields driven straight from the register
     - ``stalls``
     - ``AW changed while waiting: ... awcache 0xf awprot 7, was ... awcache
       0x2 awprot 0``
   * - fields in a register that loads every cycle
     - ``stalls``
     - the same
   * - fields taken from a copy 32 cycles late
     - ``stalls``, ``core_reset``, ``cfg_reset``
     - ``awcache 0xf awprot 7, expected WRITE_ATTRIBUTES 0x00``
   * - register reset value 4'b0011
     - all twelve
     - ``register 0x0008 read 0x00000003 error 0, expected 0x00000002``
   * - AW register resets AWPROT to 3'b010
     - ``core_reset``
     - ``in core reset ... awcache 0010 awprot 010``
   * - register reset removed
     - all twelve
     - as for the wrong reset value, with 0
   * - read-back bit 5 held at 0
     - ``registers``, ``cfg_reset``
     - ``register 0x0008 read 0x0000005f ..., expected 0x0000007f``
   * - write decode without the write flag
     - ``stalls``, ``registers``, ``core_reset``, ``cfg_reset``
     - failures of the rule and of the read-back

In ``stalls`` on seed 1, six AWs were held across a register write, 31 were
shown while a write was in flight (16 of them with the new value), and two
were shown before a write and taken after its acknowledge. Seeds 2 to 13
met all three cases every time. The faults' patches were kept outside the
repository and are not rerun.

Release run C8
--------------

C8 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clean
checkout of commit 7032371 with an empty build folder, from 01:52 to 03:32
(100 minutes, exit status 0). It rebuilt the slice and the 1.0 top, ran the
ECO, and signed off the slice and the ECO's top. The 1.0 top was not signed
off in this run.

.. code-block:: text

   SIGNOFF PASS rxe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1851 s
           fail drop/VDD: 4.4281 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9)
           fail drop/VSS: 3.1743 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636)
   PASS  frozen       5 of 5 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN rxe_top_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The slice's figures and hand-off checksums are those of C6 and C7 (GDS
af67408b92bd42bf, LEF d2ad58be0facc422, SS Liberty 7485c83e09a7d61f), so
the ECO's top stands on exactly the slice of release 1.0, and ``levels``
ties the two. The ECO's top moves from the 1.0 top's sign-off figures as
follows:

.. list-table:: Sign-off figures of the top, 1.0 (C6) against the ECO (C8)
   :header-rows: 1

   * - Figure
     - 1.0 top, C6
     - ECO top, C8
   * - Setup slack, func, SS
     - +56.9 ps
     - +62.4 ps (``axi_awready`` to the queue's read pointer)
   * - Hold slack, func, FF
     - +9.7 ps
     - +9.7 ps (``reg_wdata[12]`` to its input register)
   * - Port register skew, core_clk, SS
     - 13.8 ps
     - 13.5 ps, over 1,415 port registers (1,408 in C6)
   * - Worst slew, SS (limit 0.32 ns)
     - 0.183 ns
     - 0.237 ns, at the input of the new inverter of the access write flag
   * - Placed cells
     - 59,486
     - 59,580
   * - Synthesized cells
     - 25,708
     - 25,803
   * - Power, workload at TT
     - 376.10 mW
     - 376.12 mW
   * - Static drop, sign-off command
     - VDD 4.43%, VSS 3.17%
     - the same
   * - Coverage, lines and branches
     - 99.58%, 98.86%
     - 99.59%, 98.86% (of the patched RTL)
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The worst setup path is the same in both, from ``axi_awready`` to the
queue's read pointer, with the same cells. The port delays count from the clock pin of the register whose arrival lies nearest the mean over the
top's port registers, and the seven AW registers join those. In C6 that
was ``u_axi_write.g_entry[3].lanes_q[106]`` at 582.5 ps, in C8
``u_merge_chain.row_beat_q[0][573]`` at 577.4 ps, so the input arrives
5.1 ps earlier and the slack rises by about as much. The own checks on the ECO's top all passed in C8:

.. code-block:: text

   flat_timing: PASS, func at SS: setup 20.5 ps, hold 35.8 ps
   flat_timing: PASS, shift at SS: setup 506.0 ps, hold 35.8 ps
   flat_timing: PASS, func at FF: setup 184.4 ps, hold 10.1 ps
   flat_timing: PASS, shift at FF: setup 761.2 ps, hold 10.1 ps
   flat_drop: VDD cell 2.66% (18.61 mV at u_slice_3/u_cache.u_cache_high.u_macro, 552.70 202.03 um), limit 3.0%: PASS
   flat_drop: VDD top grid at slice contacts 1.87% (13.08 mV at u_slice_6, 10.82 2.40 um), limit 2.0%: PASS
   flat_drop: VSS cell 2.28% (15.99 mV at u_slice_1/u_cache.u_cache_high.u_macro, 552.70 296.69 um), limit 3.0%: PASS
   flat_drop: VSS top grid at slice contacts 1.77% (12.36 mV at u_slice_1, 556.32 287.14 um), limit 2.0%: PASS
   scan_chains: PASS 37 chains, 116764 flops
   scan_shift: PASS 37 chains
   four_state: PASS 9 control outputs known for 400 core cycles after reset
   check_floorplan: PASS, rxe_top final/rxe_top
   pin_order: PASS, 1377 north pins of rxe_top in order (build/rxe_top_eco/rxe_top/views/rxe_top.lef)
   check_threshold: PASS, SLVT is 4.9% of 59580 cells in rxe_top final/rxe_top
   check_clocks: PASS, rxe_top at SS
   check_withdrawn: PASS, 20 files hold no fakeram_256x128

The four-state run passed on the patched RTL, on its synthesized netlist
and on the ECO's layout with the slice's. ``sim-cases-eco`` and
``check-flat-drop-case-eco`` failed on their bad inputs as they must.

Release runs
------------

C8's own clone was lost before its release runs had ended, so C9 rebuilt
every level from a clean checkout of commit ``90420a1`` (later than
``7032371`` by documents and the record alone), with ``make final-slice
abstract`` and ``make final-top synth-eco final-eco abstract-eco handoff``
at 8 threads, in 8 minutes. Every hand-off file of the slice and the ECO's
GDS came out with C8's checksums (slice GDS af67408b92bd42bf, LEF
d2ad58be0facc422, SS Liberty 7485c83e09a7d61f; ECO top GDS
b175e635103c8377). ``signoff run --release`` then ran on each level, one
after the other. A release run holds every check to the release bars,
compares the figures with the committed record of C8, and allows no
pending row.

.. code-block:: text

   signoff run signoff/rxe_slice.toml --release -j 8              05:17 to 05:41
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/rxe_top_eco.toml --release -j 8 --out ...  06:02 to 07:17
   FAIL  ir           0 of 2 items passed, 3357 s
           fail drop/VDD: 4.4281 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
           fail drop/VSS: 3.1743 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
   PASS  frozen       5 of 5 items passed, 299 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rxe_top_eco (not signed off): 29 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults

The slice is released. The ECO's top fails its release run on the two
``ir`` rows alone, as a release run must while any row is open: every other
check passes under the release bars and its figures equal the record
(setup +62.4 ps, hold +9.7 ps, 376.12 mW). The two rows are
``rxe_top_eco:ir:drop/VDD`` and ``rxe_top_eco:ir:drop/VSS`` in
``signoff/pending``, with the own flat drop of C8 passing beside them.
``lock`` is not applicable in a clone outside this checkout's folder;
``signoff lock`` on this checkout passes (43 locked files unchanged).

The slice's run went to its default folder, ``build/signoff/rxe_slice``.
A first try with its own ``--out`` folder was stopped after 19 minutes: the
top's run reads each slice's power and verdict from that default folder.

The ``ir`` rows tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command was at version 1.6d for C9. Its ``ir`` check ran
again on the ECO's top and on the 1.0 top (``--only power,ir``, own
``--out`` folders) with the slice's run in place:

.. code-block:: text

   rxe_top_eco: note: each rxe_slice counts with the 43.29 mW of its own run
   rxe_top_eco: fail drop/VDD: 4.4281 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9)
   rxe_top_eco: fail drop/VSS: 3.1743 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636)
   rxe_top:     fail drop/VDD: 4.4281 % (at most 2), 31 mV at u_slice_7 (436.32, 42.9)
   rxe_top:     fail drop/VSS: 3.1743 % (at most 2), 22.2 mV at u_slice_0 (125.82, 327.636)

The command still feeds each slice's whole power at one node, so the four
rows stand with the same figures. A first try, before the slice's run
existed under ``build/signoff``, counted the slices at no power at all
(``note: the power of rxe_slice is only what Liberty and power.macro_mw
state``: 29.84 mW for the engine) and passed at 0.80% (VDD) and 0.79%
(VSS), with a note that nothing failed under the pending rows. That figure
is the top's own cells alone, not a mended fault, and it is not used: a
top run of this command is only meaningful after the slice's whole run in
its default folder, which ``make signoff`` keeps by running the slice first.
