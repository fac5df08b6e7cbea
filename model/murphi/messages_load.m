-- load side of the LSQ messages: issue, cancel, forwarded data, match vector, verdict

const
  -- the pipes share only the reset, so one pipe is checked
  PIPES: 1;
  IDS: 2;
  -- true reads the reset rule of the outputs from the second reset cycle on
  OUTPUTS_HELD_IN_FIRST_RESET_CYCLE: true;

type
  pipe: 0..PIPES-1;
  load_id: 0..IDS-1;
  age: 1..4;

  tracked: record
    valid: boolean;
    id: load_id;
  end;

  verdict_stage: record
    valid: boolean;
    id: load_id;
    replay: boolean;
  end;

  -- what the LSQ expects, kept apart from the block
  expected_load: record
    valid: boolean;
    id: load_id;
  end;

  expected_verdict: record
    valid: boolean;
    id: load_id;
    must_replay: boolean;
  end;

var
  -- block registers
  load_stage: array[pipe] of array[1..3] of tracked;
  forward_out: array[pipe] of tracked;
  verify_stage: array[pipe] of array[1..2] of verdict_stage;
  verdict_out: array[pipe] of verdict_stage;

  -- LSQ records, by cycles since the message
  issued: array[pipe] of array[age] of expected_load;
  matched: array[pipe] of array[1..3] of expected_verdict;

  reset_low: boolean;
  reset_before: boolean;
  phase: 0..1;

procedure clear_tracked(var t: tracked);
begin
  t.valid := false;
  undefine t.id;
end;

procedure clear_verdict(var v: verdict_stage);
begin
  v.valid := false;
  undefine v.id;
  undefine v.replay;
end;

procedure clear_expected_load(var e: expected_load);
begin
  e.valid := false;
  undefine e.id;
end;

procedure clear_expected_verdict(var e: expected_verdict);
begin
  e.valid := false;
  undefine e.id;
  undefine e.must_replay;
end;

startstate
begin
  for p: pipe do
    for s: 1..3 do
      clear_tracked(load_stage[p][s]);
      clear_expected_verdict(matched[p][s]);
    end;
    clear_tracked(forward_out[p]);
    for s: 1..2 do
      clear_verdict(verify_stage[p][s]);
    end;
    clear_verdict(verdict_out[p]);
    for a: age do
      clear_expected_load(issued[p][a]);
    end;
  end;
  reset_low := false;
  reset_before := false;
  phase := 0;
end;

-- phase 0: core reset of this cycle, then the outputs are checked
ruleset reset_choice: boolean do
  rule "choose reset"
    phase = 0
  ==>
  var outputs_forced_low: boolean;
  begin
    reset_low := reset_choice;
    outputs_forced_low := reset_low;
    if OUTPUTS_HELD_IN_FIRST_RESET_CYCLE then
      -- the first reset cycle still shows the registers
      outputs_forced_low := reset_low & reset_before;
    end;

    for p: pipe do
      if outputs_forced_low then
        assert !forward_out[p].valid "forwarded data while core_rst_n is low";
        assert !verdict_out[p].valid "verdict while core_rst_n is low";
      end;

      -- exactly one forwarded data cycle, in t+4
      if issued[p][4].valid then
        assert forward_out[p].valid & forward_out[p].id = issued[p][4].id
          "accepted load without forwarded data in t+4";
      else
        assert !forward_out[p].valid "forwarded data that no load expects";
      end;

      -- exactly one verdict, in m+3
      if matched[p][3].valid then
        assert verdict_out[p].valid & verdict_out[p].id = matched[p][3].id
          "accepted match vector without a verdict in m+3";
        assert !matched[p][3].must_replay | verdict_out[p].replay
          "unpaired match vector kept its data";
      else
        assert !verdict_out[p].valid "verdict that no match vector expects";
      end;
    end;
    phase := 1;
  end;
end;

-- phase 1: loads and match vectors on both pipes, then the clock edge
-- choice 0 none, 1 the issued load's own match vector, 2 and 3 a match vector with ID choice-2
ruleset issue0: 0..IDS; vector0: 0..3 do
  rule "present load and match vector, clock"
    phase = 1
    & (!reset_low | (issue0 = IDS & vector0 = 0))
    & (vector0 != 1 | issued[0][3].valid)
  ==>
  var
    issue: array[pipe] of 0..IDS;
    vector: array[pipe] of 0..3;
    vector_id: load_id;
    paired: boolean;
  begin
    issue[0] := issue0;
    vector[0] := vector0;

    for p: pipe do
      -- LSQ records, a reset cancels loads in t+1 to t+3 and match vectors in m+1 to m+2
      if reset_low then
        for a: 1..3 do
          clear_expected_load(issued[p][a]);
        end;
        for s: 1..2 do
          clear_expected_verdict(matched[p][s]);
        end;
      end;
      if vector[p] != 0 then
        if vector[p] = 1 then
          vector_id := issued[p][3].id;
        else
          vector_id := vector[p] - 2;
        end;
      end;
      matched[p][3] := matched[p][2];
      matched[p][2] := matched[p][1];
      if vector[p] != 0 then
        matched[p][1].valid := true;
        matched[p][1].id := vector_id;
        matched[p][1].must_replay := !(issued[p][3].valid & issued[p][3].id = vector_id);
      else
        clear_expected_verdict(matched[p][1]);
      end;
      issued[p][4] := issued[p][3];
      issued[p][3] := issued[p][2];
      issued[p][2] := issued[p][1];
      if issue[p] < IDS then
        issued[p][1].valid := true;
        issued[p][1].id := issue[p];
      else
        clear_expected_load(issued[p][1]);
      end;

      -- block registers
      if reset_low then
        for s: 1..3 do
          clear_tracked(load_stage[p][s]);
        end;
        clear_tracked(forward_out[p]);
        for s: 1..2 do
          clear_verdict(verify_stage[p][s]);
        end;
        clear_verdict(verdict_out[p]);
      else
        verdict_out[p] := verify_stage[p][2];
        verify_stage[p][2] := verify_stage[p][1];
        if vector[p] != 0 then
          paired := load_stage[p][3].valid & load_stage[p][3].id = vector_id;
          verify_stage[p][1].valid := true;
          verify_stage[p][1].id := vector_id;
          -- a paired load may keep its data or replay
          verify_stage[p][1].replay := !paired;
        else
          clear_verdict(verify_stage[p][1]);
        end;
        forward_out[p] := load_stage[p][3];
        load_stage[p][3] := load_stage[p][2];
        load_stage[p][2] := load_stage[p][1];
        if issue[p] < IDS then
          load_stage[p][1].valid := true;
          load_stage[p][1].id := issue[p];
        else
          clear_tracked(load_stage[p][1]);
        end;
      end;
    end;
    reset_before := reset_low;
    reset_low := false;
    phase := 0;
  end;
end;
