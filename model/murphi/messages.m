-- CONSTANTS

const
  QUEUES: 2;
  RING: 2;                  -- ring slots, inline slots and table entries per queue
  MESSAGES: 3;              -- first beats on queue 0 in one run
  MAX_WRITES: 2;            -- inline write, then scatter write
  OTHER_MESSAGES: 2;        -- the same for queue 1
  OTHER_WRITES: 1;
  RESETS: 1;
  DEPTH: 8;                 -- writes outstanding on one ID

  STORED_COUNT: 0;          -- per-queue counters, issue count stored at the final write
  MESSAGE_COUNT: 1;         -- one response counter per message, credited to the oldest
  LIVE_COUNT: 2;            -- per-queue counters, released when nothing is outstanding
  COUNTING: STORED_COUNT;

  HOST_RESET: true;         -- the host interface resets its write port with core_rst_n
  ORDERED_WRITES: false;    -- no write passes a write of an older message
  RELEASE_SPACE: false;     -- release also waits for STARTED - CONSUMER < RING

-- TYPES

type
  queue_t: 0..QUEUES - 1;
  slot_t: 0..RING - 1;
  seq_t: 0..MESSAGES;
  writes_t: 0..MAX_WRITES;
  count_t: 0..MESSAGES * (MAX_WRITES + 1);
  depth_t: 0..DEPTH;
  kind_t: enum { WRITE, COMPLETION, STALE };

  entry_t: record
    seq: seq_t;
    writes: writes_t;
    issued: writes_t;
    received: boolean;
    stored: count_t;
    credited: writes_t;     -- MESSAGE_COUNT only
    acked: writes_t;        -- checker only
  end;

  request_t: record
    kind: kind_t;
    seq: seq_t;
  end;

  queue_state_t: record
    arrivals: seq_t;
    started: seq_t;
    produced: seq_t;
    consumer: seq_t;
    issue_count: count_t;
    response_count: count_t;
    table: array [slot_t] of entry_t;

    outstanding: depth_t;
    pending: array [0..DEPTH - 1] of request_t;
    ring: array [slot_t] of seq_t;
    inline: array [slot_t] of seq_t;
    read: seq_t;
    stopped: boolean;
  end;

var
  queues: array [queue_t] of queue_state_t;
  open: queue_t;            -- queue of the message on the ingress
  resets: 0..RESETS;

-- FUNCTIONS

function budget(q: queue_t): seq_t;
begin
  return (q = 0 ? MESSAGES : OTHER_MESSAGES);
end;

function write_limit(q: queue_t): writes_t;
begin
  return (q = 0 ? MAX_WRITES : OTHER_WRITES);
end;

procedure push(q: queue_t; kind: kind_t; seq: seq_t);
begin
  alias qs: queues[q] do
    assert qs.outstanding < DEPTH "too many writes outstanding for the model";
    qs.pending[qs.outstanding].kind := kind;
    qs.pending[qs.outstanding].seq := seq;
    qs.outstanding := qs.outstanding + 1;
  endalias;
end;

procedure pop(q: queue_t);
begin
  alias qs: queues[q] do
    for i := 0 to DEPTH - 2 do
      qs.pending[i] := qs.pending[i + 1];
    endfor;
    qs.outstanding := qs.outstanding - 1;
    undefine qs.pending[qs.outstanding];
  endalias;
end;

-- The response of a write credits the oldest message that has a write
-- outstanding, whichever message the write belonged to.
procedure credit_oldest(q: queue_t);
var
  done: boolean;
  seq: seq_t;
begin
  alias qs: queues[q] do
    done := false;
    for age := 0 to RING - 1 do
      if !done & qs.produced + age < qs.started then
        seq := qs.produced + age;
        alias entry: qs.table[seq % RING] do
          if entry.credited < entry.issued then
            entry.credited := entry.credited + 1;
            done := true;
          endif;
        endalias;
      endif;
    endfor;
  endalias;
end;

function older_writes_issued(q: queue_t; slot: slot_t): boolean;
var
  seq: seq_t;
begin
  alias qs: queues[q] do
    for age := 0 to RING - 1 do
      if qs.produced + age < qs.table[slot].seq then
        seq := qs.produced + age;
        if qs.table[seq % RING].issued < qs.table[seq % RING].writes then
          return false;
        endif;
      endif;
    endfor;
  endalias;
  return true;
end;

function releasable(q: queue_t): boolean;
begin
  alias qs: queues[q] do
    if qs.produced = qs.started then
      return false;
    endif;
    if RELEASE_SPACE & qs.started - qs.consumer >= RING then
      return false;
    endif;
    alias entry: qs.table[qs.produced % RING] do
      if !entry.received then
        return false;
      endif;
      switch COUNTING
      case STORED_COUNT:
        return entry.issued = entry.writes & qs.response_count >= entry.stored;
      case MESSAGE_COUNT:
        return entry.issued = entry.writes & entry.credited = entry.writes;
      else
        return qs.response_count = qs.issue_count;
      endswitch;
    endalias;
  endalias;
end;

-- START

procedure initialize();
begin
  undefine queues;
  for q: queue_t do
    alias qs: queues[q] do
      qs.arrivals := 0;
      qs.started := 0;
      qs.produced := 0;
      qs.consumer := 0;
      qs.issue_count := 0;
      qs.response_count := 0;
      qs.outstanding := 0;
      qs.read := 0;
      qs.stopped := false;
    endalias;
  endfor;
  undefine open;
  resets := 0;
end;

startstate
begin
  initialize();
end;

-- INGRESS

ruleset q: queue_t; writes: writes_t do
  rule "first beat"
    isundefined(open) & queues[q].arrivals < budget(q) & writes <= write_limit(q)
  ==>
  var
    slot: slot_t;
  begin
    alias qs: queues[q] do
      qs.arrivals := qs.arrivals + 1;
      if qs.started - qs.consumer < RING then
        slot := qs.started % RING;
        assert isundefined(qs.table[slot].seq) "table entry reused before its completion";
        assert isundefined(qs.ring[slot]) "ring slot reserved before the host read it";
        qs.table[slot].seq := qs.started;
        qs.table[slot].writes := writes;
        qs.table[slot].issued := 0;
        qs.table[slot].received := false;
        qs.table[slot].acked := 0;
        if COUNTING = MESSAGE_COUNT then
          qs.table[slot].credited := 0;
        endif;
        qs.started := qs.started + 1;
        open := q;
      endif;
    endalias;
  end;
endruleset;

-- A message without inline or scatter writes stores the issue count at its
-- last beat, so that it waits for nothing but the older completions.
rule "last beat"
  !isundefined(open)
==>
begin
  alias qs: queues[open] do
    alias entry: qs.table[(qs.started - 1) % RING] do
      entry.received := true;
      if COUNTING = STORED_COUNT & entry.writes = 0 then
        entry.stored := qs.issue_count;
      endif;
    endalias;
  endalias;
  undefine open;
end;

-- WRITES

ruleset q: queue_t; slot: slot_t do
  rule "issue write"
    !isundefined(queues[q].table[slot].seq)
    & queues[q].table[slot].issued < queues[q].table[slot].writes
    & (queues[q].table[slot].issued + 1 < queues[q].table[slot].writes
       | queues[q].table[slot].received)
    & (!ORDERED_WRITES | older_writes_issued(q, slot))
  ==>
  begin
    alias qs: queues[q] do
      alias entry: qs.table[slot] do
        if entry.issued = 0 then
          assert isundefined(qs.inline[slot]) "inline slot written before the host read it";
          qs.inline[slot] := entry.seq;
        endif;
        entry.issued := entry.issued + 1;
        qs.issue_count := qs.issue_count + 1;
        push(q, WRITE, entry.seq);
        if COUNTING = STORED_COUNT & entry.issued = entry.writes then
          entry.stored := qs.issue_count;
        endif;
      endalias;
    endalias;
  end;
endruleset;

ruleset q: queue_t do
  rule "issue completion"
    releasable(q)
  ==>
  var
    slot: slot_t;
  begin
    alias qs: queues[q] do
      slot := qs.produced % RING;
      alias entry: qs.table[slot] do
        assert entry.seq = qs.produced "completion out of sequence order";
        assert entry.acked = entry.writes "completion issued before every write of its message was acknowledged";
        assert isundefined(qs.ring[slot]) "second completion for a ring slot the host has not read";
        qs.ring[slot] := entry.seq;
        qs.issue_count := qs.issue_count + 1;
        push(q, COMPLETION, entry.seq);
        qs.produced := qs.produced + 1;
        undefine entry;
      endalias;
    endalias;
  end;
endruleset;

-- RESPONSES

ruleset q: queue_t do
  rule "response"
    queues[q].outstanding > 0
  ==>
  var
    head: request_t;
  begin
    alias qs: queues[q] do
      head := qs.pending[0];
      pop(q);

      -- The engine drops a response with no write outstanding on its ID.
      -- Only a stale one can do that, so it is an error unless the run
      -- keeps stale responses on purpose.
      if qs.response_count = qs.issue_count then
        assert !HOST_RESET "write response with no write outstanding";
        return;
      endif;
      qs.response_count := qs.response_count + 1;

      if head.kind = WRITE then
        alias entry: qs.table[head.seq % RING] do
          assert !isundefined(entry.seq) & entry.seq = head.seq "write response for a completed message";
          entry.acked := entry.acked + 1;
        endalias;
      endif;

      if COUNTING = MESSAGE_COUNT then
        credit_oldest(q);
      endif;
    endalias;
  end;
endruleset;

-- HOST

ruleset q: queue_t do
  rule "host reads completion"
    !queues[q].stopped & queues[q].read < queues[q].produced
  ==>
  var
    slot: slot_t;
  begin
    alias qs: queues[q] do
      slot := qs.read % RING;
      assert !isundefined(qs.ring[slot]) & qs.ring[slot] = qs.read "host found another sequence number in the ring";
      undefine qs.ring[slot];
      undefine qs.inline[slot];
      qs.read := qs.read + 1;
    endalias;
  end;

  rule "consumer write"
    queues[q].consumer < queues[q].read
  ==>
  begin
    queues[q].consumer := queues[q].read;
  end;

  rule "host stops reading"
    !queues[q].stopped
  ==>
  begin
    queues[q].stopped := true;
  end;
endruleset;

-- RESET

-- The driver restarts its rings with the engine, so host memory and the
-- read pointer clear too.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  undefine open;
  for q: queue_t do
    alias qs: queues[q] do
      qs.started := 0;
      qs.produced := 0;
      qs.consumer := 0;
      qs.issue_count := 0;
      qs.response_count := 0;
      undefine qs.table;
      if HOST_RESET then
        qs.outstanding := 0;
        undefine qs.pending;
      else
        for i := 0 to DEPTH - 1 do
          if i < qs.outstanding then
            qs.pending[i].kind := STALE;
          endif;
        endfor;
      endif;
      undefine qs.ring;
      undefine qs.inline;
      qs.read := 0;
    endalias;
  endfor;
end;

-- END OF RUN

-- A finished run starts over, so that the only states without a way forward
-- are those in which a message can no longer complete.
rule "start over"
  isundefined(open)
  & forall q: queue_t do
      queues[q].arrivals = budget(q)
      & queues[q].produced = queues[q].started
      & queues[q].outstanding = 0
    endforall
==>
begin
  initialize();
end;

-- PROPERTIES

invariant "stored count reached before every write of the message is acknowledged"
  COUNTING != STORED_COUNT
  | forall q: queue_t do
      forall slot: slot_t do
        isundefined(queues[q].table[slot].seq)
        | queues[q].table[slot].issued < queues[q].table[slot].writes
        | !queues[q].table[slot].received & queues[q].table[slot].writes = 0
        | queues[q].response_count < queues[q].table[slot].stored
        | queues[q].table[slot].acked = queues[q].table[slot].writes
      endforall
    endforall;

invariant "completions never pass the started messages"
  forall q: queue_t do
    queues[q].consumer <= queues[q].read
    & queues[q].read <= queues[q].produced
    & queues[q].produced <= queues[q].started
  endforall;

-- Case A: a completion's response returns ahead of two writes of a younger
-- message of the same queue.
cover "completion response ahead of a younger message's writes"
  exists q: queue_t do
      queues[q].outstanding >= 3
      & queues[q].pending[0].kind = COMPLETION
      & queues[q].pending[1].kind = WRITE
      & queues[q].pending[2].kind = WRITE
      & queues[q].pending[1].seq = queues[q].pending[2].seq
    endexists;

-- Case B: two messages issue their inline writes before their scatter writes.
cover "writes of two messages interleaved"
  exists q: queue_t do
      queues[q].outstanding >= 4
      & queues[q].pending[0].kind = WRITE
      & queues[q].pending[1].kind = WRITE
      & queues[q].pending[2].kind = WRITE
      & queues[q].pending[3].kind = WRITE
      & queues[q].pending[0].seq = queues[q].pending[2].seq
      & queues[q].pending[1].seq = queues[q].pending[3].seq
      & queues[q].pending[0].seq != queues[q].pending[1].seq
    endexists;

-- Case C: a received message's scatter write still waits while its inline
-- write and everything before it are acknowledged.
cover "received message with a write not yet issued and nothing outstanding"
  exists q: queue_t do
      exists slot: slot_t do
        !isundefined(queues[q].table[slot].seq)
        & queues[q].table[slot].received
        & queues[q].table[slot].writes = 2
        & queues[q].table[slot].issued = 1
        & queues[q].table[slot].acked = 1
        & queues[q].response_count = queues[q].issue_count
      endexists
    endexists;
