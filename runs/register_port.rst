Register port at a core reset (release 1.3)
===========================================

Release 1.3 changes the register port alone (plan, Register port). A core
reset that met a register access could end it with ``reg_error`` while the
access still took effect, and a read finished just before the reset could
come back as 0 without an error. The slice does not change, and the top is
laid out again from RTL with the slice of release 1.2.

Cause
-----

Both sides of the port decided the fate of an access from different
synchronized signals:

* The ``cfg_clk`` side ended an access with ``reg_error`` when it saw the
  core's blocked flag. That flag lasted only as long as the core saw the
  reset (4 ns at the shortest pulse), so whether the ``cfg_clk`` side saw
  it at all depended on the clocks' phase.
* The core side ran a request once it had seen the synchronized request low
  after the reset. A request raised just before the reset had not crossed
  yet, so the core side saw it low and ran it after the reset, while the
  ``cfg_clk`` side reported it failed.
* The read data and error were reset together with the acknowledge flag,
  while a 1 of that flag was already in the synchronizer. The ``cfg_clk``
  side then raised ``reg_ack`` with the cleared data and no error.

Fix
---

The core side alone decides (commit ``12f75cb``). A core reset sets the
block flag for 16 core cycles after the reset and then until the core side
sees the request low. A request that the ``cfg_clk`` side raised before it
saw the flag has crossed within those cycles and is never run, and the flag
lasts at least 20 core cycles (four ``cfg_clk`` cycles), so the ``cfg_clk``
side always sees it and ends such an access with ``reg_error``. The read
data and error have no reset and are written again only when the next
access is issued. The port grows by a 5-bit counter and loses the
``seen_low_q`` flop and 33 resets.

Bench
-----

The bench run ``core_reset`` begins with the cases of commit ``3f39b7e``:
a write of 0xFF to ``ENABLE_LO`` met by core resets of 4, 6 and 8 cycles
asserted at each core cycle from 0 to 8 cycles after ``reg_req`` rises (27
cases), and a read of ``ID`` met by the same resets from 12 to 32 cycles
after (63 cases). The bench's ``cfg_clk`` edges lie 1.37 ns off the
``core_clk`` grid, so the 1 ns steps put the reset at five phases of
``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Register port
     - ``core_reset`` run
     - First failure
   * - Release 1.2 (``b3b81b1``)
     - fails
     - write with reset 0 cycles after ``reg_req``, 4 long: ``reg_error``
       and ``ENABLE_LO`` reads 0xFF
   * - Release 1.2, writes left out
     - fails
     - read with reset 18 cycles after ``reg_req``, 4 long: 0x00000000
       without ``reg_error``
   * - Release 1.3 (``12f75cb``)
     - passes, 44,079 cycles
     - none

The other eleven runs are unchanged, and so are every cycle count of the
``workload`` run (25,544 cycles, 940 W beats per 1,000 cycles) and the
latency (11 edges).

A probe outside the repository moved a 4-cycle reset one core cycle at a
time across a write of 0xFF to ``ENABLE_LO`` (81 cases, from 35.4 ns after
``reg_req`` rose to 44.6 ns before), and read ``ENABLE_LO`` after each:

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Release 1.2
     - Release 1.3
   * - 18.4 to 35.4 ns after ``reg_req`` rose (18 cases)
     - acknowledged, then undone by the reset
     - acknowledged, then undone by the reset
   * - 0.4 to 17.4 ns after (18 cases)
     - ``reg_error`` in 17, with 0xFF written in 5 of them; acknowledged
       without error once (3.4 ns after), the write performed after the
       reset
     - ``reg_error``, nothing written
   * - 0.6 and 1.6 ns before (2 cases)
     - ``reg_error`` with 0xFF written; acknowledged without error
     - ``reg_error``, nothing written
   * - 2.6 ns or more before (43 cases)
     - waits and runs after the reset
     - waits and runs after the reset

Layout
------

The top was laid out anew from RTL with the stock stages of the flow, on
release 1.2's floorplan, pin order and slice, in the release run C12
(``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clean checkout
of ``beafdb0``, 00:52 to 02:44 UTC). No stage needed a change. The slice
rebuilt to release 1.2's GDS (``191c3b0515d506a9``) and LEF
(``d2ad58be0facc422``), and the top integrates it unchanged.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.2 (C10)
     - Release 1.3 (C12)
   * - Setup at SS (ps)
     - +48.3
     - +55.8
   * - Hold at FF / SS (ps)
     - +6.7 / +37.9
     - +12.2 / +38.8
   * - Flat timing, func SS and FF, setup / hold (ps)
     - +17.1 / +26.5, +193.9 / +10.5
     - +17.1 / +31.9, +186.5 / +10.5
   * - Port register skew, core_clk at SS (ps)
     - 23.8
     - 13.7
   * - Power at TT, workload (mW)
     - 248.96
     - 248.83
   * - Cells, synthesized / placed
     - 25,803 / 61,204
     - 25,861 / 59,028
   * - Global route overflow after repair (tracks)
     - 129
     - 118
   * - Sign-off ``ir``, VDD / VSS at the slice nodes
     - 2.80% / 2.015%
     - 2.80% / 2.015%

From the sign-off command's reports of C12::

    SIGNOFF PASS rxe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.055821 ns (at least 0), axi_awready to u_axi_write.group_empty_q[4]$_DFF_P_/D
    hold/func/FF pass 0.012235 ns (at least 0), reg_wdata[0] to u_reg_port.wdata_in_q[0]$_DFF_P_/D
    fail drop/VDD: 2.8047 % (at most 2), 19.6 mV at u_slice_7 (436.32, 42.9) [open: tool: ...]
    fail drop/VSS: 2.0147 % (at most 2), 14.1 mV at u_slice_0 (125.82, 327.636) [open: tool: ...]
    SIGNOFF OPEN rxe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The own checks in C12 passed: flat timing in both modes at SS and FF,
flat drop (VDD 1.48% at a cell and 1.05% at the slice contacts, VSS 1.28%
and 0.99%), scan shift (4 and 37 chains), four-state, floorplan, pin
order, threshold (SLVT 1.6% and 4.5%), clocks and the withdrawn macro. The
``ir`` rows were tried again and read as in C10, so they stay open as
limits of the command.

The release runs C13 (``signoff run --release`` on each level, on C12's
build and clone at commit ``e53bd93`` with C12's record, 02:47 to 04:19
UTC) compared every figure with the record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL rxe_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A release run must fail while a row stands open, so the top's fails on the
two ``ir`` rows alone.

What was not checked
--------------------

* The bench and the probe run at one offset between the clocks; the steps
  of the reset give five phases of ``cfg_clk``, not every phase. The
  simulator resolves each synchronizer sample one way, so metastability is
  not simulated. The window of two ``cfg_clk`` cycles in the interface
  specification (Resets) is derived in the plan (Register port) from the
  synchronizer stages, and the probe agrees with it at its phase.
* No mutant of the sign-off runs fell on the block counter, so no run shows
  which shorter count the bench would still pass.
* No bench case meets a request that waits out a core reset's 16 cycles
  with a second core reset. The interface specification (Resets) states
  the outcome, derived in the plan (Register port) from the block flag's
  edges.
