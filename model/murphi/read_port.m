-- Read-port protocol of one slice across a rail loss.
-- The request table issues row reads with ARID = entry number, the always-on read port
-- forwards them, and the memory returns each burst's beats in order per ID but in any
-- order across IDs. A rail loss clears the slice, which later reuses the same ARIDs.
-- We check that every beat the slice takes belongs to the request that now holds its
-- entry, that rows retire in order, and that the system never deadlocks.
-- FLUSH = false models the plan before the second review: the port drops a pending AR
-- and the slice restarts while old bursts are still outstanding.

const
  ENTRIES: 2;
  BEATS: 2;
  QMAX: 4;
  FLUSH: true;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  beat_t: 0..BEATS;
  epoch_t: 0..1;
  qidx_t: 0..QMAX-1;
  qcount_t: 0..QMAX;
  burst_t: record
    id: entry_t;
    epoch: epoch_t;
    left: 1..BEATS;
  end;

var
  -- slice
  alive: boolean;
  epoch: epoch_t;
  alloc_ptr: entry_t;
  head_ptr: entry_t;
  used: count_t;
  got: array[entry_t] of beat_t;

  -- always-on read port
  hold: boolean;
  ar_pending: boolean;
  ar_id: entry_t;
  ar_epoch: epoch_t;
  outstanding: qcount_t;

  -- memory: bursts in the order they were accepted
  queue: array[qidx_t] of burst_t;
  queued: qcount_t;

procedure clear_slice();
begin
  alloc_ptr := 0;
  head_ptr := 0;
  used := 0;
  for e: entry_t do
    got[e] := 0;
  endfor;
end;

procedure drop_burst(k: qidx_t);
begin
  for i: qidx_t do
    if i >= k & i < queued - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

startstate "reset"
begin
  alive := true;
  epoch := 0;
  clear_slice();
  hold := false;
  ar_pending := false;
  undefine ar_id;
  undefine ar_epoch;
  outstanding := 0;
  undefine queue;
  queued := 0;
end;

-- The table allocates its next entry and presents a row read.
rule "slice issues AR"
  alive & !hold & !ar_pending & used < ENTRIES
==>
begin
  ar_pending := true;
  ar_id := alloc_ptr;
  ar_epoch := epoch;
  got[alloc_ptr] := 0;
  alloc_ptr := (alloc_ptr + 1) % ENTRIES;
  used := used + 1;
end;

-- The network accepts the read.
rule "memory accepts AR"
  ar_pending & queued < QMAX
==>
begin
  queue[queued].id := ar_id;
  queue[queued].epoch := ar_epoch;
  queue[queued].left := BEATS;
  queued := queued + 1;
  outstanding := outstanding + 1;
  ar_pending := false;
  undefine ar_id;
  undefine ar_epoch;
end;

-- The memory returns one beat of burst k, which must be the oldest burst of its ID.
ruleset k: qidx_t do
  rule "memory returns a beat"
    k < queued
    & forall i: qidx_t do (i < k) -> queue[i].id != queue[k].id endforall
    & (alive & !hold | FLUSH & hold)
  ==>
  var id: entry_t;
  var old: epoch_t;
  var last: boolean;
  begin
    id := queue[k].id;
    old := queue[k].epoch;
    last := queue[k].left = 1;
    if last then
      drop_burst(k);
      outstanding := outstanding - 1;
    else
      queue[k].left := queue[k].left - 1;
    endif;

    -- While held, the port takes the beat and drops it.
    if !hold then
      assert old = epoch "a beat of an earlier power epoch reached the table";
      assert got[id] < BEATS "a beat for an entry that expects no more";
      got[id] := got[id] + 1;
    endif;
  end;
endruleset;

-- The head row is complete: it retires and frees its entry.
rule "slice retires head"
  alive & used > 0 & got[head_ptr] = BEATS
==>
begin
  got[head_ptr] := 0;
  head_ptr := (head_ptr + 1) % ENTRIES;
  used := used - 1;
end;

-- rail_good falls: isolate, clear the slice, hold the port.
rule "rail lost"
  alive
==>
begin
  alive := false;
  hold := true;
  clear_slice();
  if !FLUSH then
    ar_pending := false;
    undefine ar_id;
    undefine ar_epoch;
  endif;
end;

-- Power-up: with the flush, reset is held until no burst is outstanding.
rule "power up"
  !alive & (!FLUSH | outstanding = 0 & !ar_pending)
==>
begin
  alive := true;
  hold := false;
  epoch := 1 - epoch;
  clear_slice();
end;

invariant "entries in use match the pointers"
  used = ENTRIES | (alloc_ptr + ENTRIES - head_ptr) % ENTRIES = used;

invariant "outstanding count matches the memory"
  outstanding = queued;
