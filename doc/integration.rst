Integration notes
=================

The receive engine reaches the chip as one hardened block, ``rxe_top``, which
contains eight placements of one hardened slice, ``rxe_slice``. It talks to
three neighbours on its north edge (the receive transport block, the
descriptor fetcher and the host interface block) and takes its register
port, clocks, resets and test pins on its west edge. The ports and registers
are specified in the interface specification, and the floorplan and budgets
in the plan. These notes cover what the chip and the neighbouring blocks need
from us and owe us.

Deliverables
------------

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - ``rxe_slice``
     - ``rxe_top``
   * - GDS
     - the slice
     - the top with the slice's GDS merged at its eight placements
   * - LEF abstract
     - outline of 250.56 x 85.05 um, signal pins on M4 and M6 along the
       spine-facing edge, power pins on M6, obstructions on M1 to M6
     - outline of 562.14 x 401.49 um, signal pins on M5 on the north edge and
       on M4 and M6 on the west edge, power pins on M9, obstructions on M1 to
       M8
   * - Liberty
     - slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF,
       0.77 V, 0 C)
     - the same three corners
   * - Netlist
     - final netlist
     - final netlist of the top, instancing ``rxe_slice``
   * - SPEF
     - one, from the kit's single extraction set
     - one, for the top's own nets
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Points to note:

* The kit has no layout for its fakeram macros. Both GDS hold each macro as an
  empty cell of the macro's name, which chip assembly replaces with the
  memory's own layout.
* The macros' Liberty is typical only, and our timing gives it a 10% derate.
  Figures that rest on it are estimates. No arc of the slice's Liberty passes
  through a macro, because every slice port is registered.
* No view at either level instances the withdrawn ``fakeram_256x128``.
  Staging is four ``fakeram_256x64`` side by side (the plan, Memories).
* Neither level has a combinational path from an input to an output. Every
  functional port of the top is registered next to its pin, except the two
  AXI ready inputs, which drive the load enables of the AW and W output
  registers at the head of the AXI output stage's 5-entry queue.

Placement of the slices
-----------------------

All eight slices are the same GDS, 250.56 x 85.05 um. They stand in two
columns beside a 59.94 um spine, in four rows with 9.99 um channels between
them and a 30.24 um band on top, in a die of 562.1 x 401.5 um. The west
column is placed R0 and the east column MY, which mirrors the spine-facing
pins onto the east column's west edge and keeps their vertical order.

.. list-table::
   :header-rows: 1

   * - Row (north to south)
     - West column, R0
     - East column, MY
   * - 0
     - ``u_slice_0``
     - ``u_slice_1``
   * - 1
     - ``u_slice_2``
     - ``u_slice_3``
   * - 2
     - ``u_slice_4``
     - ``u_slice_5``
   * - 3
     - ``u_slice_6``
     - ``u_slice_7``

The top ties each slice's ``slice_id`` to its instance number. The positions
follow the plan, Floorplan, and the top's layout gives them exactly.

Pin order
---------

The three north-edge interfaces run west to east as packet ingress, scatter
fill and AXI write. Every bus runs from bit 0 at its west end upward, so byte
lane 0 of every data bus is its westmost lane. Within a segment the data bus
comes first and its control follows. On the AXI write data each lane's strobe
follows the lane's eight data bits. The neighbouring blocks' pins must run in
the same order, so that no wires cross between them.

.. list-table::
   :header-rows: 1

   * - Segment
     - Pins
     - Order, west to east
   * - Packet ingress
     - 540
     - ``pkt_data[0]`` to ``pkt_data[511]``, ``pkt_queue[0]`` to ``[7]``,
       ``pkt_length[0]`` to ``[15]``, ``pkt_first``, ``pkt_last``,
       ``pkt_valid``, ``pkt_ready``
   * - Scatter fill
     - 154
     - ``fill_data[0]`` to ``fill_data[127]``, ``fill_queue[0]`` to ``[7]``,
       ``fill_last``, ``fill_valid``, ``fill_ready``, ``fill_free_valid``,
       ``fill_free_queue[0]`` to ``[7]``, ``fill_free_count[0]`` to ``[5]``
   * - AXI write
     - 683
     - for each lane ``n`` from 0 to 63, ``axi_wdata[8n]`` to ``[8n+7]``
       and ``axi_wstrb[n]``, then ``axi_wlast``, ``axi_wvalid``,
       ``axi_wready``, ``axi_awvalid``, ``axi_awready``, ``axi_awid[0]`` to
       ``[6]``, ``axi_awaddr[0]`` to ``[63]``, ``axi_awlen[0]`` to ``[7]``,
       ``axi_awsize[0]`` to ``[2]``, ``axi_awburst[0]`` to ``[1]``,
       ``axi_awcache[0]`` to ``[3]``, ``axi_awprot[0]`` to ``[2]``,
       ``axi_bvalid``, ``axi_bready``, ``axi_bid[0]`` to ``[6]``,
       ``axi_bresp[0]`` to ``[1]``

The 1,377 pins are on M5 at 0.2 um each, centred on the spine, so they span
about 275 um of the 562 um edge (the plan, Top band and north pins). The
top's LEF gives each pin's position. This order needs the acceptance of
the owners of the receive transport block, the descriptor fetcher and the
host interface block, and a change to it is a change of the top's floorplan.

The west edge carries 164 pins on M4 and M6, all beside the north band,
where top wires can turn. From the north they are ``core_clk``, ``cfg_clk``,
both resets, ``test_mode``, ``scan_en``, the register port and the 37 scan
inputs and outputs.

Clocks and resets
-----------------

* ``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 200 MHz, with no phase
  relation between them. In scan shift both run at 100 MHz.
* Both resets are active low and may be asserted and released at any time.
  The engine synchronizes each in its own domain, so the chip needs no
  synchronizer of its own. The clock of a reset must run while the reset is
  asserted, and the minimum pulse widths are given in the interface
  specification, Resets.
* ``core_rst_n`` also resets the host interface's AXI write port. The AXI
  protocol requires one reset for both ends of an interface, and writes in
  flight at a core reset are forgotten by both ends. The host interface must
  therefore take this same reset for its write port, and never return a
  response after the reset for a write issued before it.
* The outcome of each reset alone is given in the interface specification,
  Resets.
* In functional use ``scan_en`` and ``test_mode`` are tied to 0.

Neighbouring blocks
-------------------

Receive transport
~~~~~~~~~~~~~~~~~

The transport sends messages whole and never interleaves them, and it may
leave idle cycles between beats. Beats that break the framing rules are not
refused. The engine closes the message with status framing and counts the
event (interface specification, Packet ingress). After a core reset a message
that was cut is not resumed, and its remaining beats count as stray.

Descriptor fetcher
~~~~~~~~~~~~~~~~~~

The fetcher owes the engine the following:

* Each receive descriptor is one to four consecutive entries of one queue,
  the last with ``fill_last`` set.
* Each queue stays within its cache share, 32 entries in this build. The
  fetcher counts the entries it has sent for the queue, less the slots
  returned on ``fill_free_*``. An entry beyond the share is dropped and
  counted in ``FILL_DROPS``, so a fetcher that keeps its count never sees that
  counter move.
* A report on ``fill_free_*`` has no ready and must be taken in the cycle it
  is valid. ``fill_free_count`` slots of ``fill_free_queue`` are free again.
* A core reset empties the cache without reporting the lost entries, so the
  fetcher clears its counts for the engine on the same reset.

Descriptors should be posted ahead of the messages that need them. A message
that finds none completes with status "no buffer" and its scatter bytes are
discarded, so the ingress never waits on the fetcher.

Host interface
~~~~~~~~~~~~~~

Besides the shared reset, the host interface returns the responses of one ID
in issue order, as AXI requires. It may hold ``axi_awready`` or
``axi_wready`` low in any cycle. The engine reaches its throughput only while
both are high. ``axi_bready`` is high except in reset, so the engine takes a
response in every cycle.

Driver programming
------------------

Queue ``q`` lives in slice ``q[2:0]`` as local queue ``q[7:3]``. It exists
when ``q[7:3]`` is below the queue count in ``CONFIG``, which is 4 in this
build, so queues 0 to 31 exist. After a core reset
every queue is disabled and its registers are 0.

To bring up a queue:

#. With the queue's enable bit clear, write ``SPLIT``, ``RING_SIZE``,
   ``RING_BASE_LO`` and ``_HI`` and ``INLINE_BASE_LO`` and ``_HI``. The ring
   takes 64 B and the inline area 256 B for each ring entry, at the addresses
   given in the interface specification, AXI4 write.
#. Write ``CONSUMER`` equal to ``PRODUCER``.
#. Have the fetcher post the queue's first descriptors.
#. Set the queue's bit in ``ENABLE_LO`` or ``ENABLE_HI`` with a
   read-modify-write, since one register holds 32 queues.

In service the host reads each completion from slot ``sequence number mod
ring entries`` and writes ``CONSUMER`` with the count of completions it has
read. Bit 31 of ``OVERRUNS`` shows that messages were lost to a full ring, and a
write to the register clears it.
``SPLIT`` may be written at any time and applies from the next message.

To move a ring or an inline area, or to resize a ring:

#. Clear the queue's enable bit. A message already started still finishes,
   because the enable is sampled on its first beat.
#. Wait until ``STARTED`` equals ``PRODUCER``, so that no accepted message is
   still waiting for its completion.
#. Write the new bases or size. The next completion goes to slot ``STARTED
   mod ring entries``.
#. Set the enable bit again.

Changing ring or inline bases while ``STARTED`` differs from ``PRODUCER`` is
not an error, but messages in flight may then use either value (interface
specification, Requests that meet).

Integrating the top without changes to the slice
------------------------------------------------

The top is built around the slice as delivered, and nothing in the top asks
for a slice rebuild:

* The slice is hardened and signed off once. The top's sign-off requires
  that passing run on the same GDS and RTL.
* The top instantiates the slice with no parameter override.
  ``QUEUES_PER_SLICE`` comes from the package that both levels read, and the
  instance number arrives on the ``slice_id`` input, so one netlist serves all
  eight placements.
* Every slice pin is on the spine-facing edge, the narrow ones at its north
  end. The top's spine registers for each row are placed against them and
  timed to the slice budgets in the plan, Port budgets.
* The top's clock tree balances its registers to the insertion delay in the
  slice's timing views.
* The top's M7 straps cross the slice's M6 power pins at the same points in
  both columns, which are the points at which the slice's IR drop is analysed.
* Each slice scan chain passes straight to its own top scan port.

A change of the top that keeps the slice's ports, budgets, pin positions and
power contacts leaves the slice as it is. A change to any of these is a change
of the slice, and it passes the slice's sign-off and the design review before
the top takes it.
