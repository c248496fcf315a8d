-- Spill and fill messages between the contexts, the spill engine, the
-- allocator and an AXI fabric that reorders responses across IDs.

-- SIZES
const
  CONTEXTS : 2;
  PAGES : 6;
  RING_SLOTS : 5;
  OWN_SPILL_AT : 4;               -- ring slots less one
  VICTIM_MIN : 4;
  FILL_AT : 2;
  MAX_PAGES : 6;                  -- logical pages of one stack
  WRITE_IDS : 2;                  -- spill staging slots
  READ_IDS : 1;                   -- fill staging slots

-- RULES UNDER TEST
-- Each is true in the design. The runner sets one to false at a time and
-- expects the counterexample that the rule prevents.
  ONE_TRANSFER_PER_CONTEXT : true;
  REFILL_CANCELS_SPILL : true;
  OWN_SPILL : true;
  OWN_SPILL_LEVEL : true;
  FILL_RESERVES_SLOT : true;
  REFILL_WAITS_FOR_FILL : true;
  FILL_SLOT_HELD_TO_LANDING : true;
  VICTIM_ONE_SHORT : true;
  FREE_ON_OKAY_ONLY : true;
  CORE_RESET_DRAINS : true;
  AXI_RESET_CLEARS_FABRIC : true;

type
  context_t : scalarset(CONTEXTS);
  write_id_t : scalarset(WRITE_IDS);
  read_id_t : scalarset(READ_IDS);
  depth_t : 0..MAX_PAGES;
  lpage_t : 0..MAX_PAGES-1;
  count_t : 0..PAGES;

  -- A copy of a logical page is current when it holds exactly the entries
  -- that the stack holds there.
  copy_t : enum { CURRENT, STALE };
  op_t : enum { OP_NONE, OP_PUSH, OP_POP };
  kind_t : enum { X_NONE, X_SPILL, X_FILL };
  phase_t : enum { STAGED, ISSUED, LANDING };

  context_state_t : record
    depth : depth_t;              -- logical pages in use
    low : depth_t;                -- oldest resident logical page
    filling : boolean;            -- page low is reserved by a fill
    spare_valid : boolean;
    second_valid : boolean;
    held : op_t;                  -- crossing that holds the pipe
    own_request : boolean;        -- probe only
    bank : array [lpage_t] of copy_t;
    memory : array [lpage_t] of copy_t;
  end;

  transfer_t : record
    kind : kind_t;
    phase : phase_t;
    lpage : lpage_t;
    wid : write_id_t;
    rid : read_id_t;
    cancelled : boolean;
    data : copy_t;                -- staging copy
  end;

  stage_t : record
    context : context_t;
    lpage : lpage_t;
    data : copy_t;
  end;

  burst_t : record
    busy : boolean;
    orphan : boolean;             -- issued before a core reset
    context : context_t;
    lpage : lpage_t;
    data : copy_t;
  end;

var
  ctx : array [context_t] of context_state_t;
  xfer : array [context_t] of transfer_t;
  late : array [context_t] of transfer_t;    -- second transfer, probe only
  free : count_t;
  write_bursts : array [write_id_t] of burst_t;
  read_bursts : array [read_id_t] of burst_t;
  fill_stage : array [read_id_t] of stage_t;
  link_up : boolean;
  spill_latch : boolean;
  spill_low : count_t;
  spill_high : count_t;
  traffic : boolean;              -- new operations and resets still come

-- CONTEXT CONDITIONS
-- A fill counts its page as resident from its start.
function resident(c : context_t) : depth_t;
begin
  if !FILL_RESERVES_SLOT & ctx[c].filling then
    return ctx[c].depth - ctx[c].low - 1;
  end;
  return ctx[c].depth - ctx[c].low;
end;

function ring_full(c : context_t) : boolean;
begin
  return resident(c) >= RING_SLOTS;
end;

function may_start(c : context_t) : boolean;
begin
  if ONE_TRANSFER_PER_CONTEXT then
    return xfer[c].kind = X_NONE;
  end;
  return xfer[c].kind = X_NONE | (xfer[c].cancelled & late[c].kind = X_NONE);
end;

function pop_waits_fill(c : context_t) : boolean;
begin
  return ctx[c].held = OP_POP & ctx[c].depth >= 2 & ctx[c].depth - 2 < ctx[c].low;
end;

function push_waits_page(c : context_t) : boolean;
begin
  return ctx[c].held = OP_PUSH & !ring_full(c) & !ctx[c].spare_valid & free = 0;
end;

function fill_wanted(c : context_t) : boolean;
begin
  return xfer[c].kind = X_NONE
       & late[c].kind = X_NONE
       & ctx[c].low > 0
       & resident(c) <= FILL_AT
       & (free >= spill_low | pop_waits_fill(c));
end;

-- ENGINE CONDITIONS
function spill_wanted() : boolean;
begin
  return spill_latch
       | exists c : context_t do push_waits_page(c) | (free = 0 & fill_wanted(c)) end;
end;

-- A victim one page short is taken only while a pipe waits.
function pipe_waits() : boolean;
begin
  return exists c : context_t do push_waits_page(c) | (free = 0 & pop_waits_fill(c)) end;
end;

function any_spare() : boolean;
begin
  return exists c : context_t do ctx[c].spare_valid end;
end;

function victim_with_min() : boolean;
begin
  return exists c : context_t do may_start(c) & resident(c) >= VICTIM_MIN end;
end;

function write_slot_free(s : write_id_t) : boolean;
begin
  return forall c : context_t do
           !(xfer[c].kind = X_SPILL & xfer[c].wid = s)
         & !(late[c].kind = X_SPILL & late[c].wid = s)
         end;
end;

function read_slot_free(s : read_id_t) : boolean;
begin
  return forall c : context_t do
           !(xfer[c].kind = X_FILL & xfer[c].rid = s
             & (FILL_SLOT_HELD_TO_LANDING | xfer[c].phase != LANDING))
         end;
end;

function own_spill_due(c : context_t) : boolean;
begin
  if OWN_SPILL_LEVEL then
    return resident(c) >= OWN_SPILL_AT;
  end;
  return ctx[c].own_request & resident(c) >= OWN_SPILL_AT;
end;

function draining() : boolean;
begin
  return (exists s : write_id_t do write_bursts[s].busy & write_bursts[s].orphan end)
       | (exists s : read_id_t do read_bursts[s].busy & read_bursts[s].orphan end);
end;

function fabric_empty() : boolean;
begin
  return (forall s : write_id_t do !write_bursts[s].busy end)
       & (forall s : read_id_t do !read_bursts[s].busy end);
end;

function engine_can_act() : boolean;
var write_slot : boolean;
var read_slot : boolean;
begin
  write_slot := exists s : write_id_t do write_slot_free(s) end;
  read_slot := exists s : read_id_t do read_slot_free(s) end;
  return exists c : context_t do
           (ctx[c].spare_valid & spill_wanted())
         | (write_slot & may_start(c) & resident(c) >= VICTIM_MIN & !any_spare() & spill_wanted())
         | (VICTIM_ONE_SHORT & write_slot & may_start(c) & resident(c) = VICTIM_MIN - 1
            & free = 0 & !any_spare() & !victim_with_min() & pipe_waits())
         | (OWN_SPILL & write_slot & may_start(c) & own_spill_due(c))
         | (read_slot & free > 0 & fill_wanted(c))
         end;
end;

function quiescent() : boolean;
begin
  return link_up
       & fabric_empty()
       & (forall c : context_t do
            ctx[c].held = OP_NONE & xfer[c].kind = X_NONE & late[c].kind = X_NONE
          end)
       & !engine_can_act();
end;

-- CHECKS
function good(v : copy_t) : boolean;
begin
  return !isundefined(v) & v = CURRENT;
end;

-- Pages are counted, not named. A page freed while its context still
-- holds it, or held twice, shows as one page too many.
function owned() : 0..CONTEXTS * (MAX_PAGES + 1);
var n : 0..CONTEXTS * (MAX_PAGES + 1);
begin
  n := 0;
  for c : context_t do
    n := n + ctx[c].depth - ctx[c].low;
    if ctx[c].spare_valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A page being filled is checked in its memory copy.
function copies_current() : boolean;
begin
  for c : context_t do
    if ctx[c].depth > 0 then
      for k := 0 to ctx[c].depth - 1 do
        if k < ctx[c].low | (ctx[c].filling & k = ctx[c].low) then
          if !good(ctx[c].memory[k]) then
            return false;
          end;
        elsif !good(ctx[c].bank[k]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- ALLOCATOR
procedure update_latch();
begin
  if free < spill_low then
    spill_latch := true;
  elsif free >= spill_high then
    spill_latch := false;
  end;
end;

procedure free_page();
begin
  assert free < PAGES "more pages freed than taken";
  free := free + 1;
  update_latch();
end;

procedure take_page();
begin
  assert free > 0 "page taken with none free";
  free := free - 1;
  update_latch();
end;

-- COPIES
procedure clear_transfer(var t : transfer_t);
begin
  t.kind := X_NONE;
  undefine t.phase;
  undefine t.lpage;
  undefine t.wid;
  undefine t.rid;
  undefine t.cancelled;
  undefine t.data;
end;

procedure clear_stage(var t : stage_t);
begin
  undefine t.context;
  undefine t.lpage;
  undefine t.data;
end;

procedure clear_burst(var b : burst_t);
begin
  b.busy := false;
  undefine b.orphan;
  undefine b.context;
  undefine b.lpage;
  undefine b.data;
end;

procedure move_late(c : context_t);
begin
  if xfer[c].kind = X_NONE & late[c].kind != X_NONE then
    xfer[c] := late[c];
    clear_transfer(late[c]);
  end;
end;

-- A push into logical page k leaves every other copy of it stale.
procedure stale_copies(c : context_t; k : lpage_t);
begin
  if !isundefined(ctx[c].memory[k]) then
    ctx[c].memory[k] := STALE;
  end;
  for s : write_id_t do
    if write_bursts[s].busy & !write_bursts[s].orphan
       & write_bursts[s].context = c & write_bursts[s].lpage = k then
      write_bursts[s].data := STALE;
    end;
  end;
  if xfer[c].kind = X_SPILL & xfer[c].lpage = k then
    xfer[c].data := STALE;
  end;
  if late[c].kind = X_SPILL & late[c].lpage = k then
    late[c].data := STALE;
  end;
end;

-- Copies that no later step reads before writing them again are dropped,
-- to keep one state per situation: memory above the spilled pages, and the
-- bank outside the resident pages.
procedure tidy();
begin
  for c : context_t do
    for k := 0 to MAX_PAGES - 1 do
      if k > ctx[c].low | (k = ctx[c].low & !ctx[c].filling) then
        undefine ctx[c].memory[k];
      end;
      if k < ctx[c].low | k >= ctx[c].depth | (k = ctx[c].low & ctx[c].filling) then
        undefine ctx[c].bank[k];
      end;
    end;
  end;
end;

procedure start_spill(c : context_t; s : write_id_t);
var k : lpage_t;
begin
  k := ctx[c].low;
  if xfer[c].kind = X_NONE then
    xfer[c].kind := X_SPILL;
    xfer[c].phase := STAGED;
    xfer[c].lpage := k;
    xfer[c].wid := s;
    xfer[c].cancelled := false;
    xfer[c].data := ctx[c].bank[k];
  else
    late[c].kind := X_SPILL;
    late[c].phase := STAGED;
    late[c].lpage := k;
    late[c].wid := s;
    late[c].cancelled := false;
    late[c].data := ctx[c].bank[k];
  end;
end;

procedure cancel_spill(var t : transfer_t; k : lpage_t);
begin
  if t.kind = X_SPILL & t.lpage = k & !t.cancelled then
    if t.phase = STAGED then
      clear_transfer(t);
    else
      t.cancelled := true;
    end;
  end;
end;

procedure reset_context(c : context_t);
begin
  ctx[c].depth := 0;
  ctx[c].low := 0;
  ctx[c].filling := false;
  ctx[c].spare_valid := false;
  ctx[c].second_valid := false;
  ctx[c].held := OP_NONE;
  ctx[c].own_request := false;
  for k : lpage_t do
    undefine ctx[c].bank[k];
    undefine ctx[c].memory[k];
  end;
  clear_transfer(xfer[c]);
  clear_transfer(late[c]);
end;

-- The slot clear and the free are one step because slot clears and refill
-- reads of a context pass through one table queue.
procedure spill_response(var t : transfer_t; c : context_t; ok : boolean);
begin
  if t.cancelled then
    clear_transfer(t);
  elsif ok | !FREE_ON_OKAY_ONLY then
    assert t.lpage = ctx[c].low "spill response for a page that is not the oldest";
    assert !ctx[c].filling "spill response while the context fills";
    undefine ctx[c].bank[t.lpage];
    ctx[c].low := ctx[c].low + 1;
    free_page();
    clear_transfer(t);
  else
    clear_transfer(t);
  end;
end;

-- Thresholds stay fixed in a run. Each start state takes one setting:
-- threshold spilling off, a middle setting, and spilling whenever a victim
-- exists.
ruleset setting : 0..2 do
startstate "reset"
begin
  for c : context_t do
    reset_context(c);
  end;
  free := PAGES;
  for s : write_id_t do
    clear_burst(write_bursts[s]);
  end;
  for s : read_id_t do
    clear_burst(read_bursts[s]);
    clear_stage(fill_stage[s]);
  end;
  link_up := true;
  spill_low := setting = 0 ? 0 : (setting = 1 ? 2 : PAGES);
  spill_high := setting = 0 ? 0 : (setting = 1 ? 3 : PAGES);
  spill_latch := false;
  update_latch();
  traffic := true;
end;
end;

-- PIPE OPERATIONS
ruleset c : context_t do

  rule "push into the top page"
    traffic & ctx[c].depth > 0 & ctx[c].held = OP_NONE
  ==>
  begin
    stale_copies(c, ctx[c].depth - 1);
  end;

  rule "push crossing accepted"
    traffic & ctx[c].held = OP_NONE & ctx[c].depth < MAX_PAGES
  ==>
  begin
    ctx[c].held := OP_PUSH;
  end;

  rule "pop crossing accepted"
    traffic & ctx[c].held = OP_NONE & ctx[c].depth > 0
  ==>
  begin
    ctx[c].held := OP_POP;
  end;

  rule "push crossing takes the spare"
    ctx[c].held = OP_PUSH & !ring_full(c) & ctx[c].spare_valid
  ==>
  var k : lpage_t;
  begin
    k := ctx[c].depth;
    ctx[c].bank[k] := CURRENT;
    ctx[c].spare_valid := false;
    ctx[c].second_valid := k > 0;
    ctx[c].depth := k + 1;
    ctx[c].held := OP_NONE;
    if !OWN_SPILL_LEVEL & resident(c) = OWN_SPILL_AT then
      ctx[c].own_request := true;
    end;
    tidy();
  end;

  rule "push crossing takes a free page"
    ctx[c].held = OP_PUSH & free > 0 & !ctx[c].spare_valid & !ring_full(c)
  ==>
  var k : lpage_t;
  begin
    k := ctx[c].depth;
    take_page();
    ctx[c].bank[k] := CURRENT;
    ctx[c].second_valid := k > 0;
    ctx[c].depth := k + 1;
    ctx[c].held := OP_NONE;
    if !OWN_SPILL_LEVEL & resident(c) = OWN_SPILL_AT then
      ctx[c].own_request := true;
    end;
    tidy();
  end;

  rule "pop crossing completes"
    ctx[c].held = OP_POP & (ctx[c].depth = 1 | ctx[c].second_valid)
  ==>
  var k : lpage_t;
  begin
    k := ctx[c].depth - 1;
    assert !(ctx[c].filling & ctx[c].low + 1 >= k) "pop crossing onto a page still filling";
    assert good(ctx[c].bank[k]) "pop returns an entry that was not pushed";
    if ctx[c].spare_valid then
      free_page();
    end;
    ctx[c].spare_valid := true;
    ctx[c].depth := k;
    if resident(c) < OWN_SPILL_AT then
      ctx[c].own_request := false;
    end;
    ctx[c].second_valid := false;
    ctx[c].held := OP_NONE;
    tidy();
  end;

  rule "second page refill"
    ctx[c].depth >= 2
    & !ctx[c].second_valid
    & ctx[c].depth - 2 >= ctx[c].low
    & (!REFILL_WAITS_FOR_FILL | !(ctx[c].filling & ctx[c].low = ctx[c].depth - 2))
  ==>
  begin
    ctx[c].second_valid := true;
    if REFILL_CANCELS_SPILL then
      cancel_spill(xfer[c], ctx[c].depth - 2);
      cancel_spill(late[c], ctx[c].depth - 2);
      move_late(c);
    end;
  end;

  -- SPILL ENGINE
  rule "spare reclaimed"
    ctx[c].spare_valid & spill_wanted()
  ==>
  begin
    free_page();
    ctx[c].spare_valid := false;
  end;

  ruleset s : write_id_t do

    rule "own spill"
      OWN_SPILL & own_spill_due(c) & may_start(c) & write_slot_free(s)
    ==>
    begin
      start_spill(c, s);
      if !OWN_SPILL_LEVEL then
        ctx[c].own_request := false;
      end;
    end;

    rule "victim spill"
      resident(c) >= VICTIM_MIN & may_start(c) & write_slot_free(s)
      & !any_spare() & spill_wanted()
    ==>
    begin
      start_spill(c, s);
    end;

    rule "victim spill one page short"
      VICTIM_ONE_SHORT & resident(c) = VICTIM_MIN - 1 & free = 0 & may_start(c)
      & write_slot_free(s) & !any_spare() & !victim_with_min() & pipe_waits()
    ==>
    begin
      start_spill(c, s);
    end;

  end;

  ruleset s : read_id_t do
    rule "fill starts"
      free > 0 & ctx[c].low > 0 & read_slot_free(s) & fill_wanted(c)
    ==>
    var k : lpage_t;
    begin
      k := ctx[c].low - 1;
      take_page();
      ctx[c].low := k;
      ctx[c].filling := true;
      xfer[c].kind := X_FILL;
      xfer[c].phase := STAGED;
      xfer[c].lpage := k;
      xfer[c].rid := s;
      xfer[c].cancelled := false;
      tidy();
    end;
  end;

  rule "spill command"
    xfer[c].kind = X_SPILL & xfer[c].phase = STAGED & link_up & (!CORE_RESET_DRAINS | !draining())
  ==>
  var s : write_id_t;
  begin
    s := xfer[c].wid;
    assert !write_bursts[s].busy "write command on a busy ID";
    write_bursts[s].busy := true;
    write_bursts[s].orphan := false;
    write_bursts[s].context := c;
    write_bursts[s].lpage := xfer[c].lpage;
    write_bursts[s].data := xfer[c].data;
    xfer[c].phase := ISSUED;
  end;

  rule "second spill command"
    late[c].kind = X_SPILL & late[c].phase = STAGED & link_up & (!CORE_RESET_DRAINS | !draining())
  ==>
  var s : write_id_t;
  begin
    s := late[c].wid;
    assert !write_bursts[s].busy "write command on a busy ID";
    write_bursts[s].busy := true;
    write_bursts[s].orphan := false;
    write_bursts[s].context := c;
    write_bursts[s].lpage := late[c].lpage;
    write_bursts[s].data := late[c].data;
    late[c].phase := ISSUED;
  end;

  rule "fill command"
    xfer[c].kind = X_FILL & xfer[c].phase = STAGED & link_up & (!CORE_RESET_DRAINS | !draining())
  ==>
  var s : read_id_t;
  begin
    s := xfer[c].rid;
    assert !read_bursts[s].busy "read command on a busy ID";
    read_bursts[s].busy := true;
    read_bursts[s].orphan := false;
    read_bursts[s].context := c;
    read_bursts[s].lpage := xfer[c].lpage;
    undefine read_bursts[s].data;
    xfer[c].phase := ISSUED;
  end;

  rule "fill lands in the bank"
    xfer[c].kind = X_FILL & xfer[c].phase = LANDING
  ==>
  var s : read_id_t;
  begin
    s := xfer[c].rid;
    assert ctx[c].filling & ctx[c].low = xfer[c].lpage "fill lands on a page it did not reserve";
    if !isundefined(fill_stage[s].context)
       & fill_stage[s].context = c & fill_stage[s].lpage = xfer[c].lpage then
      ctx[c].bank[xfer[c].lpage] := fill_stage[s].data;
    else
      ctx[c].bank[xfer[c].lpage] := STALE;
    end;
    clear_stage(fill_stage[s]);
    ctx[c].filling := false;
    clear_transfer(xfer[c]);
    tidy();
  end;

end;

-- AXI FABRIC
ruleset s : write_id_t; ok : boolean do

  rule "write response"
    write_bursts[s].busy
  ==>
  var c : context_t;
  var k : lpage_t;
  var taken : boolean;
  begin
    c := write_bursts[s].context;
    k := write_bursts[s].lpage;
    if ok then
      ctx[c].memory[k] := write_bursts[s].data;
    else
      ctx[c].memory[k] := STALE;
    end;
    if !write_bursts[s].orphan then
      assert link_up "write response while the link is down";
      taken := false;
      if xfer[c].kind = X_SPILL & xfer[c].phase = ISSUED & xfer[c].wid = s then
        assert xfer[c].lpage = k "write response for another page";
        spill_response(xfer[c], c, ok);
        taken := true;
      elsif late[c].kind = X_SPILL & late[c].phase = ISSUED & late[c].wid = s then
        assert late[c].lpage = k "write response for another page";
        spill_response(late[c], c, ok);
        taken := true;
      end;
      assert taken "write response that no spill expects";
      move_late(c);
    end;
    clear_burst(write_bursts[s]);
    tidy();
  end;

end;

ruleset s : read_id_t; ok : boolean do

  rule "read response"
    read_bursts[s].busy
  ==>
  var c : context_t;
  var k : lpage_t;
  begin
    c := read_bursts[s].context;
    k := read_bursts[s].lpage;
    if !read_bursts[s].orphan then
      assert link_up "read response while the link is down";
      assert xfer[c].kind = X_FILL & xfer[c].phase = ISSUED & xfer[c].rid = s
        "read response that no fill expects";
      assert xfer[c].lpage = k "read response for another page";
      xfer[c].phase := LANDING;
      -- A failed fill lands like a good one. The lost-entry watermark that
      -- it sets changes only the error bit of later pops.
      fill_stage[s].context := c;
      fill_stage[s].lpage := k;
      if isundefined(ctx[c].memory[k]) then
        fill_stage[s].data := STALE;
      else
        fill_stage[s].data := ctx[c].memory[k];
      end;
    end;
    clear_burst(read_bursts[s]);
  end;

end;

-- RESETS
rule "core reset"
  traffic
==>
begin
  for c : context_t do
    reset_context(c);
  end;
  free := PAGES;
  for s : write_id_t do
    if write_bursts[s].busy then
      write_bursts[s].orphan := true;
      write_bursts[s].data := STALE;
    end;
  end;
  for s : read_id_t do
    if read_bursts[s].busy then
      read_bursts[s].orphan := true;
    end;
    clear_stage(fill_stage[s]);
  end;
  update_latch();
  tidy();
end;

-- The AXI reset resets both ends of the link, so bursts in flight vanish,
-- and a write may have reached memory in part.
rule "AXI reset"
  traffic
==>
begin
  if AXI_RESET_CLEARS_FABRIC then
    for s : write_id_t do
      if write_bursts[s].busy then
        ctx[write_bursts[s].context].memory[write_bursts[s].lpage] := STALE;
      end;
      clear_burst(write_bursts[s]);
    end;
    for s : read_id_t do
      clear_burst(read_bursts[s]);
    end;
  end;
  link_up := false;
  for c : context_t do
    if late[c].kind = X_SPILL & late[c].phase = ISSUED then
      if late[c].cancelled then
        clear_transfer(late[c]);
      else
        late[c].phase := STAGED;
        late[c].data := ctx[c].bank[late[c].lpage];
      end;
    end;
    if xfer[c].kind = X_SPILL & xfer[c].phase = ISSUED then
      if xfer[c].cancelled then
        clear_transfer(xfer[c]);
      else
        xfer[c].phase := STAGED;
        xfer[c].data := ctx[c].bank[xfer[c].lpage];
      end;
    elsif xfer[c].kind = X_FILL & xfer[c].phase = ISSUED then
      xfer[c].phase := STAGED;
    end;
    move_late(c);
  end;
  tidy();
end;

rule "AXI link up"
  !link_up
==>
begin
  link_up := true;
end;

rule "traffic stops"
  traffic
==>
begin
  traffic := false;
end;

-- OWNERSHIP
invariant "free plus owned pages equal the page count"
  free + owned() = PAGES;

invariant "stack shape"
  forall c : context_t do
    ctx[c].low <= ctx[c].depth
    & (ctx[c].depth = 0 -> ctx[c].low = 0)
    & (ctx[c].depth > 0 -> ctx[c].low < ctx[c].depth)
    & ctx[c].depth - ctx[c].low <= RING_SLOTS
    & (ctx[c].filling -> ctx[c].low + 2 <= ctx[c].depth)
  end;

-- DATA
invariant "every resident page and every spilled page is current"
  copies_current();

invariant "fill staging holds the current copy"
  forall c : context_t do
    (xfer[c].kind = X_FILL & xfer[c].phase = LANDING
     & FILL_SLOT_HELD_TO_LANDING)
    -> (fill_stage[xfer[c].rid].context = c
        & fill_stage[xfer[c].rid].lpage = xfer[c].lpage
        & good(fill_stage[xfer[c].rid].data))
  end;

invariant "a live spill carries the current copy"
  forall c : context_t do
    (xfer[c].kind = X_SPILL & !xfer[c].cancelled) -> good(xfer[c].data)
  end;

invariant "a live spill victim is neither the top nor the second page"
  forall c : context_t do
    (xfer[c].kind = X_SPILL & !xfer[c].cancelled)
    -> (xfer[c].lpage = ctx[c].low
        & xfer[c].lpage + 2 <= ctx[c].depth
        & !(ctx[c].second_valid & xfer[c].lpage + 2 = ctx[c].depth))
  end;

-- ORDER
invariant "two writes to one address are never outstanding"
  forall s1 : write_id_t do
    forall s2 : write_id_t do
      (s1 != s2 & write_bursts[s1].busy & write_bursts[s2].busy)
      -> !(write_bursts[s1].context = write_bursts[s2].context
           & write_bursts[s1].lpage = write_bursts[s2].lpage)
    end
  end;

invariant "a read never meets a write to its address"
  forall s1 : write_id_t do
    forall s2 : read_id_t do
      (write_bursts[s1].busy & read_bursts[s2].busy)
      -> !(write_bursts[s1].context = read_bursts[s2].context
           & write_bursts[s1].lpage = read_bursts[s2].lpage)
    end
  end;

-- PROGRESS
liveness "pending work drains once traffic stops"
  traffic | quiescent();
