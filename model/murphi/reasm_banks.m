-- Reassembly banks of the request table, cycle by cycle.
-- Beat j of an entry goes to bank j mod 2. Each bank is single-port: in one cycle it is
-- read or written. The reader takes the head row's beats in order, one a cycle, and
-- always gets its bank; an arriving beat waits in its bank's write buffer until the bank
-- is free. rready is low while either write buffer is full. One rule is one clock cycle;
-- the rule's parameter picks which entry's burst returns a beat in that cycle (or none).
-- We check that no buffer overflows, that the reader only reads beats already in the
-- array, and that a head row whose beats have all arrived retires within a bounded time.

-- Five entries is the smallest size at which both write buffers fill: without the
-- rready rule a buffer of two overflows there.

const
  ENTRIES: 5;
  BEATS: 4;
  DEPTH: 2;
  PATIENCE: 12;

type
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  beat_t: 0..BEATS-1;
  arrived_t: 0..BEATS;
  bank_t: 0..1;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  pending_t: record
    entry: entry_t;
    beat: beat_t;
  end;

var
  alloc_ptr: entry_t;
  head_ptr: entry_t;
  used: count_t;
  arrived: array[entry_t] of arrived_t;
  written: array[entry_t] of array[beat_t] of boolean;
  buffer: array[bank_t] of array[slot_t] of pending_t;
  fill: array[bank_t] of fill_t;
  reading: boolean;
  read_beat: beat_t;
  waited: 0..PATIENCE;

function row_complete(e: entry_t): boolean;
begin
  return forall j: beat_t do written[e][j] endforall;
end;

procedure pop(b: bank_t);
begin
  for i: slot_t do
    if i < fill[b] - 1 then
      buffer[b][i] := buffer[b][i + 1];
    endif;
  endfor;
  undefine buffer[b][fill[b] - 1];
  fill[b] := fill[b] - 1;
end;

startstate "reset"
begin
  alloc_ptr := 0;
  head_ptr := 0;
  used := 0;
  for e: entry_t do
    arrived[e] := 0;
    for j: beat_t do
      written[e][j] := false;
    endfor;
  endfor;
  undefine buffer;
  for b: bank_t do
    fill[b] := 0;
  endfor;
  reading := false;
  undefine read_beat;
  waited := 0;
end;

-- choice = ENTRIES means no beat arrives in this cycle.
ruleset choice: 0..ENTRIES do
  rule "clock cycle"
    true
  ==>
  var read_bank: bank_t;
  var bank_read: array[bank_t] of boolean;
  var ready: boolean;
  var e: entry_t;
  var j: beat_t;
  var b: bank_t;
  begin
    -- rready from this cycle's buffer state
    ready := fill[0] < DEPTH & fill[1] < DEPTH;

    -- reader: start on a complete head row, or go on with the current one
    for k: bank_t do
      bank_read[k] := false;
    endfor;
    if !reading & used > 0 then
      if row_complete(head_ptr) then
        reading := true;
        read_beat := 0;
      endif;
    endif;
    if reading then
      read_bank := read_beat % 2;
      bank_read[read_bank] := true;
      assert written[head_ptr][read_beat] "the reader read a beat that is not in the array";
      if read_beat = BEATS - 1 then
        for k: beat_t do
          written[head_ptr][k] := false;
        endfor;
        arrived[head_ptr] := 0;
        head_ptr := (head_ptr + 1) % ENTRIES;
        used := used - 1;
        reading := false;
        undefine read_beat;
        waited := 0;
      else
        read_beat := read_beat + 1;
      endif;
    endif;

    -- writes drain into banks that the reader left free
    for k: bank_t do
      if !bank_read[k] & fill[k] > 0 then
        written[buffer[k][0].entry][buffer[k][0].beat] := true;
        pop(k);
      endif;
    endfor;

    -- one R beat, if the memory offers one and rready is high
    if choice < ENTRIES & ready then
      e := choice;
      if (alloc_ptr + ENTRIES - head_ptr) % ENTRIES < used | used = ENTRIES then
        -- entry e is allocated when it lies between head and alloc
        if arrived[e] < BEATS & ((e + ENTRIES - head_ptr) % ENTRIES < used) then
          j := arrived[e];
          b := j % 2;
          assert fill[b] < DEPTH "a write buffer overflowed";
          buffer[b][fill[b]].entry := e;
          buffer[b][fill[b]].beat := j;
          fill[b] := fill[b] + 1;
          arrived[e] := arrived[e] + 1;
        endif;
      endif;
    endif;

    -- the table allocates a row whenever an entry is free
    if used < ENTRIES then
      arrived[alloc_ptr] := 0;
      alloc_ptr := (alloc_ptr + 1) % ENTRIES;
      used := used + 1;
    endif;

    -- a head row whose beats have all arrived must retire soon
    if used > 0 & arrived[head_ptr] = BEATS then
      assert waited < PATIENCE "a complete head row waited too long";
      waited := waited + 1;
    endif;
  end;
endruleset;

invariant "buffered beats belong to allocated entries"
  forall k: bank_t do
    forall i: slot_t do
      i < fill[k] -> (buffer[k][i].entry + ENTRIES - head_ptr) % ENTRIES < used
    endforall
  endforall;
