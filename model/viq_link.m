-- ============================================================================
-- viq_link.m : message model of the scalar link
-- ============================================================================

-- The scalar core, the block and one vector unit exchange messages on
-- in-order channels of two places. A link cycle ends with a tick, which the
-- block needs to close the replay window of a writeback. Two slots (one bank
-- of two entries), one scalar tag, one branch bit, three micro-op
-- identifiers and a two-entry commit queue. Vector sources, configuration
-- and the cycle timing inside the block (left to viq_pipe.m) are not
-- modelled.

-- ============================================================================
-- Switches
-- ============================================================================

const
  RETIRE_UNDER_BRANCH : false;

-- ============================================================================
-- Sizes and types
-- ============================================================================

const
  SLOTS  : 2;
  TAGS   : 1;
  BITS   : 1;
  IDS    : 3;
  DEPTH  : 2;
  DIRECT : 2;

type
  slot_t  : 0..SLOTS-1;
  tag_t   : 0..TAGS-1;
  bit_t   : 0..BITS-1;
  id_t    : 0..IDS-1;
  depth_t : 0..DEPTH;
  value_t : 0..DIRECT;
  mask_t  : array [bit_t] of boolean;

  kind_t : enum { Transfer, Writeback, Replay, Kill, Resolve, Flush, Tick,
                  Issue, Completion, Commit };

  message_r : record
    kind   : kind_t;
    id     : id_t;
    is_tag : boolean;
    tag    : tag_t;
    value  : value_t;
    mask   : mask_t;
  end;

  channel_r : record
    count : depth_t;
    item  : array [0..DEPTH-1] of message_r;
  end;

  slot_state_t : enum { SlotFree, SlotWait, SlotHeld, SlotIssued };
  slot_r : record
    state  : slot_state_t;
    is_tag : boolean;
    tag    : tag_t;
    value  : value_t;
    fresh  : 0..2;
    mask   : mask_t;
    id     : id_t;
  end;

  commit_r : record
    valid : boolean;
    done  : boolean;
    id    : id_t;
    mask  : mask_t;
  end;

  uop_state_t : enum { UopFree, UopLive, UopDone, UopKilled, UopFlushed };
  uop_r : record
    state  : uop_state_t;
    is_tag : boolean;
    tag    : tag_t;
    mask   : mask_t;
  end;

  tag_state_t : enum { TagPending, TagRecent, TagPrevious, TagSettled };
  tag_r : record
    state   : tag_state_t;
    good    : value_t;
    version : 0..1;
  end;

  unit_r : record
    valid : boolean;
    id    : id_t;
    mask  : mask_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  link       : channel_r;
  to_unit    : channel_r;
  from_unit  : channel_r;
  to_core    : channel_r;

  slot       : array [slot_t] of slot_r;
  queue      : array [0..1] of commit_r;
  recent     : array [tag_t] of record
                 valid : boolean;
                 ticks : 0..1;
                 value : value_t;
               end;

  uop        : array [id_t] of uop_r;
  tag        : array [tag_t] of tag_r;
  branch     : array [bit_t] of boolean;
  credit     : 0..SLOTS;
  next_id    : id_t;
  unit       : unit_r;

-- ============================================================================
-- Channels
-- ============================================================================

procedure send(var c : channel_r; m : message_r);
begin
  assert c.count < DEPTH "channel overrun";
  c.item[c.count] := m;
  c.count := c.count + 1;
end;

procedure take(var c : channel_r);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < c.count then c.item[i] := c.item[i + 1]; end;
  end;
  c.count := c.count - 1;
  undefine c.item[c.count];
end;

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  for i : bit_t do
    if a[i] & b[i] then return true; end;
  end;
  return false;
end;

function empty(a : mask_t) : boolean;
begin
  for i : bit_t do
    if a[i] then return false; end;
  end;
  return true;
end;

function age(id : id_t) : id_t;
begin
  return (id + IDS - next_id) % IDS;
end;

function live(id : id_t) : boolean;
begin
  return uop[id].state = UopLive | uop[id].state = UopDone;
end;

-- ============================================================================
-- Scalar core
-- ============================================================================

ruleset t : 0..TAGS do
  rule "core transfer"
    link.count < DEPTH & credit > 0 & uop[next_id].state = UopFree &
    (t = TAGS | tag[t].state != TagSettled)
  ==>
  var m : message_r;
  begin
    undefine m;
    m.kind := Transfer;
    m.id := next_id;
    m.is_tag := (t < TAGS);
    if t < TAGS then m.tag := t; end;
    m.mask := branch;
    send(link, m);
    uop[next_id].state := UopLive;
    uop[next_id].is_tag := m.is_tag;
    if t < TAGS then uop[next_id].tag := t; end;
    uop[next_id].mask := branch;
    credit := credit - 1;
    next_id := (next_id + 1) % IDS;
  end;
end;

ruleset t : tag_t do
  rule "core writeback"
    link.count < DEPTH & tag[t].state = TagPending
  ==>
  var m : message_r;
  begin
    undefine m;
    m.kind := Writeback;
    m.tag := t;
    m.value := tag[t].version;
    send(link, m);
    tag[t].good := tag[t].version;
    tag[t].version := 1 - tag[t].version;
    tag[t].state := TagRecent;
  end;
end;

ruleset t : tag_t do
  rule "core replay"
    link.count < DEPTH & (tag[t].state = TagRecent | tag[t].state = TagPrevious)
  ==>
  var m : message_r;
  begin
    undefine m;
    m.kind := Replay;
    m.tag := t;
    send(link, m);
    tag[t].state := TagPending;
    undefine tag[t].good;
  end;
end;

ruleset t : tag_t do
  rule "core renews tag"
    tag[t].state = TagSettled &
    forall id : id_t do (live(id) && uop[id].is_tag) -> uop[id].tag != t end
  ==>
  begin
    tag[t].state := TagPending;
    undefine tag[t].good;
  end;
end;

rule "core tick"
  link.count < DEPTH
==>
var m : message_r;
begin
  undefine m;
  m.kind := Tick;
  send(link, m);
  for t : tag_t do
    if tag[t].state = TagPrevious then tag[t].state := TagSettled; end;
    if tag[t].state = TagRecent then tag[t].state := TagPrevious; end;
  end;
end;

ruleset b : bit_t do
  rule "core opens branch"
    !branch[b]
  ==>
  begin
    branch[b] := true;
  end;
end;

ruleset b : bit_t; kill : boolean do
  rule "core closes branch"
    link.count < DEPTH & branch[b]
  ==>
  var m : message_r;
  begin
    undefine m;
    m.kind := (kill ? Kill : Resolve);
    for i : bit_t do m.mask[i] := (i = b); end;
    send(link, m);
    branch[b] := false;
    for id : id_t do
      if live(id) & uop[id].mask[b] then
        if kill then
          undefine uop[id];
          uop[id].state := UopKilled;
          credit := credit + 1;
        else
          uop[id].mask[b] := false;
        end;
      end;
    end;
  end;
end;

rule "core flush"
  link.count < DEPTH
==>
var m : message_r;
begin
  undefine m;
  m.kind := Flush;
  send(link, m);
  for id : id_t do
    if live(id) then
      undefine uop[id];
      uop[id].state := UopFlushed;
      credit := credit + 1;
    end;
  end;
end;

function in_block(id : id_t) : boolean;
begin
  return exists s : slot_t do slot[s].state != SlotFree & slot[s].id = id end |
         exists q : 0..1 do queue[q].valid & queue[q].id = id end |
         exists i : 0..DEPTH-1 do
           (i < link.count & link.item[i].kind = Transfer & link.item[i].id = id) |
           (i < to_unit.count & to_unit.item[i].kind = Issue & to_unit.item[i].id = id) |
           (i < from_unit.count & from_unit.item[i].id = id) |
           (i < to_core.count & to_core.item[i].id = id)
         end |
         (unit.valid & unit.id = id);
end;

ruleset id : id_t do
  rule "core forgets a removed micro-op"
    (uop[id].state = UopKilled | uop[id].state = UopFlushed) & !in_block(id)
  ==>
  begin
    uop[id].state := UopFree;
  end;
end;

-- A commit that crossed a flush on the link is accepted.
rule "core receives"
  to_core.count > 0
==>
var m : message_r;
begin
  m := to_core.item[0];
  take(to_core);
  assert m.kind = Commit "core: unexpected message";
  assert uop[m.id].state != UopKilled "core: commit of a killed micro-op";
  if uop[m.id].state != UopFlushed then
    assert uop[m.id].state = UopDone "core: commit before completion";
    for id : id_t do
      if live(id) then
        assert age(id) >= age(m.id) "core: commit out of order";
      end;
    end;
    credit := credit + 1;
  end;
  if uop[m.id].state != UopFlushed then
    undefine uop[m.id];
    uop[m.id].state := UopFree;
  end;
end;

-- ============================================================================
-- Block
-- ============================================================================

procedure remove(m : message_r);
begin
  for s : slot_t do
    if slot[s].state != SlotFree & (m.kind = Flush | (m.kind = Kill & overlap(slot[s].mask, m.mask))) then
      undefine slot[s];
      slot[s].state := SlotFree;
    elsif slot[s].state != SlotFree & m.kind = Resolve then
      for i : bit_t do
        if m.mask[i] then slot[s].mask[i] := false; end;
      end;
    end;
  end;
  for q : 0..1 do
    if queue[q].valid & (m.kind = Flush | (m.kind = Kill & overlap(queue[q].mask, m.mask))) then
      undefine queue[q];
      queue[q].valid := false;
    elsif queue[q].valid & m.kind = Resolve then
      for i : bit_t do
        if m.mask[i] then queue[q].mask[i] := false; end;
      end;
    end;
  end;
  if !queue[0].valid & queue[1].valid then
    queue[0] := queue[1];
    undefine queue[1];
    queue[1].valid := false;
  end;
end;

rule "block receives"
  link.count > 0 & to_unit.count < DEPTH
==>
var
  m    : message_r;
  done : boolean;
begin
  m := link.item[0];
  take(link);
  switch m.kind
  case Transfer:
    done := false;
    for s : slot_t do
      if !done & slot[s].state = SlotFree then
        done := true;
        slot[s].state := (m.is_tag ? SlotWait : SlotHeld);
        slot[s].is_tag := m.is_tag;
        slot[s].fresh := 0;
        if m.is_tag then
          slot[s].tag := m.tag;
          if recent[m.tag].valid then
            slot[s].state := SlotHeld;
            slot[s].value := recent[m.tag].value;
            slot[s].fresh := 2 - recent[m.tag].ticks;
          end;
        else
          slot[s].value := DIRECT;
        end;
        slot[s].mask := m.mask;
        slot[s].id := m.id;
      end;
    end;
    assert done "block: transfer without a free slot";
    assert !queue[1].valid "block: transfer without a commit-queue entry";
    if queue[0].valid then
      queue[1].valid := true; queue[1].done := false;
      queue[1].id := m.id; queue[1].mask := m.mask;
    else
      queue[0].valid := true; queue[0].done := false;
      queue[0].id := m.id; queue[0].mask := m.mask;
    end;

  case Writeback:
    for s : slot_t do
      if slot[s].state = SlotWait & slot[s].tag = m.tag then
        slot[s].state := SlotHeld;
        slot[s].value := m.value;
        slot[s].fresh := 2;
      end;
    end;
    recent[m.tag].valid := true;
    recent[m.tag].ticks := 0;
    recent[m.tag].value := m.value;

  case Replay:
    assert recent[m.tag].valid "block: replay outside its window";
    for s : slot_t do
      if slot[s].state = SlotHeld & slot[s].is_tag & slot[s].tag = m.tag then
        assert slot[s].fresh > 0 "block: replay after the window";
        slot[s].state := SlotWait;
        undefine slot[s].value;
        slot[s].fresh := 0;
      end;
    end;
    undefine recent[m.tag];
    recent[m.tag].valid := false;

  case Tick:
    for s : slot_t do
      if slot[s].state = SlotHeld & slot[s].fresh > 0 then slot[s].fresh := slot[s].fresh - 1; end;
    end;
    for t : tag_t do
      if recent[t].valid & recent[t].ticks = 1 then
        undefine recent[t];
        recent[t].valid := false;
      elsif recent[t].valid then
        recent[t].ticks := 1;
      end;
    end;

  case Kill, Resolve, Flush:
    remove(m);
    send(to_unit, m);

  else
    error "block: unexpected message on the link";
  end;
end;

-- Oldest held slot whose replay window has closed.
ruleset s : slot_t do
  rule "block grants"
    slot[s].state = SlotHeld & slot[s].fresh = 0 & to_unit.count < DEPTH &
    forall r : slot_t do
      (r != s & slot[r].state = SlotHeld & slot[r].fresh = 0) -> age(slot[r].id) > age(slot[s].id)
    end
  ==>
  var m : message_r;
  begin
    undefine m;
    m.kind := Issue;
    m.id := slot[s].id;
    m.value := slot[s].value;
    m.mask := slot[s].mask;
    send(to_unit, m);
    undefine slot[s];
    slot[s].state := SlotFree;
  end;
end;

rule "block completes"
  from_unit.count > 0
==>
var m : message_r;
begin
  m := from_unit.item[0];
  take(from_unit);
  assert m.kind = Completion "block: unexpected message from the vector unit";
  for q : 0..1 do
    if queue[q].valid & queue[q].id = m.id then queue[q].done := true; end;
  end;
end;

rule "block retires"
  queue[0].valid & queue[0].done & to_core.count < DEPTH &
  (RETIRE_UNDER_BRANCH | empty(queue[0].mask))
==>
var m : message_r;
begin
  undefine m;
  m.kind := Commit;
  m.id := queue[0].id;
  m.mask := queue[0].mask;
  send(to_core, m);
  queue[0] := queue[1];
  undefine queue[1];
  queue[1].valid := false;
end;

-- ============================================================================
-- Vector unit
-- ============================================================================

rule "unit receives"
  to_unit.count > 0 & !unit.valid
==>
var m : message_r;
begin
  m := to_unit.item[0];
  take(to_unit);
  switch m.kind
  case Issue:
    assert uop[m.id].state != UopFree "unit: issue of an unknown micro-op";
    if !live(m.id) then
      -- dropped when its cancel arrives
    elsif uop[m.id].is_tag then
      assert tag[uop[m.id].tag].state != TagPending &
             m.value = tag[uop[m.id].tag].good "unit: stale scalar value";
    else
      assert m.value = DIRECT "unit: wrong scalar value";
    end;
    unit.valid := true;
    unit.id := m.id;
    unit.mask := m.mask;
  case Kill, Flush:
  case Resolve:
  else
    error "unit: unexpected message";
  end;
end;

-- Cancels overtake nothing, so a held micro-op is dropped in order.
rule "unit cancels"
  to_unit.count > 0 & unit.valid &
  (to_unit.item[0].kind = Kill | to_unit.item[0].kind = Flush |
   to_unit.item[0].kind = Resolve)
==>
var m : message_r;
begin
  m := to_unit.item[0];
  take(to_unit);
  if m.kind = Flush | (m.kind = Kill & overlap(unit.mask, m.mask)) then
    undefine unit;
    unit.valid := false;
  elsif m.kind = Resolve then
    for i : bit_t do
      if m.mask[i] then unit.mask[i] := false; end;
    end;
  end;
end;

rule "unit completes"
  unit.valid & from_unit.count < DEPTH
==>
var m : message_r;
begin
  undefine m;
  m.kind := Completion;
  m.id := unit.id;
  send(from_unit, m);
  if uop[unit.id].state = UopLive then uop[unit.id].state := UopDone; end;
  undefine unit;
  unit.valid := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine link;      link.count := 0;
  undefine to_unit;   to_unit.count := 0;
  undefine from_unit; from_unit.count := 0;
  undefine to_core;   to_core.count := 0;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := SlotFree;
  end;
  for q : 0..1 do
    undefine queue[q];
    queue[q].valid := false;
  end;
  for t : tag_t do
    undefine recent[t];
    recent[t].valid := false;
    tag[t].state := TagPending;
    undefine tag[t].good;
    tag[t].version := 0;
  end;
  for id : id_t do
    undefine uop[id];
    uop[id].state := UopFree;
  end;
  for b : bit_t do branch[b] := false; end;
  credit := SLOTS;
  next_id := 0;
  undefine unit;
  unit.valid := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one slot per micro-op"
  forall s : slot_t do forall r : slot_t do
    (s != r & slot[s].state != SlotFree & slot[r].state != SlotFree) -> slot[s].id != slot[r].id
  end end;

liveness "every micro-op drains"
  forall id : id_t do uop[id].state = UopFree end;
