-- sizes
const
  CORES: 4;
  CW_HOPS: 2;
  CCW_HOPS: 1;
  FLITS: 2;
  SLOTS: 2;
  BLOCK_ROUNDS: 2;
  BLOCKS: 2;
  ROUNDS: BLOCK_ROUNDS * BLOCKS;

type
  core_t: 0..CORES-1;
  dir_t: enum { CW, CCW };
  round_t: 0..ROUNDS-1;
  round_count: 0..ROUNDS;
  feature_t: 0..FLITS-1;
  feature_count: 0..FLITS;
  half_t: 0..1;
  slot_t: 0..SLOTS-1;
  slot_count: 0..SLOTS;
  step_t: 0..1;
  job_count: 0..BLOCKS;
  owner_t: enum { WRITER, ARRAY_SIDE };

  flit_t: record
    source: core_t;
    feature: feature_t;
    round: round_t;
  end;

  link_t: record
    slot: array [slot_t] of flit_t;
    used: slot_count;
    credits: slot_count;
  end;

  half_state_t: record
    owner: owner_t;
    round: round_t;
    source: core_t;
    filled: feature_count;
  end;

  core_state_t: record
    jobs: job_count;
    busy: boolean;
    write_round: array [dir_t] of round_count;
    write_feature: array [dir_t] of feature_t;
    half: array [dir_t] of array [half_t] of half_state_t;
    read_round: round_count;
    read_step: step_t;
  end;

var
  job_blocks: 1..BLOCKS;
  core: array [core_t] of core_state_t;
  link: array [core_t] of array [dir_t] of link_t;

-- ring geometry
function prev_core(p: core_t; dir: dir_t): core_t;
begin
  if dir = CW then
    return (p + CORES - 1) % CORES;
  end;
  return (p + 1) % CORES;
end;

function own_round(p: core_t; r: round_t): boolean;
begin
  return r % CW_HOPS = p % CW_HOPS;
end;

-- hops from source s to p in one direction
function hops(s: core_t; p: core_t; dir: dir_t): 0..CORES-1;
begin
  if dir = CW then
    return (p + CORES - s) % CORES;
  end;
  return (s + CORES - p) % CORES;
end;

function max_hops(dir: dir_t): 1..CW_HOPS;
begin
  if dir = CW then
    return CW_HOPS;
  end;
  return CCW_HOPS;
end;

-- the two sources of a round are r mod 2 and r mod 2 + 2
function train_source(p: core_t; dir: dir_t; r: round_t): core_t;
var s: core_t;
begin
  for i: 0..1 do
    s := r % CW_HOPS + i * CW_HOPS;
    if hops(s, p, dir) >= 1 & hops(s, p, dir) <= max_hops(dir) then
      return s;
    end;
  end;
  error "no train for this core and round";
  return 0;
end;

function receives(p: core_t; dir: dir_t; r: round_t): boolean;
begin
  return dir = CW | !own_round(p, r);
end;

function forwarded(p: core_t; dir: dir_t; r: round_t): boolean;
begin
  return receives(p, dir, r) & hops(train_source(p, dir, r), p, dir) < max_hops(dir);
end;

function half_source(p: core_t; dir: dir_t; r: round_t): core_t;
begin
  if dir = CCW & own_round(p, r) then
    return p;
  end;
  return train_source(p, dir, r);
end;

-- lower source position first
function first_dir(p: core_t; r: round_t): dir_t;
begin
  if half_source(p, CW, r) < half_source(p, CCW, r) then
    return CW;
  end;
  return CCW;
end;

function other_dir(dir: dir_t): dir_t;
begin
  if dir = CW then
    return CCW;
  end;
  return CW;
end;

-- 0, 2, 1, 3 in every block
function block_order(j: 0..2*BLOCK_ROUNDS-1): core_t;
begin
  return (j % 2) * CW_HOPS + j / 2;
end;

-- jobs
function job_rounds(): round_count;
begin
  return job_blocks * BLOCK_ROUNDS;
end;

function job_count_total(): job_count;
begin
  return BLOCKS / job_blocks;
end;

function owns_round(p: core_t; r: round_count): boolean;
begin
  return core[p].busy & r < ROUNDS
       & r >= (core[p].jobs - 1) * job_rounds()
       & r < core[p].jobs * job_rounds();
end;

function injections_done_before(p: core_t; r: round_t): boolean;
begin
  return forall j: round_t do
    (j < r & own_round(p, j)) -> core[p].write_round[CCW] > j
  end;
end;

function finished(): boolean;
begin
  return forall p: core_t do
      core[p].jobs = job_count_total() & !core[p].busy & core[p].read_round = ROUNDS
    end
    & forall p: core_t do forall dir: dir_t do
      link[p][dir].used = 0
    end end;
end;

-- link transfers
procedure send(p: core_t; dir: dir_t; flit: flit_t);
var l: link_t;
begin
  l := link[p][dir];
  assert l.credits > 0 "flit sent without a credit";
  assert l.used < SLOTS "flit arrived with no free slot";
  l.credits := l.credits - 1;
  l.slot[l.used] := flit;
  l.used := l.used + 1;
  link[p][dir] := l;
end;

procedure pop(p: core_t; dir: dir_t);
var l: link_t;
begin
  l := link[p][dir];
  for i: slot_t do
    if i + 1 < l.used then
      l.slot[i] := l.slot[i + 1];
    end;
  end;
  l.used := l.used - 1;
  undefine l.slot[l.used];
  l.credits := l.credits + 1;
  assert l.credits <= SLOTS "more credits than slots";
  link[p][dir] := l;
end;

procedure write_half(p: core_t; dir: dir_t; flit: flit_t);
var h: half_state_t;
var r: round_t;
begin
  r := core[p].write_round[dir];
  h := core[p].half[dir][r % 2];
  assert h.owner = WRITER "half written while the array owns it";
  if flit.feature = 0 then
    assert isundefined(h.filled) "half overwritten before the array read it";
    h.round := r;
    h.source := flit.source;
    h.filled := 0;
  end;
  assert h.round = r & h.filled = flit.feature "flit written into the wrong half or position";
  h.filled := h.filled + 1;
  if h.filled = FLITS then
    h.owner := ARRAY_SIDE;
    core[p].write_round[dir] := r + 1;
    core[p].write_feature[dir] := 0;
  else
    core[p].write_feature[dir] := flit.feature + 1;
  end;
  core[p].half[dir][r % 2] := h;
end;

-- one job of two blocks, or two jobs of one block
ruleset blocks_per_job: 1..BLOCKS do
  startstate "reset"
  begin
    job_blocks := blocks_per_job;
    for p: core_t do
      core[p].jobs := 0;
      core[p].busy := false;
      for dir: dir_t do
        core[p].write_round[dir] := 0;
        core[p].write_feature[dir] := 0;
        for h: half_t do
          core[p].half[dir][h].owner := WRITER;
          undefine core[p].half[dir][h].round;
          undefine core[p].half[dir][h].source;
          undefine core[p].half[dir][h].filled;
        end;
        undefine link[p][dir].slot;
        link[p][dir].used := 0;
        link[p][dir].credits := SLOTS;
      end;
      core[p].read_round := 0;
      core[p].read_step := 0;
    end;
  end;
end;

ruleset p: core_t do

  rule "start job"
    !core[p].busy & core[p].jobs < job_count_total()
  ==>
  begin
    core[p].busy := true;
    core[p].jobs := core[p].jobs + 1;
  end;

  -- rule 4
  rule "inject"
    core[p].write_round[CCW] < ROUNDS
    & own_round(p, core[p].write_round[CCW])
    & owns_round(p, core[p].write_round[CCW])
    & core[p].write_round[CW] >= core[p].write_round[CCW]
    & core[p].half[CCW][core[p].write_round[CCW] % 2].owner = WRITER
    & link[p][CW].credits > 0 & link[p][CCW].credits > 0
  ==>
  var flit: flit_t;
  begin
    flit.source := p;
    flit.feature := core[p].write_feature[CCW];
    flit.round := core[p].write_round[CCW];
    send(p, CW, flit);
    send(p, CCW, flit);
    write_half(p, CCW, flit);
  end;

  -- rules 1 to 3
  ruleset dir: dir_t do
    rule "take flit from in-link"
      link[prev_core(p, dir)][dir].used > 0
      & core[p].write_round[dir] < ROUNDS
      & receives(p, dir, core[p].write_round[dir])
      & owns_round(p, core[p].write_round[dir])
      & core[p].half[dir][core[p].write_round[dir] % 2].owner = WRITER
      & (forwarded(p, dir, core[p].write_round[dir])
         -> (link[p][dir].credits > 0
             & injections_done_before(p, core[p].write_round[dir])))
    ==>
    var flit: flit_t;
    var r: round_t;
    begin
      flit := link[prev_core(p, dir)][dir].slot[0];
      r := core[p].write_round[dir];
      if flit.round != r | flit.feature != core[p].write_feature[dir] then
        error "flit that the receiver does not expect";
      end;
      assert flit.source = half_source(p, dir, r) "flit from the wrong source";
      write_half(p, dir, flit);
      if forwarded(p, dir, r) then
        send(p, dir, flit);
      end;
      pop(prev_core(p, dir), dir);
    end;
  end;

  -- one step reads a whole half
  rule "array reads a half"
    core[p].read_round < ROUNDS
    & owns_round(p, core[p].read_round)
    & core[p].half[(core[p].read_step = 0)
                   ? first_dir(p, core[p].read_round)
                   : other_dir(first_dir(p, core[p].read_round))]
                  [core[p].read_round % 2].owner = ARRAY_SIDE
  ==>
  var r: round_t;
  var dir: dir_t;
  var h: half_state_t;
  begin
    r := core[p].read_round;
    dir := first_dir(p, r);
    if core[p].read_step = 1 then
      dir := other_dir(dir);
    end;
    h := core[p].half[dir][r % 2];
    assert h.round = r & h.filled = FLITS "half read before its round was written";
    assert h.source = block_order((r % BLOCK_ROUNDS) * 2 + core[p].read_step)
      "array read sources out of order";
    h.owner := WRITER;
    undefine h.round;
    undefine h.source;
    undefine h.filled;
    core[p].half[dir][r % 2] := h;
    if core[p].read_step = 1 then
      core[p].read_step := 0;
      core[p].read_round := r + 1;
      if r + 1 = core[p].jobs * job_rounds() then
        core[p].busy := false;
      end;
    else
      core[p].read_step := 1;
    end;
  end;

end;

rule "all blocks done"
  finished()
==>
begin
end;

-- properties
invariant "credits conserved on every link"
  forall p: core_t do forall dir: dir_t do
    link[p][dir].credits + link[p][dir].used = SLOTS
  end end;

invariant "half owned by one side"
  forall p: core_t do forall dir: dir_t do forall h: half_t do
    (core[p].half[dir][h].owner = ARRAY_SIDE)
      = (!isundefined(core[p].half[dir][h].filled) & core[p].half[dir][h].filled = FLITS)
  end end end;

liveness "every core finishes both blocks"
  finished();
