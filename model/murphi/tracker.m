-- CONSTANTS

const
  QUEUES: 2;
  TABLE: 2;                 -- message table entries per queue
  MESSAGES: 3;              -- first beats on queue 0 in one run
  MAX_WRITES: 2;
  OTHER_MESSAGES: 2;        -- the same for queue 1
  OTHER_WRITES: 1;
  RESETS: 1;
  DEPTH: 6;                 -- writes outstanding on one ID

  TABLE_STALL: true;        -- a first beat waits for a free table entry
  EQUAL_COMPARE: false;     -- release only at response count equal to the stored count

  ISSUE_COMPLETION: 1;

-- TYPES

type
  queue_t: 0..QUEUES - 1;
  queue_or_none_t: 0..QUEUES;       -- QUEUES stands for none
  slot_t: 0..TABLE - 1;
  seq_t: 0..MESSAGES;
  writes_t: 0..MAX_WRITES;
  count_t: 0..MESSAGES * (MAX_WRITES + 1);
  depth_t: 0..DEPTH;
  kind_t: enum { WRITE, COMPLETION };

  -- Inputs of one cycle. An arrival is none, or a first beat on queue 0 with
  -- 0 to MAX_WRITES writes, or one on queue 1 with 0 to OTHER_WRITES. An
  -- issue is none, the released completion, or a write of a table entry.
  arrival_t: 0..MAX_WRITES + OTHER_WRITES + 2;
  issue_t: 0..QUEUES * TABLE + 1;

  entry_t: record
    received: boolean;
    final: boolean;           -- final write issued, or none to issue
    released: boolean;
    stored: count_t;
    seq: seq_t;               -- checker only
    writes: writes_t;         -- writes the message makes
    issued: writes_t;         -- writes issued so far
    acked: writes_t;          -- checker only
  end;

  request_t: record
    kind: kind_t;
    slot: slot_t;
    seq: seq_t;
  end;

  completion_t: record
    queue: queue_t;
    slot: slot_t;
    seq: seq_t;
  end;

  queue_state_t: record
    arrivals: seq_t;
    started: seq_t;
    released: seq_t;          -- release pointer
    produced: seq_t;
    issue_count: count_t;
    response_count: count_t;
    table: array [slot_t] of entry_t;

    outstanding: depth_t;
    pending: array [0..DEPTH - 1] of request_t;
  end;

var
  queues: array [queue_t] of queue_state_t;
  receiving: queue_t;         -- queue whose message is on the ingress
  completion: completion_t;   -- released, waiting for the write stream
  resets: 0..RESETS;
  both_counted: boolean;      -- last edge counted an issue and a response of one queue

-- FUNCTIONS

function budget(q: queue_t): seq_t;
begin
  return (q = 0 ? MESSAGES : OTHER_MESSAGES);
end;

function arrival_queue(arrival: arrival_t): queue_t;
begin
  return (arrival <= MAX_WRITES + 1 ? 0 : 1);
end;

function arrival_writes(arrival: arrival_t): writes_t;
begin
  return (arrival <= MAX_WRITES + 1 ? arrival - 1 : arrival - MAX_WRITES - 2);
end;

function issue_queue(issue: issue_t): queue_t;
begin
  return (issue - 2) / TABLE;
end;

function issue_slot(issue: issue_t): slot_t;
begin
  return (issue - 2) % TABLE;
end;

function ready(q: queue_t): boolean;
begin
  alias qs: queues[q] do
    if qs.released = qs.started then
      return false;
    endif;
    alias entry: qs.table[qs.released % TABLE] do
      if !entry.received | !entry.final then
        return false;
      endif;
      if EQUAL_COMPARE then
        return qs.response_count = entry.stored;
      endif;
      return qs.response_count >= entry.stored;
    endalias;
  endalias;
end;

function both_ready(): boolean;
begin
  return isundefined(completion.seq) & ready(0) & ready(1);
end;

function can_arrive(q: queue_t): boolean;
begin
  alias qs: queues[q] do
    return qs.arrivals < budget(q)
           & (!TABLE_STALL | isundefined(qs.table[qs.started % TABLE].seq));
  endalias;
end;

-- The final write needs no received mark. The scatter path and the staging
-- path report to the tracker separately, so either can come first.
function can_issue(q: queue_t; slot: slot_t): boolean;
begin
  alias entry: queues[q].table[slot] do
    return !isundefined(entry.seq) & entry.issued < entry.writes;
  endalias;
end;

procedure push(q: queue_t; kind: kind_t; slot: slot_t; seq: seq_t);
begin
  alias qs: queues[q] do
    assert qs.outstanding < DEPTH "too many writes outstanding for the model";
    qs.pending[qs.outstanding].kind := kind;
    qs.pending[qs.outstanding].slot := slot;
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

-- START

procedure initialize();
begin
  undefine queues;
  for q: queue_t do
    alias qs: queues[q] do
      qs.arrivals := 0;
      qs.started := 0;
      qs.released := 0;
      qs.produced := 0;
      qs.issue_count := 0;
      qs.response_count := 0;
      qs.outstanding := 0;
    endalias;
  endfor;
  undefine receiving;
  undefine completion;
  resets := 0;
  both_counted := false;
end;

startstate
begin
  initialize();
end;

-- CLOCK

-- One rule firing is one core_clk edge. Every guard reads the registers as
-- they were before the edge, so the release stage sees a stored count or a
-- response one cycle after it was written.
ruleset
  arrival: arrival_t;
  finish: boolean;
  issue: issue_t;
  respond: queue_or_none_t;
  prefer: queue_t
do
  rule "clock"
    -- ingress
    (!finish | !isundefined(receiving))
    & (arrival = 0
       | (isundefined(receiving) | finish) & can_arrive(arrival_queue(arrival)))

    -- write stream, completion first
    & (issue != ISSUE_COMPLETION | !isundefined(completion.seq))
    & (issue <= ISSUE_COMPLETION
       | isundefined(completion.seq) & can_issue(issue_queue(issue), issue_slot(issue)))

    -- one response a cycle
    & (respond = QUEUES | queues[respond].outstanding > 0)

    -- release arbitration
    & (prefer = 0 | both_ready())
  ==>
  var
    release: queue_or_none_t;
    slot: slot_t;
    head: request_t;
    waiting: completion_t;
  begin
    waiting := completion;
    both_counted := respond < QUEUES
                    & (issue > ISSUE_COMPLETION & issue_queue(issue) = respond
                       | issue = ISSUE_COMPLETION & waiting.queue = respond);

    -- RELEASE
    -- The release stage waits while a released completion is still in the
    -- completion register, and either queue may win when both are ready.
    release := QUEUES;
    if isundefined(completion.seq) then
      if ready(prefer) then
        release := prefer;
      elsif ready((prefer + 1) % QUEUES) then
        release := (prefer + 1) % QUEUES;
      endif;
    endif;

    if release < QUEUES then
      alias qs: queues[release] do
        slot := qs.released % TABLE;
        alias entry: qs.table[slot] do
          assert entry.seq = qs.released "release pointer off its message";
          assert entry.acked = entry.writes "completion released before every write of its message was acknowledged";
          entry.released := true;
          completion.queue := release;
          completion.slot := slot;
          completion.seq := entry.seq;
        endalias;
        qs.released := qs.released + 1;
      endalias;
    endif;

    -- COMPLETION ISSUE
    if issue = ISSUE_COMPLETION then
      alias qs: queues[waiting.queue] do
        alias entry: qs.table[waiting.slot] do
          assert !isundefined(entry.seq) & entry.released & entry.seq = waiting.seq "completion frees another message's entry";
          assert entry.seq = qs.produced "completion out of sequence order";
          assert entry.acked = entry.writes "completion issued before every write of its message was acknowledged";
          undefine entry;
        endalias;
        qs.issue_count := qs.issue_count + 1;
        push(waiting.queue, COMPLETION, waiting.slot, waiting.seq);
        qs.produced := qs.produced + 1;
      endalias;
      undefine completion;
    endif;

    -- WRITE ISSUE
    if issue > ISSUE_COMPLETION then
      alias qs: queues[issue_queue(issue)] do
        alias entry: qs.table[issue_slot(issue)] do
          entry.issued := entry.issued + 1;
          qs.issue_count := qs.issue_count + 1;
          push(issue_queue(issue), WRITE, issue_slot(issue), entry.seq);
          if entry.issued = entry.writes then
            entry.final := true;
            entry.stored := qs.issue_count;
          endif;
        endalias;
      endalias;
    endif;

    -- RESPONSE
    if respond < QUEUES then
      alias qs: queues[respond] do
        head := qs.pending[0];
        pop(respond);
        assert qs.response_count < qs.issue_count "write response with no write outstanding";
        qs.response_count := qs.response_count + 1;
        if head.kind = WRITE then
          alias entry: qs.table[head.slot] do
            assert !isundefined(entry.seq) & entry.seq = head.seq "write response for a completed message";
            entry.acked := entry.acked + 1;
          endalias;
        endif;
      endalias;
    endif;

    -- INGRESS
    -- A message without writes stores the issue count at its last beat.
    if finish then
      alias qs: queues[receiving] do
        alias entry: qs.table[(qs.started - 1) % TABLE] do
          entry.received := true;
          if entry.writes = 0 then
            entry.final := true;
            entry.stored := qs.issue_count;
          endif;
        endalias;
      endalias;
      undefine receiving;
    endif;

    if arrival > 0 then
      alias qs: queues[arrival_queue(arrival)] do
        slot := qs.started % TABLE;
        assert isundefined(qs.table[slot].seq) "table entry reused before its completion";
        qs.table[slot].seq := qs.started;
        qs.table[slot].writes := arrival_writes(arrival);
        qs.table[slot].issued := 0;
        qs.table[slot].acked := 0;
        qs.table[slot].received := false;
        qs.table[slot].final := false;
        qs.table[slot].released := false;
        qs.arrivals := qs.arrivals + 1;
        qs.started := qs.started + 1;
      endalias;
      receiving := arrival_queue(arrival);
    endif;
  end;
endruleset;

-- RESET

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  both_counted := false;
  undefine receiving;
  undefine completion;
  for q: queue_t do
    alias qs: queues[q] do
      qs.started := 0;
      qs.released := 0;
      qs.produced := 0;
      qs.issue_count := 0;
      qs.response_count := 0;
      undefine qs.table;
      qs.outstanding := 0;
      undefine qs.pending;
    endalias;
  endfor;
end;

-- END OF RUN

-- A finished run starts over, so that the only states without a way forward
-- are those in which a message can no longer complete.
rule "start over"
  isundefined(receiving)
  & isundefined(completion.seq)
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

invariant "pointers in order"
  forall q: queue_t do
    queues[q].produced <= queues[q].released
    & queues[q].released <= queues[q].started
    & queues[q].started - queues[q].produced <= TABLE
  endforall;

invariant "stored count reached before every write of the message is acknowledged"
  forall q: queue_t do
    forall slot: slot_t do
      isundefined(queues[q].table[slot].seq)
      | !queues[q].table[slot].final
      | queues[q].response_count < queues[q].table[slot].stored
      | queues[q].table[slot].acked = queues[q].table[slot].writes
    endforall
  endforall;

cover "issue and response on one queue in one cycle" both_counted;

cover "both queues ready for the release stage" both_ready();

cover "first beat waits for a table entry"
  isundefined(receiving)
  & exists q: queue_t do
      queues[q].arrivals < budget(q)
      & !isundefined(queues[q].table[queues[q].started % TABLE].seq)
    endexists;
