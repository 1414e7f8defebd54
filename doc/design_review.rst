Design review
=============

The plan was reviewed before design work, first as an architecture (findings
R1 to R9) and then again together with the interface specification (findings
S1 to S6). Every finding was shown with a concrete failing case, and the plan
or the interface specification was changed for each. The review recomputed
the slice outline, the die ratio, the pin counts on the north edge and the
slice edge, and the 12-edge latency path on an idle engine, and found them
sound.

The last column names the run or check that covers each finding. None of
them has been run yet. A later change to the architecture is reviewed the
same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``axi_wready`` registered, the output register either loads the
       next beat while the host held ready low, losing the current one, or
       holds it and the host takes it twice. Dropping valid every other cycle
       caps the port at 0.5 beats a cycle. ``axi_awready`` has the same
       problem.
     - high
     - The two ready inputs drive the load enables of the AXI output register
       and its two-entry skid buffer directly. This is the one unregistered
       port path (plan, Port budgets).
     - Bench runs ``workload`` (ready high) and ``stalls``. Slow-corner timing
       of the ready input paths at the top's first placement.
   * - R2
     - Counting responses per message credits them to the wrong write. The
       response to an earlier completion makes a later message look done after
       its first burst, two messages of one queue take each other's
       responses, and a completion can outrank its own message's waiting
       scatter write.
     - high
     - Per-queue issue and response counters over every write on the queue's
       ID, completions included. The issue count is stored at the message's
       final write, and release waits for that write and for the response
       counter to reach the stored count.
     - Bench run ``ordering``. The message model of the model check.
   * - R3
     - A core reset in the middle of an 8-beat burst leaves the host counting
       the old burst, and a response outstanding across the reset completes a
       new message early.
     - high
     - ``core_rst_n`` also resets the AXI write link at both ends. No port
       takes a transfer in reset, and the framing rules discard a cut
       message.
     - Bench run ``core_reset``.
   * - R4
     - A clock-gated queue context sees no clock edge during reset, because
       nothing asks for an update, and keeps its old state, so its
       completions never release. A reset pulse shorter than the synchronizer
       can be missed.
     - high
     - The synchronized reset is part of every clock gate's enable, and the
       interface specification states a minimum reset width.
     - Bench run ``core_reset``. The four-state simulation after reset.
   * - R5
     - A first beat of another message arrives while the merger is locked in
       the open message's burst, or a last beat comes early. The burst never
       completes and ``pkt_ready`` stays low.
     - high
     - The framing rules close the open message with status framing, drop
       stray beats and pad the open burst with zero-strobe beats.
     - Bench run ``framing``.
   * - R6
     - A beat that spans two scatter entries of different alignment needs two
       rotate amounts, and one amount misplaces part of it.
     - high
     - The straddling beat passes the rotator twice, once per entry, and the
       residue is flushed at every entry boundary. The beat credits cover the
       stall.
     - Bench run ``scatter``.
   * - R7
     - Staging gives 32 B a cycle, so a multi-beat inline burst holds the W
       channel at about half rate. A mix with 256 B split points falls to
       about 0.87 beats a cycle.
     - high
     - Completions and inline data go out as single-beat writes, each
       launched once both of its rows are held. Only scatter bursts have
       several beats.
     - ``write_beats_per_kcycle`` of bench run ``workload``.
   * - R8
     - Merging the four rows in the band sends four merge buses through the
       spine's north cut, far more wires than the spine has vertical tracks
       (plan, Spine).
     - high
     - The row registers form a chain up the spine, closed by one register
       at its north end. Each cut carries one merge bus and the latency stays
       at 12 edges.
     - A run record of the global routing of the first top floorplan, with
       the congestion at each spine cut.
   * - R9
     - The top touches the slice's M6 power pins only where its straps cross
       them. With contacts 40 um apart the drop along M6 over the macros
       exceeds the slice's whole share and is counted by neither level (plan,
       Power grid and IR drop).
     - medium
     - M7 straps about every 10 um over the slices. The slice's IR analysis
       takes its sources only at those contacts.
     - The ``ir`` checks of the slice's and the top's sign-off, which need
       routed layouts.
   * - S1
     - A message cut off at the dispatcher (its queue disabled mid-message, or
       a first beat for another slice's queue while it is open) leaves an AXI
       burst open and hangs the engine.
     - high
     - The dispatcher samples the enable on the first beat and keeps it for
       the message. It applies the framing rules itself and sends an abort
       beat to the slice that owns the open message.
     - Bench run ``framing``.
   * - S2
     - An inline write can overwrite host inline data that the host has not
       yet read.
     - high
     - The ring slot and the matching 256 B inline slot are reserved at the
       first beat, before any write, and the consumer index frees both.
     - Bench run ``overrun``.
   * - S3
     - One queue with a full cache share blocks fills for every queue.
     - high
     - Freed slots are returned on ``fill_free_*`` and the fetcher keeps each
       queue within its share. An entry beyond the share is dropped and
       counted, so the fill port never waits on one queue.
     - Bench run ``overrun``.
   * - S4
     - A message starts on a partly loaded descriptor and misplaces every
       later message of its queue.
     - high
     - A descriptor is posted only once its ``fill_last`` entry is in the
       cache.
     - Bench run ``scatter``.
   * - S5
     - One full completion ring stops all queues.
     - high
     - A ring slot is reserved at each message's first beat. With none free
       the message is discarded in the slice, counted in ``OVERRUNS`` and
       flagged, so the slice input always drains.
     - Bench run ``overrun``.
   * - S6
     - A core reset during a register access gives the next access a stale
       acknowledge.
     - medium
     - After a core reset the core side ignores the request until it has seen
       it low. A stretched core-reset flag, synchronized into ``cfg_clk``,
       ends an unacknowledged access with ``reg_error``.
     - Bench run ``core_reset``.
