-- ============================================================================
-- viq_pipe.m : cycle model of the scalar link pipeline
-- ============================================================================

-- One bank, one dispatch lane, one writeback port, one scalar tag (and
-- micro-ops with a value), one branch bit and one completion bus. Vector
-- sources, configuration packets, exceptions, the second lane and the second
-- writeback port are not modelled, and disp_ready has no entry term. The base
-- sizes take the one-lane form of the credit check (F - A - R >= 1,
-- Q - N - R >= 1) with a bank row per slot. RELEASE_1_2_BANK gives the bank
-- of SLOTS - 1 rows under the two-lane form (F - A - 2R >= 2,
-- Q - N - 2R >= 2) with lane 1 idle. The full state space does not finish
-- in five minutes, so make bounds the depth of every run.

-- ============================================================================
-- Switches
-- ============================================================================

-- Each switch set to true gives the reading of the specification that fails.
const
  VECTOR_UNIT_COMPLETES_KILLED : false;
  RETIRE_UNDER_BRANCH          : false;
  BRANCH_REUSE_SAME_CYCLE      : false;
  REWRITE_IN_REPLAY_CYCLE      : false;
  FLUSH_CLEARS_WRITEBACKS      : false;
  SLOT_TERM_ONE_SHORT          : false;

-- Release 1.2 bank sizes and credit form
const
  RELEASE_1_2_BANK : false;

-- Set to true, the invariant of that name must fail when its state is reached.
const
  FULL_BANK_AT_READ : false;

-- ============================================================================
-- Sizes and types
-- ============================================================================

const
  SLOTS    : RELEASE_1_2_BANK ? 3 : 2;
  ENTRIES  : RELEASE_1_2_BANK ? SLOTS - 1 : SLOTS;
  LANES    : RELEASE_1_2_BANK ? 2 : 1;
  TAGS     : 1;
  BITS     : 1;
  QUEUE    : RELEASE_1_2_BANK ? 4 : 2;
  IDS      : QUEUE + 1;
  PORTS    : 1;
  INFLIGHT : 2;
  DIRECT   : 2;

type
  slot_t   : 0..SLOTS-1;
  entry_t  : 0..ENTRIES-1;
  tag_t    : 0..TAGS-1;
  bit_t    : 0..BITS-1;
  queue_t  : 0..QUEUE-1;
  count_t  : 0..QUEUE;
  id_t     : 0..IDS-1;
  port_t   : 0..PORTS-1;
  unit_t   : 0..INFLIGHT-1;
  value_t  : 0..DIRECT;
  mask_t   : array [bit_t] of boolean;
  choice_t : 0..1;

  slot_state_t : enum { SlotFree, SlotWait, SlotHeld };
  tag_state_t  : enum { TagPending, TagDoomed, TagFresh, TagRecent,
                        TagSettled, TagReplayed, TagAbandoned };
  uop_state_t  : enum { UopFree, UopLive, UopIssued, UopCompleted,
                        UopKilling, UopKilled };
  branch_t     : enum { BranchFree, BranchLive, BranchClosing };

  slot_r : record
    state   : slot_state_t;
    is_tag  : boolean;
    tag     : tag_t;
    value   : value_t;
    pending : boolean;
    latched : value_t;
    owner   : id_t;
  end;

  entry_r : record
    valid   : boolean;
    granted : boolean;
    slot    : slot_t;
    mask    : mask_t;
    id      : id_t;
    index   : queue_t;
  end;

  stage_r : record
    valid : boolean;
    entry : entry_t;
    slot  : slot_t;
    value : value_t;
    mask  : mask_t;
    id    : id_t;
    index : queue_t;
  end;

  dispatch_r : record
    valid  : boolean;
    is_tag : boolean;
    tag    : tag_t;
    mask   : mask_t;
    id     : id_t;
  end;

  writeback_r : record
    valid : boolean;
    tag   : tag_t;
    value : value_t;
  end;

  commit_r : record
    valid : boolean;
    done  : boolean;
    mask  : mask_t;
    id    : id_t;
  end;

  unit_r : record
    valid : boolean;
    mask  : mask_t;
    id    : id_t;
    index : queue_t;
  end;

  uop_r : record
    state  : uop_state_t;
    is_tag : boolean;
    tag    : tag_t;
    mask   : mask_t;
  end;

  tag_r : record
    state   : tag_state_t;
    good    : value_t;
    version : 0..1;
  end;

  phase_t : enum { PhaseKill, PhaseResolve, PhaseFlush, PhaseBranch,
                   PhaseRenew, PhaseDispatch, PhaseReplay, PhaseWriteback0,
                   PhaseWriteback1, PhaseComplete, PhaseEdge };
  writebacks_t : array [port_t] of writeback_r;

-- ============================================================================
-- State
-- ============================================================================

var
  -- block
  slot       : array [slot_t] of slot_r;
  entry      : array [entry_t] of entry_r;
  older      : array [entry_t] of array [entry_t] of boolean;
  grant      : stage_r;
  read       : stage_r;
  issue      : stage_r;
  queue      : array [queue_t] of commit_r;
  head       : queue_t;
  count      : count_t;
  ready      : boolean;

  -- pin registers
  pin_disp     : dispatch_r;
  pin_wb       : writebacks_t;
  last_wb      : writebacks_t;
  pin_replay   : writeback_r;
  pin_kill     : mask_t;
  pin_resolve  : mask_t;
  pin_flush    : boolean;
  pin_complete : unit_r;

  -- inputs of the current link cycle
  in_disp     : dispatch_r;
  in_wb       : writebacks_t;
  in_replay   : writeback_r;
  in_kill     : mask_t;
  in_resolve  : mask_t;
  in_flush    : boolean;
  in_complete : unit_r;
  new_branch  : mask_t;

  -- scalar core and vector unit
  uop    : array [id_t] of uop_r;
  tag    : array [tag_t] of tag_r;
  branch : array [bit_t] of branch_t;
  next_id: id_t;
  unit   : array [unit_t] of unit_r;
  phase  : phase_t;

-- ============================================================================
-- Common functions
-- ============================================================================

function overlap(a : mask_t; b : mask_t) : boolean;
begin
  for i : bit_t do
    if a[i] & b[i] then return true; end;
  end;
  return false;
end;

function has_bit(k : choice_t; i : bit_t) : boolean;
begin
  if i = 0 then return k % 2 = 1; end;
  return k / 2 = 1;
end;

function empty(a : mask_t) : boolean;
begin
  for i : bit_t do
    if a[i] then return false; end;
  end;
  return true;
end;

procedure clear_bits(var a : mask_t; b : mask_t);
begin
  for i : bit_t do
    if b[i] then a[i] := false; end;
  end;
end;

function age(id : id_t) : id_t;
begin
  return (id + IDS - next_id) % IDS;
end;

function in_flight(id : id_t) : boolean;
begin
  return uop[id].state = UopLive | uop[id].state = UopIssued |
         uop[id].state = UopCompleted;
end;

function slot_free_count() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].state = SlotFree then n := n + 1; end;
  end;
  return n;
end;

function entry_free_count() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !entry[e].valid then n := n + 1; end;
  end;
  return n;
end;

-- The dispatch pin register is allocated at the next edge.
function allocating() : boolean;
begin
  return pin_disp.valid & !pin_flush & !overlap(pin_disp.mask, pin_kill);
end;

function queue_position(i : queue_t) : count_t;
begin
  return (i + QUEUE - head) % QUEUE;
end;

procedure clear_stage(var s : stage_r);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_writeback(var w : writeback_r);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_mask(var m : mask_t);
begin
  for i : bit_t do m[i] := false; end;
end;

procedure clear_inputs();
begin
  undefine in_disp;
  in_disp.valid := false;
  for p : port_t do clear_writeback(in_wb[p]); end;
  clear_writeback(in_replay);
  clear_mask(in_kill);
  clear_mask(in_resolve);
  in_flush := false;
  undefine in_complete;
  in_complete.valid := false;
  clear_mask(new_branch);
end;

-- Writeback seen by a slot or an allocation, port 0 first.
function wb_hit(w : writebacks_t; t : tag_t) : boolean;
begin
  for p : port_t do
    if w[p].valid & w[p].tag = t then return true; end;
  end;
  return false;
end;

function wb_value(w : writebacks_t; t : tag_t) : value_t;
begin
  for p : port_t do
    if w[p].valid & w[p].tag = t then return w[p].value; end;
  end;
  error "no writeback";
end;

function replayed(t : tag_t) : boolean;
begin
  return pin_replay.valid & pin_replay.tag = t;
end;

-- ============================================================================
-- Scalar core: cancels
-- ============================================================================

ruleset k : choice_t do
  rule "kill"
    phase = PhaseKill &
    (k = 0 | forall i : bit_t do has_bit(k, i) -> branch[i] = BranchLive end)
  ==>
  begin
    for i : bit_t do
      in_kill[i] := has_bit(k, i);
      if in_kill[i] then branch[i] := BranchClosing; end;
    end;
    for id : id_t do
      if in_flight(id) & overlap(uop[id].mask, in_kill) then
        uop[id].state := UopKilling;
      end;
    end;
    phase := PhaseResolve;
  end;
end;

-- A resolve may name a bit killed in the same cycle.
ruleset r : choice_t do
  rule "resolve"
    phase = PhaseResolve &
    (r = 0 | forall i : bit_t do has_bit(r, i) ->
               (branch[i] = BranchLive | (branch[i] = BranchClosing & in_kill[i])) end)
  ==>
  begin
    for i : bit_t do
      in_resolve[i] := has_bit(r, i);
      if in_resolve[i] then branch[i] := BranchClosing; end;
    end;
    for id : id_t do
      if uop[id].state != UopFree then clear_bits(uop[id].mask, in_resolve); end;
    end;
    phase := PhaseFlush;
  end;
end;

-- A flush may take the producers of pending tags with it.
ruleset f : 0..2 do
  rule "flush"
    phase = PhaseFlush
  ==>
  begin
    if f > 0 then
      in_flush := true;
      for id : id_t do
        if in_flight(id) then uop[id].state := UopKilling; end;
      end;
      for i : bit_t do
        if branch[i] = BranchLive then branch[i] := BranchClosing; end;
      end;
      if f = 2 then
        for t : tag_t do
          if tag[t].state = TagPending then tag[t].state := TagAbandoned; end;
        end;
      end;
    end;
    phase := PhaseBranch;
  end;
end;

-- ============================================================================
-- Scalar core: branches, tags and dispatch
-- ============================================================================

ruleset b : 0..BITS do
  rule "new branch"
    phase = PhaseBranch &
    (b = BITS | branch[b] = BranchFree |
     (BRANCH_REUSE_SAME_CYCLE & branch[b] = BranchClosing & !in_kill[b]))
  ==>
  begin
    if b < BITS then
      branch[b] := BranchLive;
      new_branch[b] := true;
    end;
    phase := PhaseRenew;
  end;
end;

-- A tag gets a new producer once no micro-op refers to it.
ruleset t : 0..TAGS do
  rule "renew tag"
    phase = PhaseRenew &
    (t = TAGS |
     ((tag[t].state = TagSettled | tag[t].state = TagAbandoned) &
      forall id : id_t do
        (uop[id].state != UopFree & uop[id].is_tag) -> uop[id].tag != t
      end))
  ==>
  begin
    if t < TAGS then
      tag[t].state := TagPending;
      undefine tag[t].good;
    end;
    phase := PhaseDispatch;
  end;
end;

-- A tag may be carried up to the cycle after its writeback, else the value.
ruleset d : 0..TAGS+1 do
  rule "dispatch"
    phase = PhaseDispatch &
    (d = TAGS + 1 |
     (ready & uop[next_id].state = UopFree &
      (d = TAGS |
       tag[d].state = TagPending | tag[d].state = TagRecent)))
  ==>
  begin
    if d <= TAGS then
      in_disp.valid := true;
      in_disp.is_tag := (d < TAGS);
      if d < TAGS then in_disp.tag := d; end;
      in_disp.id := next_id;
      for i : bit_t do
        in_disp.mask[i] := branch[i] != BranchFree;
      end;
      uop[next_id].state := UopLive;
      uop[next_id].is_tag := in_disp.is_tag;
      if d < TAGS then uop[next_id].tag := d; end;
      uop[next_id].mask := in_disp.mask;
      if overlap(in_disp.mask, in_kill) | in_flush then
        uop[next_id].state := UopKilling;
      end;
      for i : bit_t do
        if in_resolve[i] & !new_branch[i] then uop[next_id].mask[i] := false; end;
      end;
      next_id := (next_id + 1) % IDS;
    end;
    phase := PhaseReplay;
  end;
end;

-- A replay comes in the writeback cycle (the tag is then doomed) or the next.
ruleset t : 0..TAGS do
  rule "replay"
    phase = PhaseReplay &
    (t = TAGS | tag[t].state = TagPending | tag[t].state = TagRecent)
  ==>
  begin
    if t < TAGS then
      in_replay.valid := true;
      in_replay.tag := t;
      if tag[t].state = TagPending then
        tag[t].state := TagDoomed;
      else
        tag[t].state := TagReplayed;
        undefine tag[t].good;
      end;
    end;
    phase := PhaseWriteback0;
  end;
end;

procedure write_tag(p : port_t; t : tag_t);
begin
  in_wb[p].valid := true;
  in_wb[p].tag := t;
  in_wb[p].value := tag[t].version;
  tag[t].version := 1 - tag[t].version;
  if p > 0 & in_wb[0].valid & in_wb[0].tag = t then
    -- port 0 wins
  elsif tag[t].state = TagDoomed then
    tag[t].state := TagReplayed;
    undefine tag[t].good;
  elsif tag[t].state = TagPending | tag[t].state = TagReplayed then
    tag[t].state := TagFresh;
    tag[t].good := in_wb[p].value;
  end;
end;

function writable(t : tag_t) : boolean;
begin
  return tag[t].state = TagPending | tag[t].state = TagDoomed |
         (REWRITE_IN_REPLAY_CYCLE & tag[t].state = TagReplayed);
end;

ruleset t : 0..TAGS do
  rule "writeback port 0"
    phase = PhaseWriteback0 & (t = TAGS | writable(t))
  ==>
  begin
    if t < TAGS then write_tag(0, t); end;
    phase := PhaseWriteback1;
  end;
end;

-- Two ports may carry one tag in one cycle, and port 0 then wins.
ruleset t : 0..TAGS do
  rule "writeback port 1"
    phase = PhaseWriteback1 &
    (t = TAGS | (PORTS > 1 & (writable(t) | (in_wb[0].valid & in_wb[0].tag = t)))) &
    forall x : tag_t do tag[x].state = TagDoomed -> x = t end
  ==>
  begin
    if t < TAGS then write_tag(PORTS - 1, t); end;
    phase := PhaseComplete;
  end;
end;

-- ============================================================================
-- Vector unit
-- ============================================================================

-- With RELEASE_1_2_BANK more micro-ops can issue than the unit has places,
-- so a full unit completes one in that cycle.
ruleset u : 0..INFLIGHT do
  rule "complete"
    phase = PhaseComplete &
    ((u = INFLIGHT & !(RELEASE_1_2_BANK & forall v : unit_t do unit[v].valid end)) |
     (u < INFLIGHT & unit[u].valid))
  ==>
  begin
    if u < INFLIGHT then
      in_complete := unit[u];
      if uop[unit[u].id].state = UopIssued then
        uop[unit[u].id].state := UopCompleted;
      end;
      undefine unit[u];
      unit[u].valid := false;
    end;
    phase := PhaseEdge;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset pick : slot_t do
  rule "edge"
    phase = PhaseEdge &
    ((!pin_disp.valid & pick = 0) |
     (pin_disp.valid & (slot[pick].state = SlotFree | (pick = 0 & slot_free_count() = 0))))
  ==>
  var
    kill_now      : boolean;
    removed       : boolean;
    seen_removed  : boolean;
    allocate      : boolean;
    grant_entry   : entry_t;
    granted       : boolean;
    free_slots    : 0..SLOTS;
    free_queue    : count_t;
    retired       : 0..2;
    new_entry     : entry_t;
    new_index     : queue_t;
    new_count     : count_t;
    next_grant    : stage_r;
    next_read     : stage_r;
    next_issue    : stage_r;
    free_before   : array [entry_t] of boolean;
  begin
    for e : entry_t do free_before[e] := !entry[e].valid; end;

    -- credit for the next cycle, from this cycle's state
    free_slots := slot_free_count();
    free_queue := QUEUE - count;

    -- issue port during this cycle
    if issue.valid then
      if uop[issue.id].state = UopKilled then
        -- dropped by the vector unit
      else
        assert uop[issue.id].state != UopFree "removed micro-op issued";
        assert uop[issue.id].state != UopIssued & uop[issue.id].state != UopCompleted
          "micro-op issued twice";
        if uop[issue.id].is_tag then
          assert tag[uop[issue.id].tag].state = TagSettled
            "issued with a replayable scalar value";
          assert issue.value = tag[uop[issue.id].tag].good
            "issued with a stale scalar value";
        else
          assert issue.value = DIRECT "issued with a wrong scalar value";
        end;
        if uop[issue.id].state = UopLive then
          uop[issue.id].state := UopIssued;
        end;
        for u : unit_t do
          if !unit[u].valid & issue.valid then
            unit[u].valid := true;
            unit[u].mask := issue.mask;
            unit[u].id := issue.id;
            unit[u].index := issue.index;
            issue.valid := false;
          end;
        end;
        assert !issue.valid "vector unit overrun";
      end;
    end;

    -- vector unit takes the registered cancels
    if !VECTOR_UNIT_COMPLETES_KILLED then
      for u : unit_t do
        if unit[u].valid & (pin_flush | overlap(unit[u].mask, pin_kill)) then
          undefine unit[u];
          unit[u].valid := false;
        elsif unit[u].valid then
          clear_bits(unit[u].mask, pin_resolve);
        end;
      end;
    end;

    -- grant: oldest entry with its scalar held and no replay mask
    granted := false;
    for e : entry_t do
      if entry[e].valid & !entry[e].granted &
         slot[entry[e].slot].state = SlotHeld &
         !(slot[entry[e].slot].is_tag & replayed(slot[entry[e].slot].tag)) then
        if !granted then
          granted := true;
          grant_entry := e;
        elsif older[e][grant_entry] then
          grant_entry := e;
        end;
      end;
    end;
    if granted then
      for e : entry_t do
        if e != grant_entry & entry[e].valid & !entry[e].granted &
           slot[entry[e].slot].state = SlotHeld &
           !(slot[entry[e].slot].is_tag & replayed(slot[entry[e].slot].tag)) then
          assert age(entry[e].id) > age(entry[grant_entry].id) "younger entry granted first";
        end;
      end;
    end;

    -- kill, resolve and flush on the pipeline stages
    next_issue := read;
    if next_issue.valid & (pin_flush | overlap(next_issue.mask, pin_kill)) then
      clear_stage(next_issue);
    end;
    if next_issue.valid then clear_bits(next_issue.mask, pin_resolve); end;

    next_read := grant;
    if next_read.valid then
      next_read.value := slot[grant.slot].value;
      undefine next_read.entry;
      undefine next_read.slot;
      assert entry[grant.entry].valid & entry[grant.entry].granted &
             entry[grant.entry].id = grant.id "granted entry lost";
      undefine entry[grant.entry];
      entry[grant.entry].valid := false;
      for e : entry_t do
        older[grant.entry][e] := false;
        older[e][grant.entry] := false;
      end;
      if slot[grant.slot].state = SlotFree then
        undefine slot[grant.slot];
        slot[grant.slot].state := SlotFree;
      end;
    end;
    if next_read.valid & (pin_flush | overlap(next_read.mask, pin_kill)) then
      clear_stage(next_read);
    end;
    if next_read.valid then clear_bits(next_read.mask, pin_resolve); end;

    -- capture write, one edge after the match, after the read stage has
    -- taken the values from before this edge
    for s : slot_t do
      if slot[s].state = SlotHeld then
        if slot[s].pending then
          slot[s].value := slot[s].latched;
          slot[s].pending := false;
          undefine slot[s].latched;
        end;
      end;
    end;

    clear_stage(next_grant);
    if granted then
      next_grant.valid := true;
      next_grant.entry := grant_entry;
      next_grant.slot := entry[grant_entry].slot;
      undefine next_grant.value;
      next_grant.mask := entry[grant_entry].mask;
      next_grant.id := entry[grant_entry].id;
      next_grant.index := entry[grant_entry].index;
      entry[grant_entry].granted := true;
      assert slot[entry[grant_entry].slot].owner = entry[grant_entry].id "slot owner mismatch";
      slot[entry[grant_entry].slot].state := SlotFree;
      if pin_flush | overlap(next_grant.mask, pin_kill) then
        clear_stage(next_grant);
      else
        clear_bits(next_grant.mask, pin_resolve);
      end;
    end;

    -- bank entries and their slots
    for e : entry_t do
      if entry[e].valid & !entry[e].granted then
        assert slot[entry[e].slot].state != SlotFree &
               slot[entry[e].slot].owner = entry[e].id "slot used after free";
      end;
      if entry[e].valid & (pin_flush | overlap(entry[e].mask, pin_kill)) then
        if !entry[e].granted then
          undefine slot[entry[e].slot];
          slot[entry[e].slot].state := SlotFree;
        end;
        undefine entry[e];
        entry[e].valid := false;
        for f : entry_t do
          older[e][f] := false;
          older[f][e] := false;
        end;
      elsif entry[e].valid then
        clear_bits(entry[e].mask, pin_resolve);
      end;
    end;

    -- slot capture and replay; the value follows at the next edge
    for s : slot_t do
      if slot[s].state = SlotWait & wb_hit(pin_wb, slot[s].tag) &
         !replayed(slot[s].tag) then
        slot[s].state := SlotHeld;
        slot[s].pending := true;
        slot[s].latched := wb_value(pin_wb, slot[s].tag);
      elsif slot[s].state = SlotHeld & slot[s].is_tag & replayed(slot[s].tag) then
        slot[s].state := SlotWait;
        undefine slot[s].value;
      end;
    end;

    -- commit queue: retire from the head
    retired := 0;
    for n : 0..1 do
      if count > 0 & queue[head].done &
         !(pin_flush | overlap(queue[head].mask, pin_kill)) &
         (RETIRE_UNDER_BRANCH | empty(queue[head].mask)) then
        -- A retire reported in the cycle after a flush on the link stands.
        assert uop[queue[head].id].state != UopKilled &
               (uop[queue[head].id].state != UopKilling | in_flush)
          "killed micro-op retired";
        if uop[queue[head].id].state = UopKilling then
          uop[queue[head].id].state := UopCompleted;
        end;
        assert uop[queue[head].id].state = UopCompleted "micro-op retired before completion";
        for id : id_t do
          if in_flight(id) then
            assert age(id) >= age(queue[head].id) "retired out of program order";
          end;
        end;
        undefine uop[queue[head].id];
        uop[queue[head].id].state := UopFree;
        undefine queue[head];
        queue[head].valid := false;
        head := (head + 1) % QUEUE;
        count := count - 1;
        retired := retired + 1;
      end;
    end;

    -- commit queue: kill steps the tail back
    seen_removed := false;
    new_count := 0;
    for n : 0..QUEUE-1 do
      if n < count then
        removed := pin_flush | overlap(queue[(head + n) % QUEUE].mask, pin_kill);
        if removed then
          seen_removed := true;
          undefine queue[(head + n) % QUEUE];
          queue[(head + n) % QUEUE].valid := false;
        else
          assert !seen_removed "killed entries not youngest";
          clear_bits(queue[(head + n) % QUEUE].mask, pin_resolve);
          new_count := new_count + 1;
        end;
      end;
    end;
    count := new_count;

    -- completion sets done by index
    if pin_complete.valid & queue_position(pin_complete.index) < count then
      queue[pin_complete.index].done := true;
    end;

    -- allocation of the dispatch pin register
    allocate := allocating();
    if allocate then
      assert slot[pick].state = SlotFree "no free slot at allocation";
      assert free_queue > 0 "no free commit-queue entry at allocation";
      new_entry := 0;
      for e : entry_t do
        if free_before[e] then new_entry := e; end;
      end;
      assert !entry[new_entry].valid "entry reused at its free edge";
      clear_bits(pin_disp.mask, pin_resolve);
      new_index := (head + count) % QUEUE;
      count := count + 1;
      queue[new_index].valid := true;
      queue[new_index].done := false;
      queue[new_index].mask := pin_disp.mask;
      queue[new_index].id := pin_disp.id;

      entry[new_entry].valid := true;
      entry[new_entry].granted := false;
      entry[new_entry].slot := pick;
      entry[new_entry].mask := pin_disp.mask;
      entry[new_entry].id := pin_disp.id;
      entry[new_entry].index := new_index;
      for e : entry_t do
        if entry[e].valid & e != new_entry then
          older[e][new_entry] := true;
          older[new_entry][e] := false;
        end;
      end;

      -- capture from this and the previous cycle's writebacks
      slot[pick].owner := pin_disp.id;
      slot[pick].state := SlotWait;
      slot[pick].is_tag := pin_disp.is_tag;
      slot[pick].pending := false;
      undefine slot[pick].latched;
      if !pin_disp.is_tag then
        undefine slot[pick].tag;
        slot[pick].state := SlotHeld;
        slot[pick].value := DIRECT;
      else
        slot[pick].tag := pin_disp.tag;
        undefine slot[pick].value;
        if !replayed(pin_disp.tag) then
          if wb_hit(pin_wb, pin_disp.tag) then
            slot[pick].state := SlotHeld;
            slot[pick].value := wb_value(pin_wb, pin_disp.tag);
          elsif wb_hit(last_wb, pin_disp.tag) then
            slot[pick].state := SlotHeld;
            slot[pick].value := wb_value(last_wb, pin_disp.tag);
          end;
        end;
      end;
    end;

    -- credit check for the next cycle, summed to stay unsigned
    ready := free_slots + (SLOT_TERM_ONE_SHORT ? 1 : 0) >=
               (pin_disp.valid ? 1 : 0) + (ready ? LANES : 0) + LANES &
             free_queue >= (pin_disp.valid ? 1 : 0) + (ready ? LANES : 0) + LANES;

    -- stages move on
    grant := next_grant;
    read := next_read;
    issue := next_issue;

    -- previous cycle's writebacks, less those replayed
    for p : port_t do
      last_wb[p] := pin_wb[p];
      if last_wb[p].valid & replayed(last_wb[p].tag) then
        clear_writeback(last_wb[p]);
      end;
      if FLUSH_CLEARS_WRITEBACKS & pin_flush then
        clear_writeback(last_wb[p]);
      end;
    end;

    -- registered cancels retire the killed micro-ops
    for id : id_t do
      if uop[id].state = UopKilled then
        undefine uop[id];
        uop[id].state := UopFree;
      elsif uop[id].state = UopKilling then
        uop[id].state := UopKilled;
      end;
    end;

    -- pin registers take this cycle's inputs
    pin_disp := in_disp;
    pin_wb := in_wb;
    if FLUSH_CLEARS_WRITEBACKS & pin_flush then
      for p : port_t do clear_writeback(pin_wb[p]); end;
    end;
    pin_replay := in_replay;
    pin_kill := in_kill;
    pin_resolve := in_resolve;
    pin_flush := in_flush;
    pin_complete := in_complete;

    -- scalar core bookkeeping
    for t : tag_t do
      switch tag[t].state
        case TagFresh:    tag[t].state := TagRecent;
        case TagRecent:   tag[t].state := TagSettled;
        case TagReplayed: tag[t].state := TagPending;
      else
      end;
    end;
    for i : bit_t do
      if branch[i] = BranchClosing & !new_branch[i] then branch[i] := BranchFree; end;
    end;
    clear_inputs();
    phase := PhaseKill;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for s : slot_t do
    undefine slot[s];
    slot[s].state := SlotFree;
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].valid := false;
    for f : entry_t do older[e][f] := false; end;
  end;
  clear_stage(grant);
  clear_stage(read);
  clear_stage(issue);
  for i : queue_t do
    undefine queue[i];
    queue[i].valid := false;
  end;
  head := 0;
  count := 0;
  ready := false;

  undefine pin_disp;
  pin_disp.valid := false;
  for p : port_t do
    clear_writeback(pin_wb[p]);
    clear_writeback(last_wb[p]);
  end;
  clear_writeback(pin_replay);
  clear_mask(pin_kill);
  clear_mask(pin_resolve);
  pin_flush := false;
  undefine pin_complete;
  pin_complete.valid := false;
  clear_inputs();

  for id : id_t do
    undefine uop[id];
    uop[id].state := UopFree;
  end;
  for t : tag_t do
    tag[t].state := TagPending;
    undefine tag[t].good;
    tag[t].version := 0;
  end;
  for i : bit_t do branch[i] := BranchFree; end;
  next_id := 0;
  for u : unit_t do
    undefine unit[u];
    unit[u].valid := false;
  end;
  phase := PhaseKill;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one slot per micro-op"
  forall s : slot_t do forall r : slot_t do
    (s != r & slot[s].state != SlotFree & slot[r].state != SlotFree) ->
      slot[s].owner != slot[r].owner
  end end;

invariant "one entry per micro-op"
  forall e : entry_t do forall f : entry_t do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].id != entry[f].id
  end end;

invariant "one commit-queue entry per micro-op"
  forall i : queue_t do forall j : queue_t do
    (i != j & queue_position(i) < count & queue_position(j) < count) ->
      queue[i].id != queue[j].id
  end end;

-- Rows freed at this edge are not taken until the next.
invariant "no allocation into a full bank"
  allocating() -> entry_free_count() > 0;

invariant "bank never full at a row read"
  FULL_BANK_AT_READ ->
    !(allocating() & entry_free_count() = 1 &
      exists e : entry_t do entry[e].valid & entry[e].granted end);

liveness "every micro-op drains"
  forall id : id_t do uop[id].state = UopFree end;
