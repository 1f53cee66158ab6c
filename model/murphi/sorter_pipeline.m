-- ============================================================================
-- sorter_pipeline.m
-- Sorter lane write pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and scaled ages
-- ============================================================================

const
  LINKS          : 2;
  SLOTS          : 2;
  RING           : 8;
  SPAN           : 16;
  FUTURE         : 1;
  WRITE_AGE      : 0;
  READ_AGE       : 4;
  RETIRE_AGE     : 5;
  HITS           : 3;
  EPOCH_CHANGES  : 1;

  -- Cycles from the count word read to the hit reads of its bucket
  HIT_READ_DELAY : 2;
  READ_STAGES    : 2;

  -- Variant switches, rewritten by the Makefile for the broken variants
  FORWARD_S3     : true;
  FORWARD_S4     : true;

type
  link_t     : 0..LINKS-1;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..SLOTS;
  position_t : 0..RING-1;
  time_t     : 0..SPAN-1;
  age_t      : -(SPAN/2)..(SPAN/2)-1;
  id_t       : scalarset(HITS);
  word_t     : array [link_t] of count_t;

  fate_t : enum { UNUSED, IN_PIPE, COUNTED, STORED, OUTPUT,
                  DROP_EPOCH, DROP_EARLY, DROP_LATE, DROP_BUSY,
                  DROP_OVERFLOW, DROP_RETIRE, DROP_FLUSH };

  hit_t : record
    fate   : fate_t;
    link   : link_t;
    bucket : time_t;
    slot   : slot_t;
  end;

  -- Pipeline register. The word and occupied fields hold the block RAM output
  -- and the sampled occupancy bit in S2, and the forwarded values in S3.
  stage_t : record
    valid     : boolean;
    id        : id_t;
    link      : link_t;
    bucket    : time_t;
    old_epoch : boolean;
    word      : word_t;
    occupied  : boolean;
  end;

  -- S4 register: the word for forwarding and the pending hit write
  result_t : record
    valid  : boolean;
    bucket : time_t;
    word   : word_t;
    write  : boolean;
    id     : id_t;
  end;

  read_t : record
    valid  : boolean;
    bucket : time_t;
    word   : word_t;
  end;

  occupancy_clear_t : record
    valid    : boolean;
    position : position_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  now             : time_t;
  epoch_changes   : 0..EPOCH_CHANGES;

  s1              : stage_t;
  s2              : stage_t;
  s3              : stage_t;
  s4              : result_t;

  hit_memory      : array [position_t] of array [link_t] of array [slot_t] of id_t;
  count_w         : array [position_t] of word_t;
  count_s         : array [position_t] of word_t;
  occupancy       : array [position_t] of boolean;

  frontier        : time_t;
  occupancy_clear : occupancy_clear_t;
  reads           : array [1..READ_STAGES] of read_t;

  hits            : array [id_t] of hit_t;

-- ============================================================================
-- Ages and ghost queries
-- ============================================================================

function age_of(bucket : time_t; t : time_t) : age_t;
begin
  return ((t - bucket + SPAN + SPAN/2) % SPAN) - SPAN/2;
end;

function position(bucket : time_t) : position_t;
begin
  return bucket % RING;
end;

-- A hit counts from its count write at S3, before its hit write at S4
function counted(id : id_t) : boolean;
begin
  return hits[id].fate = COUNTED | hits[id].fate = STORED;
end;

function live_hits(bucket : time_t; link : link_t) : 0..HITS;
var n : 0..HITS;
begin
  n := 0;
  for id : id_t do
    if counted(id) & hits[id].bucket = bucket & hits[id].link = link then
      n := n + 1;
    end;
  end;
  return n;
end;

function read_pending(bucket : time_t) : boolean;
begin
  return exists i : 1..READ_STAGES do reads[i].valid & reads[i].bucket = bucket endexists;
end;

procedure finish(id : id_t; fate : fate_t);
begin
  hits[id].fate := fate;
  undefine hits[id].link;
  undefine hits[id].bucket;
  undefine hits[id].slot;
end;

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_result(var s : result_t);
begin
  undefine s;
  s.valid := false;
  s.write := false;
end;

procedure empty_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

-- Hit memory reads of one bucket, all in one cycle. The memory returns its
-- content before the writes of this clock edge.
procedure read_hits(bucket : time_t; word : word_t);
var
  p  : position_t;
  id : id_t;
begin
  p := position(bucket);
  for k : link_t do
    assert word[k] = live_hits(bucket, k) "count word disagrees with the hits written";
    for s : slot_t do
      if s < word[k] then
        assert !exists g : id_t do
                  hits[g].fate = COUNTED & hits[g].bucket = bucket & hits[g].link = k & hits[g].slot = s
                endexists "read of a slot before its hit write";
        assert !isundefined(hit_memory[p][k][s]) "read of a slot never written";
        id := hit_memory[p][k][s];
        assert hits[id].fate != OUTPUT "duplicate output";
        assert hits[id].fate = STORED "read of a hit that is not stored";
        assert hits[id].bucket = bucket & hits[id].link = k & hits[id].slot = s
               "read returned another hit";
        finish(id, OUTPUT);
      end;
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "power up"
begin
  now := 0;
  epoch_changes := 0;
  empty_stage(s1);
  empty_stage(s2);
  empty_stage(s3);
  empty_result(s4);
  undefine hit_memory;
  for p : position_t do
    occupancy[p] := false;
    for k : link_t do
      count_w[p][k] := 0;
      count_s[p][k] := 0;
    end;
  end;
  frontier := (SPAN - READ_AGE) % SPAN;
  undefine occupancy_clear;
  occupancy_clear.valid := false;
  for i : 1..READ_STAGES do
    empty_read(reads[i]);
  end;
  for id : id_t do
    undefine hits[id];
    hits[id].fate := UNUSED;
  end;
end;

-- ============================================================================
-- One sort_clk cycle
-- ============================================================================

-- input 0 is an idle cycle, 1..LINKS*5 a hit of the current epoch on link
-- (input-1)/5 at age FUTURE+1-((input-1)%5), and the last LINKS inputs a hit
-- of the previous epoch at age 0.
ruleset input : 0..LINKS*5+LINKS; advance : boolean; timestamp_reset : boolean do
  rule "cycle"
    (input = 0 | exists id : id_t do hits[id].fate = UNUSED endexists)
    & (input <= LINKS*5 | epoch_changes > 0)
    & (!timestamp_reset | epoch_changes < EPOCH_CHANGES)
  ==>
  var
    next_s1, next_s2, next_s3 : stage_t;
    next_s4              : result_t;
    next_reads           : array [1..READ_STAGES] of read_t;
    next_occupancy_clear : occupancy_clear_t;
    s3_result            : result_t;
    hit_age              : age_t;
    fa                   : age_t;
    p                    : position_t;
    c                    : count_t;
    id                   : id_t;
    found                : boolean;
    writer_set           : boolean;
    writer_set_p         : position_t;
    writer_look_p        : position_t;
    writer_look          : boolean;
    skipped              : 0..8;
    done                 : boolean;
    counted_hits         : 0..LINKS*SLOTS;
    ghosts               : 0..HITS;
  begin
    empty_stage(next_s1);
    empty_stage(next_s2);
    empty_stage(next_s3);
    empty_result(next_s4);
    empty_result(s3_result);
    undefine next_occupancy_clear;
    next_occupancy_clear.valid := false;
    writer_set := false;
    writer_look := false;
    undefine writer_set_p;
    undefine writer_look_p;

    -- Sequencer hit reads due at this edge, then the read pipeline shifts
    if reads[1].valid then
      read_hits(reads[1].bucket, reads[1].word);
    end;
    for i : 1..READ_STAGES do
      if i < READ_STAGES then
        next_reads[i] := reads[i+1];
      else
        empty_read(next_reads[i]);
      end;
    end;

    -- S3: count, count write of every pass, slot reserved for S4
    if s3.valid then
      p := position(s3.bucket);
      if s3.occupied then
        c := s3.word[s3.link];
      else
        c := 0;
      end;
      s3_result.valid := true;
      s3_result.bucket := s3.bucket;
      if s3.occupied then
        s3_result.word := s3.word;
      else
        for k : link_t do
          s3_result.word[k] := 0;
        end;
      end;

      assert age_of(s3.bucket, now) <= age_of(frontier, now) "write behind the read frontier";
      assert !(occupancy_clear.valid & occupancy_clear.position = p) "writer sets an occupancy bit that the sequencer clears";
      writer_set := true;
      writer_set_p := p;

      -- An overflow writes its word back unchanged and sets a bit already set
      if c = SLOTS then
        assert live_hits(s3.bucket, s3.link) = SLOTS "overflow drop with a free slot";
        assert occupancy[p] "overflow finds its occupancy bit clear";
        finish(s3.id, DROP_OVERFLOW);
      else
        assert !exists g : id_t do
                  counted(g) & hits[g].bucket = s3.bucket & hits[g].link = s3.link & hits[g].slot = c
                endexists "slot overwritten before its hit was read";
        assert c = live_hits(s3.bucket, s3.link) "count word disagrees with the hits written";
        s3_result.word[s3.link] := c + 1;
        s3_result.write := true;
        s3_result.id := s3.id;
        hits[s3.id].slot := c;
      end;
    end;

    -- S2: forwarding from the hits whose writes the RAM output missed
    if s2.valid then
      next_s3 := s2;
      if FORWARD_S4 & s4.valid & position(s4.bucket) = position(s2.bucket) then
        next_s3.word := s4.word;
        next_s3.occupied := true;
      end;
      if FORWARD_S3 & s3_result.valid & position(s3_result.bucket) = position(s2.bucket) then
        next_s3.word := s3_result.word;
        next_s3.occupied := true;
      end;
    end;

    -- S1: checks, count read and occupancy sample
    fa := age_of(frontier, now);
    if s1.valid then
      hit_age := age_of(s1.bucket, now);
      if s1.old_epoch then
        finish(s1.id, DROP_EPOCH);
      elsif hit_age < -FUTURE then
        finish(s1.id, DROP_EARLY);
      elsif hit_age > WRITE_AGE then
        finish(s1.id, DROP_LATE);
      elsif hit_age + RING <= fa then
        finish(s1.id, DROP_BUSY);
      else
        p := position(s1.bucket);
        assert !(occupancy_clear.valid & occupancy_clear.position = p) "writer samples an occupancy bit that the sequencer clears";
        next_s2 := s1;
        next_s2.word := count_w[p];
        next_s2.occupied := occupancy[p];
        writer_look := true;
        writer_look_p := p;
      end;
    end;

    -- S0: arbiter pop
    if input > 0 then
      found := false;
      for g : id_t do
        if !found & hits[g].fate = UNUSED then
          found := true;
          id := g;
        end;
      end;
      next_s1.valid := true;
      next_s1.id := id;
      if input <= LINKS*5 then
        next_s1.link := (input - 1) / 5;
        next_s1.bucket := (now - (FUTURE + 1) + ((input - 1) % 5) + SPAN) % SPAN;
        next_s1.old_epoch := false;
      else
        next_s1.link := input - LINKS*5 - 1;
        next_s1.bucket := now;
        next_s1.old_epoch := true;
      end;
      hits[id].fate := IN_PIPE;
      hits[id].link := next_s1.link;
      hits[id].bucket := next_s1.bucket;
    end;

    -- Sequencer: read, skip or retire at the frontier. The count word is read
    -- at the pass, two cycles before the bucket queue would allow, because the
    -- earliest read is the worst case for the hit write.
    done := false;
    skipped := 0;
    while !done do
      p := position(frontier);
      fa := age_of(frontier, now);
      if fa < READ_AGE then
        done := true;
      else
        assert !(writer_set & writer_set_p = p) "writer sets and sequencer handles one occupancy bit in one cycle";
        assert !(writer_look & writer_look_p = p) "writer samples and sequencer handles one occupancy bit in one cycle";
        if !occupancy[p] then
          if skipped < 8 then
            skipped := skipped + 1;
            frontier := (frontier + 1) % SPAN;
          else
            done := true;
          end;
        elsif fa >= RETIRE_AGE then
          counted_hits := 0;
          for k : link_t do
            counted_hits := counted_hits + count_s[p][k];
          end;
          ghosts := 0;
          for g : id_t do
            if counted(g) & hits[g].bucket = frontier then
              ghosts := ghosts + 1;
              finish(g, DROP_RETIRE);
            end;
          end;
          assert counted_hits = ghosts "retire count disagrees with the hits held";
          next_occupancy_clear.valid := true;
          next_occupancy_clear.position := p;
          frontier := (frontier + 1) % SPAN;
          done := true;
        else
          if HIT_READ_DELAY = 0 then
            read_hits(frontier, count_s[p]);
          else
            next_reads[HIT_READ_DELAY].valid := true;
            next_reads[HIT_READ_DELAY].bucket := frontier;
            next_reads[HIT_READ_DELAY].word := count_s[p];
          end;
          next_occupancy_clear.valid := true;
          next_occupancy_clear.position := p;
          frontier := (frontier + 1) % SPAN;
          done := true;
        end;
      end;
    end;

    -- Clock edge: S4 hit write, S3 count and occupancy writes, then the
    -- registered clear of the bucket handled one cycle earlier, which wins.
    if s4.write then
      id := s4.id;
      p := position(hits[id].bucket);
      if !isundefined(hit_memory[p][hits[id].link][hits[id].slot]) then
        assert hits[hit_memory[p][hits[id].link][hits[id].slot]].fate != STORED
               "slot overwritten before its hit was read";
      end;
      hit_memory[p][hits[id].link][hits[id].slot] := id;
      hits[id].fate := STORED;
    end;
    if writer_set then
      count_w[writer_set_p] := s3_result.word;
      count_s[writer_set_p] := s3_result.word;
      occupancy[writer_set_p] := true;
      if s3_result.write then
        hits[s3.id].fate := COUNTED;
      end;
    end;
    if occupancy_clear.valid then
      occupancy[occupancy_clear.position] := false;
    end;
    if s3_result.valid then
      next_s4 := s3_result;
    end;

    s1 := next_s1;
    s2 := next_s2;
    s3 := next_s3;
    s4 := next_s4;
    reads := next_reads;
    occupancy_clear := next_occupancy_clear;
    if advance then
      now := (now + 1) % SPAN;
    end;

    -- Timestamp reset seen at this edge: ring flush
    if timestamp_reset then
      epoch_changes := epoch_changes + 1;
      now := 0;
      if s1.valid then
        s1.old_epoch := true;
      end;
      for g : id_t do
        if counted(g) | (hits[g].fate = IN_PIPE & !(s1.valid & s1.id = g)) then
          finish(g, DROP_FLUSH);
        end;
      end;
      empty_stage(s2);
      empty_stage(s3);
      empty_result(s4);
      for i : 1..READ_STAGES do
        empty_read(reads[i]);
      end;
      undefine occupancy_clear;
      occupancy_clear.valid := false;
      for q : position_t do
        occupancy[q] := false;
      end;
      frontier := (SPAN - READ_AGE) % SPAN;
    end;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "count copies equal"
  forall p : position_t do count_w[p] = count_s[p] endforall;

invariant "frontier within the read and retire ages"
  age_of(frontier, now) >= READ_AGE - 1 & age_of(frontier, now) <= RETIRE_AGE;

invariant "occupancy covers every stored hit"
  forall id : id_t do
    counted(id) -> occupancy[position(hits[id].bucket)] | read_pending(hits[id].bucket)
  endforall;

invariant "busy drop never taken"
  forall id : id_t do hits[id].fate != DROP_BUSY endforall;

invariant "retire drop never taken"
  forall id : id_t do hits[id].fate != DROP_RETIRE endforall;

-- ============================================================================
-- Scenario coverage
-- ============================================================================

cover "output"          exists id : id_t do hits[id].fate = OUTPUT endexists;
cover "overflow"        exists id : id_t do hits[id].fate = DROP_OVERFLOW endexists;
cover "epoch drop"      exists id : id_t do hits[id].fate = DROP_EPOCH endexists;
cover "too early"       exists id : id_t do hits[id].fate = DROP_EARLY endexists;
cover "too late"        exists id : id_t do hits[id].fate = DROP_LATE endexists;
cover "flush"           exists id : id_t do hits[id].fate = DROP_FLUSH endexists;

cover "back to back on one bucket and link"
  s2.valid & s3.valid & s2.bucket = s3.bucket & s2.link = s3.link;

cover "back to back on one bucket from two links"
  s2.valid & s3.valid & s2.bucket = s3.bucket & s2.link != s3.link;

cover "one bubble between hits on one bucket"
  s2.valid & !s3.valid & s4.valid & s2.bucket = s4.bucket;

cover "three hits on one bucket in flight"
  s1.valid & s2.valid & s3.valid & s1.bucket = s2.bucket & s2.bucket = s3.bucket;

cover "hit write in S4 while the next hit of its bucket is in S3"
  s4.write & s3.valid & s3.bucket = s4.bucket;

cover "hit write pending one bucket before the read age"
  exists id : id_t do hits[id].fate = COUNTED & age_of(hits[id].bucket, now) = READ_AGE - 1 endexists;

cover "hit reads pending for two buckets"
  reads[1].valid & reads[2].valid;
