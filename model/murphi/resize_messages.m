-- ======================================================================
-- resize_messages.m: commands, segments and map switch of the store
-- ======================================================================

-- ----------------------------------------------------------------------
-- Size and options
-- ----------------------------------------------------------------------
const
  PARTITIONS          : 2;
  CHANNELS            : 2;
  SEGMENTS            : 3;
  RING_MAX            : 2;
  RAMP_STEPS          : 1;

  -- Software issues nothing to a port between its arm and its switch
  WAIT_FOR_SWITCH     : true;
  -- Software writes a resize's standby entries before its command
  MAPS_BEFORE_COMMAND : true;
  -- A command is refused while the port's map_arm is raised
  REFUSE_WHILE_ARMED  : true;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------
type
  part_t   : scalarset(PARTITIONS);
  chan_t   : scalarset(CHANNELS);
  seg_t    : 0..SEGMENTS-1;
  count_t  : 0..RING_MAX;
  ramp_t   : 0..RAMP_STEPS;

  phase_t  : enum { IDLE, OPEN_SEGMENT, CLOSE_RETURN,
                    GROW_SEGMENT, GROW_LINK, GROW_READY, GROW_RAMP,
                    SHRINK_RAMP, SHRINK_READY, SHRINK_UNLINK };
  op_t     : enum { OPEN, CLOSE, GROW, SHRINK };
  step_t   : enum { SW_IDLE, SW_MAP_WRITTEN, SW_WAIT_DONE,
                    SW_WAIT_READY, SW_WAIT_SWITCH, SW_CLOSE };
  holder_t : enum { AT_TOP, AT_UNIT, IN_RING };

  channel_t : record
    active  : boolean;
    segs    : count_t;
    anchor  : seg_t;
    writer  : seg_t;
    act     : count_t;
    stb     : count_t;
  end;

  partition_t : record
    chan    : array [chan_t] of channel_t;
    link    : array [seg_t] of seg_t;
    free    : array [seg_t] of boolean;
    phase   : phase_t;
    target  : chan_t;
    held    : seg_t;
    ramp    : ramp_t;
    done    : boolean;
    pending : boolean;
    armed   : boolean;
    sw_op   : op_t;
    sw_chan : chan_t;
    sw_step : step_t;
    holder  : array [seg_t] of holder_t;
    owner   : array [seg_t] of chan_t;
  end;

var
  part : array [part_t] of partition_t;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------
function ready(p : part_t) : boolean;
begin
  return part[p].phase = IDLE
       | part[p].phase = GROW_READY
       | part[p].phase = SHRINK_READY;
end;

function list_empty(p : part_t) : boolean;
begin
  return forall s : seg_t do !part[p].free[s] end;
end;

function lowest_free(p : part_t) : seg_t;
begin
  for s : seg_t do
    if part[p].free[s] then
      return s;
    end;
  end;
  error "segment request to an empty list";
end;

function in_ring(p : part_t; c : chan_t; s : seg_t) : boolean;
var
  at : seg_t;
begin
  if !part[p].chan[c].active then
    return false;
  end;
  at := part[p].chan[c].anchor;
  for i : 1..RING_MAX do
    if i <= part[p].chan[c].segs then
      if at = s then
        return true;
      end;
      at := part[p].link[at];
    end;
  end;
  return false;
end;

function ring_closes(p : part_t; c : chan_t) : boolean;
var
  at    : seg_t;
  owned : 0..SEGMENTS;
begin
  at := part[p].chan[c].anchor;
  for i : 1..RING_MAX do
    if i <= part[p].chan[c].segs then
      if part[p].holder[at] != IN_RING | part[p].owner[at] != c then
        return false;
      end;
      at := part[p].link[at];
      if (i < part[p].chan[c].segs) = (at = part[p].chan[c].anchor) then
        return false;
      end;
    end;
  end;
  owned := 0;
  for s : seg_t do
    if part[p].holder[s] = IN_RING & part[p].owner[s] = c then
      owned := owned + 1;
    end;
  end;
  return owned = part[p].chan[c].segs;
end;

procedure finish(p : part_t);
begin
  part[p].done  := true;
  part[p].phase := IDLE;
  undefine part[p].target;
  undefine part[p].held;
  undefine part[p].ramp;
end;

-- The top takes a returned segment back into the port's list
procedure return_segment(p : part_t; s : seg_t);
begin
  assert !part[p].free[s]             "returned segment was free";
  assert part[p].holder[s] != AT_TOP  "returned segment had no owner";
  part[p].free[s]   := true;
  part[p].holder[s] := AT_TOP;
  undefine part[p].owner[s];
  undefine part[p].link[s];
end;

-- ----------------------------------------------------------------------
-- Resize unit: command decode
-- ----------------------------------------------------------------------
-- Refusal codes are checked in the order busy, state, limit, list.
function refusal(p : part_t; c : chan_t; op : op_t) : 0..4;
begin
  if part[p].phase != IDLE | (REFUSE_WHILE_ARMED & part[p].armed) then
    return 2;
  end;
  if (op = OPEN) = part[p].chan[c].active then
    return 1;
  end;
  if (op = SHRINK & part[p].chan[c].segs = 1)
   | (op = GROW   & part[p].chan[c].segs = RING_MAX) then
    return 3;
  end;
  if (op = OPEN | op = GROW) & list_empty(p) then
    return 4;
  end;
  return 0;
end;

-- Returns true when the command was taken
function command(p : part_t; c : chan_t; op : op_t) : boolean;
var
  before : partition_t;
  code   : 0..4;
begin
  before := part[p];
  code   := refusal(p, c, op);
  cover "refused while a command runs"   code = 2 & part[p].phase != IDLE;
  cover "refused while map_arm is high"  code = 2 & part[p].phase = IDLE;
  cover "refused on the channel's state" code = 1;
  cover "refused at the ring limit"      code = 3;
  cover "refused on an empty list"       code = 4;
  if code != 0 then
    assert part[p] = before "a refused command changed the partition";
    return false;
  end;

  part[p].target := c;
  part[p].done   := false;
  switch op
  case OPEN:
    part[p].phase := OPEN_SEGMENT;
  case CLOSE:
    part[p].chan[c].active := false;
    part[p].held           := part[p].chan[c].anchor;
    part[p].phase          := CLOSE_RETURN;
  case GROW:
    part[p].phase := GROW_SEGMENT;
  case SHRINK:
    part[p].ramp  := RAMP_STEPS;
    part[p].phase := SHRINK_RAMP;
  end;
  return true;
end;

-- ----------------------------------------------------------------------
-- Map switch as seen by one partition
-- ----------------------------------------------------------------------
procedure switch_maps(p : part_t);
begin
  for c : chan_t do
    part[p].chan[c].act := part[p].chan[c].stb;
  end;

  switch part[p].phase
  case IDLE:
  case GROW_READY:
    part[p].ramp  := RAMP_STEPS;
    part[p].phase := GROW_RAMP;
  case SHRINK_READY:
    part[p].phase := SHRINK_UNLINK;
  else
    error "map switch in a phase that does not expect it";
  end;

  part[p].armed   := false;
  part[p].pending := false;
end;

-- Standby entries of the channel that software grows or shrinks
procedure write_resize_map(p : part_t);
var
  c : chan_t;
begin
  c := part[p].sw_chan;
  if part[p].sw_op = GROW & part[p].chan[c].act < RING_MAX then
    part[p].chan[c].stb := part[p].chan[c].act + 1;
  elsif part[p].sw_op = SHRINK & part[p].chan[c].act > 0 then
    part[p].chan[c].stb := part[p].chan[c].act - 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------
startstate "reset"
begin
  undefine part;
  for p : part_t do
    for c : chan_t do
      part[p].chan[c].active := false;
      part[p].chan[c].segs   := 0;
      part[p].chan[c].act    := 0;
      part[p].chan[c].stb    := 0;
    end;
    for s : seg_t do
      part[p].free[s]   := true;
      part[p].holder[s] := AT_TOP;
    end;
    part[p].phase   := IDLE;
    part[p].done    := false;
    part[p].pending := false;
    part[p].armed   := false;
    part[p].sw_step := SW_IDLE;
  end;
end;

ruleset p : part_t do

-- ----------------------------------------------------------------------
-- Software: one procedure at a time on each port
-- ----------------------------------------------------------------------
ruleset c : chan_t; op : op_t do
  rule "software starts a procedure"
    part[p].sw_step = SW_IDLE
  ==>
  begin
    part[p].sw_op   := op;
    part[p].sw_chan := c;
    switch op
    case OPEN:
      if command(p, c, op) then
        part[p].sw_step := SW_WAIT_DONE;
      else
        undefine part[p].sw_op;
        undefine part[p].sw_chan;
      end;
    case CLOSE:
      part[p].chan[c].stb := 0;
      part[p].pending     := true;
      part[p].sw_step     := SW_CLOSE;
    case GROW, SHRINK:
      if MAPS_BEFORE_COMMAND then
        write_resize_map(p);
      end;
      part[p].sw_step := SW_MAP_WRITTEN;
    end;
  end;
end;

rule "software commands a resize"
  part[p].sw_step = SW_MAP_WRITTEN
==>
var
  c : chan_t;
begin
  c := part[p].sw_chan;
  if command(p, c, part[p].sw_op) then
    if !MAPS_BEFORE_COMMAND then
      write_resize_map(p);
    end;
    part[p].sw_step := SW_WAIT_READY;
  else
    part[p].chan[c].stb := part[p].chan[c].act;
    part[p].sw_step     := SW_IDLE;
    undefine part[p].sw_op;
    undefine part[p].sw_chan;
  end;
end;

rule "software arms after ready"
  part[p].sw_step = SW_WAIT_READY
& (part[p].phase = GROW_READY | part[p].phase = SHRINK_READY)
==>
begin
  part[p].pending := true;
  part[p].sw_step := SW_WAIT_DONE;
end;

rule "software sees done"
  part[p].sw_step = SW_WAIT_DONE & part[p].done
==>
var
  c : chan_t;
begin
  c := part[p].sw_chan;
  part[p].done := false;
  if part[p].sw_op = OPEN then
    part[p].chan[c].stb := 1;
    part[p].pending     := true;
  end;
  if WAIT_FOR_SWITCH then
    part[p].sw_step := SW_WAIT_SWITCH;
  else
    part[p].sw_step := SW_IDLE;
    undefine part[p].sw_op;
    undefine part[p].sw_chan;
  end;
end;

rule "software sees the switch"
  part[p].sw_step = SW_WAIT_SWITCH & !part[p].pending
==>
begin
  part[p].sw_step := SW_IDLE;
  undefine part[p].sw_op;
  undefine part[p].sw_chan;
end;

rule "software closes after the switch"
  part[p].sw_step = SW_CLOSE & !part[p].pending
==>
var
  c : chan_t;
begin
  c := part[p].sw_chan;
  if command(p, c, CLOSE) then
    part[p].sw_step := SW_WAIT_DONE;
  else
    part[p].sw_step := SW_IDLE;
    undefine part[p].sw_op;
    undefine part[p].sw_chan;
  end;
end;

-- A second agent writes CMD while a command runs or a switch is raised
ruleset c : chan_t; op : op_t do
  rule "stray command while busy"
    part[p].phase != IDLE | (REFUSE_WHILE_ARMED & part[p].armed)
  ==>
  begin
    assert !command(p, c, op) "command taken while another runs";
  end;
end;

-- ----------------------------------------------------------------------
-- Free-segment list
-- ----------------------------------------------------------------------
rule "top grants a segment"
  part[p].phase = OPEN_SEGMENT | part[p].phase = GROW_SEGMENT
==>
var
  s : seg_t;
  c : chan_t;
begin
  s := lowest_free(p);
  c := part[p].target;
  part[p].free[s] := false;

  switch part[p].phase
  case OPEN_SEGMENT:
    part[p].link[s]           := s;
    part[p].holder[s]         := IN_RING;
    part[p].owner[s]          := c;
    part[p].chan[c].active    := true;
    part[p].chan[c].segs      := 1;
    part[p].chan[c].anchor    := s;
    part[p].chan[c].writer    := s;
    finish(p);
  case GROW_SEGMENT:
    part[p].holder[s] := AT_UNIT;
    part[p].held      := s;
    part[p].phase     := GROW_LINK;
  else
    error "segment grant that no phase expects";
  end;
end;

-- ----------------------------------------------------------------------
-- Write path: the writer leaves its segment
-- ----------------------------------------------------------------------
ruleset c : chan_t do
  rule "writer leaves a segment"
    part[p].chan[c].active
  ==>
  var
    a : seg_t;
    b : seg_t;
    s : seg_t;
  begin
    a := part[p].chan[c].writer;
    b := part[p].link[a];

    if part[p].phase = GROW_LINK & part[p].target = c then
      s := part[p].held;
      assert part[p].holder[s] = AT_UNIT "linked segment not held by the unit";
      part[p].link[s]        := b;
      part[p].link[a]        := s;
      part[p].holder[s]      := IN_RING;
      part[p].owner[s]       := c;
      part[p].chan[c].segs   := part[p].chan[c].segs + 1;
      part[p].chan[c].writer := s;
      undefine part[p].held;
      part[p].phase          := GROW_READY;

    elsif part[p].phase = SHRINK_UNLINK & part[p].target = c then
      assert b != a "unlink from a one-segment ring";
      part[p].link[a]        := part[p].link[b];
      part[p].chan[c].writer := part[p].link[b];
      cover "unlink moves the anchor" part[p].chan[c].anchor = b;
      if part[p].chan[c].anchor = b then
        part[p].chan[c].anchor := part[p].link[b];
      end;
      part[p].chan[c].segs   := part[p].chan[c].segs - 1;
      return_segment(p, b);
      finish(p);

    else
      part[p].chan[c].writer := b;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Resize unit: ramps, drain and close
-- ----------------------------------------------------------------------
rule "ramp step"
  (part[p].phase = GROW_RAMP | part[p].phase = SHRINK_RAMP)
& part[p].ramp > 0
==>
begin
  part[p].ramp := part[p].ramp - 1;
end;

rule "growth ramp ends"
  part[p].phase = GROW_RAMP & part[p].ramp = 0
==>
begin
  finish(p);
end;

-- The fill can fall only while the channel's grants exceed its words,
-- that is while the active maps still give it one slot per segment.
rule "shrink drained to the smaller centre"
  part[p].phase = SHRINK_RAMP & part[p].ramp = 0
& part[p].chan[part[p].target].act = part[p].chan[part[p].target].segs
==>
begin
  part[p].phase := SHRINK_READY;
  undefine part[p].ramp;
end;

rule "close returns a segment"
  part[p].phase = CLOSE_RETURN
==>
var
  c    : chan_t;
  s    : seg_t;
  next : seg_t;
begin
  c    := part[p].target;
  s    := part[p].held;
  next := part[p].link[s];
  assert part[p].owner[s] = c "close returns a segment of another channel";
  cover "close walks past the anchor" s != part[p].chan[c].anchor;
  return_segment(p, s);
  if next = part[p].chan[c].anchor then
    part[p].chan[c].segs := 0;
    undefine part[p].chan[c].anchor;
    undefine part[p].chan[c].writer;
    finish(p);
  else
    part[p].held := next;
  end;
end;

-- ----------------------------------------------------------------------
-- Top: arm raise
-- ----------------------------------------------------------------------
rule "top raises the arms"
  (exists q : part_t do part[q].pending end)
& (forall q : part_t do !part[q].armed end)
& (forall q : part_t do !part[q].pending | ready(q) end)
==>
begin
  for q : part_t do
    part[q].armed := part[q].pending;
  end;
end;

end;

-- ----------------------------------------------------------------------
-- Top: multiframe start switches every raised partition together
-- ----------------------------------------------------------------------
rule "multiframe start"
  exists q : part_t do part[q].armed end
==>
begin
  cover "partitions switch together" forall q : part_t do part[q].armed end;
  cover "a resize switches beside an idle partition"
    exists q : part_t do part[q].armed & part[q].phase = IDLE end
  & exists q : part_t do part[q].armed & part[q].phase != IDLE end;
  for q : part_t do
    if part[q].armed then
      assert ready(q) "switch of an armed partition that is not ready";
      switch_maps(q);
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------
invariant "a segment is at the top exactly when it is free"
  forall p : part_t do forall s : seg_t do
    part[p].free[s] = (part[p].holder[s] = AT_TOP)
  end end;

invariant "a ring segment belongs to an open or closing channel"
  forall p : part_t do forall s : seg_t do
    part[p].holder[s] != IN_RING
    | part[p].chan[part[p].owner[s]].active
    | (part[p].phase = CLOSE_RETURN & part[p].owner[s] = part[p].target)
  end end;

invariant "each ring closes on its anchor after its own segments"
  forall p : part_t do forall c : chan_t do
    !part[p].chan[c].active | ring_closes(p, c)
  end end;

invariant "the writer stays in its own ring"
  forall p : part_t do forall c : chan_t do
    !part[p].chan[c].active | in_ring(p, c, part[p].chan[c].writer)
  end end;

-- ----------------------------------------------------------------------
-- Maps against rings
-- ----------------------------------------------------------------------
invariant "a channel never has more slots than segments"
  forall p : part_t do forall c : chan_t do
    part[p].chan[c].act <= part[p].chan[c].segs
  end end;

-- ----------------------------------------------------------------------
-- Every command and procedure ends
-- ----------------------------------------------------------------------
liveness "every command and procedure ends"
  forall p : part_t do
    part[p].phase = IDLE & part[p].sw_step = SW_IDLE
  end;
