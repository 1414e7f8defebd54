Design review
=============

The plan was reviewed before design work, first as an architecture (findings
R1 to R9) and then again together with the interface specification (findings
S1 to S6). Every finding was shown with a concrete failing case, and the plan
or the interface specification was changed for each. The review recomputed
the slice outline, the die ratio, the pin counts on the north edge and the
slice edge, and the 12-edge latency path on an idle engine, and found them
sound. The outline and the die were later derived again from the synthesis
count (plan, Slice outline).

Findings M1 to M3 are protocol rules that the model check showed to be
necessary, and B1 to B3 are cases that the testbench and the sign-off runs
found in the built design. Each became a design fix.

The last column names the bench runs, run records and checks that cover each
finding. Bench runs are named as in the plan, Testbench, and all eleven pass
on seed 1 on the RTL of commit ca4a70a. Run records are named by title. A
later change to the architecture is reviewed the same way and added here.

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
     - The two ready inputs drive the load enables of the AW and W output
       registers directly. These registers sit at the head of a 5-entry
       queue, which every beat from the merge chain enters, so the ready
       inputs reach nothing but the load enables and the pointers. The queue
       is 5 deep because a beat frees its room 5 edges after its pull. This
       is the one unregistered port path (plan, AXI output stage and Port
       budgets).
     - Bench runs ``workload`` (ready high) and ``stalls``. "Top placement
       and the spine's routing demand" (the ready and select paths meet setup
       after repair in runs T2 to T6).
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
     - Bench run ``ordering``, with cases A, B and C as traced. Cases A, B and
       C are covers of the message model, and the three counting variants
       fail (model-checking notes, Rejected variants).
   * - R3
     - A core reset in the middle of an 8-beat burst leaves the host counting
       the old burst, and a response outstanding across the reset completes a
       new message early.
     - high
     - ``core_rst_n`` also resets the AXI write link at both ends. No port
       takes a transfer in reset, and the framing rules discard a cut
       message.
     - Bench run ``core_reset``, which resets inside an 8-beat burst with
       writes outstanding and replays the stale-response trace. The variant
       whose host keeps its writes through the reset fails
       (model-checking notes).
   * - R4
     - A clock-gated queue context sees no clock edge during reset, because
       nothing asks for an update, and keeps its old state, so its
       completions never release. A reset pulse shorter than the synchronizer
       can be missed.
     - high
     - The synchronized reset is part of every clock gate's enable, and the
       interface specification states a minimum reset width.
     - Bench run ``core_reset``. The four-state simulation, in which no
       control output of the top is unknown after reset (commit f9170ef).
   * - R5
     - A first beat of another message arrives while the merger is locked in
       the open message's burst, or a last beat comes early. The burst never
       completes and ``pkt_ready`` stays low.
     - high
     - The framing rules close the open message with status framing, drop
       stray beats and pad the open burst with zero-strobe beats.
     - Bench run ``framing``, which also checks the one-cycle drop of
       ``pkt_ready`` at a close.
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
     - ``write_beats_per_kcycle`` of bench run ``workload``, 940 W beats per
       1,000 cycles (commit ca4a70a). See also B3.
   * - R8
     - Merging the four rows in the band sends four merge buses through the
       spine's north cut, far more wires than the spine has vertical tracks
       (plan, Spine).
     - high
     - The row registers form a chain up the spine, closed by one register
       at its north end. Each cut carries one merge bus and the latency stays
       at 12 edges.
     - "Top placement and the spine's routing demand" (the 40 um spine
       overflowed and was widened to 60 um, runs T2 to T4) and "Top from
       placement to GDS" (run T9 routes with no violation).
   * - R9
     - The top touches the slice's M6 power pins only where its straps cross
       them. With contacts 40 um apart the drop along M6 over the macros
       exceeds the slice's whole share and is counted by neither level (plan,
       Power grid and IR drop).
     - medium
     - M7 straps about every 10 um over the slices. The slice's IR analysis
       takes its sources only at those contacts.
     - The ``ir`` check of the slice's sign-off with its sources at those
       contacts: 0.84% on VDD and 0.70% on VSS in run S11 ("Slice sign-off
       runs"). The top's own share is judged by the ``ir`` check of the
       top, with feed points at the bumps. On the wider M8 and M9 mesh of
       runs T18 and T19 the top's own rows stay within 1.65%, and only the
       node at which the command feeds each slice's whole power exceeds 2%
       ("Top sign-off run"). Pending as a limit of the command.
   * - S1
     - A message cut off at the dispatcher (its queue disabled mid-message, or
       a first beat for another slice's queue while it is open) leaves an AXI
       burst open and hangs the engine.
     - high
     - The dispatcher samples the enable on the first beat and keeps it for
       the message. It applies the framing rules itself and sends an abort
       beat to the slice that owns the open message.
     - Bench runs ``framing`` and ``errors``.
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
     - Bench run ``overrun``, which reads ``FILL_DROPS`` on every queue. See
       also B2.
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
     - Bench run ``overrun``, with one-entry rings on every slice.
   * - S6
     - A core reset during a register access gives the next access a stale
       acknowledge.
     - medium
     - A core reset sets a block flag on the core side for 16 cycles and
       then until the request is seen low. Synchronized into ``cfg_clk``,
       it ends an access that the ``cfg_clk`` side has started and not yet
       acknowledged with ``reg_error``, and the core side runs no request
       raised before the ``cfg_clk`` side saw it. A request not yet started
       waits for the flag to clear, across any further core reset. The read
       data and error have no reset.
     - Bench runs ``core_reset`` and ``cfg_reset``.
   * - M1
     - With two message-table entries, three back-to-back short messages
       take entry 0 again while the first message's released completion
       still waits for the write stream.
     - high
     - A first beat whose queue has no free entry waits in the slice's input
       buffer with its credit held. An entry is freed when its completion is
       issued, not when it is released. Each queue has room for 8 messages
       in this build.
     - Bench run ``overrun``, which holds ``axi_awready`` low and checks that
       ``pkt_ready`` falls. The first-beat variant fails in the tracker
       model (model-checking notes).
   * - M2
     - Two messages reserve both slots of a two-slot ring. A release that
       also waits for ring space waits for the host, which waits for a
       completion, and both stop.
     - high
     - The release never looks at ``CONSUMER``. The ring slot is reserved
       when the message is accepted.
     - Bench run ``overrun``, with both completions written while
       ``CONSUMER`` is 0. The ring-space variant deadlocks in the message
       model.
   * - M3
     - A queue meets its stored count only in a cycle in which another
       queue holds the release stage, and the next response moves the count
       past it. With a compare for equality both of its messages wait for
       good.
     - high
     - A message is released when the response count has reached or passed
       the stored count, modulo 256. A queue has at most 16 writes
       outstanding, well within half the counter range.
     - Bench run ``ordering``, with two responses of one queue on
       consecutive cycles while another queue's completion waits. The
       equality variant deadlocks in the tracker model.
   * - B1
     - A message closed by a framing rule before its first scatter byte
       still took its queue's next descriptor, which was then lost to the
       message that should have used it.
     - high
     - A message takes a descriptor only with its first scatter byte.
     - Bench runs ``framing`` and ``scatter`` (commit ca4a70a).
   * - B2
     - An entry dropped for a full cache share left the rest of its
       descriptor behind and was never reported freed, so the fetcher's count
       of the share no longer matched the cache.
     - high
     - The rest of the descriptor is dropped with the entry, and its slots
       are reported freed on ``fill_free_*``.
     - Bench run ``overrun`` (commit ca4a70a).
   * - B3
     - The ``workload`` run wrote 845 W beats per 1,000 cycles against the
       bound of 900, and the bench check of sign-off run S7 failed on it.
       The top cannot use ``wr_request`` in the cycle after a starting pull,
       so a slice's single-beat writes left gaps between them.
     - high
     - The slice offers the write behind a single-beat write on ``wr_more``,
       so the top can start it with the next pull (interface specification,
       Flow control). Short pieces take single-row staging reads, and the
       credit loop is shorter.
     - Bench run ``workload``, 940 W beats per 1,000 cycles (commit
       ca4a70a). The bench check of sign-off run S9 ("Slice sign-off
       runs").

Release 1.1
-----------

The change of release 1.1 (the AXI write attributes from a top register,
made as a functional ECO on the routed top of release 1.0) was reviewed the
same way before any work on it, against its plan and the released design.
Findings E1 to E7 are its failing cases, and the plan was fixed for each.
The runs named in the last column are recorded in "ECO of release 1.1".

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan added a thirteenth bench run for the register. The bench
       already has twelve, the sign-off command's maximum, so its design
       check fails on the first landing.
     - high
     - No run is added. The reset value and read-back go into
       ``registers``, writes under AW back-pressure into ``stalls``, and the
       register after each reset alone into ``core_reset`` and
       ``cfg_reset``.
     - The ECO configuration's ``design`` and ``bench`` checks in CI and in
       the release run of 1.1.
   * - E2
     - An AW waits from edge t with ``axi_awready`` low, the register write
       takes effect at t+5 and ``reg_ack`` rises at t+30. Driven straight
       from the register block, AWPROT changes while AWVALID is high, which
       AXI forbids. Loaded with the address, the AW taken at t+60 carries
       the old value, so a rule stated on transfers has no bound. A path
       from the register block to the north pins would also miss the
       550 ps output budget.
     - high
     - The fields load into the AW output register with the address. The
       rule is stated at the edge where AWVALID rises: after ``reg_ack``
       the new value, before ``reg_req`` the old one however long the AW
       waits, and either value between (interface specification,
       Registers). The host model holds ``awcache`` and ``awprot`` steady
       while an AW waits.
     - Bench run ``stalls``: six writes under AW back-pressure, with an AW
       held across a write, AWs shown while a write is in flight and AWs
       shown after it, each case met at least once. A register that
       drives the fields straight to the port fails this run.
   * - E3
     - The reference model lies outside ``rtl/`` and ``tb/`` and both
       levels compile it. A model that knows the register expects a read of
       0x0008 to succeed, while the 1.0 RTL answers with ``reg_error``, so
       the slice's bench fails and with it the ``levels`` tie.
     - high
     - The model change is a patch in ``eco/`` too, which only the ECO's
       design file names. 0x0008 is an address that the 1.0 bench treats
       as unmapped.
     - ``rxe_slice`` sign-off in the release run of 1.1, on the unchanged
       bench and model.
   * - E4
     - The ECO configuration copies the allow entry for constant
       ``axi_awcache`` and ``axi_awprot``. Once registers drive them the
       names match nothing, and ``structure`` fails.
     - medium
     - The ECO configuration drops both names.
     - The ECO configuration's ``structure`` check.
   * - E5
     - The ECO adds seven registers to one chain. The scan shift check
       compares each chain with the stitching log of release 1.0 and finds
       the chain seven registers longer.
     - medium
     - The ECO stage writes its own chain report in the same form, and the
       scan shift simulation of the ECO's top reads it.
     - Scan shift through every chain of the ECO's top, and the bad input
       case in which the same netlist against the 1.0 log fails on the two
       longer chains (``sim-cases-eco``).
   * - E6
     - ``--release`` allows no open row and compares with a record that has
       no rows for the ECO configuration, and it cannot be combined with
       ``--record``.
     - medium
     - A recorded run first, then ``--release`` on each level, and the
       top's result, failing on its two ``ir`` rows, is recorded.
     - The release runs of 1.1.
   * - E7
     - Repair on a net shared with 1.0 drivers may resize or remove them,
       and legalization then moves their neighbours, which the ``frozen``
       placement check fails.
     - medium
     - Every 1.0 cell is locked in place and held from resizing and
       removal while the ECO repairs.
     - The ECO configuration's ``frozen`` check, and its goals of no cell
       moved or resized.

Release 1.2
-----------

The plan of release 1.2 (the memories' clocks gated by their chip enables,
both levels built anew with release 1.1's register in the source) was
reviewed before the work began. Findings P1 to P3 are its failing cases,
and the plan was fixed for each. The runs named in the last column are
recorded in "Power recovery of release 1.2".

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The locked set still held release 1.0's RTL and bench and the ECO's
       limits: folding the ECO's RTL patch into the source fails the
       ``lock`` check, removing the ECO's configuration removes a locked
       file, and the workload would come from 1.0's bench.
     - high
     - The locked set holds the two levels' limits and release 1.1's bench
       (1.0's bench with the ECO's bench patch applied); the RTL and the
       ECO's limits left it. The bench is copied in first and equals the
       ECO's patched copy byte for byte; the ECO's RTL and model patches
       are then applied in a commit of their own.
     - ``lock``, ``design`` and ``bench`` of ``rxe_top`` on the source with
       1.1 folded in (25,544 bench cycles, as 1.1), and in CI.
   * - P2
     - The wrapper's ``ICGx1`` allows 46 fF and rises in about 330 ps into
       one macro pin at SS against the tree's 60 ps bound; one gate for
       several macros fails outright. The 1.1 tree script takes each
       macro's clock net as a root and stops behind a gate ("no buffered
       register leaf"). The gate's enable has a deadline about 50 ps
       earlier than ``ce_in``'s.
     - medium
     - One gate a macro, driving the pin through a ``BUFx6f`` in the pin
       channel; the tree step rewritten to take the gates off the tree,
       tap each one level above 1.1's memory tap and then at the level
       that brings the pin nearest the registers' mean arrival. 1.1's
       slack into ``ce_in`` (at least 159.7 ps at SS) was read first and
       left room, so the gate takes the chip enable itself and no earlier
       enable is registered.
     - The gate's enable slack at SS after the tree and after routing
       (``make memory-paths``); the sign-off ``electrical``, ``clocks`` and
       ``slack`` checks of ``rxe_slice``.
   * - P3
     - The one-cycle reads end at more registers than the read holds:
       ``u_writer.wr_data`` takes the second staging row straight from the
       macros, and the cache read reaches ``u_scatter`` through the length
       clip. A gate on the macro branch alone adds its delay to the macro
       pins against all of them.
     - medium
     - Every endpoint of the reads is named in the plan (``hold_low``,
       ``hold_high``, ``u_writer.wr_data``, ``u_scatter.next_length`` and
       ``next_address``, the cache heads' ``stored_length`` and
       ``stored_address``); the tree's tap is chosen to balance the macro
       pins against the registers, and each path is recorded before and
       after.
     - The slice's sign-off ``slack`` at SS and FF, and the record of the
       memories' paths before and after (``make memory-paths``).
