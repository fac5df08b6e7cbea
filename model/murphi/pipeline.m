-- predictor pipeline cycle by cycle: both table copies, lookups, training queue and writes

const
  WAYS: 2;
  TAGS: 2;
  PATTERNS: 2;
  -- four entries in the block, two here to finish in time
  QUEUE: 2;
  -- one load between lookup and verdict at a time, to finish in time
  IN_FLIGHT: 1;
  PROTECT: 3;
  SPACING: 8;

type
  way: 0..WAYS-1;
  copy: 0..1;
  tag: 0..TAGS-1;
  -- 0 is the unpredictable pattern
  pattern: 0..PATTERNS;
  confidence: 0..3;

  entry: record
    valid: boolean;
    tag: tag;
    conf: confidence;
    pattern: 1..PATTERNS;
  end;

  request: record
    valid: boolean;
    tag: tag;
    hit: boolean;
    hit_way: way;
    -- the hit entry as the lookup saw it, needed only up to the verdict
    hit_conf: confidence;
    hit_pattern: 1..PATTERNS;
    actual: pattern;
    written: array[way] of boolean;
    last_tag_way: 0..WAYS;
    last_tag_entry: entry;
    remaining: 0..4;
    pipe: 0..1;
  end;

var
  table: array[copy] of array[way] of entry;
  sweep: boolean;
  quiet: 0..SPACING-1;
  queue: array[0..QUEUE-1] of request;
  flight: array[0..IN_FLIGHT-1] of request;
  starve: 0..3;

procedure clear_entry(var e: entry);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.conf;
  undefine e.pattern;
end;

procedure clear_request(var r: request);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.hit;
  undefine r.hit_way;
  undefine r.hit_conf;
  undefine r.hit_pattern;
  undefine r.actual;
  undefine r.written;
  undefine r.last_tag_way;
  undefine r.last_tag_entry;
  undefine r.remaining;
  undefine r.pipe;
end;

-- record of writes, kept per request as the ways written since its lookup
procedure note_write(var r: request; w: way; t: tag; e: entry);
begin
  if r.valid then
    r.written[w] := true;
    if r.tag = t then
      r.last_tag_way := w;
      r.last_tag_entry := e;
    end;
  end;
end;

procedure write_both(w: way; e: entry);
begin
  for c: copy do
    table[c][w] := e;
  end;
end;

-- oldest request against the ways written since its lookup
procedure resolve(var wrote: boolean; var target: way);
var
  r: request;
  e: entry;
  chosen: boolean;
  best: confidence;
begin
  r := queue[0];
  wrote := false;
  undefine target;

  -- rule 1
  if r.last_tag_way < WAYS then
    wrote := true;
    target := r.last_tag_way;
    if r.actual = 0 then
      clear_entry(e);
    else
      e.valid := true;
      e.tag := r.tag;
      e.conf := 0;
      e.pattern := r.actual;
      if r.last_tag_entry.valid & r.last_tag_entry.pattern = r.actual then
        e.conf := r.last_tag_entry.conf;
        if e.conf < 3 then
          e.conf := e.conf + 1;
        end;
      end;
    end;

  -- rule 2
  elsif r.hit then
    if !r.written[r.hit_way] then
      wrote := true;
      target := r.hit_way;
      if r.actual = 0 then
        clear_entry(e);
      elsif table[0][r.hit_way].pattern = r.actual then
        -- a right hit at confidence 3 makes no request, so the raised confidence stays in range
        e := table[0][r.hit_way];
        e.conf := e.conf + 1;
      else
        e.valid := true;
        e.tag := r.tag;
        e.conf := 0;
        e.pattern := r.actual;
      end;
    end;

  -- rule 3, ways not written since the lookup still hold what the lookup saw
  else
    chosen := false;
    for w: way do
      if !chosen & !r.written[w] & !table[0][w].valid then
        chosen := true;
        target := w;
      end;
    end;
    if !chosen then
      best := PROTECT;
      for w: way do
        if !r.written[w] & table[0][w].conf < best then
          chosen := true;
          target := w;
          best := table[0][w].conf;
        end;
      end;
    end;

    -- no victim: one more in the count, or at three the eligible way of lowest confidence
    if !chosen & starve = 3 then
      for w: way do
        if !r.written[w] & (!chosen | table[0][w].conf < best) then
          chosen := true;
          target := w;
          best := table[0][w].conf;
        end;
      end;
      if chosen then
        starve := 0;
      end;
    elsif !chosen then
      starve := starve + 1;
    end;

    if chosen then
      wrote := true;
      e.valid := true;
      e.tag := r.tag;
      e.conf := 0;
      e.pattern := r.actual;
    end;
  end;

  if wrote then
    write_both(target, e);
  end;
end;

-- a request whose tag a queued request or pipe 0's request of the cycle has is not enqueued
procedure enqueue(r: request; var offered: array[tag] of boolean);
var
  queued: boolean;
begin
  queued := offered[r.tag];
  offered[r.tag] := true;
  for i: 0..QUEUE-1 do
    if queue[i].valid & queue[i].tag = r.tag then
      queued := true;
    end;
  end;
  for i: 0..QUEUE-1 do
    if !queued & !queue[i].valid then
      queued := true;
      queue[i] := r;
      undefine queue[i].remaining;
      undefine queue[i].pipe;
      undefine queue[i].hit_conf;
      undefine queue[i].hit_pattern;
    end;
  end;
end;

startstate
begin
  for c: copy do
    for w: way do
      clear_entry(table[c][w]);
    end;
  end;
  sweep := false;
  quiet := SPACING - 1;
  for i: 0..QUEUE-1 do
    clear_request(queue[i]);
  end;
  for i: 0..IN_FLIGHT-1 do
    clear_request(flight[i]);
  end;
  starve := 0;
end;

-- one cycle: write, L1 lookups, verdicts that make requests, reset
-- load choice 0 none, else the tag plus one; outcome choice 0 no request, else the actual pattern plus one
ruleset load0: 0..TAGS; load1: 0..TAGS; outcome0: 0..PATTERNS+1; reset_low: boolean do
  rule "cycle"
    (!reset_low | (load0 = 0 & load1 = 0 & outcome0 = 0))
    & !(sweep & (load0 != 0 | load1 != 0))
    & (outcome0 = 0 | (flight[0].valid & flight[0].remaining = 0))
  ==>
  var
    wrote: boolean;
    target: way;
    written_tag: tag;
    offered: array[tag] of boolean;
    load: array[0..1] of 0..TAGS;
    outcome: array[0..IN_FLIGHT-1] of 0..PATTERNS+1;
    r: request;
    free: 0..IN_FLIGHT;
  begin
    load[0] := load0;
    load[1] := load1;
    outcome[0] := outcome0;

    if reset_low then
      for c: copy do
        for w: way do
          clear_entry(table[c][w]);
        end;
      end;
      for i: 0..QUEUE-1 do
        clear_request(queue[i]);
      end;
      for i: 0..IN_FLIGHT-1 do
        clear_request(flight[i]);
      end;
      sweep := true;
      quiet := SPACING - 1;
      starve := 0;
    else
      -- training write
      wrote := false;
      if queue[0].valid & !sweep & quiet = SPACING - 1 then
        written_tag := queue[0].tag;
        resolve(wrote, target);
        for i: 1..QUEUE-1 do
          queue[i-1] := queue[i];
        end;
        clear_request(queue[QUEUE-1]);
        if wrote then
          for i: 0..QUEUE-1 do
            note_write(queue[i], target, written_tag, table[0][target]);
          end;
          for i: 0..IN_FLIGHT-1 do
            note_write(flight[i], target, written_tag, table[0][target]);
          end;
        end;
      end;
      if wrote then
        quiet := 0;
      elsif quiet < SPACING - 1 then
        quiet := quiet + 1;
      end;

      -- verdicts at m+3, pipe 0 first
      for t: tag do
        offered[t] := false;
      end;
      for p: 0..1 do
        for i: 0..IN_FLIGHT-1 do
          if flight[i].valid & flight[i].remaining = 0 & flight[i].pipe = p then
            if outcome[i] != 0 & (flight[i].hit | outcome[i] != 1) then
              r := flight[i];
              r.actual := outcome[i] - 1;

              -- a right hit at confidence 3 makes no request
              if !(r.hit & r.actual = r.hit_pattern & r.hit_conf = 3) then
                enqueue(r, offered);
              end;
            end;
            clear_request(flight[i]);
          end;
        end;
      end;
      for i: 0..IN_FLIGHT-1 do
        if flight[i].valid then
          flight[i].remaining := flight[i].remaining - 1;
        end;
      end;

      -- L1 lookups, blocked by a write in the same cycle
      for p: 0..1 do
        if load[p] != 0 & !wrote then
          free := IN_FLIGHT;
          for i: 0..IN_FLIGHT-1 do
            if !flight[i].valid then
              free := i;
            end;
          end;
          if free < IN_FLIGHT then
            flight[free].valid := true;
            flight[free].pipe := p;
            flight[free].tag := load[p] - 1;
            flight[free].hit := false;
            for w: way do
              flight[free].written[w] := false;
              if !flight[free].hit & table[p][w].valid & table[p][w].tag = load[p] - 1 then
                flight[free].hit := true;
                flight[free].hit_way := w;
                flight[free].hit_conf := table[p][w].conf;
                flight[free].hit_pattern := table[p][w].pattern;
              end;
            end;
            flight[free].last_tag_way := WAYS;
            flight[free].remaining := 4;
          end;
        end;
      end;
      sweep := false;
    end;
  end;
end;

invariant "a set hits in two ways with one tag"
  forall c: copy do
    !(table[c][0].valid & table[c][1].valid & table[c][0].tag = table[c][1].tag)
  end;

invariant "table copies differ"
  forall w: way do
    table[0][w].valid = table[1][w].valid
    & (table[0][w].valid ->
       (table[0][w].tag = table[1][w].tag & table[0][w].conf = table[1][w].conf
        & table[0][w].pattern = table[1][w].pattern))
  end;
