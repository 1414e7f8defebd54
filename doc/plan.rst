RXE receive engine plan
=======================

The receive engine takes whole messages from the receive transport block,
writes their payload into posted host buffers and writes a 64 B completion
for each message once the host has acknowledged every write of that message.
One engine serves one 400G port. We build it on ASAP7 at 1.0 GHz as eight
identical hardened slices under a shared top. What is seen at the ports and
registers is given in the interface specification, and this plan does not
repeat it.

The derivations and estimates below were made before the first synthesis.
Where the build has since settled a figure, the measured value follows the
derivation with the run or commit that gave it, and the run records keep the
details. Figures that rest on the macros' Liberty, which exists for the
typical corner only, are estimates.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, estimate
     - Own cells, synthesis
     - Own flops
     - Own cells, placed
     - Macros
   * - top
     - ``rxe_top``
     - 1
     - 14,000 (dispatcher, merger, register port)
     - 25,708
     - 11,374
     - 59,486
     - none
   * - slice
     - ``rxe_slice``
     - 8 (``u_slice_0`` to ``u_slice_7``)
     - 28,000
     - 39,313 at four queues
     - 13,172
     - 54,411
     - 4 x ``fakeram_256x64``, 2 x ``fakeram7_128x64``
   * - engine
     - all levels
     -
     - 238,000
     - 340,212
     - 116,750
     - 494,774
     - 48

The synthesis figures are those of the sign-off size check of both levels
in the closing run C6 (commit d9211b5), and the placed figures are those of
the same run's placement check on the final databases, fill cells and taps
aside. The engine's figures are the top's plus eight slices'. So the engine
has 340,212 synthesized cells against the 238,000 of the estimate (1.43
times), and 494,774 placed cells and 48 memories. The placed count adds the clock trees and the buffers and
inverters of port, setup and hold repair to the synthesized logic.

We kept the function as specified and did not trim it towards the
estimate. The tables below show where the cells go, as ``make unit-sizes``
counts them in the synthesized netlists of C6. Synthesis merges
logic across unit boundaries, so a gate counts with the unit of the nearest
register, clock gate or memory that it feeds. The flop counts are exact, and
the split of gates between neighbouring units is approximate.

.. list-table:: Slice, four queues (C6, the same netlist in C7)
   :header-rows: 1

   * - Unit
     - Function
     - Cells
     - Flops
   * - ``u_realign``
     - realigner: two rotate stages, residue, scatter output queue
     - 8,482
     - 3,041
   * - ``u_tracker``
     - ordering tracker
     - 4,797
     - 1,144
   * - ``u_writer``
     - write-request stream
     - 4,762
     - 775
   * - ``u_beat_buffer``
     - eight-beat input buffer
     - 4,356
     - 3,755
   * - ``u_inline_ring``
     - inline buffer rings
     - 3,876
     - 1,116
   * - ``u_classify``
     - classifier
     - 3,652
     - 638
   * - ``u_cache``
     - scatter-entry cache with its fill buffer and head prefetch
     - 3,336
     - 1,056
   * - ``u_regs``
     - queue registers and counters
     - 2,290
     - 798
   * - ``u_scatter``
     - scatter engine
     - 1,916
     - 315
   * - ``u_staging``
     - staging read hold and macro wrappers
     - 1,801
     - 523
   * - slice body
     - reset synchronizer, credits, ports
     - 45
     - 11
   * - total
     -
     - 39,313
     - 13,172

.. list-table:: Top's own logic (C6, the same netlist in C7)
   :header-rows: 1

   * - Unit
     - Function
     - Cells
     - Flops
   * - ``u_packet_dispatch``
     - packet port, framing rules, beat broadcast
     - 7,406
     - 3,282
   * - ``u_axi_write``
     - AXI output registers and their 5-entry queue
     - 7,377
     - 3,700
   * - ``u_merge_chain``
     - row and chain registers of the merge
     - 6,672
     - 3,010
   * - ``u_fill_dispatch``
     - fill port, entry broadcast, freed-slot reports
     - 2,125
     - 892
   * - ``u_top_regs``
     - top registers
     - 865
     - 194
   * - ``u_reg_port``
     - register port and register bus master
     - 721
     - 192
   * - ``u_write_arbiter``
     - write arbiter
     - 408
     - 54
   * - ``u_response_route``
     - write response port and routing
     - 92
     - 40
   * - top body
     - reset synchronizers, constant outputs
     - 42
     - 10
   * - total
     -
     - 25,708
     - 11,374

Two units of the slice do not shrink with the queue count. The input
buffer holds eight 512-bit beats, and the realigner holds two rotated beats,
the residue and its output queue. Together they have 12,838 of the slice's
39,313 cells and 6,796 of its 13,172 flops. In the top, the three 512-bit
paths (the beat broadcast, the merge chain and the AXI output stage) take
21,455 of its 25,708 cells.

The limits lock the top's own count at 28,000 cells, twice its estimate,
and every ECO must keep it there. Synthesis gives 25,708 cells in T19 and
in C6,
2,292 below the ceiling. Placement, the clock tree and the ECO script add
buffers, resize cells and rewrite a few gates on timing paths. Counted in
the final netlist of T19, the top has 25,693 cells that are neither
buffers, ties, fill nor taps (25,684 after synthesis by the same count, the
difference being five clock inverters and rewritten gates) and 32,504
buffers.

The slice serves ``QUEUES_PER_SLICE`` local queues. The value was to be
chosen between 4 and 12 after the first synthesis, to bring the slice nearest
28,000 cells. The first count (commit f41b3a3) missed the estimate at every
setting, with 36,662 cells at 4 queues, 44,201 at 8 and 49,612 at 12, so
``rxe_pkg`` sets it to 4. The trial syntheses in "Slice outline from the
first synthesis" give higher counts at the same settings (40,688, 48,528 and
53,688). Most of the excess is
in the eight-beat input buffer (4,291 flops at 8 queues) and the realigner
(3,057 flops), neither of which depends on the queue count. With four queues
each queue owns 64 staging rows and 32 cache slots. Top and slice read the
constant from the same package, so the slice is never instantiated with a
parameter override and one hardened slice serves all eight places.

* The clocks are ``core_clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz,
  asynchronous to ``core_clk``). Slices see ``core_clk`` only.
* The resets ``core_rst_n`` and ``cfg_rst_n`` are active low. Each is
  synchronized in its own domain and applied synchronously, because no ASAP7
  scan flop has an asynchronous reset.
* The modes are ``func`` and ``shift``, and the sign-off configurations use
  these names.
* Sign-off runs at two levels, ``rxe_slice`` and ``rxe_top``.

Data flow
---------

Dispatcher
~~~~~~~~~~

The packet port register in the north band takes each beat. The owning slice
is ``pkt_queue[2:0]`` and the local queue is ``pkt_queue[7:3]``. On a first
beat the dispatcher looks up the queue's enable bit and whether the local
queue exists, and keeps that decision until the message ends. A queue that is
disabled in mid-message therefore still receives the rest of its message, and
no slice ever sees a message cut off by a register write. A message for a
disabled or absent queue is taken at full rate and dropped.

The beats of an accepted message are broadcast down the spine on one bus,
with a valid only for the owning slice, and are taken by the dispatch
register of that slice's row. The dispatcher spends a beat credit for each
beat it sends and holds ``pkt_ready`` low when the owner has none (interface
specification, Flow control). We estimate that a credit comes back about five
cycles after it was spent (through the dispatch register, the slice input
register and the slice's registered credit pulse), so the credits cover the
loop at one beat a cycle and leave a few for the one-cycle stall of a
straddling scatter beat.

We apply the framing rules (interface specification, Packet ingress) in the
dispatcher, which keeps the open message's owner and expected beat count from
``pkt_length``. When a rule closes a message that went to a slice, the
dispatcher sends that slice one beat with ``beat_abort`` and ``beat_last``
set. The slice completes the message with status framing and finishes any
open scatter burst with zero-strobe beats, so no AXI burst is left open. A
first beat that arrives while a message is open costs one cycle, in which the
abort beat goes out. Stray beats are dropped in the dispatcher and never reach
a slice.

Fill entries take the same path on their own bus (fill port register, spine
broadcast, fill register per row, entry credits), one scatter entry per beat.
The top collects freed cache slots by granting ``free_grant`` to one slice at
a time and forwards each report on ``fill_free_*``.

Classify
~~~~~~~~

The slice input register (edge 3 of the latency budget) takes the beat, and
classify reads the queue context on the next edge. On a message's first beat
the slice reserves the queue's next completion ring slot and the matching
256 B inline slot, before any write of the message is issued. A message that
finds the ring full is discarded in the slice and counted in ``OVERRUNS``,
and its beats are still taken at full rate, so the slice input always drains
and other queues never wait on that ring.

* A message of 32 B or less is built into the 64 B completion, fields in row 0
  and payload in row 1, written to staging at edges 5 and 6.
* A longer message writes its bytes up to the queue's split point into the
  queue's inline rows in staging and sends the rest to the scatter path.
* A message with scatter bytes takes the queue's next posted descriptor. A
  descriptor is posted only once its ``fill_last`` entry is in the cache, so a
  message never starts on a partly loaded descriptor.

Scatter and realigner
~~~~~~~~~~~~~~~~~~~~~

The realigner rotates each payload beat by ``(host address - stream offset)
mod 64`` and merges it with the residue of the previous beat. The amount is
constant within one scatter entry. The rotate is two registered stages, the
first at 8-byte and the second at byte granularity, and each select bit is
buffered as a tree because it drives hundreds of multiplexers.

The scatter engine walks the up to four entries of the message's descriptor.
It splits bursts at entry boundaries, at 4 KB boundaries and at 8 beats, and
hands each burst to the write-request stream. A beat that straddles an entry
boundary passes the rotator twice, once with each entry's amount, and the
residue is flushed as the old entry's last beat at every boundary. The
one-cycle stall this costs is covered by the beat credits. The head entry of
each queue is prefetched into flops, so the first payload beat never waits
for a cache read.

Ordering tracker
~~~~~~~~~~~~~~~~

Every write of a queue carries the AXI ID ``{slice[2:0], local queue[3:0]}``,
so the host returns that queue's responses in issue order. Each queue has an
issue counter and a response counter that count every write on its ID,
completions included. When a message's final inline or scatter write is
issued, the tracker stores the issue count in the message's entry. The
release conditions, and the order of completions within and across queues,
are those of the interface specification, Write ordering and release. In
terms of the counters, a message is released once its final write is issued
and the response counter has reached the stored count.

The counters are compared modulo their width. The width must exceed the
largest number of writes one queue can have outstanding, or a wrapped counter
releases a message early.

Write-request stream
~~~~~~~~~~~~~~~~~~~~

Each slice has one output stream that carries completions, inline writes and
scatter bursts, in that priority, and never splits a burst. Staging gives
32 B a cycle, which is one 64 B beat every two cycles, so completions and
inline pieces go out as single-beat writes, each launched only once both of
its rows are held. Only scatter bursts, fed from the ingress at one beat a
cycle, have more than one beat. A beat carries address, length, ID, data, its
first and last byte lane, a no-byte flag and a last flag. The top expands the
byte range to ``axi_wstrb``.

A slice raises ``wr_request`` at the edge that launches the staging read of a
single-beat write, and the top pulls the write beat by beat (interface
specification, Flow control).

The slice also offers the write behind a single-beat write on ``wr_more`` and
``wr_more_beats``, which stand in for its request in the cycle after a
starting pull. The top can then start that write with the next pull and
leave no gap between short writes of one slice. Together with single-row
staging reads for short pieces and a shorter credit loop, this took the
``workload`` run from 845 to 940 W beats per 1,000 cycles (commits 3d0213d
and ca4a70a), against the bound of 900.

Merge chain
~~~~~~~~~~~

Each row of two slices has a merge register in the spine (edge 10), loaded
with the pulled beat of the row's granted slice. The rows form a chain. Each
row's multiplexer passes either its own register or the bus from the row
below, and one register at the north end of the spine (edge 11) feeds the AXI
output stage in the band (edge 12). Only one merge bus therefore runs up the
spine. AW and the first W beat of a burst leave together, and W beats of one
burst are never interleaved with another's.

AXI output stage
~~~~~~~~~~~~~~~~

The plan had the AXI output register backed by a two-entry skid buffer. As
built, the chain register feeds a 5-entry queue, and the AW and W output
registers at its head take ``axi_awready`` and ``axi_wready`` directly as
their load enables. A beat enters the queue whether or not it goes straight
to the output registers, so only the pointers depend on the ready inputs.
The queue is 5 entries deep because a beat frees its room 5 edges after its
pull. The write arbiter keeps one unit of room for each entry, spends one a
pull and gets one back when a beat enters the output register. Five entries
therefore hold every beat that was pulled before the arbiter learns that the
host has stopped taking beats, and still allow one pull a cycle. A first W
beat loads only together with its AW, so both appear in one cycle.

The queue's read pointer and empty flag select the data and strobe flops
along about 275 um of pins. Each group of eight lanes has its own copy of
both, to avoid the -705 ps select path that the shared skid count gave in
run T6.

Write responses pass a port register and go to the slice named by
``axi_bid[6:4]``, with ``axi_bid[3:0]`` as the local queue and any
``axi_bresp`` other than 0 as an error.

Register port
~~~~~~~~~~~~~

The register port sits at the west end of the band. Its ``cfg_clk`` side
registers the four-phase request and holds address and data. The request is
synchronized into ``core_clk``, where the core side samples the held fields,
which are stable by the handshake (a qualified crossing). It runs the access
on the internal register bus to a top register or to one slice (``rbus_*``),
holds the result and raises an acknowledge flag that is synchronized back into
``cfg_clk``. The ``cfg_clk`` side then raises ``reg_ack`` with the held read
data and error. The return to zero runs the same way.

A core reset meets an access on one side only, so the core side alone
decides its fate (interface specification, Resets):

* The core reset sets a block flag, which is synchronized into ``cfg_clk``.
  The ``cfg_clk`` side starts no access while it sees the flag, and ends an
  access in progress with ``reg_error`` when it sees the flag before the
  acknowledge.
* The flag stays set for 16 core cycles after the reset and then until the
  core side sees the request low. A request that the ``cfg_clk`` side raised
  before it saw the flag has crossed within those 16 cycles, so the core side
  never runs an access that ends with ``reg_error``, and never runs one twice.
  With the shortest reset the flag lasts 20 core cycles, four ``cfg_clk``
  cycles, so the ``cfg_clk`` side always sees it.
* The read data and error have no reset. An acknowledge that was already in
  the synchronizer at the reset then still carries the access's own result.
  The core side writes them only when it issues the next access, which it
  can do only after the ``cfg_clk`` side has taken them and dropped the
  request.

The ``cfg_clk`` side samples ``reg_req`` at one edge and starts the access at
the next, and by then it sees the flag as it stood two edges earlier. The
flag is set at the third core edge after ``core_rst_n`` falls. A request
raised more than two ``cfg_clk`` cycles after the assertion therefore always
waits for the reset to end, one raised before it always ends with
``reg_error`` (unless the core side had already finished it), and one raised
in between meets one rule or the other by the phase of the clocks.

A request that waits for the flag to clear has not been started by the
``cfg_clk`` side, so a second core reset meets it as it meets a request
raised during that reset. The flag clears at the 19th core edge after the
first release, and the second reset sets it again at the third edge after
its own assertion. Asserted up to 16 core cycles after the first release,
the second reset therefore keeps the flag set without a gap, and the
request waits for the 16 cycles after the second reset. Asserted 17 to 20
cycles after, it leaves a gap of one to four core cycles, which the
``cfg_clk`` side sees or misses by the phase of the clocks. If it sees the
gap, it starts the access and then sees the flag again, so it ends the
access with ``reg_error``, and the core side, blocked again by the time
the request arrives, never runs it. A gap of five core cycles or more
always holds a ``cfg_clk`` edge, so from 21 cycles on the ``cfg_clk`` side
always starts the access, and the second reset meets it as an access in
progress.

The bench run ``core_reset`` asserts resets of 4, 6 and 8 cycles at each core
cycle from 0 to 8 cycles after ``reg_req`` rises during a write of
``ENABLE_LO``, and from 12 to 32 cycles during a read of ``ID``.

Write attributes (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 drove ``axi_awcache`` and ``axi_awprot`` as constants, which
marks every write Secure and Non-cacheable. Behind a TrustZone or an
I/O-coherent interconnect the chip must set them, so release 1.1 adds the
top register ``WRITE_ATTRIBUTES`` at 0x0008, which 1.0 left unmapped. It
resets to the constants of 1.0, so software that never writes it sees 1.0's
behaviour.

The two fields are loaded into the AW output register with the address,
behind the same clock gate, and never go straight from the register block
to the pins. AXI forbids a change of AWPROT or AWCACHE while AWVALID is
high, and the host may hold ``axi_awready`` low without limit, so a value
taken from the register block directly could change under a waiting AW.
The register block also sits in the channel west of the spine, about
300 um from the north pins, which leaves no room in the 550 ps output
budget. Loaded with the address, the new value reaches the port with the
next AW after the write, and the rule is stated at the AWVALID edge
(interface specification, Registers).

Release 1.1 is made as a functional ECO on the routed top of release 1.0,
so the slice, the floorplan and every 1.0 cell of the top keep their place,
routing and closure. The change is 65 cells:

* seven attribute registers among the read data registers of ``u_top_regs``,
  with the address decode, the write strobe, a hold and load gate and a
  reset gate for each bit;
* an AND-OR gate for each of the seven low read data bits and an AND gate
  on the error bit, since 0x0008 is now a known address;
* seven AW attribute registers beside the output buffers of their ports on
  the north edge, each with a reset gate and an inverter that drives the
  port's buffer in place of the tie cell of 1.0.

The new registers are scan flops, stitched as two groups of seven into the
``core_clk`` chain that passes nearest, which lengthens chains 32 and 35 by
seven flops each.
The paths from the attribute registers to the north edge are the longest
new wires, about 300 um, and repair buffers them.

Since release 1.2 the register is in the source RTL, and the top is built
from it with the rest of the top: the ECO's patches and layout stage are no
longer on main (they stay in release 1.1's commit, 7032371), and the
attribute registers are placed, stitched and repaired by the ordinary flow
like every other register.

Latency budget
--------------

Edge 0 is the clock edge that takes a message's only beat at the top port.
The completion's AW and W beat must be valid at the AXI port by edge 13
(interface specification, Latency). On an idle engine the path is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level and place
   * - 1
     - port register
     - top, north band
   * - 2
     - dispatch register of the row
     - top, spine
   * - 3
     - slice input register
     - slice
   * - 4
     - classify and queue context
     - slice
   * - 5
     - staging write, completion row 0
     - slice
   * - 6
     - staging write, row 1, and the tracker marks the message ready
     - slice
   * - 7
     - release, staging read of row 0
     - slice
   * - 8
     - staging read of row 1, row 0 data held
     - slice
   * - 9
     - slice write-request register
     - slice
   * - 10
     - merge register of the row
     - top, spine
   * - 11
     - merge chain register, north end of the spine
     - top, spine
   * - 12
     - AXI output register
     - top, north band

That is 12 edges against the bound of 13, with one spare. The table counts
from the edge that launches the beat. The interface specification, Latency,
counts from the edge that takes it, one later, so the same path is 11 edges
there. The ``latency`` bench run measures 11 edges in that count (commits
a1b7c29 and 3d0213d), as the table predicts. The slice is pulled at edge 8
and loads its write-request register at edge 9.

Two of these paths run the full height of the spine in one cycle: edge 2
from the port register to row 3's dispatch register, and edge 11 from row 3's
merge register through four multiplexers to the north end. Both meet setup
after repair in the top's placements (runs T2 to T6).

Memories
--------

Staging holds 256 rows of 32 B per slice. We build it from four
``fakeram_256x64`` side by side, macro ``k`` holding bytes ``8k`` to
``8k+7`` of every row. Every access enables all four with one address and one
write enable, so the rebank adds no bank select and the staging read stays one
cycle. The macro's clock-to-output is 218 ps typical, 240 ps with the 10%
derate that a typical-only view takes, which leaves about 700 ps for the wire
to the read hold register (estimate). Staging moves 32 B a cycle for reads and
writes together, so an inline 64 B beat takes two write cycles. The rows and
cache slots that each queue owns are given in the interface specification,
Queues.

The scatter-entry cache holds 128 entries of 128 bits in two
``fakeram7_128x64`` side by side, one address for both.

* The macros sit behind the wrappers ``rxe_sram_256x64`` and
  ``rxe_sram_128x64``.
* We write our own simulation models, because the kit's 256x64 model ORs
  writes and its 128x64 model is an empty stub.
* Neither macro has a byte mask, so whole rows are written.
* The withdrawn ``fakeram_256x128`` is instanced nowhere. The flow runs on a
  run-time copy of the platform without it, and a check finds no instance of
  it in any netlist, LEF, DEF or GDS of either level.
* Every macro counts as 3 mW for IR analysis.

Floorplan
---------

::

          north edge: pkt_* | fill_* | axi_*, 275 um centred on the spine
   +------------------------------------------------------------------+
   | register port | north band: port registers, AXI output stage     |  30.24 um
   +----------------------------+-------+-----------------------------+
   | slice 0 (R0)        ports >| spine |< ports        slice 1 (MY)  |  85.05 um
   +----------------------------+       +-----------------------------+  9.99 um channel
   | slice 2                    |       |                     slice 3 |
   | slice 4                    |       |                     slice 5 |
   | slice 6                    |       |                     slice 7 |
   +----------------------------+-------+-----------------------------+
              250.56 um          59.94 um           250.56 um

The drawing gives the floorplan as built. The derivations below start from
the plan's estimates, and each is followed by what the build settled.

Slice outline
~~~~~~~~~~~~~

We expect about 9,000 of the slice's 28,000 cells to be scan flops (the
input buffer, the rotator stages and residue, the write-request
register, the read hold register and the queue contexts). At 0.36 um2 for a
scan flop and about 0.05 um2 for the rest, the cells take about 4,200 um2.
The six macros take 3,530 um2 (4 x 16.72 x 42.0 um and 2 x 16.72 x 21.6 um).
At 52% starting utilization the slice needs about 14,900 um2.

The die ratio then fixes the shape. With two columns of slices (width ``w``),
a 40 um spine, four rows (height ``h``), three 10 um channels and a 30 um band,
``(2w + 40) / (4h + 60) = 1.4`` together with ``w h = 14,900 um2`` gives
``h = 69 um`` and ``w = 216 um``. That outline holds the cells and macros at
51.9%. Taps add about 70 um2 (0.5 points). The outline is set again from the
first synthesis's cell area so that cells, taps and macros fill 52% of the
core, and the rest of the floorplan moves with it.

The synthesis at four queues takes 6,328 um2 of logic, 7,279 um2 once every
flop is a scan flop. With 85 um2 of taps and 3,531 um2 of macros, 52% needs a
core of 20,950 um2. The 60 um spine and the band and channels as built make
the die ``2W + 61.02`` wide and ``4H + 61.32`` high, so 1.4:1 gives
``W = 2.8 H + 12.4``. On the row and site grid this gives a slice of
250.56 x 85.05 um (4,640 sites by 315 rows), which starts at 52.0% after the
scan swap ("Slice outline from the first synthesis", run S6). At 216 x 69 um
the same logic would have started at about 86%.

Inside the slice the six macros form a block at the west end, away from the
spine edge. The four staging macros stand in a row along the north edge and
the two cache macros sit under the two westmost. The macros are mirrored so
that their pins face east, into 6 um pin channels and towards the logic.
The channels leave 4 um of rows between the halos, because hold repair
places buffers there. The realigner and the write-request register sit
against the spine edge.

Slice pins
~~~~~~~~~~

The plan put the wide ports (1,145 pins) on the spine-facing edge, at about
17 pins per um on a 69 um edge, and the narrow ports (about 245 pins) on the
north edge near the spine corner.

The build puts every port on the spine-facing edge, on M4 and M6, from the
north end down. The narrow ports (clock, reset, slice ID, scan, free
reports, responses, register bus and fill entries) come first, then the beat
controls, ``wr_pull``, the request and ``wr_more`` pins and the
write-request fields. Each byte of ``beat_data`` sits next to the same byte
of ``wr_data``, so both buses keep one order in the spine. That is 1,395
pins over 83 um, about 17 pins per um. The narrow ports left the north edge
because their wires, about 490 from the two slices of a row, had to turn
into a 10 um channel that holds about 270 horizontal tracks (runs T7 and T8,
"Top from placement to GDS"). The detailed router reaches every pin with no
violation (runs S7 and S9).

The east column is the same GDS placed MY. The mirror keeps the vertical
order of the wide pins, so both slices of a row line up with the same spine
registers.

Top band and north pins
~~~~~~~~~~~~~~~~~~~~~~~

The north edge carries 1,377 pins on M5 (packet ingress 540, scatter fill
154 including ``fill_free_*``, and AXI write 683). The segments run west to
east as packet, fill and AXI write, and the order within each is given in
the integration notes.

The plan spread them over the whole edge at one pin every seventh M5 track.
In run T1 the AXI output registers stood near the spine, where the ready
inputs and the merge chain pull them, and the far data pins missed setup by
76 ps through 230 um of wire. The pins now take 0.2 um each and are centred
on the spine, which gives a span of 275 um and keeps every port register
within about 150 um of the spine ("Top placement and the spine's routing
demand", run T2).

The port registers and the AXI output stage sit under their pins, and the
band's height is set by its horizontal wires. The worst cut carries the AXI
bus east of the spine (about 630 wires) or the packet bus west of it (540),
together with the register bus and clock wires from the west edge, at most
about 700 wires. 30 um of band gives 1,094 tracks on M4 and M6, so that cut
is about 64% full.

Spine
~~~~~

The spine holds the dispatch and fill registers of each row, the merge chain
and the response routing. Its width is set by vertical routing. Each cut
carries about 1,400 wires:

* the beat broadcast bus, about 540,
* the fill bus, about 140,
* one merge bus, about 600,
* about 100 narrow wires (pulls, requests, credits, responses, free reports
  and the register bus).

A 40 um spine has 1,111 M3, 833 M5 and 625 M7 tracks, 2,569 in all, so each
cut is about 54% full before power straps. A top wire over a slice can only
use M7 and must turn in the band, the spine or a channel.

The built spine is 59.94 um (1,110 sites). At 40 um the global route of the
top overflowed by 146,311 tracks (run T2). About 2,200 nets crossed each of
the middle cuts, the plan's 1,400 wires and some 800 local nets of the
spine's own logic, which came out at 1.8 times its estimate and filled the
spine's rows with registers and repair buffers. At 60 um the overflow fell
to 847 (run T3), and the cut above row 0 was still 249 tracks over on M3 in
run T4. In the routed top (run T9) the cut above row 1 is 214 tracks short on
M3 with room on M5 and M7, the router moves that demand up, and the detailed
route ends with no violation.

This is why the merge is a chain. With the four row buses merged in the band,
the cut above row 0 carries four merge buses (about 2,400 wires) on top of the
broadcast, fill and narrow wires, about 3,200 in all, 125% of the tracks.
The chain keeps one merge bus per cut at the cost of one register (edge 11),
and the latency stays at 12 edges.

Channels and die
~~~~~~~~~~~~~~~~

The plan routed each slice's narrow wires from the spine through the
channel to its north edge, about 250 wires on each side of the spine, in
10 um of channel. After repair only about 270 horizontal tracks remained
there, and the channel mouths overflowed (run T7). Since every slice port is
on the spine edge, the channels carry none of the slices' pins. They are
9.99 um (37 rows), within the specification's 12 um.

The plan's blocks took 472 x 336 um. As built, two slices and the spine
across make 561.06 um, and the band, four slices and three channels down make
400.41 um. With a margin of 0.54 um at each edge the die is 562.1 x 401.5 um,
about 225,700 um2, at 1.40:1 with the long edge north.

Layers
~~~~~~

Slices route signals on M1 to M6 and have their power pins on M6. The top
routes signals on M1 to M7. M8 and M9 carry power only.

Clocking and test
-----------------

Clock trees
~~~~~~~~~~~

Each slice has its own ``core_clk`` tree from its clock pin at the north end
of its spine edge. The top's ``core_clk`` enters on the west edge, runs
along the band to the north end of the spine and down the spine, with a tap
for each row that drives the clock pins of its two slices and the row's
registers. Branches along the band reach the port registers and the AXI
output stage. The top balances its band and spine registers to the slices'
insertion delay as given by the slices' timing views, so that a path from a
spine register into a slice sees no more skew than a path inside either
level. The views must be written on the slice's extracted wires. Views
without them left the slices' registers 109 to 124 ps behind the top's in
run T8, and with them the slices' registers sit within 15 ps of the top's
mean at SS and FF (run T9).

``cfg_clk`` enters on the west edge and drives only the register port's
``cfg_clk`` side at the west end of the band, a small tree.

Clock gating
~~~~~~~~~~~~

Integrated clock gates, behind the wrapper ``rxe_clock_gate``, gate the wide
enable-driven groups: the beat registers, the residue, the staging read hold
and the queue contexts. The gate's test enable is ``scan_en``.

Every gate's enable includes the synchronized reset. A gated register holds
its state through a reset otherwise, because nothing asks for an update of an
idle queue while the reset is asserted. The minimum reset widths in the
interface specification, Resets, leave enough synchronized reset cycles for
every gated register to see a clock edge.

Memory clock gates (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the six macros of a slice were clocked on every cycle. The
kit's Liberty charges a macro's clock pin on every rising and every falling
edge, whether ``ce_in`` is high or not, about 2.69 mW a macro at 1 GHz and
TT, while the workload enables the staging macros in 1.07% of cycles and
the cache macros in 1.24%. Release 1.2 gates each macro's clock with its
chip enable.

* **One gate a macro**, in the SRAM wrappers (``rxe_sram_256x64``,
  ``rxe_sram_128x64``): ``rxe_clock_gate`` with the enable that drives
  ``ce_in``, so the gate is open in exactly the cycles in which the macro is
  enabled. ``ce_in`` stays connected and still qualifies every access. No
  earlier or registered enable is used, so no proof that it covers
  ``ce_in`` is needed. The memory has no state that a reset must clear, so
  its gate's enable does not include the reset, unlike the register banks'.
* **A clock buffer after the gate.** The wrapper's ``ICGx1`` cannot drive
  a macro's clock pin (25 fF) within the tree's 60 ps slew bound at SS: it
  rises in about 330 ps into 23 fF (the kit's SS Liberty, 20 ps input
  slew). The strongest gate, ``ICGx8DC``, rises in about 46 ps into 23 fF
  and would pass the bound only narrowly once the pin's wire and a real
  input slew are added, at 2.7 times the area. Each ``ICGx1`` therefore
  drives one ``BUFx6f`` next to the macro's pin, the buffer that 1.1's tree
  put there, so the gate sees one buffer input and the buffer keeps 1.1's
  slew at the pin. One gate for several macros fails outright (100 fF of
  staging pins over 68 um), so there is one a macro.
* **Shift mode.** The gate's test enable is ``scan_en``, as for the
  register banks: in shift the gate is open and the macro sees the clock as
  it did in 1.1. The macros are not in the scan chains, so this changes no
  chain; the shift-mode timing and the scan shift simulation run as before.
* **Placement.** The placement script finds each gate by query, as the cell
  that drives the macro's clock pin, and holds it in the macro's pin
  channel beside the clock pin during global placement, so that the enable's
  logic is pulled towards it.
* **Clock tree.** The tree step takes the gates' clock inputs off the tree
  before building it. Afterwards it puts the clock buffer between each gate
  and its macro, and taps the gate from the tree above the leaf buffer
  nearest the macro's pin: first one level above 1.1's memory tap, then,
  with the tree's wires estimated, at whichever of the four levels above
  that leaf brings the pin nearest the mean clock arrival at the slice's
  registers. This keeps the macro pins balanced against the registers that
  launch their inputs and against every register that takes their read
  data, so the gate does not add its delay to the macro branch alone.
* **Paths.** The gate's enable must arrive one gate and one buffer earlier
  than ``ce_in`` and meet the gate's own setup (55 to 71 ps, against 50 ps
  at ``ce_in``). In release 1.1 ``ce_in`` had at least 159.7 ps of slack at
  SS, ``we_in`` 171.6 ps and ``addr_in`` 48.0 ps, enough for the gate. The
  endpoints of the one-cycle reads are the staging read holds
  ``hold_low`` and ``hold_high``, ``u_writer.wr_data`` (which takes the
  second row straight from the macros through the ``second_fresh`` select),
  the ``u_scatter`` registers fed by the cache read through the length clip
  (``next_length``, ``next_address``) and the cache's head registers
  (``stored_length``, ``stored_address``). ``make memory-paths`` records
  all of them, with the gate's enable and hold at the macro inputs; the
  figures before and after are in the runs' power recovery record.

The staging read stays one cycle and the block latency does not change.
The slice's outline, pins and pin order, the macros' places and
orientations, and the top's floorplan and pin order are those of 1.1.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Into
     - Scheme
   * - ``reg_req`` held by the ``cfg_clk`` side
     - ``core_clk``
     - two-flop synchronizer
   * - ``reg_write``, ``reg_addr``, ``reg_wdata`` held by the ``cfg_clk`` side
     - ``core_clk``
     - qualified by the synchronized request
   * - acknowledge flag of the core side
     - ``cfg_clk``
     - two-flop synchronizer
   * - read data and error held by the core side
     - ``cfg_clk``
     - qualified by the synchronized acknowledge
   * - block flag of the core side (core reset)
     - ``cfg_clk``
     - two-flop synchronizer
   * - ``core_rst_n`` pin
     - ``core_clk``
     - two-flop synchronizer
   * - ``cfg_rst_n`` pin
     - ``cfg_clk``
     - two-flop synchronizer

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
``core_clk`` period (1.0 ns), with its hold check removed by
``set_false_path -hold``. One period is well inside the two synchronizer
cycles that pass before held data is used, in either direction.

Scan and modes
~~~~~~~~~~~~~~

Every flip-flop is a scan flop. Chains are stitched by placement, one clock
domain each, and none ends on a synchronizer's first stage. Each slice has
four chains, declared in the slice RTL, and the top adds four ``core_clk``
chains and one ``cfg_clk`` chain. The top's pins for them are listed in the
interface specification, Clocks, resets and test. We estimated about 2,250
flops a slice chain. With 13,172 flops a slice at four queues each chain
holds 3,293 (C6), 32.9 us a load at the shift clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``cfg_clk``
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 200 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz

``test_mode`` takes the reset synchronizers out of the reset path, so the
resets act directly in scan test.

Power grid and IR drop
----------------------

Both levels have M1 and M2 rails along the rows and M5 and M6 straps. The
slice's power pins are its M6 straps, planned at 0.288 um wide with one VDD
and VSS pair every 5.4 um. The top adds M7 straps about every 10 um across
the whole die and an M8 and M9 mesh above them. Over a slice the M7 straps
are the top's only contact with the slice's M6 pins. Each net's M7 straps are
placed symmetric about the centre line of each slice column, so an MY slice
meets its contacts at the same points as an R0 slice.

For the top's analysis we take the chip's bumps as one feed point a rail
every 50 um on M9.

The specification allows 3% static drop per rail. The drops of the two levels
add, because current reaches a slice's cells through the top's grid and then
through the slice's, so we split the limit into 1% for the slice and 2% for
the top. The slice's analysis takes its sources only at the points where the
top's M7 straps cross its M6 pins. The drop along the M6 straps between
contacts then counts in the slice's share, and the top's analysis counts the
drop from the bumps to those contacts.

The contact pitch follows from the macro block. Its 18 mW in about
76 x 64 um draw about 0.029 mA per um of each VDD strap at 0.7 V. An M6 strap
of 0.288 um has about 1.3 ohm/um. A strap fed at both ends of a span ``L``
drops ``j r L^2 / 8`` at its middle, which is about 7.5 mV (1.1%) for contacts
40 um apart, more than the slice's whole share, and about 0.5 mV for 10 um.
These are estimates from the kit's layer resistance and the 3 mW a macro.

The estimate is short of the measurement. With M6 straps every 10.8 um and
M5 straps of 0.12 um the slice's worst static drop was 1.84% on VDD and
1.46% on VSS, at the cache macros' supply pins (run S9). The slice grid now
has M6 straps every 5.4 um and M5 straps of 0.216 um. That grid has not yet
been judged by a whole sign-off run.

Port budgets
------------

Port delays count from the mean clock arrival at our registers. Minimum
delays are 0 ps, and the hold uncertainty is 10 ps at every corner. The time
left inside is the period less the outside delay and the 30 ps setup
uncertainty (150 ps on ``cfg_clk``).

.. list-table::
   :header-rows: 1

   * - Top ports
     - Outside
     - Left inside
   * - ``pkt_*``, ``fill_*`` inputs
     - 400 ps
     - 570 ps to the port register
   * - ``pkt_ready``, ``fill_ready``, ``fill_free_*``
     - 400 ps
     - 570 ps from the port register
   * - ``axi_awready``, ``axi_wready``
     - 450 ps
     - 520 ps to the output stage's load enables
   * - ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - 450 ps
     - 520 ps to the port register
   * - ``axi_*`` outputs, ``axi_bready`` included
     - 550 ps
     - 420 ps from the output register
   * - ``reg_*``
     - 2.5 ns
     - 2.35 ns on ``cfg_clk``

Every top port is registered next to its pin with no logic in front of the
flop, except the two AXI ready inputs. A registered ready cannot make a legal
AXI stream at one beat a cycle (a beat is either lost or sent twice), so
``axi_awready`` and ``axi_wready`` drive the load enables of the AW and W
output registers at the head of the 5-entry queue directly. That path has
1000 - 450 - 30 = 520 ps to reach about 670 flop enables, which is why the
output stage sits under its pins. The ready inputs reach nothing else in the
stage. The scan and test pins hold still in ``func`` and get a small outside
delay there, and their shift budget comes with the ``shift`` mode.

We first set the slice's budgets so that the spine registers next to the
slice edge and the slice's own edge registers share the period with room on
both sides (400 ps for inputs, 300 ps for ``wr_pull``, 500 ps for outputs).
We then measured the top's side in its placement (runs T4 and T5) and raised
the budgets of the ports that the top needed more time for ("Slice port
budgets from the top's placement"). The budgets as built:

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside
     - Left inside
   * - ``beat_*``, ``entry_*``, ``resp_*``, ``rbus_*``, ``free_grant``,
       ``slice_id``, ``scan_*`` inputs
     - 400 ps
     - 570 ps to the first register
   * - ``beat_valid``, ``resp_valid``
     - 460 ps
     - 510 ps to the first register
   * - ``wr_pull``
     - 300 ps
     - 670 ps to the write-request register's enables
   * - ``core_rst_n``
     - 550 ps
     - 420 ps
   * - ``wr_data``, ``wr_addr``, ``wr_id``, ``wr_len``, ``wr_byte_*``,
       ``wr_start``, ``wr_last``, credits, ``scan_out``
     - 500 ps
     - 470 ps from the output register
   * - ``rbus_ack``, ``rbus_error``, ``rbus_rdata``
     - 550 ps
     - 420 ps
   * - ``free_*`` outputs
     - 620 ps
     - 350 ps
   * - ``wr_valid``, ``wr_request``, ``wr_request_beats``, ``wr_more``,
       ``wr_more_beats``
     - 730 ps
     - 240 ps

The two valids are decoded by the top's dispatch and response routing
before they leave the spine, and the request pins feed the write arbiter's
grant, so the slice keeps the registers behind all of them at its spine
edge. Every slice output is driven from a register and every slice input
goes to a register or, for ``wr_pull``, to the enable of the write-request
register (interface specification, Slice ports). The slice meets these
budgets at every corner at sign-off (runs S7 and S9).

Verification
------------

The interface specification and a reference model come before the RTL. The
model is written from the specification. It takes the testbench's stimulus
and gives the expected AXI writes, the host memory image and the register
values.

Testbench
~~~~~~~~~

A self-checking top-level testbench, written from the specification and not
from the RTL, drives the top ports and models the transport block, the
descriptor fetcher and the host interface. Its host resets its AXI write port
with ``core_rst_n``. It compares every write byte by byte with the model's
host memory image. The slice is tested where it stands, by this testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks and figures
   * - ``workload``
     - mixed sizes and split points up to 256 B, queues over all slices, AXI
       ready high, responses after 32 to 96 cycles
     - ``FIGURE write_beats_per_kcycle`` against the bound of the interface
       specification, Throughput, no lost or doubled beat, activity for power
   * - ``latency``
     - single uncontended messages of 32 B or less
     - ``FIGURE small_latency_cycles``, the edge count of the latency budget
   * - ``stalls``
     - random stalls on ``axi_awready`` and ``axi_wready``, then one queue's
       inline room filled behind a held write stream
     - no lost or doubled beat, bursts whole, no hang on a full inline room
   * - ``ordering``
     - responses delayed to reorder queues, the cases of the model check
     - completions only after their writes, in sequence order
   * - ``scatter``
     - messages over up to four entries with unaligned addresses and lengths,
       descriptors loaded slowly
     - host image, entries used, no message on a partly loaded descriptor
   * - ``framing``
     - every framing error in mid-burst, a queue disabled mid-message, a first
       beat for another slice's queue
     - status framing, no open burst, other slices go on
   * - ``overrun``
     - full rings, full cache shares, unread inline slots
     - ``OVERRUNS``, ``FILL_DROPS``, ``fill_free_*`` returns, no overwritten
       host data
   * - ``core_reset``
     - ``core_rst_n`` alone at each beat of a burst, with responses
       outstanding, with every queue context holding state, during a register
       access
     - reset values, then traffic on every queue, an access on every port in
       the first cycle after the reset
   * - ``cfg_reset``
     - ``cfg_rst_n`` alone during a register access and in mid-traffic
     - core traffic untouched, an access in the first cycle after the reset
   * - ``registers``
     - every register, unmapped and misaligned addresses, split points above
       256
     - reset values, read-back, refused writes, every counter counts and
       clears
   * - ``errors``
     - error responses on part of the writes, disabled and absent queues,
       responses with no write behind them, scatter entries for absent
       queues
     - status write error, dropped messages, entries and responses and their
       counters
   * - ``timing``
     - single messages over local queue 0 of every slice, split points 0, 64
       and 128
     - first write at edge 12 and no idle W cycle to the last scatter beat
       (interface specification, Latency and Throughput)

The bench fails on either bound, so the runs on the netlists check the
latency and throughput too.

Model checking
~~~~~~~~~~~~~~

Write ordering and release is a main job of this block, so we model-check
the ordering tracker in Murphi before its RTL is written. One model covers
the messages (writes, responses, completions, resets), and a message
that a state does not expect is an error. The other follows the tracker
pipeline cycle by cycle with all its tables and only the stalls and bypasses
that this plan states. Both run at the smallest size at which requests
collide, and check ownership, data, order and deadlock. ``make model`` runs
them outside CI. Every counterexample becomes a case of the ``ordering``
run. What the models leave out, what they found and what had to be decided
to write them are recorded in the model-checking notes, and the decisions are
carried into the interface specification.

Own scripts
~~~~~~~~~~~

Short scripts of our own cover what sign-off does not measure:

* a scan shift simulation through every chain in ``shift`` mode,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across the hierarchy, with each level's final netlist and
  parasitics,
* the SLVT share (at most 32% of cells), starting utilization, channel widths,
  pin sides and order, macro orientation, routing layers and scan chains,
* clock skew and insertion delay at the slice boundary,
* absence of the withdrawn macro from every netlist, LEF, DEF and GDS.

Sign-off
~~~~~~~~

``signoff`` runs on ``rxe_slice`` first and then on ``rxe_top``, whose
``levels`` check needs the slice's own passing run on the same GDS and RTL.
Both levels are timed in ``func`` and ``shift`` at the slow and fast corners.
On every landing CI runs the lock, design and bench checks, the flow through
global placement of the slice (the main partition) with an equivalence check
of its last netlist, the early sign-off of both levels and the floorplan
script.

All twelve bench runs pass on seed 1 on the RTL of commit 2080625, with
``workload`` at 940 W beats per 1,000 cycles and ``latency`` at 11 edges.
The RTL of ca4a70a hangs in ``stalls`` once a queue's inline room is full
while a beat still needs both staging rows, and the classifier was changed
for that reason. The seven model-check counterexamples run as directed
cases of ``ordering``, ``core_reset`` and ``overrun``, and both models pass
(model-checking notes). The closing run C6 (commit d9211b5, with that
change) is recorded in "Closure of both levels": the slice gave SIGNOFF
PASS, and the top SIGNOFF OPEN on the two drop rows of the command alone,
which stay pending with the own flat drop analysis passing beside them.
The top is not signed off.

Risks
-----

* Spine congestion at its north end and at the spine corners of row 0. The
  40 um spine overflowed and was widened to 60 um (run T3). The cut above
  row 1 is still short on M3 in the routed top (run T9), and the detailed
  route absorbs it.
* The realigner's rotate. Placement repair closes the slice at SS (runs S2
  to S5). The deepest path runs from the classifier's queue number into the
  scatter engine's next-entry registers, and registering the selected
  descriptor state one stage earlier would take about 10 levels out of it.
* Slice pin density on the spine-facing edge. With every port there, the
  detailed router reaches all 1,395 pins with no violation (runs S7 and S9).
* The ready path of the AXI output stage and the two spine-height paths of
  the latency budget. They meet setup after repair in the top's placements
  (runs T2 to T6). Runs T10 and T11, with the ``wr_more`` arbiter, missed
  setup at global route by 63 and 67 ps.
* The top's static drop. On the mesh of T13 its own rows dropped 3.1%;
  the mesh of T18 and T19 brings them to 1.55% on VDD and 1.65% on VSS,
  with 0.35 points of margin.
* The AXI output registers. Left to the placer they sit up to 210 um from
  their pins, and their outputs missed the port budget in flat timing by
  24.9 ps in T13 and pass with at least 23 ps in T18 and T19. Holding them in the
  north band (trial builds T14 to T16) adds margin, at the cost of
  global-route overflow in the channel below slice row 0.
