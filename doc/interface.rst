
Interface specification
=======================

The RXE receive engine takes whole messages from the receive transport block,
writes their payload to host memory and writes a 64 B completion for each
message once the host has acknowledged every write of that message. This
document specifies what is seen at the ports of ``rxe_top`` and of the
hardened slice ``rxe_slice``, and the registers. The testbench and the
reference model are written from it.

All core-domain ports are sampled and driven on the rising edge of
``core_clk`` (1.0 GHz). The register port runs on ``cfg_clk`` (200 MHz),
asynchronous to ``core_clk``.

Queues
------

The engine serves ``8 * QUEUES_PER_SLICE`` queues (32 in this build). Queue
``q`` belongs to slice ``q[2:0]``
and is local queue ``q[7:3]`` of that slice. Each slice implements
``QUEUES_PER_SLICE`` local queues (4 in this build), so queue ``q`` exists
when ``q[7:3] < QUEUES_PER_SLICE``. A queue that does not exist behaves as a
disabled queue.

Per queue, each slice owns ``floor(256 / QUEUES_PER_SLICE)`` staging rows of
32 B and ``floor(128 / QUEUES_PER_SLICE)`` scatter-entry cache slots (64 and
32 in this build). The cache slots are the queue's cache share.

Top ports
---------

Packet ingress
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pkt_valid``
     - in
     - 1
     - A beat is offered
   * - ``pkt_ready``
     - out
     - 1
     - The engine takes the beat in this cycle when ``pkt_valid`` is high
   * - ``pkt_data``
     - in
     - 512
     - Message bytes; byte ``i`` of the beat is ``pkt_data[8*i+7:8*i]``
   * - ``pkt_queue``
     - in
     - 8
     - Queue number; valid on every beat, used on the first beat
   * - ``pkt_length``
     - in
     - 16
     - Message length in bytes (0 to 65,535); used on the first beat
   * - ``pkt_first``
     - in
     - 1
     - First beat of a message
   * - ``pkt_last``
     - in
     - 1
     - Last beat of a message

Beat ``k`` of a message (``k`` from 0) carries message bytes ``64k`` to
``64k+63``. A message has ``max(1, ceil(length / 64))`` beats. Bytes of the
final beat beyond the length are ignored. Messages never interleave, and beats
of one message may have idle cycles between them.

The dispatcher samples the queue's enable bit when it passes the first beat
on to its slice, after any wait for a credit, and keeps that decision for the
whole message. An enable write whose ``reg_req`` rises after ``pkt`` took the
first beat can therefore still decide that message. A message for a disabled
or absent queue is taken at full rate and dropped, and ``DROPPED_MESSAGES``
counts it.

Framing rules, applied at the dispatcher:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A first beat while a message is open
     - The open message is closed with status framing. The first beat starts a
       new message. ``pkt_ready`` is low for one cycle, at the edge that
       follows the next edge with ``pkt_ready`` high after the one that takes
       the first beat. That is the second edge after the one that takes the
       first beat, or one edge later for each edge in between at which
       ``pkt_ready`` is low, for a credit wait or an earlier close.
   * - A last beat before beat ``max(1, ceil(length / 64)) - 1``
     - The message is closed with status framing. The beat's bytes are not
       written.
   * - Beat ``max(1, ceil(length / 64)) - 1`` without ``pkt_last``
     - The message is closed with status framing at this beat, whose bytes are
       not written. Later beats without ``pkt_first`` are stray.
   * - A beat without ``pkt_first`` while no message is open
     - The beat is stray. It is taken and dropped, and ``STRAY_BEATS`` counts
       it.

The rules apply to messages of disabled and absent queues too, so every close
counts in ``FRAMING_CLOSES`` and every stray beat in ``STRAY_BEATS``. A stray
beat is one that arrives with no message open; the closing beat of a message
is never stray. A first
beat that breaks a rule by itself (a last beat with a length over 64, or no
last beat with a length of 64 or less) starts its message and closes it at
once.

A message closed with status framing completes like any other message: every
byte of the beats taken before the closing beat is written (the realigner's
residue included), an open scatter burst is finished with
zero-strobe beats, and its completion carries status 4. The AXI write channel
is never left inside a burst.

``pkt_ready`` is low from the third cycle after ``core_rst_n`` is asserted
until at least three cycles after it is released. Otherwise it is low only
while the beat held at the dispatcher waits for a credit of its slice (see
`Flow control`_), or in the extra cycle of a framing close.

Scatter fill
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - A scatter entry is offered
   * - ``fill_ready``
     - out
     - 1
     - The entry is taken in this cycle when ``fill_valid`` is high
   * - ``fill_data``
     - in
     - 128
     - Scatter entry: ``[63:0]`` host address, ``[95:64]`` length in bytes
       (lengths over 65,536 act as 65,536), ``[127:96]`` reserved (written as 0)
   * - ``fill_queue``
     - in
     - 8
     - Queue number
   * - ``fill_last``
     - in
     - 1
     - Last entry of a receive descriptor
   * - ``fill_free_valid``
     - out
     - 1
     - Freed cache slots are reported in this cycle
   * - ``fill_free_queue``
     - out
     - 8
     - Queue whose slots were freed
   * - ``fill_free_count``
     - out
     - 6
     - Number of slots freed (1 to 32)

A receive descriptor is one to four consecutive entries of one queue, the
last of which has ``fill_last`` set. An entry of length 0 is legal and takes
no bytes. A descriptor is posted, and can be used by a message, only once its
``fill_last`` entry is in the cache, so a message never starts on a partly
loaded descriptor. A fifth entry without ``fill_last`` closes the descriptor
as if it had been set on the fourth, and the fifth starts a new one, so a
fourth entry without ``fill_last`` is posted only when the fifth arrives. This
holds for a descriptor that is being dropped too. One report on
``fill_free_*`` may cover dropped entries and freed slots together, and the
order of reports is free.

The fetcher must keep at most one cache share of unreturned entries per queue
in the engine. Every cache slot that the engine frees is returned
on ``fill_free_*``, at most one report per cycle, and a report may cover
several slots of one queue. A slot is freed when the message that used its
descriptor ends in its slice, that is, when the slice has finished the beat
that ends the message (its last beat, or the beat that closes it by a framing
rule). Every entry of a descriptor is freed together, used or not. The report
follows some cycles later, and the share counts the slot free from the time
it is freed, not from its report.

An entry for a queue whose share is full is taken and dropped, so the fill
port never waits on one queue. The rest of its descriptor goes with it: the
entries of that descriptor already in the cache, and its later entries up to
and including the one with ``fill_last``, are dropped as well. Every dropped
entry counts in ``FILL_DROPS`` and is reported on ``fill_free_*`` as if its
slot had been taken and freed, so the fetcher's count stays right. An entry
for an absent queue is dropped at the top, and neither counted nor reported.
``fill_ready`` is low only while the entry held at the dispatcher waits for a
credit of its slice, and during reset.

The share is checked when the entry reaches the head of its slice's fill
buffer, at the earliest three cycles after ``fill`` takes it. The engine
keeps no fixed bound on that delay, because an entry can wait at the top for
a credit of its slice and then behind the slice's earlier entries, each of
which is written only in a cycle in which neither the scatter engine nor the
head prefetch uses the cache port. Seen at the ports, a slot is therefore in
use for an entry that reaches the slice before the message's ending beat
does, and free for an entry taken after the slot's report. For an entry taken
in between, whether it finds the slot free is not fixed at the ports, so an
entry that meets a share full only with such slots may be kept or dropped. A
fetcher that keeps within the share never meets this case.

Each message whose length exceeds the queue's split point takes the next
posted descriptor of its queue. The bytes past the split point fill the
descriptor's entries in order. If no descriptor is posted when the message's
first beat reaches the slice, the message completes with status "no buffer"
and its scatter bytes are discarded. If the bytes past the split point
exceed the descriptor's total length, the entries are filled, the rest is
discarded, and the status is "length overflow". A message of 32 B or less, or
one whose length is at most the split point, takes no descriptor.

On an idle engine a message uses a descriptor whose ``fill_last`` entry is
taken at or before the edge that takes the message's first beat, and not one
whose ``fill_last`` entry is taken later. Under load the first beat can reach
its slice later, and the entry can wait in the slice's fill buffer, so near
that edge either outcome is possible.

AXI4 write
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - Write address handshake
   * - ``axi_awid``
     - out
     - 7
     - ``{slice, local queue[3:0]}``
   * - ``axi_awaddr``
     - out
     - 64
     - Byte address of the first byte of the burst
   * - ``axi_awlen``
     - out
     - 8
     - Beats minus one (0 to 7)
   * - ``axi_awsize``
     - out
     - 3
     - Always 6 (64 B)
   * - ``axi_awburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``axi_awcache``
     - out
     - 4
     - ``WRITE_ATTRIBUTES[3:0]`` (4'b0010 after reset)
   * - ``axi_awprot``
     - out
     - 3
     - ``WRITE_ATTRIBUTES[6:4]`` (3'b000 after reset)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 512
     - Byte lane ``i`` is ``axi_wdata[8*i+7:8*i]``, for address ``i`` modulo 64
   * - ``axi_wstrb``
     - out
     - 64
     - A contiguous run of lanes, or none (zero-strobe beat)
   * - ``axi_wlast``
     - out
     - 1
     - Last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - Write response handshake; ``axi_bready`` is high except in reset
   * - ``axi_bid``
     - in
     - 7
     - ID of the response
   * - ``axi_bresp``
     - in
     - 2
     - 0 OKAY; any other value is a write error

The engine issues three kinds of write:

.. list-table::
   :header-rows: 1

   * - Kind
     - Address
     - Beats
     - Strobes
   * - Completion
     - ``RING_BASE + 64 * slot``
     - 1
     - All 64 lanes
   * - Inline
     - ``INLINE_BASE + 256 * slot + 64 * i``, ``i`` from 0 to 3
     - 1 each
     - Lanes of the inline bytes of that 64 B piece
   * - Scatter
     - Entry address plus the bytes already written to the entry
     - 1 to 8
     - The message's bytes only; zero-strobe beats only to finish a burst
       that a framing close cut short

``slot`` is the message's sequence number modulo the ring size. Scatter
bursts never cross a 4 KB boundary, an entry boundary or 8 beats, and carry
the message bytes at the lanes of their host addresses (``awaddr`` need not
be 64 B aligned). AW and the first W beat of a burst are presented in the
same cycle. W beats of one burst are never interleaved with another burst's,
and the W channel carries bursts in AW order. ``axi_awvalid`` and
``axi_wvalid`` never drop before their handshake.

All writes of one queue use one ID, so the host returns their responses in
issue order. A response whose ID has no outstanding write is dropped and
counted in the slice's ``STRAY_RESPONSES`` register. ``core_rst_n`` is also
the reset of the AXI write link, and the host interface resets its write port
with it: writes outstanding at a core reset are forgotten by both ends.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - The access failed, valid while ``reg_ack`` is high

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. The engine
raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` stable. The requester
then drops ``reg_req``, and the engine drops ``reg_ack``. A new request may be
raised only once ``reg_ack`` is low. An access takes about 10 ``cfg_clk``
cycles. A write to a read-only register, an address that maps to no register
or an address with ``reg_addr[1:0]`` not zero ends with ``reg_error`` high,
changes nothing and reads 0. A write that succeeds has ``reg_rdata`` 0 during
its acknowledge.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``
     - in
     - 1.0 GHz
   * - ``cfg_clk``
     - in
     - 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - Reset of the core domain and of the AXI write link, active low
   * - ``cfg_rst_n``
     - in
     - Reset of the register port's ``cfg_clk`` side, active low
   * - ``scan_en``
     - in
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan test; takes the reset synchronizers out of the reset path.
       0 in functional mode
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in, out
     - Chains 0 to 31 pass through the slices (chain ``4s + k`` is chain ``k``
       of slice ``s``), 32 to 35 are the top's ``core_clk`` chains and 36 its
       ``cfg_clk`` chain

Resets
------

Both resets may be asserted and released at any time, each independently of
the other clock. Each is synchronized in its own clock domain by two flops and
applied synchronously. A reset pulse must last at least four cycles of its
clock (4 ns for ``core_rst_n``, 20 ns for ``cfg_rst_n``), and that clock must
run during it.

``core_rst_n`` alone:

* Every core-domain register returns to its reset value: queue registers,
  enables, caches, staging, counters and messages in progress. Messages in
  progress are lost without completions.
* ``pkt_ready``, ``fill_ready``, ``axi_awvalid``, ``axi_wvalid``,
  ``axi_bready`` and ``fill_free_valid`` are low from the third core cycle
  after the reset is asserted until at least three cycles after it is released.
  No port takes a transfer during that time.
* A message cut by the reset is not resumed. Beats of it that arrive after the
  reset are stray.
* A register request raised while the core is in reset, or in the 16 core
  cycles after it, waits until those cycles have passed and then runs. A
  further core reset asserted while it waits, up to 16 core cycles after the
  release of the reset that it waits for, makes it wait for the 16 cycles
  after the new reset as well. One asserted in the next four core cycles
  either makes it wait so or ends it with ``reg_error`` high and no change,
  by the phase of the clocks.
* Any other register access not yet acknowledged when the reset is asserted
  ends with ``reg_error`` high and changes nothing. The exception is an
  access that the core side had already finished: it may instead be
  acknowledged normally with its read data, and a write it made is undone by
  the reset either way. A request raised in the two ``cfg_clk`` cycles after
  the assertion may meet either this rule or the one above, by the phase of
  the clocks. Every access ends once, either with ``reg_error`` and no
  change or acknowledged normally, and none is acknowledged twice.

``cfg_rst_n`` alone:

* ``reg_ack`` falls, and the ``cfg_clk`` side forgets any access in progress.
  An access that had reached the core side completes there (a write takes
  effect), and its acknowledge is discarded.
* After the reset, ``reg_ack`` stays low and a new request waits until the core
  side has finished the old access. A ``reg_req`` still high when the reset
  ends is taken as a new access.
* Core traffic is not affected.

Write ordering and release
--------------------------

Each queue assigns a 16-bit sequence number to every message that it accepts,
starting from 0 after reset. A message is accepted when its first beat reaches
its slice and the queue's completion ring has a free slot, that is, when
``STARTED - CONSUMER`` is less than the ring size (modulo 2^16). A message that
finds the ring full is discarded whole in the slice (no write, no completion,
no descriptor taken), ``OVERRUNS`` counts it and the queue's overrun flag is
set. The ring slot and the matching 256 B inline slot are thus reserved before
any write of the message is issued, and the host's unread entries are never
overwritten.

Each queue has room in its slice for 8 accepted messages (4 when it has fewer
than 32 staging rows) whose completions are
not yet written, and for ``floor(ROWS / 2) - M`` pieces of 64 B of inline
data not yet written, where ``ROWS`` is the queue's staging rows and ``M``
its message room (24 pieces
in this build). A first beat that finds no message room, or an inline beat that
finds no inline room, waits in the slice's input buffer until room is given
back. Message room comes back when a completion is written, and inline room
when an inline write is issued, so the wait lasts about one host response
latency. Beats for the slice's other queues wait behind it.

A queue issues its inline and scatter writes in message order: a younger
message's inline writes wait until the older message has issued all of its
scatter writes. Within one message the inline pieces and the scatter bursts
may come in any order, and inline piece 1 can follow the first scatter
burst. A write response with an error marks the message that issued the
write, whose completion then carries status write error. An error on a
completion's own write is counted nowhere.

A completion is written only when all of the following hold:

* the message has been received whole or closed by a framing rule,
* every inline and scatter write of the message has been issued and
  acknowledged,
* the completion of every older message of the queue has been issued.

Completions of one queue are written in sequence order. Writes of a younger
message may be issued before an older message's completion. A queue whose
host does not read its ring loses its own new messages and holds up no other
queue. A queue whose write responses are slow can fill its message room, and
then holds up its slice's input for about one response latency (see above).

Each queue counts the writes it issues and the responses it receives on its
ID, completions included, in counters of 8 bits. A message stores the issue
count at its final inline or scatter write, or at its last beat when it has
none. It is released once it has been received (or closed by framing), its
final write has been issued, and the response count has reached or passed
the stored count, compared modulo 256. A queue never has more than 16 writes
outstanding, which keeps the compare within half the counter range. The
received mark and the final write may come in either order. A slice releases
at most one completion per cycle, and the order between its queues is free.

Writes outstanding at a core reset are forgotten by both ends of the link.
Their data may or may not reach host memory, and the driver restarts its
rings after the reset.

Completion entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Queue number
   * - 1
     - Status: 0 ok, 1 write error, 2 length overflow, 3 no buffer, 4 framing
   * - 2 to 3
     - Sequence number
   * - 4 to 5
     - Message length as stated on the first beat
   * - 6 to 7
     - Inline bytes written
   * - 8 to 9
     - Scatter bytes written
   * - 10
     - Scatter entries used (0 to 4)
   * - 11
     - Flags: bit 0 set when the payload is in bytes 32 to 63 (every message of
       32 B or less, length 0 included, that is not closed by framing)
   * - 12 to 31
     - Zero
   * - 32 to 63
     - Payload of a message of 32 B or less, zero beyond its length; zero
       otherwise

Fields are little-endian. When several errors meet, the status is the first
in this order: framing, no buffer, length overflow, write error. The inline and
scatter byte counts cover every byte issued, whether or not its write got an
error response, and the entries used are the entries that received at least
one byte. A message closed by framing has flags 0 and a zero payload, and
one closed before its first scatter byte takes no descriptor.

Message classes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Length
     - Inline bytes
     - Scatter bytes
   * - 0 to 32
     - none (payload in the completion)
     - none
   * - 33 and more
     - ``min(length, SPLIT)``, as single-beat writes to the inline slot
     - ``length - min(length, SPLIT)``

The split point is sampled when the message is accepted in its slice, which
can be later than the edge that takes the first beat on ``pkt``.

Latency
~~~~~~~

Edge 0 is the rising edge of ``core_clk`` at which ``pkt_valid`` and
``pkt_ready`` are both high for the message's single beat. On an idle engine
with AXI ready high, the completion of a message of 32 B or less has
``axi_awvalid`` and ``axi_wvalid`` rise at edge 11, so the host can take it
at edge 12. They never rise later than edge 13. (The plan's latency table
counts from the edge that launches the beat, one earlier, and gives 12.)

On an idle engine with AXI ready high, a message over a split point of 0 or
64, whose descriptor was posted at least 40 cycles before its first beat, has
its first write (the first scatter burst, or the inline piece) with
``axi_awvalid`` and ``axi_wvalid`` rising at edge 12, so the host can take it
at edge 13.

Throughput
~~~~~~~~~~

With ``axi_awready`` and ``axi_wready`` high and queues spread over all
slices, the engine sustains at least 0.9 W beats per cycle on a mix of message
sizes, with each write response returned 32 to 96 cycles after the last W
beat of its write. Slower responses can lower the figure, because each queue
has room for only 8 messages whose completions are not yet written.

On an idle engine with AXI ready high, a message with a split point of 0, 64
or 128, whose scatter part lies in one entry and covers at least two 64 B
lines of host memory, has a W beat in every cycle from its first write to its
last scatter beat, except one idle cycle after a one-beat scatter burst that
ends at a 4 KB boundary. A single-beat inline write and the scatter burst
behind it thus leave a slice without an idle cycle between them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A message's final write and its received mark
     - Either order; the release waits for both
   * - A first beat and a full message room of its queue
     - The beat waits in the slice's input buffer
   * - Two messages of one queue
     - Data writes in message order; completions follow sequence order
   * - Messages of different queues
     - Order free, for writes and for completions
   * - A fill and a scatter read on one cache slot
     - Cannot meet: a slot is filled only while free, and read only after its
       descriptor is posted
   * - An entry for a full share and the end of a message that frees slots of
       that queue
     - The entry is kept if the message has ended in its slice before the
       share check, and dropped otherwise. Between the message's ending beat
       on ``pkt`` and the slots' report the order is free
   * - Staging read and write in one cycle
     - The staging port does one access a cycle; the order between queues is
       free, and a row is read only after its write
   * - A write response and an issue on one queue's counters
     - Both count in the same cycle
   * - A ``CONSUMER`` write and a first beat of that queue
     - Order free: the beat sees the old or the new value
   * - A write to ``SPLIT`` or an enable while the queue is in use
     - Takes effect from the next first beat
   * - A write to a ring or inline base, or the ring size, while the queue holds
       messages
     - Order free: each inline write and completion of a message in flight
       uses the old or the new value, so the writes of one message can
       differ. Change them only while ``STARTED`` equals ``PRODUCER``
   * - A register write to a counter while it counts
     - The write clears it; an event in the same cycle is lost

Registers
---------

Addresses are byte addresses of 32-bit registers. Unlisted bits read 0 and
are ignored on write. The RW (clear) counters saturate at all ones.
``STARTED``, ``PRODUCER`` and the sequence number wrap at 2^16. Every register
resets to 0 except ``ID``, ``CONFIG`` and ``WRITE_ATTRIBUTES``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x52584501
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``[3:0]`` queues per slice, ``[7:4]`` slices minus one
   * - 0x0008
     - ``WRITE_ATTRIBUTES``
     - RW
     - ``[3:0]`` AWCACHE and ``[6:4]`` AWPROT of every write burst; resets
       to 0x00000002 (Normal Non-cacheable Non-bufferable, Secure
       unprivileged data access)
   * - 0x0010
     - ``ENABLE_LO``
     - RW
     - Bit ``i`` enables queue ``i`` (0 to 31)
   * - 0x0014
     - ``ENABLE_HI``
     - RW
     - Bit ``i`` enables queue ``32 + i``
   * - 0x0018
     - ``ENABLE_EXT``
     - RW
     - Bit ``i`` enables queue ``64 + i``; present when ``QUEUES_PER_SLICE``
       is over 8
   * - 0x0020
     - ``DROPPED_MESSAGES``
     - RW (clear)
     - Messages dropped for a disabled or absent queue
   * - 0x0024
     - ``STRAY_BEATS``
     - RW (clear)
     - Beats dropped by the framing rules
   * - 0x0028
     - ``FRAMING_CLOSES``
     - RW (clear)
     - Messages closed by the framing rules

Writing any value to a counter clears it. Enable bits of absent queues are
stored and read back, and enable nothing.

The engine loads ``WRITE_ATTRIBUTES`` into its AW output register together
with the address, so ``axi_awcache`` and ``axi_awprot`` hold still while
``axi_awvalid`` is high, however long ``axi_awready`` stays low. A write of
the register meets the write bursts at the edge where ``axi_awvalid`` rises:

- an AW whose ``axi_awvalid`` rises after ``reg_ack`` of the register write
  has risen carries the new value;
- an AW whose ``axi_awvalid`` rose before ``reg_req`` of the write rose
  carries the old value, however long it waits;
- an AW whose ``axi_awvalid`` rises between the two carries either value.

Release 1.0 has no ``WRITE_ATTRIBUTES`` register. There, 0x0008 is unmapped
and the two fields are always 4'b0010 and 3'b000.

Queue registers
~~~~~~~~~~~~~~~

Queue ``q`` has a block at ``0x8000 + 0x1000 * q[2:0] + 0x40 * q[7:3]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``SPLIT``
     - RW
     - ``[8:0]`` split point in bytes; values over 256 read and act as 256
   * - 0x04
     - ``RING_SIZE``
     - RW
     - ``[3:0]`` log2 of the ring's entries (1 to 32,768)
   * - 0x08
     - ``RING_BASE_LO``
     - RW
     - ``[31:6]`` ring address bits; ``[5:0]`` read 0
   * - 0x0C
     - ``RING_BASE_HI``
     - RW
     - Ring address bits 63 to 32
   * - 0x10
     - ``INLINE_BASE_LO``
     - RW
     - ``[31:8]`` inline area address bits; ``[7:0]`` read 0
   * - 0x14
     - ``INLINE_BASE_HI``
     - RW
     - Inline area address bits 63 to 32
   * - 0x18
     - ``CONSUMER``
     - RW
     - ``[15:0]`` completions that the host has read
   * - 0x1C
     - ``PRODUCER``
     - RO
     - ``[15:0]`` completions handed to the write stream
   * - 0x20
     - ``STARTED``
     - RO
     - ``[15:0]`` messages accepted
   * - 0x24
     - ``OVERRUNS``
     - RW (clear)
     - ``[15:0]`` messages discarded for a full ring; ``[31]`` overrun flag
   * - 0x28
     - ``FILL_DROPS``
     - RW (clear)
     - ``[15:0]`` entries dropped for a full cache share

``PRODUCER`` counts a completion when its slice hands it to the write
stream, before AXI takes it. A host finds new completions by their sequence
numbers, not by ``PRODUCER``.

Local queue 15 of each slice holds the slice's own registers:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``STRAY_RESPONSES``
     - RW (clear)
     - ``[15:0]`` write responses with no outstanding write

A queue block of an absent local queue (``QUEUES_PER_SLICE`` to 14) maps to no
register.

Slice ports
-----------

``rxe_slice`` is hardened once and placed eight times. The top ties
``slice_id`` to the instance number. All ports are on ``core_clk``. Every
output is driven from a register, and every input goes to a register or to
the enable of the write-request output register (``wr_pull``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer, active low
   * - ``slice_id``
     - in
     - 3
     - Instance number, constant
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 1, 4, 4
     - Scan
   * - ``beat_valid``
     - in
     - 1
     - A packet beat for this slice
   * - ``beat_data``
     - in
     - 512
     - Beat bytes
   * - ``beat_queue``
     - in
     - 4
     - Local queue
   * - ``beat_length``
     - in
     - 16
     - Message length, valid with ``beat_first``
   * - ``beat_first``, ``beat_last``
     - in
     - 1, 1
     - First and last beat of the message
   * - ``beat_abort``
     - in
     - 1
     - Closes the open message with status framing; comes with ``beat_last``,
       and the beat's data is not part of the message
   * - ``beat_credit``
     - out
     - 1
     - One input buffer slot was freed
   * - ``entry_valid``, ``entry_data[127:0]``, ``entry_queue[3:0]``,
       ``entry_last``
     - in
     - 
     - A scatter entry for this slice, as on ``fill_*``
   * - ``entry_credit``
     - out
     - 1
     - One fill buffer slot was freed
   * - ``free_grant``
     - in
     - 1
     - The slice may report freed cache slots in the next cycle
   * - ``free_valid``, ``free_queue[3:0]``, ``free_count[5:0]``
     - out
     - 
     - A report of freed slots, answering ``free_grant``
   * - ``resp_valid``, ``resp_queue[3:0]``, ``resp_error``
     - in
     - 
     - A write response for this slice
   * - ``wr_request``
     - out
     - 1
     - A write is offered
   * - ``wr_request_beats``
     - out
     - 4
     - Beats of that write (1 to 8)
   * - ``wr_more``
     - out
     - 1
     - A write is ready behind the offered single-beat write
   * - ``wr_more_beats``
     - out
     - 4
     - Beats of that write (1 to 8)
   * - ``wr_pull``
     - in
     - 1
     - The slice loads its next beat into its write-request register at the
       next edge
   * - ``wr_valid``
     - out
     - 1
     - The write-request register holds a beat
   * - ``wr_start``
     - out
     - 1
     - First beat of a write: ``wr_addr``, ``wr_len`` and ``wr_id`` are valid
   * - ``wr_id``
     - out
     - 7
     - AXI ID
   * - ``wr_addr``
     - out
     - 64
     - Byte address
   * - ``wr_len``
     - out
     - 3
     - Beats minus one
   * - ``wr_data``
     - out
     - 512
     - Beat data at the lanes of its addresses
   * - ``wr_byte_first``, ``wr_byte_last``
     - out
     - 6, 6
     - First and last lane with a byte
   * - ``wr_byte_none``
     - out
     - 1
     - No lane has a byte (zero-strobe beat)
   * - ``wr_last``
     - out
     - 1
     - Last beat of the write
   * - ``rbus_valid``, ``rbus_write``, ``rbus_addr[9:0]``,
       ``rbus_wdata[31:0]``
     - in
     - 
     - A register access for this slice (one cycle); ``rbus_addr`` is the
       offset within the slice, ``0x40 * local queue + register``
   * - ``rbus_ack``, ``rbus_rdata[31:0]``, ``rbus_error``
     - out
     - 
     - The access's end, one cycle, two cycles after ``rbus_valid``

Flow control
~~~~~~~~~~~~

Beats and entries use credits. After reset the top holds 8 beat credits and
4 entry credits for each slice, spends one for each ``beat_valid`` or
``entry_valid`` that it sends, and regains one for each ``beat_credit`` or
``entry_credit`` pulse. A slice never refuses a beat or an entry that it has
a credit for.

Freed cache slots are reported by slot: the top asserts ``free_grant`` to one
slice at a time in turn, and that slice answers in the next cycle with at most
one report. The top forwards it to ``fill_free_*``.

The write-request stream is pulled by the top, one beat at a time. A pull
registered at edge ``p`` makes the slice load its write-request register at
edge ``p + 1``, with ``wr_valid`` high and the next beat of its writes, or low
when that beat has not yet reached the slice's scatter queue. The first beat of
a scatter write may come back empty as well. The top re-pulls every beat that
came back empty, and never has more pulls outstanding for a slice than beats
left in the writes that it has started there. A slice answers a pull with
``wr_valid`` low when it has no write started and none offered.

A slice offers a write by raising ``wr_request`` with ``wr_request_beats``, and
holds both until the write starts. A pull starts the offered write when the
slice has loaded every beat of its earlier writes, and it loads the first beat
of the new write. The top sends that pull only after its pulls for every
earlier beat, and the rules below for offering early make sure that both ends
agree on which pull starts the write. The slice updates ``wr_request`` at the
edge at which it answers the starting pull, so the top does not use
``wr_request`` in the cycle after that pull.

While one write is pulled, the slice may already offer the next one, but only
from the edge at which every beat of the current write that is not yet loaded
is in its scatter queue. The top may then start the next write with the pull
that follows the final pull of the current write, so a slice's writes can
follow each other with no gap.

In the cycle after a starting pull, ``wr_more`` and ``wr_more_beats`` stand in
for the slice's request. A slice raises ``wr_more`` only while the offered
write is a single beat that loads on its starting pull (a staged write, or a
scatter beat already in the queue) and a second write is ready behind it. When
the offered write starts, the second write becomes the offered one.

A slice raises ``wr_request`` for a staged write at the edge that launches its
staging read, two edges before the beat is ready, so an uncontended
completion is pulled at edge 8 and loaded at edge 9 of the latency budget.

Write responses reach the slice one per cycle at most, and the slice accepts
every one.
