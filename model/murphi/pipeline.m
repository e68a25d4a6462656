-- ======================================================================
-- pipeline.m: write and grant paths of one partition, by cycle
-- ======================================================================

-- ----------------------------------------------------------------------
-- Size and options
-- ----------------------------------------------------------------------
const
  CHANNELS     : 2;
  SEGMENTS     : 3;
  SEG_WORDS    : 2;
  RING_MAX     : 2;
  TAGS         : 4;

  -- Shrink at full load: segments of the design's size, a calendar of
  -- FRAME_SLOTS slots, rates in units of 8192
  LOAD_SEG_WORDS    : 4;
  LOAD_TAGS         : 8;
  FRAME_SLOTS       : 3;
  RATE_ONE          : 8;
  -- Cycles that each ramp value holds, chosen with the start
  RAMP_INTERVAL_MIN : 1;
  RAMP_INTERVAL     : 4;
  -- Edges that the unit spends in phase 8 before the cycle of the
  -- multiframe start, at the least
  READY_EDGES       : 1;

  -- W3 and G3 also take a command's context write from the bypass
  BYPASS_COMMAND_WRITES : true;
  -- Every cycle carries a grant of an open channel
  FULL_GRANTS           : false;
  -- Open writes no context: the first W3 and G3 of the channel start
  -- at the anchor, marked by a flop of their own
  OPEN_FROM_FLOPS       : false;
  -- A grant of the shrinking channel in phase 9 reads whenever the
  -- channel holds a word
  PHASE9_CATCH_UP       : true;
  -- With PHASE9_CATCH_UP, no removal until the channel's first grant
  -- decided outside phase 8
  UNLINK_WAIT           : true;
  -- Ingress slots that the shrink may keep, each offered by the start
  -- at full load
  KEEP_LAST_SLOT        : true;
  KEEP_SLOT_ZERO        : false;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------
type
  chan_t   : scalarset(CHANNELS);
  seg_t    : 0..SEGMENTS-1;
  offset_t : 0..LOAD_SEG_WORDS-1;
  tag_t    : 0..LOAD_TAGS-1;
  fill_t   : 0..RING_MAX*LOAD_SEG_WORDS;
  count_t  : 0..RING_MAX;
  rate_t   : 0..RATE_ONE;
  phase_accumulator_t : 0..RATE_ONE-1;
  slot_t   : 0..FRAME_SLOTS-1;
  interval_t : 1..RAMP_INTERVAL;
  steps_t  : 0..RATE_ONE/2;
  ready_edges_t : 0..READY_EDGES;

  phase_t  : enum { IDLE, OPEN_CONTEXT, CLOSE_RETURN, GROW_LINK,
                    SHRINK_RAMP, SHRINK_READY, SHRINK_UNLINK };
  op_t     : enum { OPEN, CLOSE, GROW, SHRINK };
  holder_t : enum { AT_TOP, AT_UNIT, IN_RING };

  pointer_t : record
    seg : seg_t;
    off : offset_t;
  end;

  -- The rate fields are kept for the channel at full load only
  read_context_t : record
    seg         : seg_t;
    off         : offset_t;
    accumulator : phase_accumulator_t;
    increment   : rate_t;
  end;

  -- Context stage registers with the memory's read data
  context_stage_t : record
    valid  : boolean;
    chan   : chan_t;
    resize : boolean;
    mem    : pointer_t;
  end;

  grant_stage_t : record
    valid  : boolean;
    chan   : chan_t;
    resize : boolean;
    mem    : read_context_t;
  end;

  write_stage_t : record
    valid : boolean;
    chan  : chan_t;
    at    : pointer_t;
    tag   : tag_t;
  end;

  bypass_t : record
    valid : boolean;
    chan  : chan_t;
    data  : pointer_t;
  end;

  read_bypass_t : record
    valid : boolean;
    chan  : chan_t;
    data  : read_context_t;
  end;

  channel_t : record
    active : boolean;
    segs   : count_t;
    anchor : seg_t;
    fill   : fill_t;
    wseq   : tag_t;
    rseq   : tag_t;
    wfresh : boolean;
    rfresh : boolean;
  end;

  unit_t : record
    phase    : phase_t;
    target   : chan_t;
    held     : seg_t;
    wdone    : boolean;
    rdone    : boolean;
    rate     : rate_t;
    step     : 1..RATE_ONE/2;
    steps    : steps_t;
    interval : interval_t;
    timer    : 0..RAMP_INTERVAL-1;
    over     : boolean;
  end;

  -- Calendar, source and ramp settings of the channel at full load
  load_t : record
    on           : boolean;
    chan         : chan_t;
    slot         : slot_t;
    skew         : slot_t;
    switched     : boolean;
    ready_edges  : ready_edges_t;
    ingress_kept : slot_t;
    grant_kept   : slot_t;
    source       : phase_accumulator_t;
    ramp_steps   : steps_t;
    interval     : interval_t;
  end;

var
  -- Context memories, write and read
  wctx   : array [chan_t] of pointer_t;
  rctx   : array [chan_t] of read_context_t;

  -- Pipeline registers
  w3     : context_stage_t;
  w4     : write_stage_t;
  g3     : grant_stage_t;
  wbyp   : bypass_t;
  gbyp   : read_bypass_t;

  -- Flops and tables
  chan   : array [chan_t] of channel_t;
  link   : array [seg_t] of seg_t;
  free   : array [seg_t] of boolean;
  unit   : unit_t;
  load   : load_t;

  -- Set in phase 8, cleared by the resizing channel's next grant in G3
  unlink_wait : boolean;

  -- Data memory: the tag of each unread word, undefined once read
  data   : array [seg_t] of array [offset_t] of tag_t;

  -- Ownership, for the checks only
  holder : array [seg_t] of holder_t;
  owner  : array [seg_t] of chan_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------
-- Two-word segments keep the general model small. The shrink at full
-- load needs the design's four, because the removal's room above the
-- smaller ring's centre is one word with four and none with two.
function segment_words() : offset_t;
begin
  if load.on then
    return LOAD_SEG_WORDS;
  else
    return SEG_WORDS;
  end;
end;

function tag_count() : 0..LOAD_TAGS;
begin
  if load.on then
    return LOAD_TAGS;
  else
    return TAGS;
  end;
end;

function owns(c : chan_t; s : seg_t) : boolean;
begin
  return holder[s] = IN_RING & owner[s] = c;
end;

function ring_words(c : chan_t) : fill_t;
begin
  return chan[c].segs * segment_words();
end;

function segment_clear(s : seg_t) : boolean;
begin
  return forall o : offset_t do isundefined(data[s][o]) end;
end;

function unread_words(c : chan_t) : 0..SEGMENTS*LOAD_SEG_WORDS;
var
  n : 0..SEGMENTS*LOAD_SEG_WORDS;
begin
  n := 0;
  for s : seg_t do
    if owns(c, s) then
      for o : offset_t do
        if !isundefined(data[s][o]) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function ring_closes(c : chan_t) : boolean;
var
  at    : seg_t;
  owned : 0..SEGMENTS;
begin
  at := chan[c].anchor;
  for i : 1..RING_MAX do
    if i <= chan[c].segs then
      if !owns(c, at) then
        return false;
      end;
      at := link[at];
      if (i < chan[c].segs) = (at = chan[c].anchor) then
        return false;
      end;
    end;
  end;
  owned := 0;
  for s : seg_t do
    if owns(c, s) then
      owned := owned + 1;
    end;
  end;
  return owned = chan[c].segs;
end;

function lowest_free() : seg_t;
begin
  for s : seg_t do
    if free[s] then
      return s;
    end;
  end;
  error "segment request to an empty list";
end;

function any_free() : boolean;
begin
  return exists s : seg_t do free[s] end;
end;

function in_flight(c : chan_t) : boolean;
begin
  return (w3.valid & w3.chan = c) | (w4.valid & w4.chan = c) | (g3.valid & g3.chan = c);
end;

function advance(p : pointer_t) : pointer_t;
var
  n : pointer_t;
begin
  if p.off < segment_words() - 1 then
    n.seg := p.seg;
    n.off := p.off + 1;
  else
    n.seg := link[p.seg];
    n.off := 0;
  end;
  return n;
end;

-- Rate loop, with a gain of one unit for each word
function loop_increment(level : fill_t; target : fill_t; nominal : rate_t) : rate_t;
var
  sum : (0 - RING_MAX*LOAD_SEG_WORDS)..(RATE_ONE + RING_MAX*LOAD_SEG_WORDS);
begin
  sum := nominal + level - target;
  if sum < 0 then
    return 0;
  elsif sum > RATE_ONE then
    return RATE_ONE;
  else
    return sum;
  end;
end;

-- Slots at full load: the last slot of the calendar and slot 0 before
-- the switch, one of them after it
function ingress_slot_held(s : slot_t) : boolean;
begin
  if !load.switched then
    return s = 0 | s = FRAME_SLOTS - 1;
  else
    return s = load.ingress_kept;
  end;
end;

function grant_slot_held(s : slot_t) : boolean;
begin
  if !load.switched then
    return s = 0 | s = FRAME_SLOTS - 1;
  else
    return s = load.grant_kept;
  end;
end;

procedure open_channel(c : chan_t; s : seg_t);
begin
  link[s]        := s;
  holder[s]      := IN_RING;
  owner[s]       := c;
  chan[c].active := true;
  chan[c].segs   := 1;
  chan[c].anchor := s;
  chan[c].fill   := 0;
  chan[c].wseq   := 0;
  chan[c].rseq   := 0;
  chan[c].wfresh := false;
  chan[c].rfresh := false;
  undefine unit;
  unit.phase := IDLE;
end;

-- Checked wherever a ring or the list changes
procedure check_rings();
begin
  for s : seg_t do
    assert free[s] = (holder[s] = AT_TOP) "free list and segment holder disagree";
    assert !free[s] | segment_clear(s)   "a free segment holds an unread word";
    assert holder[s] != IN_RING
         | chan[owner[s]].active
         | (unit.phase = CLOSE_RETURN & owner[s] = unit.target)
           "a ring segment belongs to no open or closing channel";
  end;
  for c : chan_t do
    assert !chan[c].active | ring_closes(c) "a ring does not close on its anchor";
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------
-- A context entry is undefined while its channel is closed, so that any
-- use of a stale entry fails as a read of an undefined value.
procedure clear_partition();
begin
  undefine wctx;
  undefine rctx;
  undefine data;
  undefine link;
  undefine owner;
  undefine w3;
  undefine w4;
  undefine g3;
  undefine wbyp;
  undefine gbyp;
  undefine unit;
  for c : chan_t do
    undefine chan[c];
    chan[c].active := false;
    chan[c].segs   := 0;
  end;
  for s : seg_t do
    free[s]   := true;
    holder[s] := AT_TOP;
  end;
  w3.valid   := false;
  w4.valid   := false;
  g3.valid   := false;
  wbyp.valid := false;
  gbyp.valid := false;
  unit.phase := IDLE;
  unlink_wait := false;
  undefine load;
  load.on    := false;
end;

startstate "reset"
begin
  clear_partition();
end;

-- The channel holds segments 0 and 1, with its fill at the larger ring's
-- centre and the rest of segment 1 empty, which is where the loop at
-- 65536 holds it. Its source fills both of its slots, and every other
-- slot is unassigned. The grant calendar runs skew slots ahead of the
-- ingress calendar, whose slot 0 comes with each multiframe start. The
-- shrink keeps either slot of the grant map and each allowed slot of the
-- ingress map. The accumulators of the loop and the source start at any
-- value, and software chooses the ramp's steps and interval.
ruleset r : chan_t; skew : slot_t; ingress_kept : 0..1; grant_kept : 0..1;
        accumulator : phase_accumulator_t; source : phase_accumulator_t;
        shape : 0..2; interval : RAMP_INTERVAL_MIN..RAMP_INTERVAL do
  startstate "two-segment channel at full load"
  begin
    assert KEEP_LAST_SLOT | KEEP_SLOT_ZERO "no ingress slot to keep";
    clear_partition();
    load.on := true;

    -- Ring and words
    for s : seg_t do
      if s <= 1 then
        free[s]   := false;
        holder[s] := IN_RING;
        owner[s]  := r;
        link[s]   := 1 - s;
      end;
    end;
    for o : offset_t do
      data[0][o] := o;
    end;
    chan[r].active := true;
    chan[r].segs   := 2;
    chan[r].anchor := 0;
    chan[r].fill   := LOAD_SEG_WORDS;
    chan[r].wseq   := LOAD_SEG_WORDS;
    chan[r].rseq   := 0;
    chan[r].wfresh := false;
    chan[r].rfresh := false;

    -- Contexts
    wctx[r].seg         := 1;
    wctx[r].off         := 0;
    rctx[r].seg         := 0;
    rctx[r].off         := 0;
    rctx[r].accumulator := accumulator;
    rctx[r].increment   := RATE_ONE;

    -- Calendar, source and ramp: 1, 2 or 4 steps down to half the rate
    load.chan       := r;
    load.slot       := 0;
    load.skew       := skew;
    load.switched   := false;
    load.ready_edges := 0;
    load.grant_kept := grant_kept * (FRAME_SLOTS - 1);
    if !KEEP_SLOT_ZERO | (KEEP_LAST_SLOT & ingress_kept = 1) then
      load.ingress_kept := FRAME_SLOTS - 1;
    else
      load.ingress_kept := 0;
    end;
    load.source     := source;
    load.interval   := interval;
    if shape = 0 then
      load.ramp_steps := 1;
    elsif shape = 1 then
      load.ramp_steps := 2;
    else
      load.ramp_steps := 4;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Software: a CMD write, taken between two edges
-- ----------------------------------------------------------------------
ruleset c : chan_t; op : op_t do
  rule "command"
    unit.phase = IDLE
  & (op != OPEN   | (!chan[c].active & any_free()))
  & (op != CLOSE  | (chan[c].active & !in_flight(c)))
  & (op != GROW   | (chan[c].active & chan[c].segs < RING_MAX & any_free()))
  & (op != SHRINK | (chan[c].active & chan[c].segs > 1))
  & (!load.on | (op = SHRINK & c = load.chan))
  ==>
  var
    s : seg_t;
  begin
    unit.target := c;
    switch op
    case OPEN:
      s := lowest_free();
      free[s] := false;
      if OPEN_FROM_FLOPS then
        open_channel(c, s);
        chan[c].wfresh := true;
        chan[c].rfresh := true;
      else
        holder[s]  := AT_UNIT;
        unit.held  := s;
        unit.wdone := false;
        unit.rdone := false;
        unit.phase := OPEN_CONTEXT;
      end;

    -- The channel left both maps a switch ago, so its unread words are
    -- abandoned.
    case CLOSE:
      chan[c].active := false;
      for t : seg_t do
        if owns(c, t) then
          undefine data[t];
        end;
      end;
      unit.held  := chan[c].anchor;
      unit.phase := CLOSE_RETURN;

    case GROW:
      s := lowest_free();
      free[s]    := false;
      holder[s]  := AT_UNIT;
      unit.held  := s;
      unit.phase := GROW_LINK;

    -- Only the channel at full load ramps, drains and waits for the
    -- switch. Elsewhere they pass at the command.
    case SHRINK:
      if load.on then
        unit.rate     := RATE_ONE;
        unit.step     := (RATE_ONE / 2) / load.ramp_steps;
        unit.steps    := load.ramp_steps;
        unit.interval := load.interval;
        unit.timer    := load.interval - 1;
        unit.over     := false;
        unit.phase    := SHRINK_RAMP;
      else
        unit.phase := SHRINK_UNLINK;
      end;
    end;
    check_rings();
  end;
end;

-- ----------------------------------------------------------------------
-- One rising edge of the clock
-- ----------------------------------------------------------------------
procedure clock(ing_valid : boolean; ing : chan_t;
                gnt_valid : boolean; gnt : chan_t; carry : boolean;
                switching : boolean);
var
  n_wctx     : array [chan_t] of pointer_t;
  n_rctx     : array [chan_t] of read_context_t;
  n_w3       : context_stage_t;
  n_w4       : write_stage_t;
  n_g3       : grant_stage_t;
  n_wbyp     : bypass_t;
  n_gbyp     : read_bypass_t;
  c          : chan_t;
  here       : pointer_t;
  next       : pointer_t;
  position   : read_context_t;
  advanced   : read_context_t;
  a          : seg_t;
  b          : seg_t;
  s          : seg_t;
  held       : 0..RING_MAX*LOAD_SEG_WORDS+1;
  wrote      : boolean;
  read       : boolean;
  old_link   : array [seg_t] of seg_t;
  old_phase  : phase_t;
  old_segs   : count_t;
  old_rate   : rate_t;
  shrinking  : boolean;
  target     : fill_t;
  nominal    : rate_t;
  sum        : 0..2*RATE_ONE;
  take       : boolean;
  drain_seen : boolean;
  relinked   : boolean;
begin
  relinked := unit.phase = OPEN_CONTEXT | unit.phase = CLOSE_RETURN;
  old_link := link;
  n_wctx := wctx;
  n_rctx := rctx;
  undefine n_w3;
  undefine n_w4;
  undefine n_g3;
  undefine n_wbyp;
  undefine n_gbyp;
  n_w3.valid   := false;
  n_w4.valid   := false;
  n_g3.valid   := false;
  n_wbyp.valid := false;
  n_gbyp.valid := false;

  -- The grant's decision sees the unit and the ring as they stood
  -- before this edge, even where W3 removes a segment at the same edge.
  old_phase := unit.phase;
  if g3.valid then
    old_segs := chan[g3.chan].segs;
  end;
  if unit.phase = SHRINK_RAMP | unit.phase = SHRINK_READY then
    old_rate := unit.rate;
  end;
  drain_seen := false;

  -- ------------------------------------------------------------------
  -- W3: context, bypass, overflow, advance with relink
  -- ------------------------------------------------------------------
  wrote := false;
  if w3.valid then
    c := w3.chan;
    if chan[c].active then
      if chan[c].wfresh then
        here.seg := chan[c].anchor;
        here.off := 0;
      elsif wbyp.valid & wbyp.chan = c then
        cover "W3 takes the bypass across a segment end" wbyp.data.off = 0;
        here := wbyp.data;
      else
        here := w3.mem;
      end;
      assert !isundefined(here.seg) "write context taken from a closed channel's entry";

      held := chan[c].fill;
      if w4.valid & w4.chan = c then
        held := held + 1;
      end;

      if held < ring_words(c) then
        assert owns(c, here.seg) "word written outside its ring";

        if here.off < segment_words() - 1 then
          next := advance(here);
        else
          a := here.seg;
          b := link[a];
          if unit.phase = GROW_LINK & unit.target = c then
            cover "insert into a one-segment ring" chan[c].segs = 1;
            cover "insert with unread words"       held > 0;
            s         := unit.held;
            link[s]   := b;
            link[a]   := s;
            holder[s] := IN_RING;
            owner[s]  := c;
            chan[c].segs := chan[c].segs + 1;
            next.seg  := s;
            next.off  := 0;
            undefine unit;
            unit.phase := IDLE;
            relinked   := true;

          elsif unit.phase = SHRINK_UNLINK & unit.target = c
              & held + 1 <= ring_words(c) - segment_words()
              & !(load.on & !w3.resize) then
            assert segment_clear(b)            "removed segment holds an unread word";
            assert !(w4.valid & w4.at.seg = b) "removed segment has a write in flight";
            cover "removal with unread words"  held > 0;
            cover "removal moves the anchor"   chan[c].anchor = b;
            cover "removal at full load"       load.on;
            next.seg  := link[b];
            next.off  := 0;
            link[a]   := link[b];
            if chan[c].anchor = b then
              chan[c].anchor := link[b];
            end;
            undefine link[b];
            undefine owner[b];
            holder[b] := AT_TOP;
            free[b]   := true;
            chan[c].segs := chan[c].segs - 1;
            undefine unit;
            unit.phase := IDLE;
            relinked   := true;

          else
            cover "removal held for the first grant"
              unit.phase = SHRINK_UNLINK & held + 1 <= ring_words(c) - segment_words();
            next := advance(here);
          end;
        end;

        n_wctx[c]    := next;
        n_wbyp.valid := true;
        n_wbyp.chan  := c;
        n_wbyp.data  := next;
        n_w4.valid   := true;
        n_w4.chan    := c;
        n_w4.at      := here;
        n_w4.tag     := chan[c].wseq;
        chan[c].wfresh := false;
        chan[c].wseq := (chan[c].wseq + 1) % tag_count();
        wrote        := true;
      else
        cover "overflow drop" true;
        assert !load.on "word dropped at full load";
        assert chan[c].fill = unread_words(c) "word dropped while its ring had room";
      end;
    end;
  end;

  -- Open writes the write context in a cycle in which W3 writes nothing
  if unit.phase = OPEN_CONTEXT & !unit.wdone & !wrote then
    n_wctx[unit.target].seg := unit.held;
    n_wctx[unit.target].off := 0;
    if BYPASS_COMMAND_WRITES then
      n_wbyp.valid := true;
      n_wbyp.chan  := unit.target;
      n_wbyp.data  := n_wctx[unit.target];
    end;
    unit.wdone := true;
  end;

  -- ------------------------------------------------------------------
  -- G3: context, bypass, data or idle, advance
  -- ------------------------------------------------------------------
  wrote := false;
  read  := false;
  if g3.valid then
    c := g3.chan;
    if chan[c].active then
      if chan[c].rfresh then
        undefine position;
        position.seg := chan[c].anchor;
        position.off := 0;
      elsif gbyp.valid & gbyp.chan = c then
        cover "G3 takes the bypass across a segment end" gbyp.data.off = 0;
        position := gbyp.data;
      else
        position := g3.mem;
      end;
      assert !isundefined(position.seg) "read context taken from a closed channel's entry";

      -- Rate loop at full load. Elsewhere the carry is chosen freely.
      if load.on then
        shrinking := g3.resize
                   & (old_phase = SHRINK_RAMP | old_phase = SHRINK_READY | old_phase = SHRINK_UNLINK);
        target := old_segs * (LOAD_SEG_WORDS / 2);
        if shrinking then
          target := target - LOAD_SEG_WORDS / 2;
        end;
        nominal := RATE_ONE;
        if g3.resize & (old_phase = SHRINK_RAMP | old_phase = SHRINK_READY) then
          nominal := old_rate;
        end;

        sum  := position.accumulator + position.increment;
        take := sum >= RATE_ONE;
        if PHASE9_CATCH_UP & shrinking & old_phase = SHRINK_UNLINK then
          cover "phase 9 grant read without a carry" !take & chan[c].fill > 0;
          take := true;
        end;
        drain_seen := g3.resize & chan[c].fill <= target;
      else
        take := carry;
      end;

      advanced := position;
      if take & chan[c].fill > 0 then
        assert owns(c, position.seg)                          "word read outside its ring";
        assert !isundefined(data[position.seg][position.off]) "read of a word not written or already read";
        assert data[position.seg][position.off] = chan[c].rseq "word read out of order";
        undefine data[position.seg][position.off];
        chan[c].rseq := (chan[c].rseq + 1) % tag_count();
        read := true;

        -- The link table is read as it stood before this edge
        if position.off < segment_words() - 1 then
          advanced.off := position.off + 1;
        else
          advanced.seg := old_link[position.seg];
          advanced.off := 0;
        end;
      end;

      -- Increment for the next grant, from the fill after this one
      if load.on then
        advanced.accumulator := sum % RATE_ONE;
        if read then
          advanced.increment := loop_increment(chan[c].fill - 1, target, nominal);
        else
          advanced.increment := loop_increment(chan[c].fill, target, nominal);
        end;
      end;

      n_rctx[c]    := advanced;
      n_gbyp.valid := true;
      n_gbyp.chan  := c;
      n_gbyp.data  := advanced;
      chan[c].rfresh := false;
      wrote        := true;
    end;
  end;

  -- Open writes the read context in a cycle in which G3 writes nothing
  if unit.phase = OPEN_CONTEXT & !unit.rdone & !wrote then
    n_rctx[unit.target].seg := unit.held;
    n_rctx[unit.target].off := 0;
    if BYPASS_COMMAND_WRITES then
      n_gbyp.valid := true;
      n_gbyp.chan  := unit.target;
      n_gbyp.data  := n_rctx[unit.target];
    end;
    unit.rdone := true;
  end;

  -- ------------------------------------------------------------------
  -- W4: data memory write lands, write count
  -- ------------------------------------------------------------------
  if w4.valid then
    c := w4.chan;
    assert owns(c, w4.at.seg)                      "write lands outside its ring";
    assert isundefined(data[w4.at.seg][w4.at.off]) "write over an unread word";
    data[w4.at.seg][w4.at.off] := w4.tag;
    chan[c].fill := chan[c].fill + 1;
  end;

  if read then
    chan[g3.chan].fill := chan[g3.chan].fill - 1;
  end;

  -- ------------------------------------------------------------------
  -- Resize unit: open completes, close returns a segment
  -- ------------------------------------------------------------------
  if unit.phase = OPEN_CONTEXT & unit.wdone & unit.rdone then
    open_channel(unit.target, unit.held);

  elsif unit.phase = CLOSE_RETURN then
    c := unit.target;
    s := unit.held;
    assert owns(c, s) "close returns a segment it does not own";
    b := link[s];
    undefine link[s];
    undefine owner[s];
    holder[s] := AT_TOP;
    free[s]   := true;
    if b = chan[c].anchor then
      undefine n_wctx[c];
      undefine n_rctx[c];
      undefine chan[c];
      chan[c].active := false;
      chan[c].segs   := 0;
      undefine unit;
      unit.phase := IDLE;
    else
      unit.held := b;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Resize unit: ramp, drain and switch of a shrink at full load
  -- ------------------------------------------------------------------
  -- Each value holds for the interval, and the last one until the
  -- switch. The drain is seen by a grant of the channel at or below the
  -- smaller ring's centre once the ramp is over.
  if old_phase = SHRINK_RAMP then
    if unit.over & drain_seen then
      undefine unit.step;
      undefine unit.steps;
      undefine unit.interval;
      undefine unit.timer;
      unit.phase := SHRINK_READY;
    elsif !unit.over then
      if unit.timer > 0 then
        unit.timer := unit.timer - 1;
      elsif unit.steps = 0 then
        unit.timer := 0;
        unit.over  := true;
      else
        unit.rate  := unit.rate - unit.step;
        unit.steps := unit.steps - 1;
        unit.timer := unit.interval - 1;
      end;
    end;
  elsif old_phase = SHRINK_READY & switching then
    undefine unit.rate;
    undefine unit.over;
    unit.phase := SHRINK_UNLINK;
  elsif old_phase = SHRINK_READY & load.ready_edges < READY_EDGES then
    load.ready_edges := load.ready_edges + 1;
  end;

  -- ------------------------------------------------------------------
  -- W2 and G2: this cycle's look-ups, read before the edge's writes
  -- ------------------------------------------------------------------
  -- The read data is left undefined where the bypass will replace it or
  -- the channel is closed, because neither case uses it.
  if ing_valid then
    n_w3.valid := true;
    n_w3.chan  := ing;
    if chan[ing].active & !(n_wbyp.valid & n_wbyp.chan = ing) then
      n_w3.mem := wctx[ing];
    end;
    if load.on then
      n_w3.resize := !unlink_wait;
    end;
  end;
  if gnt_valid then
    n_g3.valid := true;
    n_g3.chan  := gnt;
    if chan[gnt].active & !(n_gbyp.valid & n_gbyp.chan = gnt) then
      n_g3.mem := rctx[gnt];
    end;
    if load.on then
      n_g3.resize := unit.phase != IDLE & unit.target = gnt;
    end;
  end;

  -- ------------------------------------------------------------------
  -- Removal hold of a shrink at full load
  -- ------------------------------------------------------------------
  -- Any grant of the channel clears the flag outside phase 8, also one
  -- looked up at the edge of the removal, because the design compares
  -- the channel number alone.
  if PHASE9_CATCH_UP & UNLINK_WAIT & load.on then
    if old_phase = SHRINK_READY then
      unlink_wait := true;
    elsif g3.valid & g3.chan = load.chan then
      unlink_wait := false;
    end;
  end;

  if relinked then
    check_rings();
  end;

  wctx := n_wctx;
  rctx := n_rctx;
  w3   := n_w3;
  w4   := n_w4;
  g3   := n_g3;
  wbyp := n_wbyp;
  gbyp := n_gbyp;
end;

function allowed(ing_valid : boolean; ing : chan_t;
                 gnt_valid : boolean; gnt : chan_t; carry : boolean) : boolean;
begin
  if load.on then
    return false;
  end;
  if carry & !(g3.valid & chan[g3.chan].active) then
    return false;
  end;
  if FULL_GRANTS & (exists c : chan_t do chan[c].active end) then
    return gnt_valid & chan[gnt].active;
  end;
  return true;
end;

-- ----------------------------------------------------------------------
-- Environment: this cycle's word and grant look-ups
-- ----------------------------------------------------------------------
ruleset i : chan_t; g : chan_t; carry : boolean do
  rule "word and grant"
    allowed(true, i, true, g, carry)
  ==>
  begin
    clock(true, i, true, g, carry, false);
  end;
end;

ruleset i : chan_t; carry : boolean do
  rule "word, no grant"
    allowed(true, i, false, i, carry)
  ==>
  begin
    clock(true, i, false, i, carry, false);
  end;

  rule "grant, no word"
    allowed(false, i, true, i, carry)
  ==>
  begin
    clock(false, i, true, i, carry, false);
  end;

  -- The channel argument is unused, so this edge is generated once per channel
  rule "no word, no grant"
    allowed(false, i, false, i, carry)
  ==>
  begin
    clock(false, i, false, i, carry, false);
  end;
end;

-- ----------------------------------------------------------------------
-- Environment at full load: calendar and source
-- ----------------------------------------------------------------------
-- The source sends at the unit's nominal rate in each of the channel's
-- ingress slots, as G.7044 ramps it. A multiframe start may come with
-- any slot 0 once the unit is ready, and the look-ups of its cycle are
-- the first through the new maps.
ruleset start : boolean do
  rule "cycle at full load"
    load.on & (!start | (unit.phase = SHRINK_READY & load.slot = 0 & load.ready_edges = READY_EDGES))
  ==>
  var
    word  : boolean;
    grant : boolean;
    rate  : rate_t;
  begin
    if start then
      load.switched := true;
    end;

    word := false;
    if ingress_slot_held(load.slot) then
      rate := RATE_ONE;
      if !start & (unit.phase = SHRINK_RAMP | unit.phase = SHRINK_READY) then
        rate := unit.rate;
      end;
      word        := load.source + rate >= RATE_ONE;
      load.source := (load.source + rate) % RATE_ONE;
    end;
    grant := grant_slot_held((load.slot + load.skew) % FRAME_SLOTS);

    clock(word, load.chan, grant, load.chan, false, start);
    load.slot := (load.slot + 1) % FRAME_SLOTS;
  end;
end;

-- ----------------------------------------------------------------------
-- Every command ends
-- ----------------------------------------------------------------------
liveness "every command ends"
  unit.phase = IDLE;
