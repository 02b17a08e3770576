-- sizes
const
  FLITS: 2;
  SLOTS: 2;
  BLOCK_ROUNDS: 2;
  BLOCKS: 2;
  ROUNDS: BLOCK_ROUNDS * BLOCKS;
  HOP_LIMIT: 4;
  AGE_MAX: 5;

type
  round_t: 0..ROUNDS-1;
  round_count: 0..ROUNDS;
  feature_t: 0..FLITS-1;
  feature_count: 0..FLITS;
  half_t: 0..1;
  slot_t: 0..SLOTS-1;
  slot_count: 0..SLOTS;
  age_t: 0..AGE_MAX;
  owner_t: enum { WRITER, ARRAY_SIDE };

  flit_t: record
    round: round_t;
    feature: feature_t;
    age: age_t;
    blocked: boolean;
  end;

  half_state_t: record
    owner: owner_t;
    round: round_t;
    filled: feature_count;
    drained: feature_count;
  end;

var
  started: boolean;

  -- in-link
  pin: flit_t;
  pin_valid: boolean;
  slot: array [slot_t] of flit_t;
  used: slot_count;
  in_credit: boolean;

  -- out-link
  out_reg: flit_t;
  out_valid: boolean;
  out_credits: slot_count;
  out_credit_pin: boolean;

  -- shard buffer and writer
  half: array [half_t] of half_state_t;
  write_round: round_count;
  write_feature: feature_t;

  -- environment
  upstream_credits: slot_count;
  upstream_returning: slot_count;
  upstream_round: round_count;
  upstream_feature: feature_t;
  downstream_held: slot_count;
  downstream_round: round_t;
  downstream_feature: feature_t;
  local_ready: boolean;
  cw_rounds_done: round_count;
  read_round: round_count;

-- counterclockwise stop of a core whose pattern over two blocks is own round,
-- forwarded train, own round, train that ends here
function own_round(r: round_t): boolean;
begin
  return r % 2 = 0;
end;

function forwarded(r: round_t): boolean;
begin
  return r = 1;
end;

function injections_done_before(r: round_count): boolean;
begin
  return forall j: round_t do
    (j < r & own_round(j)) -> write_round > j
  end;
end;

function next_in_round(r: round_count): round_count;
begin
  for j: round_t do
    if j >= r & !own_round(j) then
      return j;
    end;
  end;
  return ROUNDS;
end;

function finished(): boolean;
begin
  return started & read_round = ROUNDS & write_round = ROUNDS
       & upstream_round = ROUNDS & !pin_valid & used = 0 & !out_valid
       & !in_credit & upstream_returning = 0 & downstream_held = 0 & !out_credit_pin
       & upstream_credits = SLOTS & out_credits = SLOTS;
end;

procedure age_flit(var flit: flit_t; hold: boolean);
begin
  if hold | flit.blocked then
    flit.blocked := true;
    undefine flit.age;
  else
    assert flit.age < AGE_MAX "unblocked flit older than the pipeline";
    flit.age := flit.age + 1;
  end;
end;

procedure write_half(h: half_t; round: round_t; feature: feature_t);
begin
  assert half[h].owner = WRITER "half written while the array owns it";
  if feature = 0 then
    assert isundefined(half[h].filled) "half overwritten before the array read it";
    half[h].round := round;
    half[h].filled := 0;
  end;
  assert half[h].round = round & half[h].filled = feature "flit written into the wrong half or position";
  half[h].filled := half[h].filled + 1;
end;

startstate "reset"
begin
  started := false;
  undefine pin;
  pin_valid := false;
  undefine slot;
  used := 0;
  in_credit := false;
  undefine out_reg;
  out_valid := false;
  out_credits := SLOTS;
  out_credit_pin := false;
  for h: half_t do
    half[h].owner := WRITER;
    undefine half[h].round;
    undefine half[h].filled;
    undefine half[h].drained;
  end;
  write_round := 0;
  write_feature := 0;
  upstream_credits := SLOTS;
  upstream_returning := 0;
  upstream_round := next_in_round(0);
  upstream_feature := 0;
  downstream_held := 0;
  undefine downstream_round;
  undefine downstream_feature;
  local_ready := false;
  cw_rounds_done := 0;
  read_round := 0;
end;

-- one firing is one clk cycle, and the rule parameters are the environment inputs
ruleset start: boolean; send: boolean; absorb: boolean; credit_back: boolean;
        offer: boolean; cw_credit: boolean; cw_advance: boolean; array_go: boolean do
  rule "cycle"
    (start -> !started)
    & (send -> (upstream_credits > 0 & upstream_round < ROUNDS))
    & (absorb -> upstream_returning > 0)
    & (credit_back -> downstream_held > 0)
    & (offer -> !local_ready)
    & (cw_advance -> (started & cw_rounds_done < ROUNDS))
    & (array_go -> (read_round < ROUNDS & half[read_round % 2].owner = ARRAY_SIDE))
  ==>
  var head: flit_t;
  var take: boolean;
  var inject: boolean;
  var freed: boolean;
  var written: half_t;
  var write_valid: boolean;
  var next_out: flit_t;
  var next_valid: boolean;
  var k: round_t;
  begin
    write_valid := false;
    next_valid := false;
    freed := false;
    undefine next_out;

    -- pop rule
    take := false;
    if used > 0 then
      head := slot[0];
      take := started & write_round < ROUNDS & !own_round(write_round)
            & half[write_round % 2].owner = WRITER
            & (forwarded(write_round)
               -> (out_credits > 0 & injections_done_before(write_round)));
      if take then
        k := write_round;
        if head.round != k | head.feature != write_feature then
          error "flit that the stop does not expect";
        end;
        write_half(k % 2, k, head.feature);
        written := k % 2;
        write_valid := true;
        if forwarded(k) then
          if !head.blocked then
            assert head.age + 1 <= HOP_LIMIT "in-link to out-link latency above limit";
          end;
          next_out := head;
          next_valid := true;
          out_credits := out_credits - 1;
        end;
        for i: slot_t do
          if i + 1 < used then
            slot[i] := slot[i + 1];
          end;
        end;
        used := used - 1;
        undefine slot[used];
        freed := true;
      end;
    end;

    -- rule 4
    inject := false;
    if write_round < ROUNDS then
      k := write_round;
      inject := started & own_round(k) & cw_rounds_done >= k
              & half[k % 2].owner = WRITER
              & local_ready & out_credits > 0 & cw_credit;
    end;
    if inject then
      assert !next_valid "forward and injection in one cycle";
      assert !write_valid "two writes into the shard buffer in one cycle";
      write_half(k % 2, k, write_feature);
      written := k % 2;
      write_valid := true;
      next_out.round := k;
      next_out.feature := write_feature;
      next_out.blocked := false;
      undefine next_out.age;
      next_valid := true;
      out_credits := out_credits - 1;
      local_ready := false;
    end;

    -- writer pointer and hand-over to the array
    if write_valid then
      if half[written].filled = FLITS then
        half[written].owner := ARRAY_SIDE;
        half[written].drained := 0;
        write_round := write_round + 1;
        write_feature := 0;
      else
        write_feature := write_feature + 1;
      end;
    end;

    -- array
    if array_go then
      k := read_round % 2;
      assert !(write_valid & written = k) "read and write of one half in one cycle";
      assert half[k].round = read_round & half[k].filled = FLITS "half read before its round was written";
      half[k].drained := half[k].drained + 1;
      if half[k].drained = FLITS then
        half[k].owner := WRITER;
        undefine half[k].round;
        undefine half[k].filled;
        undefine half[k].drained;
        read_round := read_round + 1;
      end;
    end;

    -- out-link and downstream
    if out_valid then
      assert downstream_held < SLOTS "flit sent to a full downstream";
      downstream_held := downstream_held + 1;
      if isundefined(downstream_round) then
        assert out_reg.feature = 0 "train does not start at feature 0";
      elsif out_reg.round = downstream_round then
        assert out_reg.feature = downstream_feature + 1 "train out of feature order";
      else
        assert out_reg.round > downstream_round "trains out of round order on the out-link";
        assert downstream_feature = FLITS - 1 & out_reg.feature = 0 "trains interleaved on the out-link";
      end;
      downstream_round := out_reg.round;
      downstream_feature := out_reg.feature;
    end;
    if credit_back then
      downstream_held := downstream_held - 1;
    end;
    if out_credit_pin then
      out_credits := out_credits + 1;
      assert out_credits <= SLOTS "more credits than slots";
    end;
    out_credit_pin := credit_back;
    out_reg := next_out;
    out_valid := next_valid;

    -- in-link and credit return
    for i: slot_t do
      if i < used then
        age_flit(slot[i], !take);
      end;
    end;
    if pin_valid then
      assert used < SLOTS "flit arrived with no free slot";
      slot[used] := pin;
      age_flit(slot[used], !take & used > 0);
      used := used + 1;
    end;
    if in_credit then
      upstream_returning := upstream_returning + 1;
    end;
    in_credit := freed;
    if absorb then
      upstream_returning := upstream_returning - 1;
      upstream_credits := upstream_credits + 1;
      assert upstream_credits <= SLOTS "more credits than slots upstream";
    end;

    -- upstream sender
    pin_valid := send;
    if send then
      pin.round := upstream_round;
      pin.feature := upstream_feature;
      pin.age := 1;
      pin.blocked := false;
      upstream_credits := upstream_credits - 1;
      if upstream_feature = FLITS - 1 then
        upstream_feature := 0;
        upstream_round := next_in_round(upstream_round + 1);
      else
        upstream_feature := upstream_feature + 1;
      end;
    else
      undefine pin;
    end;

    -- the rest of the core
    if start then
      started := true;
    end;
    if offer then
      local_ready := true;
    end;
    if cw_advance then
      if own_round(cw_rounds_done) | injections_done_before(cw_rounds_done) then
        cw_rounds_done := cw_rounds_done + 1;
      end;
    end;
  end;
end;

-- properties
invariant "out-link credits conserved"
  out_credits + (out_credit_pin ? 1 : 0) + downstream_held + (out_valid ? 1 : 0) = SLOTS;

invariant "in-link credits conserved"
  upstream_credits + upstream_returning + (in_credit ? 1 : 0) + used + (pin_valid ? 1 : 0) = SLOTS;

invariant "half owned by one side"
  forall h: half_t do
    (half[h].owner = ARRAY_SIDE)
      = (!isundefined(half[h].filled) & half[h].filled = FLITS)
  end;

liveness "both blocks end"
  finished();
