-- One pipe cycle by cycle: context flops, bank request, translation table
-- queues, second-page refills, the prefetch queue and the spill engine as a
-- second bank requester.

-- SIZES
const
  CONTEXTS : 1;
  PAGES : 4;
  ENTRIES : 1;                    -- per page
  REFILL_AT : 1;                  -- top page entries that issue the refill
  MAX_DEPTH : 3;                  -- entries of the stack
  LPAGES : 3;                     -- logical pages of the stack
  PREFETCH : 2;
  QUEUE : 1;                      -- per table port

-- RULES UNDER TEST
-- Each is true in the design. The runner sets one to false at a time and
-- expects the counterexample that the rule prevents.
  REFILL_FORWARDED_INTO_C : true;
  REFILL_CANCELS_SPILL : true;
  FREE_WHEN_CLEAR_APPLIED : true;
  SPARE_RECLAIM_WAITS_FOR_GRANT : true;

type
  context_t : scalarset(CONTEXTS);
  page_t : scalarset(PAGES);
  entry_t : 0..ENTRIES-1;
  depth_t : 0..MAX_DEPTH;
  lpage_t : 0..LPAGES-1;
  table_t : 0..1;                 -- slot parity
  qindex_t : 0..QUEUE-1;
  qcount_t : 0..QUEUE;
  pcount_t : 0..PREFETCH;
  pindex_t : 0..PREFETCH-1;

  op_t : enum { OP_NONE, OP_PUSH, OP_POP };
  qop_t : enum { Q_WRITE, Q_READ, Q_CLEAR };
  role_t : enum { FREE, PREFETCHED, RESIDENT, SPARE, FILLING };
  kind_t : enum { X_NONE, X_SPILL, X_FILL };
  phase_t : enum { ROWS, CLEARING };
  action_t : enum { A_NONE, A_SPILL, A_RESPONSE, A_RECLAIM, A_FILL };
  grant_t : enum { G_PIPE, G_ENGINE, G_OTHER };

  -- Entries are abstract: at most one pushed entry at a time is marked,
  -- and a pop must return marked exactly when it pops that entry.
  request_t : record
    valid : boolean;
    engine : boolean;             -- spill or fill requester
    write : boolean;
    context : context_t;
    page : page_t;
    entry : entry_t;
    data : boolean;
    expect : boolean;
  end;

  context_state_t : record
    depth : depth_t;
    top : page_t;
    second : page_t;
    second_valid : boolean;
    spare : page_t;
    spare_valid : boolean;
    low : lpage_t;                -- oldest resident logical page
    refill_out : boolean;
    refill_lost : boolean;        -- probe only
  end;

  slot_state_t : record
    valid : boolean;
    page : page_t;
  end;

  queue_entry_t : record
    op : qop_t;
    context : context_t;
    lpage : lpage_t;
    page : page_t;
  end;

  queue_t : record
    count : qcount_t;
    entry : array [qindex_t] of queue_entry_t;
  end;

  transfer_t : record
    kind : kind_t;
    phase : phase_t;
    lpage : lpage_t;
    page : page_t;
    rows : 0..ENTRIES;            -- bank requests issued
    cancelled : boolean;
  end;

var
  held : record                   -- port register, stage A
    op : op_t;
    context : context_t;
    mark : boolean;
  end;
  bank_request : request_t;       -- stage R of the pipe
  engine_request : request_t;     -- spill and fill requester
  taken : request_t;              -- stage X, beside the bank
  ctx : array [context_t] of context_state_t;
  table : array [context_t] of array [lpage_t] of slot_state_t;
  queues : array [table_t] of queue_t;
  xfer : array [context_t] of transfer_t;
  bank : array [page_t] of array [entry_t] of boolean;
  memory : array [context_t] of array [lpage_t] of array [entry_t] of boolean;
  staging : array [context_t] of array [entry_t] of boolean;
  used : array [page_t] of boolean;
  prefetch : array [pindex_t] of page_t;
  prefetch_count : pcount_t;

  -- reference
  role : array [page_t] of role_t;
  role_context : array [page_t] of context_t;
  role_lpage : array [page_t] of lpage_t;
  mark_valid : boolean;
  mark_context : context_t;
  mark_depth : depth_t;
  traffic : boolean;

-- STACK SHAPE
function top_lpage(c : context_t) : lpage_t;
begin
  return (ctx[c].depth - 1) / ENTRIES;
end;

function top_entries(c : context_t) : depth_t;
begin
  return ctx[c].depth - top_lpage(c) * ENTRIES;
end;

function owns(p : page_t; c : context_t; k : lpage_t) : boolean;
begin
  return role[p] = RESIDENT & role_context[p] = c & role_lpage[p] = k;
end;

-- TABLE QUEUES
function queue_space(t : table_t) : boolean;
begin
  return queues[t].count < QUEUE;
end;

procedure enqueue(t : table_t; op : qop_t; c : context_t; k : lpage_t);
var n : qindex_t;
begin
  assert queues[t].count < QUEUE "table queue overflow";
  n := queues[t].count;
  queues[t].entry[n].op := op;
  queues[t].entry[n].context := c;
  queues[t].entry[n].lpage := k;
  undefine queues[t].entry[n].page;
  queues[t].count := n + 1;
end;

procedure enqueue_write(t : table_t; c : context_t; k : lpage_t; p : page_t);
begin
  enqueue(t, Q_WRITE, c, k);
  queues[t].entry[queues[t].count - 1].page := p;
end;

procedure dequeue(t : table_t);
begin
  for i : qindex_t do
    if i + 1 < queues[t].count then
      queues[t].entry[i] := queues[t].entry[i + 1];
    end;
  end;
  queues[t].count := queues[t].count - 1;
  undefine queues[t].entry[queues[t].count];
end;

-- ALLOCATOR
-- The rows keep their data, since a read granted before the free still
-- reaches the SRAM at the next edge.
procedure free_page(p : page_t);
begin
  assert used[p] "page freed twice";
  used[p] := false;
  role[p] := FREE;
  undefine role_context[p];
  undefine role_lpage[p];
end;

procedure take_resident(p : page_t; c : context_t; k : lpage_t);
begin
  role[p] := RESIDENT;
  role_context[p] := c;
  role_lpage[p] := k;
end;

function any_free() : boolean;
begin
  return exists p : page_t do !used[p] end;
end;

-- REFILL LANDING
-- A refill lands only while its context still wants exactly that page as
-- its second page; otherwise it is dropped.
procedure land_refill(c : context_t; k : lpage_t; slot : slot_state_t; lost : boolean);
begin
  ctx[c].refill_out := false;
  ctx[c].refill_lost := lost;
  if REFILL_CANCELS_SPILL & xfer[c].kind = X_SPILL & xfer[c].lpage = k
     & slot.valid & slot.page = xfer[c].page then
    xfer[c].cancelled := true;
  end;
  if slot.valid & !lost & !ctx[c].second_valid
     & ctx[c].depth > ENTRIES & top_lpage(c) = k + 1 then
    ctx[c].second := slot.page;
    ctx[c].second_valid := true;
  end;
end;

-- SPILL STATE
procedure clear_transfer(c : context_t);
begin
  xfer[c].kind := X_NONE;
  undefine xfer[c].phase;
  undefine xfer[c].lpage;
  undefine xfer[c].page;
  undefine xfer[c].rows;
  undefine xfer[c].cancelled;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.engine;
  undefine r.write;
  undefine r.context;
  undefine r.page;
  undefine r.entry;
  undefine r.data;
  undefine r.expect;
end;

function engine_pending(c : context_t) : boolean;
begin
  return (engine_request.valid & engine_request.context = c)
       | (taken.valid & taken.engine & taken.context = c);
end;

function queued(c : context_t; k : lpage_t) : boolean;
begin
  return exists t : table_t do
           exists i : qindex_t do
             i < queues[t].count & queues[t].entry[i].context = c & queues[t].entry[i].lpage = k
           end
         end;
end;

function requested(p : page_t) : boolean;
begin
  return (bank_request.valid & bank_request.page = p)
       | (engine_request.valid & engine_request.page = p)
       | (taken.valid & taken.page = p);
end;

-- Slots above the top page, memory above the spilled pages and the rows of
-- free pages are never read before they are written again, so they are
-- dropped to keep one state per situation.
procedure tidy();
begin
  for p : page_t do
    if (role[p] = FREE | role[p] = PREFETCHED) & !requested(p) then
      for e : entry_t do
        undefine bank[p][e];
      end;
    end;
  end;
  for c : context_t do
    for k : lpage_t do
      if (ctx[c].depth = 0 | k > top_lpage(c)) & !queued(c, k) then
        table[c][k].valid := false;
        undefine table[c][k].page;
      end;
      if k >= ctx[c].low & !(xfer[c].kind != X_NONE & xfer[c].lpage = k) then
        for e : entry_t do
          undefine memory[c][k][e];
        end;
      end;
    end;
  end;
end;

function quiescent() : boolean;
begin
  return held.op = OP_NONE
       & !bank_request.valid & !engine_request.valid & !taken.valid
       & queues[0].count = 0 & queues[1].count = 0
       & (forall c : context_t do xfer[c].kind = X_NONE & !ctx[c].refill_out end);
end;

startstate "reset"
begin
  held.op := OP_NONE;
  undefine held.context;
  undefine held.mark;
  clear_request(bank_request);
  clear_request(engine_request);
  clear_request(taken);
  for c : context_t do
    ctx[c].depth := 0;
    undefine ctx[c].top;
    undefine ctx[c].second;
    ctx[c].second_valid := false;
    undefine ctx[c].spare;
    ctx[c].spare_valid := false;
    ctx[c].low := 0;
    ctx[c].refill_out := false;
    ctx[c].refill_lost := false;
    for k : lpage_t do
      table[c][k].valid := false;
      undefine table[c][k].page;
      for e : entry_t do
        undefine memory[c][k][e];
      end;
    end;
    for e : entry_t do
      undefine staging[c][e];
    end;
    clear_transfer(c);
  end;
  for t : table_t do
    queues[t].count := 0;
    for i : qindex_t do
      undefine queues[t].entry[i];
    end;
  end;
  for p : page_t do
    used[p] := false;
    role[p] := FREE;
    undefine role_context[p];
    undefine role_lpage[p];
    for e : entry_t do
      undefine bank[p][e];
    end;
  end;
  for i : pindex_t do
    undefine prefetch[i];
  end;
  prefetch_count := 0;
  mark_valid := false;
  undefine mark_context;
  undefine mark_depth;
  traffic := true;
end;

rule "traffic stops"
  traffic
==>
begin
  traffic := false;
end;

-- ONE CLOCK EDGE
-- The inputs of the cycle are the new request at the port, the bank grant,
-- whether other pipes hold both table ports, one spill engine action and
-- the free page that the allocator finds.
ruleset next_context : context_t; next_op : op_t; next_mark : boolean;
        grant : grant_t; tables_busy : boolean;
        action : action_t; actor : context_t; alloc : page_t do
rule "clock"
  (next_op = OP_NONE -> (next_context = actor & !next_mark))
  & (next_op != OP_NONE -> traffic)
  & (next_op != OP_PUSH -> !next_mark)
  & (next_mark -> !mark_valid & !(held.op = OP_PUSH & held.mark))
  & (grant = G_ENGINE -> engine_request.valid)
  & (grant = G_PIPE -> bank_request.valid)
  & (tables_busy -> queues[0].count + queues[1].count > 0)
  & (action = A_NONE -> actor = next_context)
  & ((prefetch_count < PREFETCH | action = A_FILL)
     -> (!used[alloc] | !any_free()))
  & ((prefetch_count = PREFETCH & action != A_FILL) -> alloc = prefetch[0])
==>
var c : context_t;
var k : lpage_t;
var p : page_t;
var d : depth_t;
var t : table_t;
var slot : slot_state_t;
var found : boolean;
var stall : boolean;
var crossing : boolean;
var touched : boolean;
begin

  -- M: THE REQUEST TAKEN AT THE LAST EDGE REACHES THE SRAM
  if taken.valid then
    p := taken.page;
    if taken.engine then
      c := taken.context;
      if taken.write then
        assert role[p] = FILLING "fill writes a page it does not hold";
        bank[p][taken.entry] := taken.data;
      elsif xfer[c].kind = X_SPILL & !xfer[c].cancelled then
        assert owns(p, c, xfer[c].lpage) "spill reads a page its context does not hold";
        staging[c][taken.entry] := bank[p][taken.entry];
      end;
    elsif taken.write then
      -- a pop crossing right behind the push may already have made the page
      -- the spare, and a granted write may land on a page reclaimed since
      if role[p] = RESIDENT | role[p] = SPARE then
        assert role_context[p] = taken.context "push writes a page another context holds";
        bank[p][taken.entry] := taken.data;
      end;
    else
      assert !((role[p] = RESIDENT | role[p] = SPARE) & role_context[p] != taken.context)
        "pop reads a page another context holds";
      assert !isundefined(bank[p][taken.entry]) & bank[p][taken.entry] = taken.expect
        "pop returns an entry other than the one pushed there";
      undefine bank[p][taken.entry];
    end;
    clear_request(taken);
  end;

  -- X: ONE REQUEST TAKEN PER BANK AND CYCLE
  if grant = G_ENGINE then
    taken := engine_request;
    clear_request(engine_request);
  elsif grant = G_PIPE then
    taken := bank_request;
    clear_request(bank_request);
  end;

  -- TABLE PORTS
  touched := false;
  if !tables_busy then
    for t : table_t do
      if queues[t].count > 0 then
        c := queues[t].entry[0].context;
        k := queues[t].entry[0].lpage;
        switch queues[t].entry[0].op
        case Q_WRITE:
          table[c][k].valid := true;
          table[c][k].page := queues[t].entry[0].page;
        case Q_READ:
          slot := table[c][k];
          -- without forwarding, an operation in C on this context writes
          -- its own second page back over the one that lands
          land_refill(c, k, slot,
                      !REFILL_FORWARDED_INTO_C & held.op != OP_NONE & held.context = c);
        case Q_CLEAR:
          if xfer[c].kind = X_SPILL & xfer[c].lpage = k & xfer[c].phase = CLEARING
             & !FREE_WHEN_CLEAR_APPLIED then
            table[c][k].valid := false;
            undefine table[c][k].page;
            clear_transfer(c);
          elsif xfer[c].kind = X_SPILL & xfer[c].lpage = k & xfer[c].phase = CLEARING then
            if !xfer[c].cancelled then
              p := xfer[c].page;
              assert owns(p, c, k) "spill frees a page its context does not hold";
              table[c][k].valid := false;
              undefine table[c][k].page;
              free_page(p);
              for e : entry_t do
                undefine bank[p][e];
              end;
              ctx[c].low := k + 1;
            end;
            clear_transfer(c);
          end;
        end;
        dequeue(t);
      end;
    end;
  end;

  -- SPILL ENGINE
  c := actor;
  switch action
  case A_SPILL:
    -- the oldest page, when it is neither the top nor the second page
    if xfer[c].kind = X_NONE & ctx[c].depth > 2 * ENTRIES
       & ctx[c].low + 2 <= top_lpage(c)
       & table[c][ctx[c].low].valid
       & (forall i : qindex_t do
            i >= queues[ctx[c].low % 2].count
            | queues[ctx[c].low % 2].entry[i].context != c
            | queues[ctx[c].low % 2].entry[i].lpage != ctx[c].low
          end) then
      xfer[c].kind := X_SPILL;
      xfer[c].phase := ROWS;
      xfer[c].lpage := ctx[c].low;
      xfer[c].page := table[c][ctx[c].low].page;
      xfer[c].rows := 0;
      xfer[c].cancelled := false;
    end;
  case A_RESPONSE:
    -- OKAY of the write burst, once every row is staged
    if xfer[c].kind = X_SPILL & xfer[c].phase = ROWS
       & (xfer[c].cancelled | xfer[c].rows = ENTRIES) & !engine_pending(c) then
      if xfer[c].cancelled then
        clear_transfer(c);
      else
        for e : entry_t do
          memory[c][xfer[c].lpage][e] := staging[c][e];
        end;
        xfer[c].phase := CLEARING;
        if !FREE_WHEN_CLEAR_APPLIED then
          -- probe: the page is freed now and its slot clear is queued
          free_page(xfer[c].page);
          ctx[c].low := xfer[c].lpage + 1;
        end;
      end;
      for e : entry_t do
        undefine staging[c][e];
      end;
    end;
  case A_RECLAIM:
    if ctx[c].spare_valid
       & (!SPARE_RECLAIM_WAITS_FOR_GRANT
          | !(bank_request.valid & !bank_request.engine & bank_request.page = ctx[c].spare)) then
      free_page(ctx[c].spare);
      ctx[c].spare_valid := false;
      undefine ctx[c].spare;
    end;
  case A_FILL:
    -- the page below the resident ones, when the second page waits on it
    if xfer[c].kind = X_NONE & ctx[c].low > 0 & ctx[c].depth > ENTRIES
       & top_lpage(c) = ctx[c].low & !used[alloc] then
      p := alloc;
      used[p] := true;
      role[p] := FILLING;
      role_context[p] := c;
      role_lpage[p] := ctx[c].low - 1;
      ctx[c].low := ctx[c].low - 1;
      xfer[c].kind := X_FILL;
      xfer[c].phase := ROWS;
      xfer[c].lpage := ctx[c].low;
      xfer[c].page := p;
      xfer[c].rows := 0;
      xfer[c].cancelled := false;
    end;
  else
  end;

  -- ENGINE BANK REQUEST, THE ACTING CONTEXT FIRST
  for pass : 0..1 do
    for x : context_t do
      if (pass = 0) = (x = actor)
         & !engine_request.valid & xfer[x].kind != X_NONE & xfer[x].phase = ROWS
         & xfer[x].rows < ENTRIES & !(xfer[x].kind = X_SPILL & xfer[x].cancelled) then
        engine_request.valid := true;
        engine_request.engine := true;
        engine_request.context := x;
        engine_request.page := xfer[x].page;
        engine_request.entry := xfer[x].rows;
        engine_request.write := xfer[x].kind = X_FILL;
        if xfer[x].kind = X_FILL then
          engine_request.data := memory[x][xfer[x].lpage][xfer[x].rows];
        end;
        xfer[x].rows := xfer[x].rows + 1;
      end;
    end;
  end;

  -- SLOT CLEARS AND FILL SLOT WRITES WAIT FOR QUEUE SPACE
  for x : context_t do
    if xfer[x].kind = X_SPILL & xfer[x].phase = CLEARING
       & !(exists i : qindex_t do
             i < queues[xfer[x].lpage % 2].count
             & queues[xfer[x].lpage % 2].entry[i].op = Q_CLEAR
             & queues[xfer[x].lpage % 2].entry[i].context = x
           end)
       & queue_space(xfer[x].lpage % 2) then
      enqueue(xfer[x].lpage % 2, Q_CLEAR, x, xfer[x].lpage);
    end;
    if xfer[x].kind = X_FILL & xfer[x].phase = ROWS & xfer[x].rows = ENTRIES
       & !engine_pending(x) & queue_space(xfer[x].lpage % 2) then
      enqueue_write(xfer[x].lpage % 2, x, xfer[x].lpage, xfer[x].page);
      take_resident(xfer[x].page, x, xfer[x].lpage);
      for e : entry_t do
        undefine memory[x][xfer[x].lpage][e];
      end;
      clear_transfer(x);
    end;
  end;

  -- C: CONTEXT READ, BOUNDARY TEST, WRITE BACK
  if held.op != OP_NONE then
    c := held.context;
    d := ctx[c].depth;
    stall := bank_request.valid;
    if held.op = OP_PUSH & d < MAX_DEPTH then
      crossing := d % ENTRIES = 0;
      if crossing then
        k := d / ENTRIES;
        t := k % 2;
        if !queue_space(t) then
          stall := true;
        elsif !ctx[c].spare_valid & prefetch_count = 0 then
          stall := true;
        end;
      end;
      if !stall then
        if crossing then
          if ctx[c].spare_valid then
            p := ctx[c].spare;
            ctx[c].spare_valid := false;
            undefine ctx[c].spare;
          else
            p := prefetch[0];
            for i : pindex_t do
              if i + 1 < prefetch_count then
                prefetch[i] := prefetch[i + 1];
              end;
            end;
            prefetch_count := prefetch_count - 1;
            undefine prefetch[prefetch_count];
          end;
          take_resident(p, c, k);
          enqueue_write(t, c, k, p);
          if d > 0 then
            ctx[c].second := ctx[c].top;
            ctx[c].second_valid := true;
          end;
          ctx[c].top := p;
        end;
        bank_request.valid := true;
        bank_request.engine := false;
        bank_request.write := true;
        bank_request.context := c;
        bank_request.page := ctx[c].top;
        bank_request.entry := d % ENTRIES;
        bank_request.data := held.mark;
        if held.mark then
          mark_valid := true;
          mark_context := c;
          mark_depth := d;
        end;
        ctx[c].depth := d + 1;
      end;
    elsif held.op = OP_POP & d > 0 then
      crossing := top_entries(c) = 1;
      if crossing & d > 1 & !ctx[c].second_valid then
        stall := true;
      end;
      if !stall then
        bank_request.valid := true;
        bank_request.engine := false;
        bank_request.write := false;
        bank_request.context := c;
        bank_request.page := ctx[c].top;
        bank_request.entry := (d - 1) % ENTRIES;
        bank_request.expect := mark_valid & mark_context = c & mark_depth = d - 1;
        if bank_request.expect then
          mark_valid := false;
          undefine mark_context;
          undefine mark_depth;
        end;
        if crossing then
          -- the emptied top page stays as the spare, and the older spare is freed
          if ctx[c].spare_valid then
            free_page(ctx[c].spare);
          end;
          ctx[c].spare := ctx[c].top;
          ctx[c].spare_valid := true;
          role[ctx[c].top] := SPARE;
          undefine role_lpage[ctx[c].top];
          k := top_lpage(c);
          if d > 1 then
            ctx[c].top := ctx[c].second;
          else
            undefine ctx[c].top;
          end;
          ctx[c].second_valid := false;
          undefine ctx[c].second;
          ctx[c].refill_lost := false;
        end;
        ctx[c].depth := d - 1;
      end;
    end;
    -- a push at the depth limit and a pop of an empty stack leave no request
    if !stall then
      held.op := OP_NONE;
      undefine held.context;
      undefine held.mark;
    end;
  end;

  -- REFILL ISSUE
  for x : context_t do
    if ctx[x].depth > ENTRIES & !ctx[x].second_valid & !ctx[x].refill_out
       & !ctx[x].refill_lost & top_entries(x) <= REFILL_AT then
      k := top_lpage(x) - 1;
      t := k % 2;
      -- a read is answered from the youngest queued write to its slot,
      -- unless a slot clear was queued after that write
      found := false;
      for i : qindex_t do
        if i < queues[t].count then
          if queues[t].entry[i].context = x & queues[t].entry[i].lpage = k then
            if queues[t].entry[i].op = Q_WRITE then
              found := true;
              slot.valid := true;
              slot.page := queues[t].entry[i].page;
            elsif queues[t].entry[i].op = Q_CLEAR then
              found := false;
            end;
          end;
        end;
      end;
      if found then
        land_refill(x, k, slot, false);
      elsif queue_space(t) then
        ctx[x].refill_out := true;
        enqueue(t, Q_READ, x, k);
      end;
    end;
  end;

  -- ALLOCATOR PREFETCH
  if prefetch_count < PREFETCH & !used[alloc] & action != A_FILL then
    p := alloc;
    used[p] := true;
    role[p] := PREFETCHED;
    prefetch[prefetch_count] := p;
    prefetch_count := prefetch_count + 1;
  end;

  -- A: NEW REQUEST
  if held.op = OP_NONE & next_op != OP_NONE then
    held.op := next_op;
    held.context := next_context;
    held.mark := next_mark;
  end;

  tidy();

end;
end;

-- OWNERSHIP
invariant "every page is free, prefetched, or held by one context"
  forall p : page_t do
    (used[p] = (role[p] != FREE))
    & ((role[p] = PREFETCHED) =
         (exists i : pindex_t do i < prefetch_count & prefetch[i] = p end))
    & ((role[p] = SPARE) =
         (exists c : context_t do ctx[c].spare_valid & ctx[c].spare = p end))
    & (role[p] = SPARE -> ctx[role_context[p]].spare = p)
  end;

invariant "the context flops name the pages the context holds"
  forall c : context_t do
    (ctx[c].depth > 0 -> owns(ctx[c].top, c, top_lpage(c)))
    & (ctx[c].second_valid -> owns(ctx[c].second, c, top_lpage(c) - 1))
  end;

invariant "prefetch queue entries are distinct"
  forall i : pindex_t do
    forall j : pindex_t do
      (i < j & j < prefetch_count) -> prefetch[i] != prefetch[j]
    end
  end;

-- PROGRESS
liveness "held operations complete once traffic stops"
  traffic | quiescent();
