-- verdict and training of one load PC at byte level, for loads of every size and offset

const
  -- a doubleword of four lanes here, eight in the block
  LANES: 4;
  W: 2;
  -- one source to an entry here, three in the block, to finish in time
  SOURCES: 1;
  FORWARD: 1;
  -- false checks every byte of the doubleword, as before mvp_bytes
  READ_BYTES_CHECKED: true;
  -- false presents a crossing load's first doubleword as it stands
  CROSSING_SETS_FAR: true;
  -- true clears the bytes that the load does not read in mvp_match and mvp_far
  UNREAD_BYTES_CLEARED: false;

type
  lane: 0..LANES-1;
  distance: 1..W;
  slot_index: 0..W-1;
  -- doubleword of a store: 0 the load's, 1 the next one, 2 none
  place: 0..2;
  -- the ten contiguous masks of four lanes, and 10 for no store
  shape: 0..10;
  -- loads of 1, 2 and 4 bytes at every offset
  access: 0..11;
  -- confidence below the forwarding threshold, or at it and above
  confidence: 0..1;
  byte_mask: array[lane] of boolean;

  source: record
    used: boolean;
    distance: distance;
    rotation: lane;
    mask: byte_mask;
  end;

  entry: record
    valid: boolean;
    conf: confidence;
    sources: array[0..SOURCES-1] of source;
  end;

  store: record
    place: place;
    offset: lane;
    size: 1..LANES;
  end;

  layout: array[distance] of store;

  -- the block's view of a byte: 0 none, else the slot plus one
  owner: 0..W;

var
  table: entry;

function shape_offset(s: 0..9): lane;
begin
  if s < 4 then return s; elsif s < 7 then return s - 4; elsif s < 9 then return s - 7; else return 0; end;
end;

function shape_size(s: 0..9): 1..LANES;
begin
  if s < 4 then return 1; elsif s < 7 then return 2; elsif s < 9 then return 3; else return 4; end;
end;

function access_size(a: access): 1..LANES;
begin
  if a < 4 then return 1; elsif a < 8 then return 2; else return 4; end;
end;

function covers(s: store; p: place; b: lane): boolean;
begin
  return s.place = p & s.offset <= b & b < s.offset + s.size;
end;

function slot_of(tail: slot_index; n: distance): slot_index;
begin
  return (tail + W - n) % W;
end;

procedure clear_source(var s: source);
begin
  s.used := false;
  undefine s.distance;
  undefine s.rotation;
  undefine s.mask;
end;

procedure clear_entry(var e: entry);
begin
  e.valid := false;
  undefine e.conf;
  for s: 0..SOURCES-1 do
    clear_source(e.sources[s]);
  end;
end;

function same_pattern(a: entry; b: entry): boolean;
begin
  for s: 0..SOURCES-1 do
    if a.sources[s].used != b.sources[s].used then
      return false;
    end;
    if a.sources[s].used then
      if a.sources[s].distance != b.sources[s].distance | a.sources[s].rotation != b.sources[s].rotation then
        return false;
      end;
      for b2: lane do
        if a.sources[s].mask[b2] != b.sources[s].mask[b2] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- forwarding from an entry: the slot that delivers each lane, and the store and address lane of its data
procedure forward(e: entry; stores: layout; tail: slot_index; var delivered: array[lane] of owner;
                  var from: array[lane] of distance; var address: array[lane] of lane);
var
  x: store;
begin
  for b: lane do
    delivered[b] := 0;
    undefine from[b];
    undefine address[b];
  end;
  if e.valid & e.conf >= FORWARD then
    for s: 0..SOURCES-1 do
      if e.sources[s].used then
        x := stores[e.sources[s].distance];
        if x.offset = e.sources[s].rotation then
          for b: lane do
            if e.sources[s].mask[b] & x.offset <= b & b < x.offset + x.size & delivered[b] = 0 then
              delivered[b] := slot_of(tail, e.sources[s].distance) + 1;
              from[b] := e.sources[s].distance;
              -- the rotator moves data byte i, the store's byte at offset + i, to lane i + rotation
              address[b] := (x.offset + b + LANES - e.sources[s].rotation) % LANES;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- the verdict of the block for a delivery
function replay_of(delivered: array[lane] of owner; youngest: array[lane] of owner;
                   far: byte_mask; read: byte_mask): boolean;
begin
  for b: lane do
    if read[b] & (far[b] | youngest[b] != delivered[b]) then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  clear_entry(table);
end;

-- window stores in the load's or the next doubleword, and a far store in the load's or none
ruleset tail: slot_index; place1: 0..1; shape1: 0..9; place2: 0..1; shape2: 0..9; far_shape: shape; load: access do
  rule "load, match vector, verdict and training"
  var
    stores: layout;
    beyond: store;
    load_offset: lane;
    load_end: 1..2 * LANES;
    crossing: boolean;
    reads: byte_mask;
    second: byte_mask;
    match: array[lane] of array[slot_index] of boolean;
    far: byte_mask;
    read: byte_mask;
    youngest: array[lane] of owner;
    delivered: array[lane] of owner;
    from: array[lane] of distance;
    address: array[lane] of lane;
    replay: boolean;
    nearest: 0..W;
    correct: boolean;
    kept_right: boolean;
    writers: 0..LANES;
    actual: entry;
    unpredictable: boolean;
    rank: 0..SOURCES;
    j: slot_index;
    lowest: lane;
    found: boolean;
    learned: entry;
    predictable_reads: boolean;
    window_writers: array[distance] of boolean;
    count: 0..W;
  begin
    stores[1].place := place1;
    stores[1].offset := shape_offset(shape1);
    stores[1].size := shape_size(shape1);
    stores[2].place := place2;
    stores[2].offset := shape_offset(shape2);
    stores[2].size := shape_size(shape2);
    if far_shape < 10 then
      beyond.place := 0;
      beyond.offset := shape_offset(far_shape);
      beyond.size := shape_size(far_shape);
    else
      beyond.place := 2;
      beyond.offset := 0;
      beyond.size := 1;
    end;

    -- the bytes that the load reads
    load_offset := load % 4;
    load_end := load_offset + access_size(load);
    crossing := load_end > LANES;
    for b: lane do
      reads[b] := load_offset <= b & b < load_end;
      second[b] := b + LANES < load_end;
    end;

    -- LSQ: match vector, far bits and read bytes
    for b: lane do
      for k: slot_index do
        match[b][k] := false;
      end;
      far[b] := covers(beyond, 0, b);
      for d: distance do
        if covers(stores[d], 0, b) then
          match[b][slot_of(tail, d)] := true;
          far[b] := false;
        end;
      end;
      if UNREAD_BYTES_CLEARED & !reads[b] then
        for k: slot_index do
          match[b][k] := false;
        end;
        far[b] := false;
      end;
      if CROSSING_SETS_FAR & crossing then
        far[b] := true;
      end;
      read[b] := reads[b] | !READ_BYTES_CHECKED;
    end;

    -- block: youngest writer of each read byte, the highest slot below the tail, else the highest at or above it
    for b: lane do
      youngest[b] := 0;
      if read[b] then
        for k: slot_index do
          if match[b][k] & k >= tail then
            youngest[b] := k + 1;
          end;
        end;
        for k: slot_index do
          if match[b][k] & k < tail then
            youngest[b] := k + 1;
          end;
        end;
      end;
    end;

    forward(table, stores, tail, delivered, from, address);
    replay := replay_of(delivered, youngest, far, read);

    -- what the load reads if it keeps its data: each byte from its youngest older store, else from the cache
    kept_right := true;
    predictable_reads := !crossing;
    for d: distance do
      window_writers[d] := false;
    end;
    for b: lane do
      if reads[b] then
        nearest := 0;
        for d: distance do
          if nearest = 0 & covers(stores[d], 0, b) then
            nearest := d;
          end;
        end;
        if nearest != 0 then
          correct := delivered[b] != 0;
          if correct then
            correct := from[b] = nearest & address[b] = b;
          end;
          window_writers[nearest] := true;
        elsif covers(beyond, 0, b) then
          correct := false;
          predictable_reads := false;
        else
          correct := delivered[b] = 0;
        end;
        kept_right := kept_right & correct;
      end;
      if second[b] & (covers(stores[1], 1, b) | covers(stores[2], 1, b) | covers(beyond, 1, b)) then
        kept_right := false;
      end;
    end;
    count := 0;
    for d: distance do
      if window_writers[d] then
        count := count + 1;
      end;
    end;
    predictable_reads := predictable_reads & count <= SOURCES;

    assert replay | kept_right "a load keeps stale data without replay";
    assert !replay | crossing | !kept_right "a load replays although every byte it reads is right";

    -- actual pattern over the read bytes, sources in increasing distance
    clear_entry(actual);
    writers := 0;
    unpredictable := false;
    rank := 0;
    for b: lane do
      if read[b] & far[b] then
        unpredictable := true;
      end;
    end;
    for d: distance do
      j := slot_of(tail, d);
      found := false;
      for b: lane do
        if youngest[b] = j + 1 then
          found := true;
        end;
      end;
      if found then
        writers := writers + 1;
        if rank < SOURCES then
          lowest := 0;
          for b: lane do
            if match[LANES - 1 - b][j] then
              lowest := LANES - 1 - b;
            end;
          end;
          actual.sources[rank].used := true;
          actual.sources[rank].distance := d;
          actual.sources[rank].rotation := lowest;
          for b: lane do
            actual.sources[rank].mask[b] := youngest[b] = j + 1;
          end;
          rank := rank + 1;
        end;
      end;
    end;
    if writers > SOURCES then
      unpredictable := true;
    end;

    -- a load whose read bytes have few enough writers, all in the window, learns them
    if predictable_reads then
      assert !unpredictable "a predictable load cannot be learned";
      learned := actual;
      learned.valid := true;
      learned.conf := FORWARD;
      forward(learned, stores, tail, delivered, from, address);
      assert !replay_of(delivered, youngest, far, read) "a learned load replays";
    end;

    -- training request and write
    if replay then
      if table.valid then
        if unpredictable then
          clear_entry(table);
        elsif same_pattern(actual, table) then
          table.conf := 1;
        else
          table := actual;
          table.valid := true;
          table.conf := 0;
        end;
      elsif !unpredictable then
        table := actual;
        table.valid := true;
        table.conf := 0;
      end;
    end;
  end;
end;
