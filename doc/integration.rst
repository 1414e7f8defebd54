Integration notes
=================

The receive engine reaches the chip as one hardened block, ``rxe_top``,
which contains eight placements of one hardened slice, ``rxe_slice``. It
talks to three neighbours on its north edge (the receive transport block,
the descriptor fetcher and the host interface block) and takes its register
port, clocks, resets and test pins on its west edge. The ports and registers
are specified in the interface specification, and the floorplan, clocking
and budgets are derived in the plan. These notes give what the chip and the
neighbouring blocks need from us and owe us.

Release 1.3 is commit beafdb0. Its slice is that of release 1.2, with the
same GDS, LEF and views, and its top is laid out from RTL on the same
floorplan and pin order. A register access that a core reset meets ends as
the interface specification (Resets) states and the plan (Register port)
derives. The release run C12 (``make signoff`` on a clean checkout of
beafdb0) built the views described here. It gave SIGNOFF PASS for the slice and SIGNOFF OPEN
for the top, on ``ir`` alone. The release runs C13 judge the same views
with ``signoff run --release``.

Figures that depend on a layout name the run that gave them. Those of the
outline, pins and floorplan come from the closing run C6 of release 1.0
(commit d9211b5) and hold unchanged in C12, as the own floorplan and pin
order checks and the hand-off abstracts show. The rest come from C12. Each
table below gives its run in a column, so a new closing run changes the
tables and nothing else. Release 1.2 (commit b3b81b1, runs C10 and C11),
release 1.1 (commit 7032371, runs C8 and C9) and release 1.0 (commit
df74998, run C7) stay buildable from their commits.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``rxe_top``
     - ``rxe_slice``
     - Run
   * - Outline
     - 562.14 x 401.49 um, long edge north
     - 250.56 x 85.05 um
     - C6 to C12
   * - Signal pins
     - 1,377 on M5 on the north edge, 164 on M4 and M6 on the west edge
     - 1,395 on M4 and M6 on the spine-facing (east) edge
     - C6 to C12
   * - Supply pins
     - 45 ``VDD`` and 45 ``VSS`` straps on M9, 2 um wide, running north to
       south
     - 16 ``VDD`` and 16 ``VSS`` straps on M6 along the slice
     - C6 to C12
   * - Obstructions
     - M1 to M9
     - M1 to M6
     - C6 to C12
   * - Routing layers
     - signals M1 to M7, M8 and M9 power only
     - signals M1 to M6
     -

The slices stand in two columns beside a 59.94 um spine, in four rows with
9.99 um channels between them and a 30.24 um band on top. The west column
is placed R0 and the east column MY, which mirrors the spine-facing pins
onto the east column's west edge and keeps their vertical order.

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

The top ties each slice's ``slice_id`` to its instance number, so one
netlist of the slice serves all eight placements.

North edge
~~~~~~~~~~

The three north-edge interfaces run west to east as packet ingress, scatter
fill and AXI write. Every bus runs from bit 0 at its west end upward, so
byte lane 0 of every data bus is its westmost lane. Within a segment the
data bus comes first and its control follows. On the AXI write data each
lane's strobe follows the lane's eight data bits. The neighbouring blocks'
pins should run in the same order, so that no wires cross between them.

.. list-table::
   :header-rows: 1

   * - Segment
     - Neighbour
     - Pins
     - Order, west to east
   * - Packet ingress
     - receive transport
     - 540
     - ``pkt_data[0]`` to ``pkt_data[511]``, ``pkt_queue[0]`` to ``[7]``,
       ``pkt_length[0]`` to ``[15]``, ``pkt_first``, ``pkt_last``,
       ``pkt_valid``, ``pkt_ready``
   * - Scatter fill
     - descriptor fetcher
     - 154
     - ``fill_data[0]`` to ``fill_data[127]``, ``fill_queue[0]`` to ``[7]``,
       ``fill_last``, ``fill_valid``, ``fill_ready``, ``fill_free_valid``,
       ``fill_free_queue[0]`` to ``[7]``, ``fill_free_count[0]`` to ``[5]``
   * - AXI write
     - host interface
     - 683
     - for each lane ``n`` from 0 to 63, ``axi_wdata[8n]`` to ``[8n+7]``
       and ``axi_wstrb[n]``, then ``axi_wlast``, ``axi_wvalid``,
       ``axi_wready``, ``axi_awvalid``, ``axi_awready``, ``axi_awid[0]`` to
       ``[6]``, ``axi_awaddr[0]`` to ``[63]``, ``axi_awlen[0]`` to ``[7]``,
       ``axi_awsize[0]`` to ``[2]``, ``axi_awburst[0]`` to ``[1]``,
       ``axi_awcache[0]`` to ``[3]``, ``axi_awprot[0]`` to ``[2]``,
       ``axi_bvalid``, ``axi_bready``, ``axi_bid[0]`` to ``[6]``,
       ``axi_bresp[0]`` to ``[1]``

The pins are 0.024 um wide on M5, about 0.2 um apart, and centred on the
spine, so the 1,377 of them span about 275 um of the 562 um edge.

.. list-table::
   :header-rows: 1

   * - Segment
     - Westmost pin centre
     - Eastmost pin centre
     - Run
   * - Packet ingress
     - 143.388 um
     - 251.244 um
     - C6 to C12
   * - Scatter fill
     - 251.436 um
     - 282.204 um
     - C6 to C12
   * - AXI write
     - 282.396 um
     - 418.764 um
     - C6 to C12

``make handoff`` writes the pin order for the neighbours as
``build/handoff/rxe_top/rxe_top.north_pins.txt``, from the top's abstract
in the hand-off. It lists every north pin west to east with its neighbour,
direction, side, layer, the x of its centre and the y of the edge in um,
and its width. The file is generated and not committed, because the
positions follow the layout. The same step holds the abstract to the order
above, segment by segment and pin by pin, and the floorplan check holds the
routed top to the same rules.

The order is ours to write and the neighbours' to accept. The owners of the
receive transport block, the descriptor fetcher and the host interface block
have not yet accepted it, and it stays open until they do. A change to the
order is a change of the top's floorplan.

West edge
~~~~~~~~~

The west edge carries 164 pins on M4 and M6, all beside the north band
(from 371.7 to 400.5 um, C6 to C12), where top wires can turn. From the
north they are ``core_clk``, ``cfg_clk``, both resets, ``test_mode``,
``scan_en``, the register port and the 37 scan inputs and outputs.

Supplies and the drop analysis
------------------------------

``VDD`` (0.7 V nominal) and ``VSS`` enter on the top's M9 straps. The top's
M8 and M9 mesh carries them down to M7 straps, which run every 10 um over
the slices and meet the slices' M6 supply pins. The static drop limit of
3% a rail is shared as 1% for the slice and 2% for the top, because the
drops of the two levels add.

For the top's analysis we took the chip's bumps as one feed point a rail
every 50 um each way on M9, on every fourth strap of the rail, each at the
south edge of an M8 strap of its rail, where an M8-M9 via array lands. Each
``VSS`` bump pairs with a ``VDD`` bump on the neighbouring straps, 3 um west
and 3 um south of it, so both rails have a column within 8 um of each die
edge. The chip's bump plan must be at least this dense and this close to
the edges, or the top's figures do not hold.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - x (um)
     - y (um)
   * - ``VDD``
     - 96 (12 x 8)
     - 7.54 to 557.54 in steps of 50
     - 25.531 to 375.531 in steps of 50
   * - ``VSS``
     - 96 (12 x 8)
     - 4.54 to 554.54 in steps of 50
     - 22.531 to 372.531 in steps of 50

The points are written from the top's floorplan by ``make power-sources``
into the sign-off configuration of each level. The slice is fed only where
the top's M7 straps cross its M6 supply pins (384 ``VDD`` and 400 ``VSS``
contacts, the same in both columns), so the drop along its M6 straps counts
in its own share. Every memory draws its Liberty power plus 3 mW, as the
sign-off command takes it. The sign-off command feeds each slice's whole
power at one node of the top's grid, so the own flat analysis
(``check-flat-drop``) solves the whole engine at once, with every slice's
cells and supply wires in place, and holds the worst cell to 3% and the
top's grid at the slice contacts to 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - Slice static drop, ideal contacts
     - ``VDD`` 0.47% (3.3 mV), ``VSS`` 0.39% (2.7 mV)
     - 1%
     - C12
   * - Whole engine flat, worst cell
     - ``VDD`` 1.48% (10.4 mV), ``VSS`` 1.28% (8.9 mV)
     - 3%
     - C12, own flat drop
   * - Whole engine flat, top's grid at the slice contacts
     - ``VDD`` 1.05% (7.3 mV), ``VSS`` 0.99% (6.9 mV)
     - 2%
     - C12, own flat drop
   * - Top static drop in the sign-off command, at each slice's feed node
     - ``VDD`` 2.80% (19.6 mV), ``VSS`` 2.015% (14.1 mV)
     - 2%
     - C12 (open item)
   * - Power, workload at TT
     - engine 248.83 mW, one slice 27.42 mW (release 1.1: 376.12 and
       43.29 mW)
     -
     - C12

Clocks
------

Both clocks enter on the west edge. ``core_clk`` runs at 1.0 GHz and
``cfg_clk`` at 200 MHz, with no phase relation between them. In scan shift
both run at 100 MHz. The top's tree balances its band and spine registers
to the slices' registers, using the insertion delay of the slice's timing
views.

The insertion delay below is the mean clock arrival at the registers,
measured from the clock pin. Every port delay in our constraints counts from
that mean arrival at our port registers. The chip's clock tree must
therefore balance our port registers, not our clock pin, with the
neighbours' registers, and deliver ``core_clk`` to our pin earlier by the
insertion delay. Any difference between the two arrivals comes out of the
outside delays in Port budgets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay SS
     - TT
     - FF
     - Skew (SS)
     - Run
   * - ``core_clk``, top
     - 603.9 ps
     - 450.7 ps
     - 364.8 ps
     - 46.5 ps over all registers, 13.7 ps over the port registers
     - C12
   * - ``cfg_clk``, top
     - 195.4 ps
     - 143.9 ps
     - 115.0 ps
     - 4.2 ps over the port registers
     - C12
   * - ``core_clk``, slice on its own
     - 291.0 ps
     - 219.6 ps
     - 180.0 ps
     - 8.0 ps over the port registers
     - C12

The top's insertion delay is the sign-off command's mean arrival at the
top's own registers; the slice's is its own run's. The own clock check
(``check-clocks``) finds each slice's registers 34.6 to 49.3 ps before the
top's mean at SS (the slices' clock pins at 266.5 to 281.2 ps, plus the
slice's own 290.0 ps, against the top's 605.8 ps) and 0.1 to 14.5 ps before
it at FF (C12). That is within the 50 ps bar, but ``u_slice_5`` clears it by
only 0.7 ps at SS. Flat timing across the hierarchy passes in both modes at
SS and FF (C12).

Resets
------

Both resets are active low and asynchronous at the pins. The engine
synchronizes each in its own domain by two flops, so the chip needs no
synchronizer of its own.

* A reset pulse must last at least four cycles of its clock (4 ns for
  ``core_rst_n``, 20 ns for ``cfg_rst_n``), and that clock must run during
  it.
* The two resets may be asserted and released in any order, and each may
  come alone. At power-up the chip starts both clocks, asserts both resets
  and releases them in either order.
* ``pkt_ready``, ``fill_ready``, ``axi_awvalid``, ``axi_wvalid``,
  ``axi_bready`` and ``fill_free_valid`` are low from the third core cycle
  after ``core_rst_n`` is asserted until at least three cycles after it is
  released, so no port takes a transfer during a core reset.
* ``core_rst_n`` also resets the host interface's AXI write port. The AXI
  protocol requires one reset for both ends of an interface, and writes in
  flight at a core reset are forgotten by both ends. The host interface must
  take this same reset for its write port, and must never return a response
  after the reset for a write issued before it.
* The outcome of each reset alone, including that of a register access
  that a core reset meets, is given in the interface specification,
  Resets.
* In functional use ``scan_en`` and ``test_mode`` are tied to 0.

Port budgets
------------

The constraints assume the following of each neighbour at SS. Delays count
from the mean ``core_clk`` (or ``cfg_clk``) arrival at our port registers,
minimum delays are 0 ps, and the setup uncertainty is 30 ps on ``core_clk``
and 150 ps on ``cfg_clk``. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs see 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Outside delay
     - Left to us
   * - ``pkt_*``, ``fill_*`` inputs
     - transport, fetcher
     - 400 ps
     - 570 ps to the port register
   * - ``pkt_ready``, ``fill_ready``, ``fill_free_*``
     - transport, fetcher
     - 400 ps
     - 570 ps from the port register
   * - ``axi_awready``, ``axi_wready``
     - host interface
     - 450 ps
     - 520 ps to the output stage's load enables
   * - ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - host interface
     - 450 ps
     - 520 ps to the port register
   * - ``axi_*`` outputs, ``axi_bready`` included
     - host interface
     - 550 ps
     - 420 ps from the output register
   * - ``reg_*``
     - register master on ``cfg_clk``
     - 2.5 ns
     - 2.35 ns

Neither level has a combinational path from an input to an output. Every
functional port of the top is registered next to its pin, except the two
AXI ready inputs, which drive the load enables of the AW and W output
registers at the head of the AXI output stage's 5-entry queue. The top
meets every port budget in the sign-off run of C12. The worst output setup
is +120.1 ps at SS (``axi_wdata[459]``), the worst output hold +38.9 ps at
FF (``reg_rdata[24]``) and the worst input hold +12.2 ps at FF
(``reg_wdata[0]``). Timed flat, with the engine's mean clock arrival over
the slices' registers too, the worst setup path keeps +17.1 ps at SS (own
flat timing, C12). ``axi_awcache`` and ``axi_awprot`` come from the AW
output register, loaded with the address from ``WRITE_ATTRIBUTES``.

Scan
----

Every flip-flop is a scan flop on one of 37 chains, and each chain runs on
one clock. Chains 0 to 31 pass through the slices, chain ``4s + k`` being
chain ``k`` of slice ``s``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Run
   * - 0 to 31 (four in each slice)
     - ``core_clk``
     - 3,293 flops each
     - C12
   * - 32 to 35 (top)
     - ``core_clk``
     - 2,825, 2,824, 2,824 and 2,824 flops
     - C12
   * - 36 (top)
     - ``cfg_clk``
     - 95 flops
     - C12

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and both
resets released at 1, and runs both clocks at 100 MHz. ``test_mode`` takes
the reset synchronizers out of the reset path, so the resets act directly
in scan test. A load takes as many cycles as the longest chain, 3,293 cycles
(32.9 us). The scan pins are timed in the ``shift`` mode with 400 ps outside
delays. The own scan shift simulation passes a pattern through every chain
of the final netlists of C12. The memories' clock gates are open in shift
(their test enable is ``scan_en``), so the macros see the running clock
there. The gates are on no chain.

Memories
--------

Each slice has six memories, 48 in the engine.

.. list-table::
   :header-rows: 1

   * - Macro
     - Per slice
     - Size
     - Use
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0 um
     - staging, 256 rows of 32 B
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6 um
     - scatter-entry cache, 128 entries of 128 bits

Staging is four ``fakeram_256x64`` side by side, macro ``k`` holding bytes
``8k`` to ``8k+7`` of every row. Every access enables all four with one
address and one write enable, so there is no bank select and the staging
read stays one cycle. The withdrawn ``fakeram_256x128`` is in no view at any
level.

* The kit has no layout for these macros. Both GDS hold each macro as an
  empty cell of the macro's name, which chip assembly replaces with the
  memory's own layout.
* The kit's Liberty for the macros is typical only (0.7 V, 25 C). Our timing
  uses it at every corner with a 10% derate, so every timing figure on a
  path through a memory, and the power figures, are estimates. No arc of the
  slice's Liberty passes through a memory, because every slice port is
  registered.
* The macros' simulation models are the project's own, because the kit's
  256x64 model ORs writes and its 128x64 model is an empty stub.
* Each macro's clock comes through a clock gate of its own, enabled by the
  macro's chip enable, and a clock buffer beside its clock pin (plan,
  Memory clock gates). An idle macro sees no clock edge. The macro's
  Liberty charges its clock pin on every edge it sees, which is what the
  gate saves. A chip that replaces the macros with their own
  layouts keeps the gates: the memory needs no clock in a cycle in which
  ``ce_in`` is low.

Views
-----

``make handoff`` builds both levels from the committed files and copies
their views into ``build/handoff/``. None of these views is committed.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/LEVEL/``
     - Contents
   * - ``LEVEL.gds``
     - layout. The top's contains the slice's GDS at its eight placements.
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own corner from extracted
       wires, without input drivers
   * - ``LEVEL.v``
     - final netlist. The top's instances ``rxe_slice`` eight times.
   * - ``LEVEL.spef``
     - parasitics of the level's own nets
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of both modes as the layout resolves them, with the port
       delays referred to a port register at the mean clock arrival
   * - ``rxe_top.north_pins.txt``
     - the north pin order with positions (top only)
   * - ``source.txt``
     - the commit the views were copied from (one for both levels)

The kit gives one extraction corner, so one SPEF serves SS, TT and FF
alike. The nets of the hand-off SPEF sum to 262.11 pF at the top and
121.89 pF in the slice (C12, the total of each net in the SPEF). The same
sum gives 117.96 pF on release 1.1's slice.

Before it ends, ``make handoff`` checks the folder as an integrator would,
and each check first fails on a bad input kept in ``tests/cases/``:

* the views were copied from a tree with no uncommitted change, and not
  with the slice's views held back (``SLICE_FROZEN=1``),
* no file of the folder is a committed file,
* every file of the folder is of a kind that the withdrawn-macro check
  reads, and none names ``fakeram_256x128``,
* the top's abstract keeps the north pin order.

The top of the release is built on exactly the slice's released views and
GDS. Its floorplan and clock tree read the slice's LEF and Liberty, its GDS
merges the slice's GDS, and ``make handoff`` copies those same files into
``build/handoff/rxe_slice/``. The sign-off command's ``levels`` check ties
the two levels. In C12 it passed for the top on the slice's own whole run
of C12, which passed on the same GDS and RTL, and the slice files in the
top's inputs are those of the hand-off.

.. list-table::
   :header-rows: 1

   * - Slice file the top is built on
     - SHA-256, first 16 digits
     - Run
   * - ``rxe_slice.gds``
     - 191c3b0515d506a9 (release 1.1: af67408b92bd42bf)
     - C10 to C12
   * - ``rxe_slice.lef``
     - d2ad58be0facc422 (unchanged since release 1.0)
     - C6 to C12
   * - ``rxe_slice_SS.lib``
     - a72b795d2138fffe (release 1.1: 7485c83e09a7d61f)
     - C10 to C12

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

#. Clear the queue's enable bit. A message whose first beat has already left
   the dispatcher still finishes, because the enable is sampled when the
   dispatcher passes the first beat on to the slice.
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
  instance number arrives on the ``slice_id`` input.
* Every slice pin is on the spine-facing edge, the narrow ones at its north
  end. The top's spine registers for each row are placed against them and
  timed to the slice budgets in the plan, Port budgets.
* The top's clock tree balances its registers to the insertion delay in the
  slice's timing views.
* The top's M7 straps cross the slice's M6 power pins at the same points in
  both columns, which are the points at which the slice's drop is analysed.
* Each slice scan chain passes straight to its own top scan port.

A change of the top that keeps the slice's ports, budgets, pin positions and
power contacts leaves the slice as it is. A change to any of these is a
change of the slice, and it passes the slice's sign-off and the design
review before the top takes it.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Acceptance of the north pin order by the owners of the receive
       transport block, the descriptor fetcher and the host interface block
     - not given
     -
   * - The top is not signed off. The release run of the top
       (``signoff run --release``) fails on the two ``ir`` rows below; the
       slice's release run passes.
     - see "Register port at a core reset (release 1.3)"
     - C13
   * - Top static drop at the node where the command feeds each slice's
       whole power into the top's grid. The own flat analysis stands in
       for it and passes.
     - ``VDD`` 2.80% (19.6 mV), ``VSS`` 2.015% (14.1 mV) against 2%
     - C12
   * - The memories' timing is typical only, so timing through them is an
       estimate at every corner, and chip assembly must place the memories'
       own layouts in the 48 empty cells.
     - 218 ps clock-to-output (typical), 240 ps with the 10% derate
     -
   * - One SPEF for every corner, because the kit gives one extraction
       corner.
     - 262.11 pF of top nets at SS, TT and FF
     - C12
   * - Both levels are larger than planned (the plan, Levels). The top's own
       count is locked at a ceiling of 28,000.
     - slice 39,793 cells (plan 28,000), top 25,861 (plan 14,000), engine
       344,205 synthesized and 494,164 placed (plan 238,000)
     - C12
   * - The edge of ``pkt_ready``'s low cycle at a close by a first beat
       (interface specification, Packet ingress) is checked by a simulation
       of the dispatcher alone, not by a bench run of the whole engine,
       which counts the low cycles but not their edges.
     -
     -
   * - A register request that waits out a core reset's 16 cycles and meets
       a second core reset (interface specification, Resets) is checked by
       a simulation of the register port with the top registers alone, not
       by a bench run of the whole engine.
     -
     -
