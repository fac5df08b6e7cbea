-- store side of the LSQ messages: store data, flush, head, core reset

const
  S: 4;
  W: 2;
  POSITIONS: 8;
  PIPES: 2;
  MOST_ALLOCATED: 2;
  -- false checks the head scrub as the specification states it
  SCRUB_NOT_AT_OR_AFTER: true;
  -- shifting is off only to print a trace in plain indices
  NORMALIZE: true;

type
  position: 0..POSITIONS-1;
  slot_index: 0..W-1;
  pipe: 0..PIPES-1;
  occupancy: 0..S;

  held_store: record
    valid: boolean;
    index: position;
    live: boolean;
  end;

var
  -- store queue, head kept at 0 or 1 by shifting every index
  head: position;
  count: occupancy;
  allocated_last: 0..MOST_ALLOCATED;
  allocated_before: 0..MOST_ALLOCATED;

  -- buffer and capture stage
  slots: array[slot_index] of held_store;
  captured: array[pipe] of held_store;
  captured_flush_valid: boolean;
  captured_flush: position;
  captured_head: position;

  -- inputs of the current cycle
  phase: 0..2;
  presented: array[pipe] of held_store;
  flush_valid: boolean;
  flush_index: position;
  reset_low: boolean;

function distance(a: position; b: position): position;
begin
  return (a + POSITIONS - b) % POSITIONS;
end;

function younger(a: position; b: position): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= S - 1;
end;

function older(a: position; b: position): boolean;
begin
  return younger(b, a);
end;

function at_or_after(a: position; b: position): boolean;
begin
  return distance(a, b) <= S - 1;
end;

function slot_of(a: position): slot_index;
begin
  return a % W;
end;

function stale_for_head(a: position; h: position): boolean;
begin
  if SCRUB_NOT_AT_OR_AFTER then
    return !at_or_after(a, h);
  else
    return older(a, h);
  end;
end;

procedure clear_held(var h: held_store);
begin
  h.valid := false;
  undefine h.index;
  undefine h.live;
end;

-- ghost: a store instance leaves the queue
procedure kill(a: position);
begin
  for j: slot_index do
    if slots[j].valid & slots[j].live & slots[j].index = a then
      slots[j].live := false;
    end;
  end;
  for p: pipe do
    if captured[p].valid & captured[p].live & captured[p].index = a then
      captured[p].live := false;
    end;
    if presented[p].valid & presented[p].live & presented[p].index = a then
      presented[p].live := false;
    end;
  end;
end;

-- buffer update at the edge, in the order of the specification
procedure apply_captured();
var
  x: position;
  j: slot_index;
  dropped: array[pipe] of boolean;
begin
  -- flush
  for k: slot_index do
    if slots[k].valid & captured_flush_valid then
      if at_or_after(slots[k].index, captured_flush) then
        clear_held(slots[k]);
      end;
    end;
  end;

  -- head scrub
  for k: slot_index do
    if slots[k].valid then
      if stale_for_head(slots[k].index, captured_head) then
        clear_held(slots[k]);
      end;
    end;
  end;

  -- writes
  for p: pipe do
    dropped[p] := true;
    if captured[p].valid then
      x := captured[p].index;
      j := slot_of(x);
      dropped[p] := stale_for_head(x, captured_head);
      if captured_flush_valid then
        dropped[p] := dropped[p] | at_or_after(x, captured_flush);
      end;
      if slots[j].valid then
        dropped[p] := dropped[p] | older(x, slots[j].index);
      end;
      for q: pipe do
        if q != p & captured[q].valid then
          if slot_of(captured[q].index) = j
             & (younger(captured[q].index, x) | (captured[q].index = x & q = 1)) then
            dropped[p] := true;
          end;
        end;
      end;
    end;
  end;
  for p: pipe do
    if !dropped[p] then
      slots[slot_of(captured[p].index)] := captured[p];
    end;
  end;
end;

procedure shift_position(var a: position; amount: position);
begin
  a := (a + POSITIONS - amount) % POSITIONS;
end;

-- rotate every index by an even amount so that the head is 0 or 1
procedure normalize();
var
  amount: position;
begin
  amount := head - head % W;
  if NORMALIZE & amount != 0 then
    shift_position(head, amount);
    shift_position(captured_head, amount);
    if captured_flush_valid then
      shift_position(captured_flush, amount);
    end;
    for j: slot_index do
      if slots[j].valid then
        shift_position(slots[j].index, amount);
      end;
    end;
    for p: pipe do
      if captured[p].valid then
        shift_position(captured[p].index, amount);
      end;
    end;
  end;
end;

startstate
begin
  head := 0;
  count := 0;
  allocated_last := 0;
  allocated_before := 0;
  for j: slot_index do
    clear_held(slots[j]);
  end;
  for p: pipe do
    clear_held(captured[p]);
    clear_held(presented[p]);
  end;
  captured_flush_valid := false;
  undefine captured_flush;
  captured_head := 0;
  phase := 0;
  flush_valid := false;
  undefine flush_index;
  reset_low := false;
end;

-- phase 0: store data on both pipes and core reset
ruleset first: 0..S; second: 0..S; reset_choice: boolean do
  rule "present store data"
    phase = 0 & (first = S | first < count) & (second = S | second < count)
  ==>
  var x: position;
  begin
    reset_low := reset_choice;
    if first < count then
      x := (head + first) % POSITIONS;
      presented[0].valid := true;
      presented[0].index := x;
      presented[0].live := true;
    end;
    if second < count then
      x := (head + second) % POSITIONS;
      presented[1].valid := true;
      presented[1].index := x;
      presented[1].live := true;
    end;
    phase := 1;
  end;
end;

-- phase 1: retirement and flush
ruleset retired: 0..S; flushed_from: 0..S do
  rule "move head and flush"
    phase = 1 & retired <= count & (flushed_from = S | retired + flushed_from < count)
  ==>
  var
    x: position;
    young: 0..S;
  begin
    for i: 0..S-1 do
      if i < retired then
        kill((head + i) % POSITIONS);
      end;
    end;
    head := (head + retired) % POSITIONS;
    count := count - retired;
    if allocated_last + allocated_before > count then
      if allocated_last > count then
        allocated_last := count;
      end;
      allocated_before := count - allocated_last;
    end;

    if flushed_from < S then
      flush_valid := true;
      flush_index := (head + flushed_from) % POSITIONS;
      for i: 0..S-1 do
        if i >= flushed_from & i < count then
          kill((head + i) % POSITIONS);
        end;
      end;
      young := allocated_last + allocated_before;
      if count - flushed_from >= young then
        allocated_last := 0;
        allocated_before := 0;
      elsif count - flushed_from >= allocated_last then
        allocated_before := young - (count - flushed_from);
        allocated_last := 0;
      else
        allocated_last := allocated_last - (count - flushed_from);
      end;
      count := flushed_from;
    end;
    phase := 2;
  end;
end;

-- phase 2: allocation, then the clock edge
ruleset allocated: 0..MOST_ALLOCATED do
  rule "allocate and clock"
    phase = 2 & count + allocated <= S
  ==>
  begin
    count := count + allocated;

    if reset_low then
      for j: slot_index do
        clear_held(slots[j]);
      end;
      for p: pipe do
        clear_held(captured[p]);
      end;
      captured_flush_valid := false;
      undefine captured_flush;
    else
      apply_captured();
      for p: pipe do
        if presented[p].valid then
          captured[p] := presented[p];
        else
          clear_held(captured[p]);
        end;
      end;
      captured_flush_valid := flush_valid;
      if flush_valid then
        captured_flush := flush_index;
      else
        undefine captured_flush;
      end;
    end;
    captured_head := head;
    allocated_before := allocated_last;
    allocated_last := allocated;
    normalize();

    for p: pipe do
      clear_held(presented[p]);
    end;
    flush_valid := false;
    undefine flush_index;
    reset_low := false;
    phase := 0;
  end;
end;

-- a load issued in cycle t reads in t+3 and can name any store allocated amount cycle t
invariant "a load can keep data of a store that left the queue"
  phase = 0 ->
  forall j: slot_index do
    (slots[j].valid & distance(slots[j].index, head) < count - allocated_last - allocated_before)
    -> slots[j].live
  end;

invariant "slot holds an index of its own slot"
  forall j: slot_index do slots[j].valid -> slot_of(slots[j].index) = j end;
