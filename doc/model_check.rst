Model-checking notes
====================

We check write ordering and release in two Murphi models before the
ordering tracker's RTL is written. The message model follows whole messages,
their writes, the host's responses and reads, and core resets. The tracker
model follows the tracker of one slice cycle by cycle. Both are in
``model/murphi`` and are checked with Rumur 2025.02.02, its generated C
compiled with ``gcc -O2 -mcx16``. ``make model`` builds and runs them, and
the rejected variants below, outside CI. Logs and traces go to the model
build folder (``MODEL_BUILD``, by default ``build/model``). A run that
crashes or passes ``MODEL_TIMEOUT`` (300 s) fails.

Message model
-------------

``messages.m`` has two queues that share the ingress and the response path.
Each queue has its own AXI ID, a ring of two slots with two inline slots, and
a message table with one entry per ring slot.

* A first beat is accepted when ``STARTED - CONSUMER`` is below the ring
  size, which reserves the ring slot, the inline slot and the table entry.
  Otherwise the message is discarded. Messages never interleave on the
  ingress.
* A message makes zero, one or two writes. The first is an inline write,
  the second a scatter write. Writes of different messages and queues issue
  in any order, and a message's final write needs its last beat.
* Per queue, the issue counter and the response counter count every write
  on the ID, completions included. The final write stores the issue count in
  the message's entry. The completion of the oldest unreleased message is
  issued once its last beat is in, its final write is issued and the response
  count has reached the stored count.
* The host answers each ID in issue order after any delay, with IDs
  interleaved in any way. It reads each completion from the ring, frees the
  ring and inline slot, and later writes ``CONSUMER``. It may stop reading a
  queue for good at any time.
* A core reset may come at any time. It clears the engine and the host's
  outstanding writes (the host interface resets its write port with it), and
  the driver restarts its rings.

These events are errors: a response with nothing outstanding on its ID, a
completion issued before every write of its message was acknowledged, a
completion for a ring slot that the host has not read, a completion out of
sequence order, a first beat that finds its ring slot or table entry still
in use, and an inline write to a slot that the host has not read.

Cases A, B and C of the design review (finding R2) are states of this model.
Each is written as a cover, and the passing run reaches all three.

Tracker model
-------------

``tracker.m`` is one slice with two queues. One rule firing is one edge of
``core_clk``, and all inputs of that cycle are chosen together: at most one
ingress event (a first beat, or the received mark of the message on the
ingress, or both), at most one write start, and at most one write response.
Every guard reads the registers as they were before the edge.

* Per queue: issue counter, response counter, release pointer, and a message
  table of two entries. Each entry holds the received mark, the final-write
  mark, the release mark and the stored issue count.
* Per slice: the completion register, which holds one released completion
  until the write stream takes it. Completions go first on the write stream.
* An issue and a response on one queue's counters in the same cycle both
  count. The stored count is written at the edge that issues the final
  write, and the release stage sees it one cycle later. The final write and
  the received mark may come in either order.
* The release stage takes the oldest message of a queue when it is received,
  its final write is issued and the response count has reached its stored
  count. It releases one queue a cycle, either queue when both are ready, and
  waits while the completion register is full. The entry is freed when its
  completion is issued.
* A first beat whose table entry is still in use waits.

The checks are the message model's, and in addition a release pointer that
does not point at its message, and a completion that frees another message's
entry.

Both models hold this invariant in every state, which is the data check on
the stored counts: once a message's final write is issued and the response
count has reached its stored count, every write of that message has been
acknowledged.

Deadlock
--------

Rumur's liveness check took over six minutes on the tracker model, so we use
its deadlock check (stuttering) instead. A run is bounded by its message and
reset budgets, and a finished run starts over, so the only states that no
rule can change are those in which a message can no longer complete. Every
other rule spends a budget or moves a count forward, so a deadlock that the
reset does not clear ends in such a state. A reset may also come first, so
every deadlock is reached once more with the reset already spent. The host's
option to stop reading checks that a queue whose host stops reading holds
up no other queue. Deadlock traces end with the core reset and the host stops spent,
because the check needs every other rule used up. They play no part in the
fault.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Tracker model
   * - Queues
     - 2
     - 2, in one slice
   * - Ring slots per queue
     - 2
     - not modeled
   * - Table entries per queue
     - 2
     - 2
   * - Messages per run, queue 0 and queue 1
     - 3 and 2
     - 3 and 2
   * - Writes per message, queue 0 and queue 1
     - 0 to 2 and 0 to 1
     - 0 to 2 and 0 to 1
   * - Core resets per run
     - 1
     - 1

Queue 1 is smaller than queue 0 to keep the runs within five minutes. With
three messages of up to two writes on both queues, the message model had not
finished after 30 minutes and 8.7 GB.

Measured with two threads on a busy 15-core machine:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
   * - ``messages.m``
     - 7,549,592
     - 40,857,476
     - 85 to 92 s
     - 555 MB
   * - ``tracker.m``
     - 1,145,182
     - 9,903,061
     - 90 to 94 s
     - 84 MB

Neither model finds a fault in the specified protocol. A clean ``make
model``, with the nine verifiers compiled, takes about five minutes.

Rejected variants
-----------------

Each variant sets one or two constants and must fail with the listed error.
It runs on one thread, so the search is breadth first and the trace is a
shortest one. Each trace is written up as a bench case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Constants
     - Error
     - States
     - Case, bench run
   * - One response counter per message, credited to the oldest message with
       a write outstanding
     - ``COUNTING = MESSAGE_COUNT``
     - completion before its write's response, in 7 steps
     - 3,174
     - ``murphi_case_b.txt``, ``ordering``
   * - The same, with writes issued in message order
     - also ``ORDERED_WRITES = true``
     - completion before its write's response, in 8 steps
     - 4,950
     - ``murphi_case_a.txt``, ``ordering``
   * - Per-queue counters without a stored count, released when nothing is
       outstanding
     - ``COUNTING = LIVE_COUNT``
     - completion before its write is issued, in 3 steps
     - 57
     - ``murphi_case_c.txt``, ``ordering``
   * - Host interface keeps its outstanding writes through a core reset
     - ``HOST_RESET = false``
     - stored count reached with a write unacknowledged, in 7 steps
     - 4,225
     - ``murphi_reset_stale_response.txt``, ``core_reset``
   * - Release also waits for ``STARTED - CONSUMER`` below the ring size
     - ``RELEASE_SPACE = true``
     - deadlock
     - 97,989
     - ``murphi_ring_full_release.txt``, ``overrun``
   * - A first beat does not wait for its table entry
     - ``TABLE_STALL = false``
     - table entry reused, in 3 cycles
     - 72
     - ``murphi_table_full.txt``, ``overrun``
   * - Release only when the response count equals the stored count
     - ``EQUAL_COMPARE = true``
     - deadlock, in 6 cycles
     - 466,632
     - ``murphi_release_missed.txt``, ``ordering``

Counterexamples
---------------

* **Case A.** M0 has no write and M1 one write. C0 is issued, then M1's
  write W1. The response of C0 goes to M1 under per-message counting, and C1
  follows before W1 is acknowledged. The bench returns C0's response fast and
  W1's late, and checks that C1 follows W1's response.
* **Case B.** M0 has one write W0, and M1's first write issues ahead of it.
  The response of M1's write goes to M0, and C0 follows before W0 is
  acknowledged. The review's form (I0, I1, S0, S1 for two 100 B messages with
  a split of 64) fails the same way, since the responses of I0 and I1 give M0
  two of two while S0 is outstanding. The bench checks that C0 follows the
  response of M0's last write.
* **Case C.** M0's last beat is in, its only write not yet issued, and
  nothing is outstanding on the ID, so a release that waits only for the
  outstanding writes lets C0 out before the write. The bench holds M0's scatter write behind
  ``axi_awready`` low after its inline write is acknowledged.
* **Stale response.** A write is outstanding when ``core_rst_n`` falls. If
  the host kept it, its response would arrive while the first write after
  the reset is outstanding, count for it, and release that message early.
  ``STRAY_RESPONSES`` does not see it, because a write is outstanding. The
  bench resets its host port with the core, sends a one-write message at the
  first cycles after ``pkt_ready`` rises, and checks the order of its
  completion and that ``STRAY_RESPONSES`` stays 0.
* **Release waiting for ring space.** Two messages reserve both slots of a
  two-slot ring. A release that waits for a free slot waits for the host,
  which waits for a completion. The bench checks that both completions are
  written while ``CONSUMER`` is still 0, and a third message is counted in
  ``OVERRUNS``.
* **Full table.** With two entries, three back-to-back messages of 20 B take
  entry 0 again while M0's released completion is still waiting for the write
  stream. The bench holds ``axi_awready`` low while it sends more messages
  to one queue than its table holds, and checks that ``pkt_ready`` falls and
  that every completion is written once and in order.
* **Equal compare.** Queue A's first message meets its stored count only in
  the cycle in which queue B's completion holds the release stage, and the
  next response moves the count past it. Both messages of queue A then wait
  for good. The bench returns two responses of one queue on consecutive
  cycles while another queue of the slice has a completion waiting.

One trace came from the model itself. The first run with ``HOST_RESET =
false`` stopped at the stale response with nothing outstanding, because the
model then treated every such response as an error. The engine drops those
responses by specification, so the variant now drops them too and the trace
shows the early release. In the specified model such a response is still an
error.

Decisions
---------

The interface specification and the plan did not settle these points. Each
is written as a rule for the specification.

* A message with no inline or scatter write stores the issue count at its
  last beat (or framing close). It waits only for the completions of older
  messages.
* A message is released when the response count has reached or passed its
  stored count, compared modulo the counter width. With n-bit counters that
  is ``(response count - stored count) mod 2^n`` below ``2^(n-1)``, so half
  the counter range must exceed the number of writes one queue can have
  issued and not yet acknowledged. A compare for equality deadlocks.
* The release needs both the received mark and the final write, in either
  order.
* A first beat whose queue has no free message table entry waits in the
  slice's input buffer, with its credit held, until the oldest entry's
  completion has been issued. The entry is freed when its completion is
  issued, not when it is released. The specification must give the number
  of entries per queue, which the ring size does not bound.
* The release never looks at ``CONSUMER``. The ring slot is reserved at
  acceptance, so every accepted message has its slot.
* ``PRODUCER`` counts a completion when its slice hands it to the write
  stream, before AXI takes it. A host finds new completions by their sequence
  numbers in the ring, as the models do, and not by ``PRODUCER``.
* A slice releases at most one completion a cycle, and its completions reach
  the write stream in release order. Which queue wins when several are ready
  is free.
* No response of a write issued before a core reset reaches the engine after
  it. ``STRAY_RESPONSES`` alone cannot protect the counters, because a stale
  response that meets an outstanding write is counted.
* A write outstanding at a core reset either reaches host memory before the
  reset is released or never does, and after the reset the driver reads its
  rings from slot 0 as empty. The model assumes both. The host interface and
  the driver must guarantee them.

Open points
-----------

* A full message table holds up the ingress of every queue until the slow
  queue's responses return. The statement that queues are independent holds
  for the host's reading, not for its write responses.

What the models leave out
-------------------------

* Beats, data, byte lanes and bursts. A write is one event.
* Scatter descriptors and the fill port, write errors and status values, and
  framing closes, which end a message like a last beat.
* The register port and ``cfg_rst_n``.
* Counter and sequence wrap. A run issues at most nine writes on one ID.
* More than two writes a message, three messages a queue, two ring slots or
  one core reset a run.
* In the tracker model, the ring and ``CONSUMER`` (the ring is taken as
  larger than the table), staging reads and the pull timing of the write
  stream (a write starts in one cycle), and the latency of responses, which
  may return in the cycle after the issue. Inputs may arrive in the first
  cycle after a reset, earlier than ``pkt_ready`` allows.
* Other slices. Each slice has its own release stage, and slices share only
  the ingress and the merger, whose order per ID the merge chain keeps.
