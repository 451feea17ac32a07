-- SIZES
-- Two partitions, tags kept as distances from retired_tag, and the engine
-- issuing tags no further than WINDOW past it. The credit link and its
-- tag-window hold are in the message model, so this one does not repeat them.
const
  PARTS: 2;
  TAGS: 16;
  WINDOW: 3;
  FIFO: 2;                                -- input FIFO, credits
  PART_QUEUE: 4;                          -- partition descriptor queue, 16 scaled
  TOP_QUEUE: 1;                           -- top queue and descriptor credits, 4 scaled
  OUT_DEPTH: 6;                           -- output register and skid buffer

type
  part_t: 0..PARTS-1;
  tag_t: 0..TAGS-1;
  beats_t: 1..2;
  kind_t: 0..3;                           -- waves a beat closes: none, 1 beat, 2 beats, 2 beats then 1
  fifo_index_t: 0..FIFO-1;
  fifo_count_t: 0..FIFO;
  part_index_t: 0..PART_QUEUE-1;
  part_count_t: 0..PART_QUEUE;
  top_index_t: 0..TOP_QUEUE-1;
  top_count_t: 0..TOP_QUEUE;
  out_count_t: 0..OUT_DEPTH;

  beat_t: record
    tag: tag_t;
    kind: kind_t;
  end;

  desc_t: record
    tag: tag_t;
    beats: beats_t;
  end;

  grant_t: record
    valid: boolean;
    part: part_t;
    last: boolean;
  end;

  partition_t: record
    fifo: array [fifo_index_t] of beat_t;
    fifo_count: fifo_count_t;
    slot_valid: boolean;                  -- popcount register, edge 2
    slot: beat_t;
    queue: array [part_index_t] of desc_t;
    queue_count: part_count_t;
    desc_valid: boolean;                  -- desc_* register
    desc: desc_t;
    bound_valid: boolean;                 -- bound_* register
    bound: tag_t;
    desc_credits: top_count_t;
    credit_port: boolean;                 -- desc_credit port register
    grant_port: boolean;                  -- rd_grant port register
    bank_read: boolean;
    readout: boolean;                     -- rd_* register
  end;

  top_t: record
    queue: array [part_t] of array [top_index_t] of desc_t;
    queue_count: array [part_t] of top_count_t;
    bound_valid: array [part_t] of boolean;
    bound: array [part_t] of tag_t;
    engine: array [0..2] of tag_t;        -- strm_oldest_tag and two delay registers
    second_valid: boolean;                -- grant sequencer
    second_part: part_t;
    grant: grant_t;                       -- rd_grant register, edge g
    flight: array [1..4] of grant_t;      -- stream and last beside the read path, edges g+1 to g+4
    desc_credit: array [part_t] of boolean;
    out_count: out_count_t;
  end;

  stream_t: record
    pending_valid: boolean;
    pending: tag_t;
  end;

var
  part: array [part_t] of partition_t;
  top: top_t;
  strm: array [part_t] of stream_t;
  next_tag: tag_t;                        -- counted from retired_tag

-- HELPERS
function in_window(t: tag_t): boolean;
begin
  return t < next_tag;
end;

procedure shift_tag(var t: tag_t; d: tag_t);
begin
  if !isundefined(t) then
    assert t >= d "tag behind the reference tag";
    t := t - d;
  endif;
end;

procedure rebase(d: tag_t);
begin
  for p: part_t do
    for i: fifo_index_t do
      shift_tag(part[p].fifo[i].tag, d);
    endfor;
    shift_tag(part[p].slot.tag, d);
    for i: part_index_t do
      shift_tag(part[p].queue[i].tag, d);
    endfor;
    shift_tag(part[p].desc.tag, d);
    shift_tag(part[p].bound, d);
    for i: top_index_t do
      shift_tag(top.queue[p][i].tag, d);
    endfor;
    shift_tag(top.bound[p], d);
    shift_tag(strm[p].pending, d);
  endfor;
  for i: 0..2 do
    shift_tag(top.engine[i], d);
  endfor;
  next_tag := next_tag - d;
end;

procedure enqueue(p: part_t; t: tag_t; b: beats_t);
var q: part_count_t;
begin
  q := part[p].queue_count;
  assert q < PART_QUEUE "partition descriptor queue overrun";
  part[p].queue[q].tag := t;
  part[p].queue[q].beats := b;
  part[p].queue_count := q + 1;
end;

function engine_oldest(): tag_t;
var oldest: tag_t;
begin
  oldest := next_tag;
  for s: part_t do
    if strm[s].pending_valid & strm[s].pending < oldest then
      oldest := strm[s].pending;
    endif;
  endfor;
  return oldest;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := top.grant.valid ? 1 : 0;
  for i: 1..4 do
    if top.flight[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- START
startstate "reset"
begin
  undefine part;
  undefine top;
  undefine strm;
  for p: part_t do
    part[p].fifo_count := 0;
    part[p].slot_valid := false;
    part[p].queue_count := 0;
    part[p].desc_valid := false;
    part[p].bound_valid := false;
    part[p].desc_credits := TOP_QUEUE;
    part[p].credit_port := false;
    part[p].grant_port := false;
    part[p].bank_read := false;
    part[p].readout := false;
    top.queue_count[p] := 0;
    top.bound_valid[p] := false;
    top.desc_credit[p] := false;
    strm[p].pending_valid := false;
  endfor;
  for i: 0..2 do
    top.engine[i] := 0;
  endfor;
  top.second_valid := false;
  top.grant.valid := false;
  for i: 1..4 do
    top.flight[i].valid := false;
  endfor;
  top.out_count := 0;
  next_tag := 0;
end;

-- CLOCK EDGE
-- Action per stream: 0 idle, 1 the engine issues it a tag, 2 to 5 it sends
-- the pending tag as a beat that closes kind 0 to 3.
ruleset action0: 0..5; action1: 0..5; out_ready: boolean do
  rule "clock edge"
    forall s: part_t do
      (s = 0 ? action0 : action1) = 0
      | ((s = 0 ? action0 : action1) = 1 & !strm[s].pending_valid & next_tag < WINDOW)
      | ((s = 0 ? action0 : action1) >= 2 & strm[s].pending_valid & part[s].fifo_count < FIFO)
    endforall
  ==>
  var reference: tag_t;
  var select_valid: boolean;
  var select_part: part_t;
  var select: desc_t;
  var arriving: boolean;
  var credit_next: array [part_t] of boolean;
  var free_entries: array [part_t] of part_count_t;
  var pushed: boolean;
  var slot_was_valid: boolean;
  var action: 0..5;
  begin
    -- reference tag from the registered heads, bounds and delayed engine tag
    reference := top.engine[2];
    for p: part_t do
      if top.queue_count[p] > 0 & top.queue[p][0].tag < reference then
        reference := top.queue[p][0].tag;
      endif;
      if top.bound_valid[p] & top.bound[p] < reference then
        reference := top.bound[p];
      endif;
    endfor;

    -- select
    select_valid := false;
    if !top.second_valid then
      for p: part_t do
        if top.queue_count[p] > 0 then
          if !select_valid | top.queue[p][0].tag < select.tag then
            select := top.queue[p][0];
            select_part := p;
            select_valid := true;
          endif;
        endif;
      endfor;
      if select_valid then
        if (exists p: part_t do top.bound_valid[p] & top.bound[p] < select.tag endexists)
           | !(select.tag < top.engine[2])
           | top.out_count + in_flight() + select.beats > OUT_DEPTH then
          select_valid := false;
        endif;
      endif;
    endif;

    -- order
    if select_valid then
      for p: part_t do
        assert !(strm[p].pending_valid & strm[p].pending < select.tag) "retired before an older unsent tag";
        for i: fifo_index_t do
          assert !(i < part[p].fifo_count & part[p].fifo[i].tag < select.tag) "retired before an older beat";
        endfor;
        assert !(part[p].slot_valid & part[p].slot.tag < select.tag) "retired before an older beat in the slot stage";
        for i: part_index_t do
          assert !(i < part[p].queue_count & part[p].queue[i].tag < select.tag) "retired before an older closed wave";
        endfor;
        assert !(part[p].desc_valid & part[p].desc.tag < select.tag) "retired before an older pushed wave";
        for i: top_index_t do
          assert !(i < top.queue_count[p] & top.queue[p][i].tag < select.tag) "retired before an older queued wave";
        endfor;
      endfor;
    endif;

    -- output stage
    arriving := top.flight[4].valid;
    if top.out_count > 0 & out_ready then
      top.out_count := top.out_count - 1;
    endif;
    if arriving then
      assert top.out_count < OUT_DEPTH "output stage overflow";
      top.out_count := top.out_count + 1;
    endif;

    -- read path: the OR of the read-out buses must never carry two beats
    assert !(part[0].readout & part[1].readout) "two read-out beats on the spine";
    for p: part_t do
      assert part[p].readout = (top.flight[3].valid & top.flight[3].part = p) "read-out beat not where the grant put it";
      part[p].readout := part[p].bank_read;
      part[p].bank_read := part[p].grant_port;
      part[p].grant_port := top.grant.valid & top.grant.part = p;
    endfor;
    for i: 1..3 do
      if top.flight[4 - i].valid then
        top.flight[5 - i] := top.flight[4 - i];
      else
        undefine top.flight[5 - i];
        top.flight[5 - i].valid := false;
      endif;
    endfor;
    if top.grant.valid then
      top.flight[1] := top.grant;
    else
      undefine top.flight[1];
      top.flight[1].valid := false;
    endif;

    -- grant sequencer
    for p: part_t do
      credit_next[p] := false;
    endfor;
    if top.second_valid then
      top.grant.valid := true;
      top.grant.part := top.second_part;
      top.grant.last := true;
      credit_next[top.second_part] := true;
      top.second_valid := false;
      undefine top.second_part;
    elsif select_valid then
      top.grant.valid := true;
      top.grant.part := select_part;
      top.grant.last := select.beats = 1;
      if select.beats = 2 then
        top.second_valid := true;
        top.second_part := select_part;
      else
        credit_next[select_part] := true;
      endif;
      for i: top_index_t do
        if i + 1 < top.queue_count[select_part] then
          top.queue[select_part][i] := top.queue[select_part][i + 1];
        endif;
      endfor;
      undefine top.queue[select_part][top.queue_count[select_part] - 1];
      top.queue_count[select_part] := top.queue_count[select_part] - 1;
    else
      undefine top.grant;
      top.grant.valid := false;
    endif;

    for p: part_t do
      -- top input registers
      if part[p].desc_valid then
        assert top.queue_count[p] < TOP_QUEUE "top descriptor queue overrun";
        top.queue[p][top.queue_count[p]] := part[p].desc;
        top.queue_count[p] := top.queue_count[p] + 1;
      endif;
      top.bound_valid[p] := part[p].bound_valid;
      if part[p].bound_valid then
        top.bound[p] := part[p].bound;
      else
        undefine top.bound[p];
      endif;

      -- descriptor push and bound, registered together
      free_entries[p] := PART_QUEUE - part[p].queue_count;
      pushed := part[p].queue_count > 0 & part[p].desc_credits > 0;
      if pushed then
        part[p].desc_valid := true;
        part[p].desc := part[p].queue[0];
        for i: part_index_t do
          if i + 1 < part[p].queue_count then
            part[p].queue[i] := part[p].queue[i + 1];
          endif;
        endfor;
        undefine part[p].queue[part[p].queue_count - 1];
        part[p].queue_count := part[p].queue_count - 1;
        part[p].desc_credits := part[p].desc_credits - 1;
      else
        part[p].desc_valid := false;
        undefine part[p].desc;
      endif;
      part[p].bound_valid := true;
      if part[p].queue_count > 0 then
        part[p].bound := part[p].queue[0].tag;
      elsif part[p].slot_valid then
        part[p].bound := part[p].slot.tag;
      elsif part[p].fifo_count > 0 then
        part[p].bound := part[p].fifo[0].tag;
      else
        part[p].bound_valid := false;
        undefine part[p].bound;
      endif;

      -- descriptor credits
      if part[p].credit_port then
        assert part[p].desc_credits < TOP_QUEUE "descriptor credit beyond the top queue";
        part[p].desc_credits := part[p].desc_credits + 1;
      endif;
      part[p].credit_port := top.desc_credit[p];
      top.desc_credit[p] := credit_next[p];

      -- tail update and wave closing
      slot_was_valid := part[p].slot_valid;
      if part[p].slot_valid then
        switch part[p].slot.kind
          case 1: enqueue(p, part[p].slot.tag, 1);
          case 2: enqueue(p, part[p].slot.tag, 2);
          case 3: enqueue(p, part[p].slot.tag, 2); enqueue(p, part[p].slot.tag, 1);
        endswitch;
      endif;

      -- FIFO pop
      -- The beat in the popcount register closes its waves at this edge, so
      -- its two entries are counted as taken.
      if part[p].fifo_count > 0 & free_entries[p] >= (slot_was_valid ? 4 : 2) then
        part[p].slot_valid := true;
        part[p].slot := part[p].fifo[0];
        for i: fifo_index_t do
          if i + 1 < part[p].fifo_count then
            part[p].fifo[i] := part[p].fifo[i + 1];
          endif;
        endfor;
        undefine part[p].fifo[part[p].fifo_count - 1];
        part[p].fifo_count := part[p].fifo_count - 1;
      else
        part[p].slot_valid := false;
        undefine part[p].slot;
      endif;

      -- stream port and engine
      action := p = 0 ? action0 : action1;
      if action = 1 then
        strm[p].pending_valid := true;
        strm[p].pending := next_tag;
        next_tag := next_tag + 1;
      elsif action >= 2 then
        part[p].fifo[part[p].fifo_count].tag := strm[p].pending;
        part[p].fifo[part[p].fifo_count].kind := action - 2;
        part[p].fifo_count := part[p].fifo_count + 1;
        strm[p].pending_valid := false;
        undefine strm[p].pending;
      endif;
    endfor;

    -- strm_oldest_tag sampled, then two delay registers
    top.engine[2] := top.engine[1];
    top.engine[1] := top.engine[0];
    top.engine[0] := engine_oldest();

    assert reference <= next_tag "reference tag past the next tag";
    rebase(reference);
  end;
end;

-- PROPERTIES
-- Every beat and wave that is not yet in the top queue is covered by its
-- partition's bound at the top or by the delayed engine tag.
function covered(p: part_t; t: tag_t): boolean;
begin
  return (top.bound_valid[p] & top.bound[p] <= t) | top.engine[2] <= t;
end;

invariant "bound and descriptor timing contract"
  forall p: part_t do
    (forall i: fifo_index_t do i < part[p].fifo_count -> covered(p, part[p].fifo[i].tag) endforall)
    & (part[p].slot_valid -> covered(p, part[p].slot.tag))
    & (forall i: part_index_t do i < part[p].queue_count -> covered(p, part[p].queue[i].tag) endforall)
    & (part[p].desc_valid -> covered(p, part[p].desc.tag))
  endforall;

invariant "descriptor credits conserved"
  forall p: part_t do
    part[p].desc_credits + (part[p].credit_port ? 1 : 0) + (top.desc_credit[p] ? 1 : 0)
      + (top.second_valid & top.second_part = p ? 1 : 0)
      + (part[p].desc_valid ? 1 : 0) + top.queue_count[p] = TOP_QUEUE
  endforall;

invariant "beats in flight fit the output stage"
  top.out_count + in_flight() + (top.second_valid ? 1 : 0) <= OUT_DEPTH;
