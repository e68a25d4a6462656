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

  -- W3 and G3 also take a command's context write from the bypass
  BYPASS_COMMAND_WRITES : true;
  -- Every cycle carries a grant of an open channel
  FULL_GRANTS           : false;
  -- Open writes no context: the first W3 and G3 of the channel start
  -- at the anchor, marked by a flop of their own
  OPEN_FROM_FLOPS       : false;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------
type
  chan_t   : scalarset(CHANNELS);
  seg_t    : 0..SEGMENTS-1;
  offset_t : 0..SEG_WORDS-1;
  tag_t    : 0..TAGS-1;
  fill_t   : 0..RING_MAX*SEG_WORDS;
  count_t  : 0..RING_MAX;

  phase_t  : enum { IDLE, OPEN_CONTEXT, CLOSE_RETURN, GROW_LINK, SHRINK_UNLINK };
  op_t     : enum { OPEN, CLOSE, GROW, SHRINK };
  holder_t : enum { AT_TOP, AT_UNIT, IN_RING };

  pointer_t : record
    seg : seg_t;
    off : offset_t;
  end;

  -- Context stage register with the memory's read data
  context_stage_t : record
    valid : boolean;
    chan  : chan_t;
    mem   : pointer_t;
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
    phase  : phase_t;
    target : chan_t;
    held   : seg_t;
    wdone  : boolean;
    rdone  : boolean;
  end;

var
  -- Context memories, write and read
  wctx   : array [chan_t] of pointer_t;
  rctx   : array [chan_t] of pointer_t;

  -- Pipeline registers
  w3     : context_stage_t;
  w4     : write_stage_t;
  g3     : context_stage_t;
  wbyp   : bypass_t;
  gbyp   : bypass_t;

  -- Flops and tables
  chan   : array [chan_t] of channel_t;
  link   : array [seg_t] of seg_t;
  free   : array [seg_t] of boolean;
  unit   : unit_t;

  -- Data memory: the tag of each unread word, undefined once read
  data   : array [seg_t] of array [offset_t] of tag_t;

  -- Ownership, for the checks only
  holder : array [seg_t] of holder_t;
  owner  : array [seg_t] of chan_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------
function owns(c : chan_t; s : seg_t) : boolean;
begin
  return holder[s] = IN_RING & owner[s] = c;
end;

function ring_words(c : chan_t) : fill_t;
begin
  return chan[c].segs * SEG_WORDS;
end;

function segment_clear(s : seg_t) : boolean;
begin
  return forall o : offset_t do isundefined(data[s][o]) end;
end;

function unread_words(c : chan_t) : 0..SEGMENTS*SEG_WORDS;
var
  n : 0..SEGMENTS*SEG_WORDS;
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
  if p.off < SEG_WORDS - 1 then
    n.seg := p.seg;
    n.off := p.off + 1;
  else
    n.seg := link[p.seg];
    n.off := 0;
  end;
  return n;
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
startstate "reset"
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

    case SHRINK:
      unit.phase := SHRINK_UNLINK;
    end;
    check_rings();
  end;
end;

-- ----------------------------------------------------------------------
-- One rising edge of the clock
-- ----------------------------------------------------------------------
procedure clock(ing_valid : boolean; ing : chan_t;
                gnt_valid : boolean; gnt : chan_t; carry : boolean);
var
  n_wctx   : array [chan_t] of pointer_t;
  n_rctx   : array [chan_t] of pointer_t;
  n_w3     : context_stage_t;
  n_w4     : write_stage_t;
  n_g3     : context_stage_t;
  n_wbyp   : bypass_t;
  n_gbyp   : bypass_t;
  c        : chan_t;
  here     : pointer_t;
  next     : pointer_t;
  a        : seg_t;
  b        : seg_t;
  s        : seg_t;
  held     : 0..RING_MAX*SEG_WORDS+1;
  wrote    : boolean;
  read     : boolean;
  old_link : array [seg_t] of seg_t;
  relinked : boolean;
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

        if here.off < SEG_WORDS - 1 then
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
              & held + 1 <= ring_words(c) - SEG_WORDS then
            assert segment_clear(b)            "removed segment holds an unread word";
            assert !(w4.valid & w4.at.seg = b) "removed segment has a write in flight";
            cover "removal with unread words"  held > 0;
            cover "removal moves the anchor"   chan[c].anchor = b;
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
        chan[c].wseq := (chan[c].wseq + 1) % TAGS;
        wrote        := true;
      else
        cover "overflow drop" true;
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
        here.seg := chan[c].anchor;
        here.off := 0;
      elsif gbyp.valid & gbyp.chan = c then
        cover "G3 takes the bypass across a segment end" gbyp.data.off = 0;
        here := gbyp.data;
      else
        here := g3.mem;
      end;
      assert !isundefined(here.seg) "read context taken from a closed channel's entry";

      next := here;
      if carry & chan[c].fill > 0 then
        assert owns(c, here.seg)                   "word read outside its ring";
        assert !isundefined(data[here.seg][here.off]) "read of a word not written or already read";
        assert data[here.seg][here.off] = chan[c].rseq "word read out of order";
        undefine data[here.seg][here.off];
        chan[c].rseq := (chan[c].rseq + 1) % TAGS;
        read := true;

        -- The link table is read as it stood before this edge
        if here.off < SEG_WORDS - 1 then
          next.off := here.off + 1;
        else
          next.seg := old_link[here.seg];
          next.off := 0;
        end;
      end;

      n_rctx[c]    := next;
      n_gbyp.valid := true;
      n_gbyp.chan  := c;
      n_gbyp.data  := next;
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
    assert owns(c, w4.at.seg)                     "write lands outside its ring";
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
  end;
  if gnt_valid then
    n_g3.valid := true;
    n_g3.chan  := gnt;
    if chan[gnt].active & !(n_gbyp.valid & n_gbyp.chan = gnt) then
      n_g3.mem := rctx[gnt];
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
    clock(true, i, true, g, carry);
  end;
end;

ruleset i : chan_t; carry : boolean do
  rule "word, no grant"
    allowed(true, i, false, i, carry)
  ==>
  begin
    clock(true, i, false, i, carry);
  end;

  rule "grant, no word"
    allowed(false, i, true, i, carry)
  ==>
  begin
    clock(false, i, true, i, carry);
  end;

  -- The channel argument is unused, so this edge is generated once per channel
  rule "no word, no grant"
    allowed(false, i, false, i, carry)
  ==>
  begin
    clock(false, i, false, i, carry);
  end;
end;

-- ----------------------------------------------------------------------
-- Every command ends
-- ----------------------------------------------------------------------
liveness "every command ends"
  unit.phase = IDLE;
