-- ============================================================================
-- bank_pipeline.m : IOTLB bank pipeline on one set, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Variants
-- ----------------------------------------------------------------------------

const
  -- when a fill may start its probe
  PROBE_BACK_TO_BACK       : 0;
  PROBE_AFTER_WRITE        : 1;

  -- victim choice when no way is invalid
  REPLACE_ANY              : 0;
  REPLACE_SKIP_QUARANTINE  : 1;

  -- quarantine write and clear of an uncorrectable tag, issued from B3
  WRITEBACK_ALWAYS         : 0;
  WRITEBACK_UNLESS_WRITTEN : 1;

  -- probe that finds uncorrectable data in a way
  BAD_DATA_IGNORED         : 0;
  BAD_DATA_AS_QUARANTINE   : 1;

  -- review fault put back
  FAULT_NONE               : 0;
  FAULT_FILL_OVER_QUARANTINE : 1;

  -- selection, rewritten by model.mk
  FILL_PROBES              : PROBE_AFTER_WRITE;
  REPLACEMENT              : REPLACE_SKIP_QUARANTINE;
  WRITEBACK                : WRITEBACK_UNLESS_WRITTEN;
  BAD_DATA                 : BAD_DATA_AS_QUARANTINE;
  FAULT                    : FAULT_NONE;

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

  WAYS                     : 4;
  SLOTS                    : 2;
  UPSETS                   : 1;
  FLUSHES                  : 1;
  POISONED_FILLS           : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  way_id     : 0..WAYS-1;
  way_pick   : 0..WAYS;
  slot_id    : scalarset(SLOTS);

  -- PAGE_OTHER stands for any number of distinct pages that no walk fills
  page       : enum { PAGE_X, PAGE_Y, PAGE_OTHER };

  lookup_in  : enum { LOOKUP_NONE, LOOKUP_X };
  arrival_in : enum { ARRIVE_NONE, ARRIVE_X, ARRIVE_X_POISONED, ARRIVE_Y };

  op_kind    : enum { OP_NONE, OP_LOOKUP, OP_PROBE };
  action     : enum { ACT_NONE, ACT_QUARANTINE, ACT_CLEAR };
  write_kind : enum { WRITE_NONE, WRITE_FILL, WRITE_QUARANTINE };
  slot_phase : enum { SLOT_FREE, SLOT_WAIT, SLOT_PROBE, SLOT_WRITE };
  flush_phase: enum { FLUSH_IDLE, FLUSH_STALL, FLUSH_DONE };

  way_mask   : array [way_id] of boolean;
  tree       : array [0..2] of boolean;

  way : record
    valid      : boolean;
    tag        : page;
    quarantine : boolean;
    tag_bad    : boolean;
    data_bad   : boolean;
  end;

  -- decision taken from the B0 read, carried to B3
  stage : record
    kind    : op_kind;
    slot    : slot_id;
    hit     : way_pick;
    act     : action;
    way     : way_pick;
    written : boolean;
  end;

  slot : record
    phase    : slot_phase;
    tag      : page;
    poisoned : boolean;
    stale    : boolean;
  end;

  write : record
    kind : write_kind;
    way  : way_id;
    slot : slot_id;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  ways        : array [way_id] of way;
  plru        : tree;
  stages      : array [1..3] of stage;
  pending     : write;
  slots       : array [slot_id] of slot;
  must_poison : array [page] of boolean;
  upsets      : 0..UPSETS;
  flushes     : 0..FLUSHES;
  flush       : flush_phase;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

const
  NO_WAY : WAYS;

procedure empty_way(var entry : way);
begin
  undefine entry;
  entry.valid := false;
end;

procedure empty_stage(var op : stage);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure empty_write(var request : write);
begin
  undefine request;
  request.kind := WRITE_NONE;
end;

procedure free_slot(s : slot_id);
begin
  undefine slots[s];
  slots[s].phase := SLOT_FREE;
end;

-- plru[0] points at the victim pair, plru[1] and plru[2] at the victim in each pair
function plru_victim(bits : tree; eligible : way_mask) : way_pick;
var
  right : boolean;
begin
  if !(eligible[0] | eligible[1] | eligible[2] | eligible[3]) then
    return NO_WAY;
  end;
  right := bits[0];
  if right & !(eligible[2] | eligible[3]) then
    right := false;
  elsif !right & !(eligible[0] | eligible[1]) then
    right := true;
  end;
  if right then
    if (bits[2] & eligible[3]) | !eligible[2] then
      return 3;
    end;
    return 2;
  end;
  if (bits[1] & eligible[1]) | !eligible[0] then
    return 1;
  end;
  return 0;
end;

procedure touch(var bits : tree; w : way_id);
begin
  bits[0] := w < 2;
  if w < 2 then
    bits[1] := w = 0;
  else
    bits[2] := w = 2;
  end;
end;

-- B0 read of the valid flops and all eight macros. A fill takes its way
-- from this read, with the pseudo-LRU bits as they stand in the same cycle.
procedure read_set(var op : stage; tag : page; poisoned : boolean);
var
  hit      : way_pick;
  bad_tag  : way_pick;
  free_way : way_pick;
  eligible : way_mask;
  blocked  : boolean;
begin
  hit := NO_WAY;
  bad_tag := NO_WAY;
  free_way := NO_WAY;
  for w : way_id do
    if ways[w].valid then
      if ways[w].tag_bad then
        bad_tag := w;
      elsif ways[w].tag = tag then
        hit := w;
      end;
      eligible[w] := REPLACEMENT = REPLACE_ANY
                   | !(ways[w].quarantine
                       | (BAD_DATA = BAD_DATA_AS_QUARANTINE & ways[w].data_bad));
    else
      if free_way = NO_WAY then
        free_way := w;
      end;
      eligible[w] := true;
    end;
  end;
  op.written := false;

  if op.kind = OP_LOOKUP then
    op.hit := hit;
    op.act := ACT_NONE;
    op.way := NO_WAY;
    if hit != NO_WAY then
      if ways[hit].data_bad & !ways[hit].quarantine then
        op.act := ACT_QUARANTINE;
        op.way := hit;
      end;
      assert ways[hit].quarantine | ways[hit].data_bad | !must_poison[tag]
        "a lookup found a clean entry for a quarantined page";
    end;
    if bad_tag != NO_WAY then
      op.act := ACT_CLEAR;
      op.way := bad_tag;
    end;
    return;
  end;

  -- fill probe
  blocked := bad_tag != NO_WAY;
  if hit != NO_WAY then
    blocked := blocked
             | (ways[hit].quarantine & FAULT != FAULT_FILL_OVER_QUARANTINE)
             | (ways[hit].data_bad & BAD_DATA = BAD_DATA_AS_QUARANTINE);
  end;
  if !poisoned & !blocked then
    assert !must_poison[tag] "a fill answered a quarantined page clean";
  end;
  if blocked then
    op.way := NO_WAY;
  elsif hit != NO_WAY then
    op.way := hit;
  elsif free_way != NO_WAY then
    op.way := free_way;
  else
    op.way := plru_victim(plru, eligible);
  end;
end;

function wants_probe(s : slot_id) : boolean;
begin
  return slots[s].phase = SLOT_WAIT & !slots[s].stale;
end;

function fill_in_flight() : boolean;
begin
  return exists s : slot_id do
           slots[s].phase = SLOT_PROBE | slots[s].phase = SLOT_WRITE
         end;
end;

function pipeline_empty() : boolean;
begin
  return pending.kind = WRITE_NONE
       & forall i : 1..3 do stages[i].kind = OP_NONE end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- The low ways start empty and the others hold pages that no walk fills,
-- some of them quarantined.
ruleset empties : 0..WAYS; q0 : boolean; q1 : boolean; q2 : boolean; q3 : boolean do
  startstate "set holds other pages"
  var
    quarantined : way_mask;
  begin
    quarantined[0] := q0;
    quarantined[1] := q1;
    quarantined[2] := q2;
    quarantined[3] := q3;
    for w : way_id do
      empty_way(ways[w]);
      if w >= empties then
        ways[w].valid := true;
        ways[w].tag := PAGE_OTHER;
        ways[w].quarantine := quarantined[w];
        ways[w].tag_bad := false;
        ways[w].data_bad := false;
      end;
    end;
    for i : 0..2 do
      plru[i] := false;
    end;
    for i : 1..3 do
      empty_stage(stages[i]);
    end;
    empty_write(pending);
    for s : slot_id do
      free_slot(s);
    end;
    for p : page do
      must_poison[p] := false;
    end;
    upsets := 0;
    flushes := 0;
    flush := FLUSH_IDLE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Events between clock edges
-- ----------------------------------------------------------------------------

ruleset w : way_id; in_tag : boolean do
  rule "upset makes a tag or data word uncorrectable"
    upsets < UPSETS & ways[w].valid
  ==>
  begin
    upsets := upsets + 1;
    if in_tag then
      ways[w].tag_bad := true;
    else
      ways[w].data_bad := true;
    end;
  end;
end;

rule "flush controller issues the stall"
  flush = FLUSH_IDLE & flushes < FLUSHES
==>
begin
  flushes := flushes + 1;
  flush := FLUSH_STALL;
  for s : slot_id do
    if slots[s].phase != SLOT_FREE then
      slots[s].stale := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Every read in a cycle sees the state at its start, and every update lands
-- at its end.
ruleset lookup : lookup_in; arrival : arrival_in; grant : slot_id; into : slot_id do
  rule "clock"
    (arrival = ARRIVE_NONE | (slots[into].phase = SLOT_FREE & flush != FLUSH_STALL))
    & (POISONED_FILLS | arrival != ARRIVE_X_POISONED)
    & (wants_probe(grant) | !exists s : slot_id do wants_probe(s) end)
  ==>
  var
    op         : stage;
    done       : stage;
    next_write : write;
    clear_way  : way_pick;
    touch_way  : way_pick;
  begin
    empty_stage(op);
    empty_write(next_write);
    clear_way := NO_WAY;
    touch_way := NO_WAY;

    -- stale fills leave the B0 queue
    for s : slot_id do
      if slots[s].phase = SLOT_WAIT & slots[s].stale then
        free_slot(s);
      end;
    end;

    -- B0, write first, then fill probe, then lookup
    if pending.kind = WRITE_NONE & flush != FLUSH_STALL then
      if wants_probe(grant)
         & (FILL_PROBES = PROBE_BACK_TO_BACK | !fill_in_flight()) then
        op.kind := OP_PROBE;
        op.slot := grant;
        read_set(op, slots[grant].tag, slots[grant].poisoned);
        slots[grant].phase := SLOT_PROBE;
      elsif lookup = LOOKUP_X then
        op.kind := OP_LOOKUP;
        read_set(op, PAGE_X, false);
      end;
    end;

    -- B3
    done := stages[3];
    if pending.kind != WRITE_NONE & done.kind = OP_LOOKUP & done.way = pending.way then
      done.written := true;
    end;
    if done.kind = OP_LOOKUP then
      if done.hit != NO_WAY then
        touch_way := done.hit;
      end;
      if done.act != ACT_NONE & (WRITEBACK = WRITEBACK_ALWAYS | !done.written) then
        if done.act = ACT_CLEAR then
          clear_way := done.way;
        else
          next_write.kind := WRITE_QUARANTINE;
          next_write.way := done.way;
        end;
      end;
    elsif done.kind = OP_PROBE then
      if done.way = NO_WAY then
        free_slot(done.slot);
      else
        next_write.kind := WRITE_FILL;
        next_write.way := done.way;
        next_write.slot := done.slot;
        slots[done.slot].phase := SLOT_WRITE;
      end;
    end;

    -- B0 write lands
    if pending.kind = WRITE_FILL then
      if slots[pending.slot].stale then
        free_slot(pending.slot);
      else
        alias entry : ways[pending.way] do
          assert !(entry.valid & entry.quarantine) "a fill overwrote a quarantined entry";
          entry.valid := true;
          entry.tag := slots[pending.slot].tag;
          entry.quarantine := slots[pending.slot].poisoned;
          entry.tag_bad := false;
          entry.data_bad := false;
          if entry.quarantine then
            must_poison[entry.tag] := true;
          end;
        end;
        touch_way := pending.way;
        free_slot(pending.slot);
      end;
    elsif pending.kind = WRITE_QUARANTINE then
      alias entry : ways[pending.way] do
        if entry.valid then
          assert entry.data_bad "a quarantine write landed on an entry without an error";
          entry.quarantine := true;
          must_poison[entry.tag] := true;
        end;
      end;
    end;
    if pending.kind != WRITE_NONE then
      for i : 1..2 do
        if stages[i].kind = OP_LOOKUP & stages[i].way = pending.way then
          stages[i].written := true;
        end;
      end;
    end;

    -- valid clear of an uncorrectable tag, whose owner is unknown
    if clear_way != NO_WAY then
      if ways[clear_way].valid & ways[clear_way].quarantine then
        must_poison[ways[clear_way].tag] := false;
      end;
      empty_way(ways[clear_way]);
    end;

    if touch_way != NO_WAY then
      touch(plru, touch_way);
    end;

    stages[3] := stages[2];
    stages[2] := stages[1];
    stages[1] := op;
    pending := next_write;

    if arrival != ARRIVE_NONE then
      slots[into].phase := SLOT_WAIT;
      slots[into].stale := false;
      slots[into].tag := PAGE_X;
      slots[into].poisoned := arrival = ARRIVE_X_POISONED;
      if arrival = ARRIVE_Y then
        slots[into].tag := PAGE_Y;
      end;
    end;

    -- flash clear once drained
    if flush = FLUSH_STALL & pipeline_empty() then
      for w : way_id do
        empty_way(ways[w]);
      end;
      for p : page do
        must_poison[p] := false;
      end;
      flush := FLUSH_DONE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no two valid ways hold one page"
  forall p : page do
    p = PAGE_OTHER
    | forall a : way_id do forall b : way_id do
        (a < b & ways[a].valid & ways[b].valid) -> !(ways[a].tag = p & ways[b].tag = p)
      end end
  end;

invariant "a quarantined page keeps a quarantined entry until invalidated"
  forall p : page do
    must_poison[p]
    -> exists w : way_id do
         ways[w].valid & ways[w].tag = p & ways[w].quarantine
       end
  end;

liveness "the bank can drain and free every walk slot"
  flush != FLUSH_STALL & pipeline_empty()
  & forall s : slot_id do slots[s].phase = SLOT_FREE end;
