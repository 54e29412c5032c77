-- ============================================================================
-- invalidation.m : invalidation and flush protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Variants
-- ----------------------------------------------------------------------------

const
  -- stale fill handling
  FILL_PLAN_WRITE_ONLY   : 0;
  FILL_DROP_FREES        : 1;
  FILL_DROP_RESTARTS     : 2;
  FILL_ANSWERED_BIT      : 3;

  -- command pacing
  PACING_PLAN            : 0;
  PACING_WAIT_RESTARTS   : 1;

  -- review faults put back
  FAULT_NONE             : 0;
  FAULT_NO_STALE_WRITE   : 1;
  FAULT_MARK_AFTER_CLEAR : 2;
  FAULT_WALKER_NOT_HELD  : 3;
  FAULT_NO_FAB_DRAIN     : 4;

  -- selection, rewritten by model.mk
  FILL_RULE              : FILL_ANSWERED_BIT;
  CMD_PACING             : PACING_WAIT_RESTARTS;
  FAULT                  : FAULT_NONE;

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

  REQUESTS               : 2;
  WALKERS                : 2;
  COMMANDS               : 3;
  RESETS                 : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  request_id : scalarset(REQUESTS);
  slot_id    : scalarset(WALKERS);

  -- LEAF indexes the IOTLB entry, the others the context cache and walk caches
  level      : enum { CONTEXT, LEVEL1, LEVEL2, LEAF };
  command    : enum { INV_ALL, INV_RID, INV_PAGE };

  request_phase : enum {
    REQ_IDLE, REQ_INTAKE, REQ_LOOKUP, REQ_MISS, REQ_WALK, REQ_RESPONSE, REQ_DONE
  };

  walk_phase : enum {
    WALK_FREE, WALK_LOOKUP, WALK_READ, WALK_CACHE_FILL,
    WALK_FILL_WAIT, WALK_FILL_PROBE, WALK_FILL_WRITE, WALK_RESTART
  };

  controller_phase : enum { CTL_IDLE, CTL_ISSUED, CTL_STALL, CTL_CLEARED };

  -- old: the value derives from a table entry read before software changed it
  entry : record
    valid : boolean;
    old   : boolean;
  end;

  request : record
    phase    : request_phase;
    hit      : boolean;
    old      : boolean;
    slot     : slot_id;
    answers  : 0..1;
    restarts : 0..1;
  end;

  walk : record
    phase     : walk_phase;
    owner     : request_id;
    step      : level;
    old       : boolean;
    stale     : boolean;
    answered  : boolean;
    restarted : boolean;
  end;

  read : record
    pending : boolean;
    old     : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  requests         : array [request_id] of request;
  walks            : array [slot_id] of walk;
  tables           : array [level] of entry;
  fabric           : array [slot_id] of read;
  fabric_prior     : array [slot_id] of boolean;
  controller       : controller_phase;
  command_kind     : command;
  command_after    : boolean;
  commands_issued  : 0..COMMANDS;
  changed_level    : level;
  changed          : boolean;
  protected        : boolean;
  resets           : 0..RESETS;
  draining         : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function stalled() : boolean;
begin
  return controller = CTL_STALL | controller = CTL_CLEARED;
end;

-- The walker starts no walk and no walk-cache access from the stall to the
-- end of the clear, and issues no fabric read in the drain after a reset.
function walker_held() : boolean;
begin
  return draining
       | (controller = CTL_STALL
          & FAULT != FAULT_MARK_AFTER_CLEAR
          & FAULT != FAULT_WALKER_NOT_HELD);
end;

function stale_checked() : boolean;
begin
  return FAULT != FAULT_NO_STALE_WRITE;
end;

-- Invalidate page keeps the context entry, the other commands clear it.
function covers(kind : command; changed_at : level) : boolean;
begin
  return kind != INV_PAGE | changed_at != CONTEXT;
end;

function next_level(step : level) : level;
begin
  switch step
  case CONTEXT: return LEVEL1;
  case LEVEL1:  return LEVEL2;
  else          return LEAF;
  end;
end;

procedure free_request_fields(var q : request);
begin
  undefine q.hit;
  undefine q.old;
  undefine q.slot;
end;

procedure free_slot(s : slot_id);
begin
  assert walks[s].phase != WALK_FREE "walk slot freed twice";
  undefine walks[s];
  walks[s].phase := WALK_FREE;
  walks[s].stale := false;
  walks[s].answered := false;
  walks[s].restarted := false;
end;

procedure answer(r : request_id; s : slot_id; old : boolean);
begin
  alias q : requests[r] do
    assert q.answers = 0 "request answered twice";
    assert q.phase = REQ_WALK & q.slot = s "walk answered a request that it does not own";
    free_request_fields(q);
    q.answers := 1;
    q.phase := REQ_RESPONSE;
    q.old := old;
  end;
end;

procedure mark_stale();
begin
  for s : slot_id do
    if walks[s].phase != WALK_FREE then
      walks[s].stale := true;
    end;
  end;
end;

procedure stop_walk(s : slot_id);
begin
  undefine walks[s].step;
  undefine walks[s].old;
  walks[s].phase := WALK_RESTART;
end;

-- A stale fill is dropped at B0 or in its write cycle.
procedure drop_fill(s : slot_id);
begin
  if FILL_RULE = FILL_DROP_RESTARTS
     | (FILL_RULE = FILL_ANSWERED_BIT & !walks[s].answered) then
    stop_walk(s);
  else
    free_slot(s);
  end;
end;

procedure complete();
begin
  if command_after & covers(command_kind, changed_level) then
    protected := true;
  end;
  controller := CTL_IDLE;
  undefine command_kind;
  undefine command_after;
end;

function drained() : boolean;
begin
  return (forall r : request_id do
            requests[r].phase != REQ_LOOKUP & requests[r].phase != REQ_RESPONSE
          end)
       & (forall s : slot_id do walks[s].phase != WALK_FILL_PROBE end);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset target : level do
  startstate "software will change one table entry"
  begin
    for r : request_id do
      undefine requests[r];
      requests[r].phase := REQ_IDLE;
      requests[r].answers := 0;
      requests[r].restarts := 0;
    end;
    for s : slot_id do
      undefine walks[s];
      walks[s].phase := WALK_FREE;
      walks[s].stale := false;
      walks[s].answered := false;
      walks[s].restarted := false;
      fabric[s].pending := false;
      undefine fabric[s].old;
      fabric_prior[s] := false;
    end;
    for l : level do
      tables[l].valid := false;
      undefine tables[l].old;
    end;
    controller := CTL_IDLE;
    undefine command_kind;
    undefine command_after;
    commands_issued := 0;
    changed_level := target;
    changed := false;
    protected := false;
    resets := 0;
    draining := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Software
-- ----------------------------------------------------------------------------

rule "software changes the table entry"
  !changed
==>
begin
  changed := true;
end;

ruleset kind : command do
  rule "software issues a command"
    controller = CTL_IDLE & commands_issued < COMMANDS
  ==>
  begin
    controller := CTL_ISSUED;
    command_kind := kind;
    command_after := changed;
    commands_issued := commands_issued + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Flush controller
-- ----------------------------------------------------------------------------

rule "controller issues the stall"
  controller = CTL_ISSUED
  & (CMD_PACING = PACING_PLAN
     | forall s : slot_id do
         !(walks[s].restarted & !walks[s].answered)
       end)
==>
begin
  controller := CTL_STALL;
  if FAULT != FAULT_MARK_AFTER_CLEAR then
    mark_stale();
  end;
end;

rule "controller clears after the drain"
  controller = CTL_STALL & drained()
==>
begin
  for l : level do
    if l != CONTEXT | command_kind != INV_PAGE then
      tables[l].valid := false;
      undefine tables[l].old;
    end;
  end;
  if FAULT = FAULT_MARK_AFTER_CLEAR then
    controller := CTL_CLEARED;
  else
    complete();
  end;
end;

rule "controller marks walks stale after the clear"
  controller = CTL_CLEARED
==>
begin
  mark_stale();
  complete();
end;

-- ----------------------------------------------------------------------------
-- Ports and bank
-- ----------------------------------------------------------------------------

ruleset r : request_id do
  rule "port accepts a request"
    requests[r].phase = REQ_IDLE
  ==>
  begin
    requests[r].phase := REQ_INTAKE;
  end;

  rule "B0 grants a lookup"
    requests[r].phase = REQ_INTAKE & !stalled()
  ==>
  begin
    requests[r].phase := REQ_LOOKUP;
    requests[r].hit := tables[LEAF].valid;
    if tables[LEAF].valid then
      requests[r].old := tables[LEAF].old;
    end;
  end;

  rule "B3 answers a hit or hands off a miss"
    requests[r].phase = REQ_LOOKUP
  ==>
  begin
    alias q : requests[r] do
      assert q.answers = 0 "request answered twice";
      if q.hit then
        undefine q.hit;
        q.answers := 1;
        q.phase := REQ_RESPONSE;
      else
        free_request_fields(q);
        q.phase := REQ_MISS;
      end;
    end;
  end;

  rule "port delivers the response"
    requests[r].phase = REQ_RESPONSE
  ==>
  begin
    assert !(protected & requests[r].old)
      "a translation read before the command was returned after it completed";
    free_request_fields(requests[r]);
    requests[r].phase := REQ_DONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------

ruleset r : request_id; s : slot_id do
  rule "walker takes a miss"
    requests[r].phase = REQ_MISS & walks[s].phase = WALK_FREE & !walker_held()
  ==>
  begin
    requests[r].phase := REQ_WALK;
    requests[r].slot := s;
    walks[s].phase := WALK_LOOKUP;
    walks[s].owner := r;
    walks[s].step := CONTEXT;
    walks[s].old := false;
  end;
end;

ruleset s : slot_id do
  rule "walk hits a walk cache"
    walks[s].phase = WALK_LOOKUP & !walks[s].stale & !walker_held()
    & walks[s].step != LEAF & tables[walks[s].step].valid
  ==>
  begin
    -- the cached entry stands for every level above it
    walks[s].old := tables[walks[s].step].old;
    walks[s].step := next_level(walks[s].step);
  end;

  rule "walk issues a fabric read"
    walks[s].phase = WALK_LOOKUP & !walks[s].stale & !walker_held()
    & (walks[s].step = LEAF | !tables[walks[s].step].valid)
  ==>
  begin
    assert !fabric[s].pending "second read outstanding on one slot";
    fabric[s].pending := true;
    fabric[s].old := walks[s].step = changed_level & !changed;
    walks[s].phase := WALK_READ;
  end;

  rule "stale walk stops before its next access"
    walks[s].phase = WALK_LOOKUP & walks[s].stale
  ==>
  begin
    stop_walk(s);
  end;

  rule "fabric returns a read"
    fabric[s].pending
  ==>
  var
    read_old : boolean;
  begin
    assert walks[s].phase = WALK_READ "fabric response for a slot with no read outstanding";
    read_old := fabric[s].old;
    fabric[s].pending := false;
    undefine fabric[s].old;
    if walks[s].stale then
      -- discard the data
      stop_walk(s);
    else
      walks[s].old := walks[s].old | read_old;
      if walks[s].step = LEAF then
        walks[s].phase := WALK_FILL_WAIT;
      else
        walks[s].phase := WALK_CACHE_FILL;
      end;
    end;
  end;

  rule "fabric returns a read issued before the reset"
    fabric_prior[s]
  ==>
  begin
    fabric_prior[s] := false;
    if !draining then
      assert walks[s].phase != WALK_READ "a walk took the response to a read issued before the core reset";
      error "fabric response for a slot with no read outstanding";
    end;
  end;

  rule "walk-cache fill writes"
    walks[s].phase = WALK_CACHE_FILL & !walker_held()
  ==>
  begin
    if walks[s].stale & stale_checked() then
      stop_walk(s);
    else
      tables[walks[s].step].valid := true;
      tables[walks[s].step].old := walks[s].old;
      walks[s].step := next_level(walks[s].step);
      walks[s].phase := WALK_LOOKUP;
    end;
  end;

  rule "stale walk restarts from the context lookup"
    walks[s].phase = WALK_RESTART & controller != CTL_STALL
  ==>
  begin
    alias q : requests[walks[s].owner] do
      assert q.restarts = 0 "a walk restarted twice, so a stream of commands can starve it";
      q.restarts := 1;
    end;
    walks[s].stale := false;
    walks[s].restarted := true;
    walks[s].step := CONTEXT;
    walks[s].old := false;
    walks[s].phase := WALK_LOOKUP;
  end;

  -- fill path

  rule "stale fill is dropped at B0"
    walks[s].phase = WALK_FILL_WAIT & walks[s].stale
    & FILL_RULE != FILL_PLAN_WRITE_ONLY & stale_checked()
  ==>
  begin
    drop_fill(s);
  end;

  rule "B0 grants a fill probe"
    walks[s].phase = WALK_FILL_WAIT & !stalled()
    & (!walks[s].stale | FILL_RULE = FILL_PLAN_WRITE_ONLY | !stale_checked())
  ==>
  begin
    walks[s].phase := WALK_FILL_PROBE;
  end;

  rule "B3 answers from the walk result"
    walks[s].phase = WALK_FILL_PROBE
  ==>
  begin
    answer(walks[s].owner, s, walks[s].old);
    walks[s].answered := true;
    walks[s].phase := WALK_FILL_WRITE;
  end;

  rule "fill writes the chosen way"
    walks[s].phase = WALK_FILL_WRITE
    & (!stalled() | (walks[s].stale & stale_checked()))
  ==>
  begin
    if walks[s].stale & stale_checked() then
      drop_fill(s);
    else
      tables[LEAF].valid := true;
      tables[LEAF].old := walks[s].old;
      free_slot(s);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Reads in the fabric survive the reset. The drain may end only after the
-- last of them has returned, which FAB_DRAIN guarantees.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for r : request_id do
    undefine requests[r];
    requests[r].phase := REQ_IDLE;
    requests[r].answers := 0;
    requests[r].restarts := 0;
  end;
  for s : slot_id do
    if fabric[s].pending then
      fabric_prior[s] := true;
    end;
    fabric[s].pending := false;
    undefine fabric[s].old;
    undefine walks[s];
    walks[s].phase := WALK_FREE;
    walks[s].stale := false;
    walks[s].answered := false;
    walks[s].restarted := false;
  end;
  for l : level do
    tables[l].valid := false;
    undefine tables[l].old;
  end;
  controller := CTL_IDLE;
  undefine command_kind;
  undefine command_after;
  draining := FAULT != FAULT_NO_FAB_DRAIN;
end;

rule "walker ends the fabric drain"
  draining & forall s : slot_id do !fabric_prior[s] end
==>
begin
  draining := false;
end;

-- ----------------------------------------------------------------------------
-- End state
-- ----------------------------------------------------------------------------

-- Every other state without a successor is reported as a deadlock.
rule "every request answered and every command complete"
  changed & !draining & controller = CTL_IDLE
  & (forall r : request_id do requests[r].phase = REQ_DONE end)
  & (forall s : slot_id do walks[s].phase = WALK_FREE & !fabric_prior[s] end)
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no old translation is held after the command completes"
  protected -> forall l : level do !(tables[l].valid & tables[l].old) end;

invariant "a waiting request owns exactly one busy slot"
  forall r : request_id do
    requests[r].phase = REQ_WALK
    -> (walks[requests[r].slot].phase != WALK_FREE
        & walks[requests[r].slot].owner = r)
  end;

invariant "a busy slot serves its own request until it answers"
  forall s : slot_id do
    (walks[s].phase != WALK_FREE & !walks[s].answered)
    -> (requests[walks[s].owner].phase = REQ_WALK
        & requests[walks[s].owner].slot = s)
  end;
