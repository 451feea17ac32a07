-- SIZES
-- Two streams and a one-beat FIFO. A beat has two lanes, a wave four slots
-- (two rows of two), and the ring two waves, so a beat with two survivors at
-- an odd tail spills as sixteen do at full size. TAGS is the smallest tag
-- space that holds every live tag for this window and span, and one less laps.
const
  STREAMS: 2;
  TAGS: 9;
  HOLD: 2;                                -- tag-window hold, 3840 of 4096 scaled
  SPAN: 2;                                -- issued tags past strm_oldest_tag, 128 scaled
  CREDITS: 1;                             -- input FIFO depth
  LANES: 2;                               -- lanes a beat
  WAVE: 4;                                -- slots a wave
  WAVES: 2;                               -- waves in the ring
  SLOTS: 8;
  WORST: 5;                               -- LANES + WAVE - 1, the 47 of the full size
  PART_QUEUE: 2;                          -- partition descriptor queue
  TOP_QUEUE: 1;                           -- top queue and descriptor credits
  OUT_DEPTH: 2;                           -- output stage

type
  stream_t: 0..STREAMS-1;
  tag_t: 0..TAGS-1;
  lanes_t: 0..LANES;
  slot_t: 0..SLOTS-1;
  used_t: 0..SLOTS;
  wave_t: 0..WAVES-1;
  count_t: 1..WAVE;
  fifo_index_t: 0..CREDITS-1;
  fifo_count_t: 0..CREDITS;
  part_index_t: 0..PART_QUEUE-1;
  part_count_t: 0..PART_QUEUE;
  top_index_t: 0..TOP_QUEUE-1;
  top_count_t: 0..TOP_QUEUE;
  out_index_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;

  beat_t: record
    tag: tag_t;
    lanes: lanes_t;
    final: boolean;                       -- the stream's end flag
  end;

  desc_t: record
    tag: tag_t;
    count: count_t;
    wave: wave_t;                         -- ring position, kept only to check the read
  end;

  grant_t: record
    part: stream_t;
    wave: wave_t;
    second: boolean;
    last: boolean;
    count: count_t;
  end;

  partition_t: record
    fifo: array [fifo_index_t] of beat_t;
    fifo_count: fifo_count_t;
    owed: fifo_count_t;
    tail: slot_t;
    used: used_t;
    written: array [slot_t] of boolean;
    spill_valid: boolean;
    spill: slot_t;
    queue: array [part_index_t] of desc_t;
    queue_count: part_count_t;
    push_valid: boolean;                  -- desc_valid register
    push: desc_t;
    desc_credits: top_count_t;
    desc_credit_pulses: top_count_t;
  end;

  stream_state_t: record
    credits: fifo_count_t;
    pending_valid: boolean;               -- tag issued by the engine, not yet sent
    pending: tag_t;
  end;

  top_t: record
    queue: array [stream_t] of array [top_index_t] of desc_t;
    queue_count: array [stream_t] of top_count_t;
    bound_valid: array [stream_t] of boolean;
    bound: array [stream_t] of tag_t;
    engine: tag_t;                        -- strm_oldest_tag, delayed to line up with the bounds
    reference: tag_t;
    throttle: boolean;                    -- hold, broadcast, port and credit registers in one
    flight: array [out_index_t] of grant_t;
    flight_count: out_count_t;
    out_count: out_count_t;
  end;

var
  part: array [stream_t] of partition_t;
  strm: array [stream_t] of stream_state_t;
  top: top_t;
  next_tag: tag_t;                        -- counted from the registered reference tag
  alarm: boolean;
  alarm_rises: 0..1;                      -- one droop after the reset, so a deadlock shows as a stutter

-- TAG ARITHMETIC
function distance(origin: tag_t; target: tag_t): tag_t;
begin
  return (target + TAGS - origin) % TAGS;
end;

function older(a: tag_t; b: tag_t; reference: tag_t): boolean;
begin
  return distance(reference, a) < distance(reference, b);
end;

function engine_oldest(): tag_t;
var oldest: tag_t;
var found: boolean;
begin
  found := false;
  oldest := next_tag;
  for s: stream_t do
    if strm[s].pending_valid then
      if !found | distance(strm[s].pending, next_tag) > distance(oldest, next_tag) then
        oldest := strm[s].pending;
        found := true;
      endif;
    endif;
  endfor;
  return oldest;
end;

-- Every tag that is still compared lies in [reference tag, next_tag).
function in_window(t: tag_t): boolean;
begin
  return t < next_tag;
end;

-- Tags are kept as distances from the registered reference tag, and ring
-- positions from the oldest unread wave. Both are rotations that the
-- design cannot tell apart, and removing them keeps the state count small.
procedure shift_tag(var t: tag_t; d: tag_t);
begin
  if !isundefined(t) then
    t := (t + TAGS - d) % TAGS;
  endif;
end;

procedure rebase_tags(d: tag_t);
begin
  for p: stream_t do
    shift_tag(strm[p].pending, d);
    for i: fifo_index_t do
      shift_tag(part[p].fifo[i].tag, d);
    endfor;
    for i: part_index_t do
      shift_tag(part[p].queue[i].tag, d);
    endfor;
    shift_tag(part[p].push.tag, d);
    for i: top_index_t do
      shift_tag(top.queue[p][i].tag, d);
    endfor;
    shift_tag(top.bound[p], d);
  endfor;
  shift_tag(top.engine, d);
  shift_tag(top.reference, d);
  next_tag := next_tag - d;
end;

procedure shift_wave(var w: wave_t);
begin
  if !isundefined(w) then
    w := (w + WAVES - 1) % WAVES;
  endif;
end;

procedure rebase_ring(p: stream_t);
var first: boolean;
begin
  for s: slot_t do
    if s + WAVE < SLOTS then
      part[p].written[s] := part[p].written[s + WAVE];
    else
      part[p].written[s] := false;
    endif;
  endfor;
  part[p].tail := (part[p].tail + SLOTS - WAVE) % SLOTS;
  if part[p].spill_valid then
    part[p].spill := (part[p].spill + SLOTS - WAVE) % SLOTS;
  endif;
  for i: part_index_t do
    shift_wave(part[p].queue[i].wave);
  endfor;
  shift_wave(part[p].push.wave);
  for i: top_index_t do
    shift_wave(top.queue[p][i].wave);
  endfor;
  for i: out_index_t do
    if !isundefined(top.flight[i].part) then
      if top.flight[i].part = p then
        shift_wave(top.flight[i].wave);
      endif;
    endif;
  endfor;
end;

-- RING
procedure write_slot(p: stream_t; s: slot_t);
begin
  assert !part[p].written[s] "ring slot overwritten before it was read";
  part[p].written[s] := true;
end;

procedure write_spill(p: stream_t);
begin
  if part[p].spill_valid then
    write_slot(p, part[p].spill);
    part[p].spill_valid := false;
    undefine part[p].spill;
  endif;
end;

procedure close_wave(p: stream_t; t: tag_t; first: slot_t; count: count_t);
var q: part_count_t;
begin
  q := part[p].queue_count;
  assert q < PART_QUEUE "partition descriptor queue overrun";
  part[p].queue[q].tag := t;
  part[p].queue[q].count := count;
  part[p].queue[q].wave := first / WAVE;
  part[p].queue_count := q + 1;
end;

-- Pop, slot allocation and wave closing in one step.
procedure accept_beat(p: stream_t);
var b: beat_t;
var t: slot_t;
var offset: 0..WAVE + LANES;
var start: slot_t;
begin
  b := part[p].fifo[0];
  for i: fifo_index_t do
    if i + 1 < part[p].fifo_count then
      part[p].fifo[i] := part[p].fifo[i + 1];
    endif;
  endfor;
  undefine part[p].fifo[part[p].fifo_count - 1];
  part[p].fifo_count := part[p].fifo_count - 1;
  part[p].owed := part[p].owed + 1;

  t := part[p].tail;
  start := t - t % WAVE;
  offset := t % WAVE + b.lanes;

  -- survivors
  if b.lanes = LANES & t % 2 = 1 then
    write_slot(p, t);
    part[p].spill_valid := true;
    part[p].spill := (t + 1) % SLOTS;
  else
    for i: lanes_t do
      if i < b.lanes then
        write_slot(p, (t + i) % SLOTS);
      endif;
    endfor;
  endif;
  part[p].used := part[p].used + b.lanes;

  -- dense close
  if offset >= WAVE then
    close_wave(p, b.tag, start, WAVE);
    offset := offset - WAVE;
    start := (start + WAVE) % SLOTS;
  endif;

  -- partial close and rounding
  if b.final & offset > 0 then
    close_wave(p, b.tag, start, offset);
    part[p].used := part[p].used + WAVE - offset;
    offset := WAVE;
  endif;
  part[p].tail := (start + offset) % SLOTS;
end;

-- START
startstate "reset"
begin
  for p: stream_t do
    undefine part[p];
    part[p].fifo_count := 0;
    part[p].owed := CREDITS;
    part[p].tail := 0;
    part[p].used := 0;
    for s: slot_t do
      part[p].written[s] := false;
    endfor;
    part[p].spill_valid := false;
    part[p].queue_count := 0;
    part[p].push_valid := false;
    part[p].desc_credits := TOP_QUEUE;
    part[p].desc_credit_pulses := 0;
    strm[p].credits := 0;
    strm[p].pending_valid := false;
    undefine strm[p].pending;
  endfor;
  undefine top;
  for p: stream_t do
    top.queue_count[p] := 0;
    top.bound_valid[p] := false;
  endfor;
  top.engine := 0;
  top.reference := 0;
  top.throttle := true;
  top.flight_count := 0;
  top.out_count := 0;
  next_tag := 0;
  alarm := true;
  alarm_rises := 0;
end;

-- ENGINE AND CULL STAGES
ruleset s: stream_t do
  rule "engine issues a tag"
    !strm[s].pending_valid & distance(engine_oldest(), next_tag) < SPAN
  ==>
  begin
    assert next_tag + 1 < TAGS "issued tag laps the reference tag";
    strm[s].pending_valid := true;
    strm[s].pending := next_tag;
    next_tag := next_tag + 1;
  end;
end;

-- Only stream 0 sends single survivors, so only partition 0 reaches odd
-- tails and spills. Partition 1 keeps even tails to hold the state count down.
ruleset s: stream_t; lanes: lanes_t; final: boolean do
  rule "cull stage sends a beat"
    strm[s].pending_valid & strm[s].credits > 0 & (s = 0 | lanes != 1)
  ==>
  var f: fifo_count_t;
  begin
    f := part[s].fifo_count;
    assert f < CREDITS "input FIFO overrun";
    part[s].fifo[f].tag := strm[s].pending;
    part[s].fifo[f].lanes := lanes;
    part[s].fifo[f].final := final;
    part[s].fifo_count := f + 1;
    strm[s].credits := strm[s].credits - 1;
    strm[s].pending_valid := false;
    undefine strm[s].pending;
  end;
end;

rule "droop alarm falls"
  alarm
==>
begin
  alarm := false;
end;

rule "droop alarm rises"
  !alarm & alarm_rises = 0
==>
begin
  alarm := true;
  alarm_rises := 1;
end;

-- PARTITION
ruleset p: stream_t do
  -- A spill is written in the cycle after its beat, with the next beat when
  -- that beat starts at the spill's row and alone otherwise.
  rule "beat leaves the FIFO"
    part[p].fifo_count > 0 & part[p].used + WORST <= SLOTS
    & part[p].queue_count + 2 <= PART_QUEUE
  ==>
  begin
    if part[p].spill_valid & part[p].tail != (part[p].spill + 1) % SLOTS then
      write_spill(p);
    else
      write_spill(p);
      accept_beat(p);
    endif;
  end;

end;

-- CLOCKED PARTITION OUTPUTS
procedure push_descriptor(p: stream_t);
begin
  if part[p].queue_count > 0 & part[p].desc_credits > 0 & !part[p].push_valid then
    part[p].push := part[p].queue[0];
    part[p].push_valid := true;
    for i: part_index_t do
      if i + 1 < part[p].queue_count then
        part[p].queue[i] := part[p].queue[i + 1];
      endif;
    endfor;
    undefine part[p].queue[part[p].queue_count - 1];
    part[p].queue_count := part[p].queue_count - 1;
    part[p].desc_credits := part[p].desc_credits - 1;
  endif;
end;

procedure return_stream_credit(p: stream_t);
begin
  if part[p].owed > 0 & !top.throttle then
    assert strm[p].credits < CREDITS "credit beyond the FIFO depth";
    part[p].owed := part[p].owed - 1;
    strm[p].credits := strm[p].credits + 1;
  endif;
end;

procedure return_descriptor_credit(p: stream_t);
begin
  if part[p].desc_credit_pulses > 0 then
    assert part[p].desc_credits < TOP_QUEUE "descriptor credit beyond the top queue";
    part[p].desc_credit_pulses := part[p].desc_credit_pulses - 1;
    part[p].desc_credits := part[p].desc_credits + 1;
  endif;
end;

-- Every read returns a fixed number of cycles after its grant, so beats reach
-- the output stage in grant order.
procedure read_granted_beat();
var g: grant_t;
var p: stream_t;
var first: slot_t;
var filled: 0..LANES;
begin
  if top.flight_count = 0 then
    return;
  endif;
  g := top.flight[0];
  p := g.part;
  for i: out_index_t do
    if i + 1 < top.flight_count then
      top.flight[i] := top.flight[i + 1];
    endif;
  endfor;
  undefine top.flight[top.flight_count - 1];
  top.flight_count := top.flight_count - 1;

  -- data
  assert g.wave = 0 "grant read a wave other than the one described";
  first := g.wave * WAVE + (g.second ? LANES : 0);
  filled := g.second ? g.count - LANES : (g.count > LANES ? LANES : g.count);
  for i: 0..LANES-1 do
    if i < filled then
      assert part[p].written[first + i] "lane read before it was written";
    endif;
  endfor;
  if g.last then
    for i: 0..WAVE-1 do
      part[p].written[g.wave * WAVE + i] := false;
    endfor;
    part[p].used := part[p].used - WAVE;
    rebase_ring(p);
  endif;

  assert top.out_count < OUT_DEPTH "output stage overflow";
  top.out_count := top.out_count + 1;
end;

-- TOP
-- The top registers every partition's desc_* and bound_* and the engine's
-- oldest tag at one edge, so all are of the same cycle.
rule "top clock edge"
  true
==>
var q: top_count_t;
var oldest: tag_t;
begin
  assert top.reference <= next_tag "reference tag moved backwards";
  rebase_tags(top.reference);

  -- The hold is taken from the registered engine and reference tags, so it
  -- stops credits two edges after strm_oldest_tag crosses the window. Each
  -- partition can still return its whole FIFO depth in that time.
  top.throttle := top.engine >= HOLD | alarm;
  for p: stream_t do
    return_stream_credit(p);
  endfor;

  -- reference tag from the registered heads, bounds and engine tag
  oldest := top.engine;
  for p: stream_t do
    if top.queue_count[p] > 0 & older(top.queue[p][0].tag, oldest, top.reference) then
      oldest := top.queue[p][0].tag;
    endif;
    if top.bound_valid[p] & older(top.bound[p], oldest, top.reference) then
      oldest := top.bound[p];
    endif;
  endfor;
  top.reference := oldest;

  -- read-out and descriptor credits
  read_granted_beat();
  for p: stream_t do
    return_descriptor_credit(p);
  endfor;

  -- desc_*, bound_* and strm_oldest_tag of one cycle
  for p: stream_t do
    write_spill(p);
    if part[p].push_valid then
      q := top.queue_count[p];
      assert q < TOP_QUEUE "top descriptor queue overrun";
      top.queue[p][q] := part[p].push;
      top.queue_count[p] := q + 1;
      part[p].push_valid := false;
      undefine part[p].push;
    endif;
    -- The bound register loads with the push register, so it still
    -- covers the wave that moves into desc_* at this edge.
    if part[p].queue_count > 0 then
      top.bound_valid[p] := true;
      top.bound[p] := part[p].queue[0].tag;
    elsif part[p].fifo_count > 0 then
      top.bound_valid[p] := true;
      top.bound[p] := part[p].fifo[0].tag;
    else
      top.bound_valid[p] := false;
      undefine top.bound[p];
    endif;
    push_descriptor(p);
  endfor;
  top.engine := engine_oldest();
end;

rule "wave retired"
  exists p: stream_t do top.queue_count[p] > 0 endexists
==>
var h: desc_t;
var w: stream_t;
var found: boolean;
var beats: 1..2;
var f: out_count_t;
begin
  -- select
  found := false;
  for p: stream_t do
    if top.queue_count[p] > 0 then
      if !found | older(top.queue[p][0].tag, h.tag, top.reference) then
        h := top.queue[p][0];
        w := p;
        found := true;
      endif;
    endif;
  endfor;
  beats := (h.count + 1) / 2;

  if (forall p: stream_t do !top.bound_valid[p] | !older(top.bound[p], h.tag, top.reference) endforall)
     & older(h.tag, top.engine, top.reference)
     & top.out_count + top.flight_count + beats <= OUT_DEPTH then

    -- order
    assert in_window(h.tag) "retired tag outside the window";
    for p: stream_t do
      if strm[p].pending_valid then
        assert !older(strm[p].pending, h.tag, 0) "retired before an older unsent tag";
      endif;
      for i: fifo_index_t do
        if i < part[p].fifo_count then
          assert !older(part[p].fifo[i].tag, h.tag, 0) "retired before an older beat";
        endif;
      endfor;
      for i: part_index_t do
        if i < part[p].queue_count then
          assert !older(part[p].queue[i].tag, h.tag, 0) "retired before an older closed wave";
        endif;
      endfor;
      if part[p].push_valid then
        assert !older(part[p].push.tag, h.tag, 0) "retired before an older pushed wave";
      endif;
      for i: top_index_t do
        if i < top.queue_count[p] then
          assert !older(top.queue[p][i].tag, h.tag, 0) "retired before an older queued wave";
        endif;
      endfor;
    endfor;

    -- grants
    for i: top_index_t do
      if i + 1 < top.queue_count[w] then
        top.queue[w][i] := top.queue[w][i + 1];
      endif;
    endfor;
    undefine top.queue[w][top.queue_count[w] - 1];
    top.queue_count[w] := top.queue_count[w] - 1;
    for b: 0..1 do
      if b < beats then
        f := top.flight_count;
        top.flight[f].part := w;
        top.flight[f].wave := h.wave;
        top.flight[f].second := b = 1;
        top.flight[f].last := b + 1 = beats;
        top.flight[f].count := h.count;
        top.flight_count := f + 1;
      endif;
    endfor;
    assert part[w].desc_credit_pulses + part[w].desc_credits < TOP_QUEUE "descriptor credit returned twice";
    part[w].desc_credit_pulses := part[w].desc_credit_pulses + 1;
  endif;
end;

rule "output beat taken"
  top.out_count > 0
==>
begin
  top.out_count := top.out_count - 1;
end;

-- PROPERTIES
invariant "stream credits conserved"
  forall p: stream_t do
    strm[p].credits + part[p].fifo_count + part[p].owed = CREDITS
  endforall;

invariant "descriptor credits conserved"
  forall p: stream_t do
    part[p].desc_credits + part[p].desc_credit_pulses + top.queue_count[p]
      + (part[p].push_valid ? 1 : 0) = TOP_QUEUE
  endforall;

invariant "live tags inside the window"
  forall p: stream_t do
    (strm[p].pending_valid -> in_window(strm[p].pending))
    & (part[p].fifo_count > 0 -> in_window(part[p].fifo[0].tag))
    & (part[p].queue_count > 0 -> in_window(part[p].queue[0].tag))
    & (top.queue_count[p] > 0 -> in_window(top.queue[p][0].tag))
  endforall;
