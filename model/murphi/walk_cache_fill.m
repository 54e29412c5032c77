-- ============================================================================
-- walk_cache_fill.m : walk-cache macro fill path on one set
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Variants
-- ----------------------------------------------------------------------------

const
  -- choice of the way to fill
  WAY_INVALID_FIRST      : 0;
  WAY_MATCH_FIRST        : 1;

  -- valid way whose word is uncorrectable
  BAD_WORD_SKIPPED       : 0;
  BAD_WORD_TAKEN         : 1;

  -- review faults put back
  FAULT_NONE             : 0;
  FAULT_SPLIT_READ_WRITE : 1;
  FAULT_REENCODE_OTHER   : 2;

  -- selection, rewritten by model.mk
  WAY_CHOICE             : WAY_MATCH_FIRST;
  BAD_WORD               : BAD_WORD_TAKEN;
  FAULT                  : FAULT_NONE;

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

  SLOTS                  : 2;
  UPSETS                 : 1;
  FLUSHES                : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  way_id     : 0..1;
  way_pick   : 0..2;
  slot_id    : scalarset(SLOTS);

  -- a context entry of requester A or B, or a level-1 or level-2 entry
  key        : enum { KEY_A, KEY_B };
  lookup_in  : enum { LOOKUP_NONE, LOOKUP_A, LOOKUP_B };
  arrival_in : enum { ARRIVE_NONE, ARRIVE_A, ARRIVE_B };

  slot_phase : enum { SLOT_FREE, SLOT_WAIT, SLOT_READ };
  flush_phase: enum { FLUSH_IDLE, FLUSH_STALL, FLUSH_DONE };

  -- Only bad, the verdict of the check bits, is seen by the logic. The
  -- other fields are for the checks: serial counts writes and invalidations
  -- of the way, dead marks an invalidated word, corrupt a wrong one.
  word : record
    tag     : key;
    serial  : 0..3;
    dead    : boolean;
    bad     : boolean;
    corrupt : boolean;
  end;

  line : array [way_id] of word;

  slot : record
    phase : slot_phase;
    tag   : key;
    stale : boolean;
    copy  : line;
  end;

  fill_path : record
    busy  : boolean;
    slot  : slot_id;
    way   : way_id;
    copy  : line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  valid       : array [way_id] of boolean;
  macro       : line;
  slots       : array [slot_id] of slot;
  path        : fill_path;
  clear_next  : way_pick;
  upsets      : 0..UPSETS;
  flushes     : 0..FLUSHES;
  flush       : flush_phase;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

const
  NO_WAY : 2;

procedure free_slot(s : slot_id);
begin
  undefine slots[s];
  slots[s].phase := SLOT_FREE;
end;

procedure idle_path();
begin
  undefine path;
  path.busy := false;
end;

procedure bump(w : way_id);
begin
  macro[w].serial := (macro[w].serial + 1) % 4;
end;

procedure invalidate(w : way_id);
begin
  valid[w] := false;
  macro[w].dead := true;
  bump(w);
end;

-- Way for a fill, from the valid flops and the word as read
function choose_way(tag : key; words : line; victim : way_id) : way_id;
begin
  if WAY_CHOICE = WAY_MATCH_FIRST then
    for w : way_id do
      if valid[w] & !words[w].bad & words[w].tag = tag then
        return w;
      end;
    end;
  end;

  -- an uncorrectable word may hold the same tag
  if BAD_WORD = BAD_WORD_TAKEN then
    for w : way_id do
      if valid[w] & words[w].bad then
        return w;
      end;
    end;
  end;
  for w : way_id do
    if !valid[w] then
      return w;
    end;
  end;
  return victim;
end;

-- The macro has no write mask, so a fill writes both ways.
procedure write_line(tag : key; way : way_id; words : line);
var
  other : way_id;
begin
  other := 1 - way;
  if valid[other] then
    assert words[other].serial = macro[other].serial "a fill wrote an older word over a valid way";
  end;
  macro[other] := words[other];
  if FAULT = FAULT_REENCODE_OTHER then
    macro[other].bad := false;
  end;
  macro[way].tag := tag;
  bump(way);
  macro[way].dead := false;
  macro[way].bad := false;
  macro[way].corrupt := false;
  valid[way] := true;
end;

function waiting(s : slot_id) : boolean;
begin
  return slots[s].phase = SLOT_WAIT & !slots[s].stale;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "set empty"
begin
  for w : way_id do
    valid[w] := false;
    macro[w].tag := KEY_A;
    macro[w].serial := 0;
    macro[w].dead := true;
    macro[w].bad := false;
    macro[w].corrupt := false;
  end;
  for s : slot_id do
    free_slot(s);
  end;
  idle_path();
  clear_next := NO_WAY;
  upsets := 0;
  flushes := 0;
  flush := FLUSH_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Events between clock edges
-- ----------------------------------------------------------------------------

ruleset w : way_id do
  rule "upset makes a word uncorrectable"
    upsets < UPSETS & valid[w]
  ==>
  begin
    upsets := upsets + 1;
    macro[w].bad := true;
    macro[w].corrupt := true;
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

ruleset lookup : lookup_in; arrival : arrival_in; grant : slot_id; into : slot_id;
        writer : slot_id; victim : way_id; late : boolean do
  rule "clock"
    (arrival = ARRIVE_NONE | (slots[into].phase = SLOT_FREE & flush != FLUSH_STALL))
    & (waiting(grant) | !exists s : slot_id do waiting(s) end)
  ==>
  var
    lookup_clear : way_pick;
    tag          : key;
    port_used    : boolean;
  begin
    lookup_clear := NO_WAY;
    port_used := false;

    -- stale fills that have not read are dropped
    for s : slot_id do
      if slots[s].phase = SLOT_WAIT & slots[s].stale then
        free_slot(s);
      end;
    end;

    -- write half of the fill path
    if path.busy then
      port_used := true;
      if !slots[path.slot].stale then
        write_line(slots[path.slot].tag, path.way, path.copy);
      end;
      free_slot(path.slot);
      idle_path();
    end;

    -- split fill path: a fill that read earlier writes when it likes
    if FAULT = FAULT_SPLIT_READ_WRITE & !port_used & late
       & slots[writer].phase = SLOT_READ then
      port_used := true;
      if !slots[writer].stale then
        write_line(slots[writer].tag,
                   choose_way(slots[writer].tag, slots[writer].copy, victim),
                   slots[writer].copy);
      end;
      free_slot(writer);
    end;

    -- read half of the fill path, held from the stall to the clear
    if !port_used & flush != FLUSH_STALL & waiting(grant) then
      port_used := true;
      if FAULT = FAULT_SPLIT_READ_WRITE then
        slots[grant].copy := macro;
        slots[grant].phase := SLOT_READ;
      else
        path.busy := true;
        path.slot := grant;
        path.way := choose_way(slots[grant].tag, macro, victim);
        path.copy := macro;
        slots[grant].phase := SLOT_READ;
      end;
    end;

    -- lookup
    if !port_used & lookup != LOOKUP_NONE & flush != FLUSH_STALL then
      tag := (lookup = LOOKUP_A) ? KEY_A : KEY_B;
      for w : way_id do
        if valid[w] then
          if macro[w].bad then
            lookup_clear := w;
          elsif macro[w].tag = tag then
            assert !macro[w].corrupt "a walk-cache hit returned a wrong word with clean check bits";
          end;
        end;
      end;
    end;

    -- updates at the clock edge
    if clear_next != NO_WAY then
      invalidate(clear_next);
    end;
    clear_next := lookup_clear;

    if arrival != ARRIVE_NONE then
      slots[into].phase := SLOT_WAIT;
      slots[into].stale := false;
      slots[into].tag := (arrival = ARRIVE_A) ? KEY_A : KEY_B;
      undefine slots[into].copy;
    end;

    if flush = FLUSH_STALL & !path.busy
       & forall s : slot_id do slots[s].phase != SLOT_READ end then
      for w : way_id do
        invalidate(w);
      end;
      flush := FLUSH_DONE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no invalidated word is valid again"
  forall w : way_id do valid[w] -> !macro[w].dead end;

invariant "no two valid ways hold one tag"
  !(valid[0] & valid[1] & macro[0].tag = macro[1].tag);

liveness "every fill writes or is dropped"
  flush != FLUSH_STALL & !path.busy
  & forall s : slot_id do slots[s].phase = SLOT_FREE end;
