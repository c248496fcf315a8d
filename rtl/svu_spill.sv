// Spill and fill engine: victim choice, page copies through the staging macros and the spilled-depth table.
module svu_spill
  import svu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,

  // BANK REQUESTER
  output logic                                      breq_valid,
  output logic [BANK_W-1:0]                         breq_bank,
  output logic                                      breq_write,
  output logic [ROW_W-1:0]                          breq_row,
  output logic [ENTRY_W-1:0]                        breq_data,
  input  logic                                      breq_grant,
  input  logic                                      brsp_valid,
  input  logic [ENTRY_W-1:0]                        brsp_data,

  // SPILL STAGING AND WRITE BURSTS
  output logic                                      spill_stage_we,
  output logic [5:0]                                spill_stage_addr,
  output logic [ENTRY_W-1:0]                        spill_stage_wdata,
  output logic                                      spill_cmd_valid,
  input  logic                                      spill_cmd_ready,
  output logic [SLOT_W-1:0]                         spill_cmd_slot,
  output logic [AXI_ADDR_W-1:0]                     spill_cmd_addr,
  input  logic                                      spill_done_valid,
  input  logic [SLOT_W-1:0]                         spill_done_slot,
  input  logic                                      spill_done_error,

  // FILL READ BURSTS AND STAGING
  output logic                                      fill_cmd_valid,
  input  logic                                      fill_cmd_ready,
  output logic [SLOT_W-1:0]                         fill_cmd_slot,
  output logic [AXI_ADDR_W-1:0]                     fill_cmd_addr,
  input  logic                                      fill_done_valid,
  input  logic [SLOT_W-1:0]                         fill_done_slot,
  input  logic                                      fill_done_error,
  output logic                                      fill_stage_re,
  output logic [5:0]                                fill_stage_addr,
  input  logic [ENTRY_W-1:0]                        fill_stage_rdata,
  input  logic                                      axi_link_down,

  // CONFIGURATION
  input  logic [NUM_PIPES-1:0][SPILL_BASE_W-1:0]    cfg_spill_base,
  input  logic [FREE_COUNT_W-1:0]                   cfg_spill_low,
  input  logic [FREE_COUNT_W-1:0]                   cfg_spill_high,
  input  logic [FREE_COUNT_W-1:0]                   free_count,

  // ALLOCATOR
  output logic                                      fill_page_request,
  output logic                                      fill_page_first,
  input  logic                                      fill_page_grant,
  input  logic [PAGE_W-1:0]                         fill_page,
  output logic                                      free_valid,
  output logic [PAGE_W-1:0]                         free_page,

  // PIPES
  input  logic [NUM_PIPES-1:0][CTX_PER_PIPE-1:0]    resident_three,
  input  logic [NUM_PIPES-1:0][CTX_PER_PIPE-1:0]    resident_four,
  input  logic [NUM_PIPES-1:0][CTX_PER_PIPE-1:0]    resident_seven,
  input  logic [NUM_PIPES-1:0][CTX_PER_PIPE-1:0]    resident_few,
  input  logic [NUM_PIPES-1:0][CTX_PER_PIPE-1:0]    spare_held,
  input  logic [NUM_PIPES-1:0]                      page_wait,
  input  logic [NUM_PIPES-1:0]                      fill_wait,
  input  logic [NUM_PIPES-1:0][LOCAL_CTX_W-1:0]     fill_wait_ctx,
  output logic [NUM_PIPES-1:0]                      side_valid,
  output logic [LOCAL_CTX_W-1:0]                    side_ctx,
  output logic [1:0]                                side_kind,
  output logic [LOGICAL_PAGE_W-1:0]                 side_index,
  input  logic [NUM_PIPES-1:0]                      reclaim_valid,
  input  logic [NUM_PIPES-1:0]                      reclaim_done,
  input  logic [NUM_PIPES-1:0][PAGE_W-1:0]          reclaim_page,
  output logic [NUM_PIPES-1:0]                      hold_refill,

  // TRANSLATION TABLES
  output logic                                      sq_valid,
  output logic [1:0]                                sq_op,
  output logic [CTX_W-1:0]                          sq_ctx,
  output logic [LOGICAL_PAGE_W-1:0]                 sq_index,
  output logic [PAGE_W-1:0]                         sq_page,
  input  logic [NUM_PIPES-1:0]                      pq_room,
  input  logic [NUM_PIPES-1:0]                      refills_idle,
  input  logic [NUM_PIPES-1:0]                      land_valid,
  input  logic [NUM_PIPES-1:0]                      land_refill,
  input  logic [NUM_PIPES-1:0][LOCAL_CTX_W-1:0]     land_ctx,
  input  logic [NUM_PIPES-1:0][LOGICAL_PAGE_W-1:0]  land_index,
  input  logic [NUM_PIPES-1:0]                      land_page_valid,
  input  logic                                      victim_valid,
  input  logic [PAGE_W-1:0]                         victim_page,
  input  logic                                      victim_page_valid,

  // EVENTS
  output logic                                      ev_spill_error,
  output logic                                      ev_fill_error,
  output logic                                      ev_spill_done,
  output logic                                      ev_fill_done
);

  localparam int NUM_SLOTS = STAGE_SLOTS;

  // Side events, coded as in the pipe
  localparam logic [1:0] SIDE_FILL_START = 2'd0;
  localparam logic [1:0] SIDE_SPILL_DONE = 2'd1;
  localparam logic [1:0] SIDE_LOST       = 2'd2;
  localparam logic [1:0] SIDE_RECLAIM    = 2'd3;

  // Table requests, coded as in the translation tables
  localparam logic [1:0] TABLE_VICTIM = 2'd0;
  localparam logic [1:0] TABLE_CLEAR  = 2'd1;
  localparam logic [1:0] TABLE_FILL   = 2'd2;

  typedef enum logic [2:0] {
    SP_SETUP,       // victim page being read from the table
    SP_READ,        // waiting for the bank copy into staging
    SP_CMD,         // staging full, command to issue
    SP_ISSUE,       // command offered
    SP_WAIT,        // burst in flight
    SP_REDO,        // abandoned by the AXI side, then copied again or finished as cancelled
    SP_CLEAR        // OKAY, slot clear and free to do
  } spill_phase_t;

  typedef enum logic [2:0] {
    FL_CMD,
    FL_ISSUE,
    FL_WAIT,
    FL_REDO,
    FL_WRITE,       // data in staging, waiting for the bank copy
    FL_LAND         // bank copy done, table write to do
  } fill_phase_t;

  typedef struct packed {
    logic                      valid;
    spill_phase_t              phase;
    logic [CTX_W-1:0]          ctx;
    logic [LOGICAL_PAGE_W-1:0] depth;        // logical page being spilled
    logic [PAGE_W-1:0]         page;
    logic                      cancelled;
    logic                      four_needed;  // chosen at four or more pages
    logic                      held;         // down to three pages, its clear held
  } spill_slot_t;

  typedef struct packed {
    logic                      valid;
    fill_phase_t               phase;
    logic [CTX_W-1:0]          ctx;
    logic [LOGICAL_PAGE_W-1:0] index;        // logical page being filled
    logic [PAGE_W-1:0]         page;
    logic                      error;
    logic                      lost_sent;
    logic                      waited;       // a pop waits for this page
  } fill_slot_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHOOSE,
    S_DEPTH_READ,
    S_DEPTH_DATA,
    S_SPILL_START,
    S_VICTIM_REQUEST,
    S_VICTIM_WAIT,
    S_FILL_START,
    S_RECLAIM,
    S_RECLAIM_WAIT,
    S_RECLAIM_FREE,
    S_RETURN
  } setup_state_t;

  typedef enum logic [1:0] {
    KIND_SPILL,
    KIND_FILL,
    KIND_RECLAIM
  } setup_kind_t;

  typedef enum logic [2:0] {
    B_IDLE,
    B_SPILL,
    B_FILL
  } bank_state_t;

  // First wanted slot at or after the pointer, as {found, slot}
  function automatic logic [SLOT_W:0] rotating_pick(logic [NUM_SLOTS-1:0] want, logic [SLOT_W-1:0] first);
    logic              found;
    logic [SLOT_W-1:0] slot;
    found = 1'b0;
    slot = '0;
    for (int step = 0; step < NUM_SLOTS; step++) begin
      if (!found && want[SLOT_W'(first + SLOT_W'(step))]) begin
        found = 1'b1;
        slot = first + SLOT_W'(step);
      end
    end
    return {found, slot};
  endfunction

  // The same with the slots of fills that a pop waits for ahead of the others
  function automatic logic [SLOT_W:0] waited_pick(logic [NUM_SLOTS-1:0] want, logic [NUM_SLOTS-1:0] waited,
                                                  logic [SLOT_W-1:0] first);
    logic [SLOT_W:0] pick;
    pick = rotating_pick(want & waited, first);
    return pick[SLOT_W] ? pick : rotating_pick(want, first);
  endfunction

  function automatic logic [6:0] lowest_index(logic [NUM_CTX-1:0] bits);
    logic [NUM_CTX-1:0] lowest;
    logic [6:0]         index;
    lowest = bits & (~bits + 1'b1);
    index = '0;
    for (int i = 0; i < NUM_CTX; i++) begin
      index = index | ({7{lowest[i]}} & 7'(i));
    end
    return index;
  endfunction

  function automatic logic [NUM_CTX-1:0] flatten(logic [NUM_PIPES-1:0][CTX_PER_PIPE-1:0] flags);
    return flags;
  endfunction

  // STATE
  spill_slot_t [NUM_SLOTS-1:0] spill_q;
  fill_slot_t  [NUM_SLOTS-1:0] fill_q;
  logic [NUM_CTX-1:0]          busy;          // a spill or fill of the context is in flight
  logic [NUM_CTX-1:0]          spilled;       // the context has pages in memory

  // FLAGS OF THE PIPES
  logic [NUM_CTX-1:0] ctx_three;
  logic [NUM_CTX-1:0] ctx_four;
  logic [NUM_CTX-1:0] ctx_seven;
  logic [NUM_CTX-1:0] ctx_few;
  logic [NUM_CTX-1:0] ctx_spare;
  logic [NUM_CTX-1:0] ctx_fill_wait;
  logic               page_waiting;

  assign ctx_three = flatten(resident_three);
  assign ctx_four = flatten(resident_four);
  assign ctx_seven = flatten(resident_seven);
  assign ctx_few = flatten(resident_few);
  assign ctx_spare = flatten(spare_held);
  assign page_waiting = |page_wait;

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      ctx_fill_wait[c] = fill_wait[c / CTX_PER_PIPE] && (fill_wait_ctx[c / CTX_PER_PIPE] == LOCAL_CTX_W'(c % CTX_PER_PIPE));
    end
  end

  // A pop waits for the page of a fill in flight when its pipe names the context, or when a
  // refill of that page lands without it, as it does for a pop that reaches a background fill
  logic [NUM_SLOTS-1:0] fill_waited;
  logic [NUM_SLOTS-1:0] fill_wait_seen;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS; j++) begin
      fill_waited[j] = fill_q[j].valid && fill_q[j].waited;
      fill_wait_seen[j] = (fill_wait[fill_q[j].ctx[CTX_W-1:LOCAL_CTX_W]] &&
                           (fill_wait_ctx[fill_q[j].ctx[CTX_W-1:LOCAL_CTX_W]] == fill_q[j].ctx[LOCAL_CTX_W-1:0])) ||
                          refill_seen(fill_q[j].ctx, fill_q[j].index[2:0], 1'b0, land_valid, land_refill, land_ctx,
                                      land_index, ~land_page_valid);
    end
  end

  // SPILLING THRESHOLDS
  logic [3:0]              spills_pending;
  logic                    spill_active;
  logic                    fill_page_held;
  logic [PAGE_W-1:0]       fill_page_q;
  logic                    fill_page_short;
  logic                    below_low;
  logic                    below_high;
  logic                    spill_wanted;

  // A held spill leaves its page on chip, so it is not counted until its hold ends
  always_comb begin
    spills_pending = '0;
    for (int j = 0; j < NUM_SLOTS; j++) begin
      spills_pending = spills_pending + 4'(spill_q[j].valid && !spill_q[j].cancelled && !spill_q[j].held);
    end
  end

  // The free count holds every page freed or taken before this cycle
  // In the grant cycle the request is still up, but the count no longer holds the granted page
  assign fill_page_short = fill_page_request && !fill_page_grant && (free_count == '0);
  assign below_low = free_count < cfg_spill_low;
  assign below_high = ({1'b0, free_count} + (FREE_COUNT_W+1)'(spills_pending)) < {1'b0, cfg_spill_high};

  // Spilling starts below SPILL_LOW or while a page is awaited, and stops at SPILL_HIGH
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_active <= 1'b0;
    end else begin
      spill_active <= below_low || page_waiting || fill_page_short || (spill_active && below_high);
    end
  end

  assign spill_wanted = spill_active && (below_high || page_waiting || fill_page_short);

  // CANDIDATES
  logic [NUM_CTX-1:0] own_candidates;
  logic [NUM_CTX-1:0] waiting_fill_candidates;
  logic [NUM_CTX-1:0] victim_candidates;
  logic [NUM_CTX-1:0] three_candidates;
  logic [NUM_CTX-1:0] fill_candidates;
  logic               spill_slot_free;
  logic               fill_slot_free;
  logic [SLOT_W-1:0]  spill_slot_next;
  logic [SLOT_W-1:0]  fill_slot_next;
  logic               three_allowed;

  assign own_candidates = ctx_seven & ~busy;
  assign waiting_fill_candidates = ctx_fill_wait & spilled & ~busy;
  assign victim_candidates = ctx_four & ~busy;
  assign three_candidates = ctx_three & ~busy;
  assign fill_candidates = ctx_few & spilled & ~busy;

  // A victim with three pages only while a pipe waits for a page, directly or through a fill
  assign three_allowed = (free_count == '0) && !(|victim_candidates) &&
                         (page_waiting || (|waiting_fill_candidates && !fill_page_held));

  always_comb begin
    spill_slot_free = 1'b0;
    fill_slot_free = 1'b0;
    spill_slot_next = '0;
    fill_slot_next = '0;
    for (int j = NUM_SLOTS - 1; j >= 0; j--) begin
      if (!spill_q[j].valid) begin
        spill_slot_free = 1'b1;
        spill_slot_next = SLOT_W'(j);
      end
      if (!fill_q[j].valid) begin
        fill_slot_free = 1'b1;
        fill_slot_next = SLOT_W'(j);
      end
    end
  end

  // A page is held for a fill while a fill could start
  logic fill_possible;

  assign fill_possible = |waiting_fill_candidates || (|fill_candidates && !below_low);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_page_request <= 1'b0;
      fill_page_first <= 1'b0;
    end else begin
      fill_page_request <= fill_possible && !fill_page_held && !fill_page_grant && fill_slot_free;
      fill_page_first <= |waiting_fill_candidates;
    end
  end

  // SETUP: ONE SPILL, FILL OR RECLAIM AT A TIME
  setup_state_t      setup_state;
  setup_kind_t       setup_kind;
  logic [CTX_W-1:0]  setup_ctx;
  logic [LOGICAL_PAGE_W-1:0] setup_depth;
  logic [SLOT_W-1:0] setup_slot;
  logic [PAGE_W-1:0] setup_page;
  logic              setup_cancel;
  logic [2:0]        setup_source;
  logic [6:0]        round_robin;
  logic [NUM_CTX-1:0] offer_candidates;
  setup_kind_t       offer_kind;
  logic [2:0]        offer_source;
  logic              offer_valid;
  logic [NUM_CTX-1:0] choice_candidates;   // registered offer
  setup_kind_t       choice_kind;
  logic [2:0]        choice_source;
  logic [6:0]        choice;
  logic              choice_live;
  logic              choose;

  // Sources of an offer, in priority order
  localparam logic [2:0] FROM_WAITING = 3'd0;
  localparam logic [2:0] FROM_OWN     = 3'd1;
  localparam logic [2:0] FROM_SPARE   = 3'd2;
  localparam logic [2:0] FROM_VICTIM  = 3'd3;
  localparam logic [2:0] FROM_THREE   = 3'd4;
  localparam logic [2:0] FROM_FILL    = 3'd5;

  always_comb begin
    offer_valid = 1'b1;
    offer_kind = KIND_SPILL;
    offer_source = FROM_OWN;
    offer_candidates = '0;
    if (fill_page_held && fill_slot_free && |waiting_fill_candidates) begin
      offer_kind = KIND_FILL;
      offer_source = FROM_WAITING;
      offer_candidates = waiting_fill_candidates;
    end else if (spill_slot_free && |own_candidates) begin
      offer_candidates = own_candidates;
    end else if (spill_wanted && |ctx_spare) begin
      offer_kind = KIND_RECLAIM;
      offer_source = FROM_SPARE;
      offer_candidates = ctx_spare;
    end else if (spill_wanted && spill_slot_free && |victim_candidates) begin
      offer_source = FROM_VICTIM;
      offer_candidates = victim_candidates;
    end else if (spill_wanted && spill_slot_free && three_allowed && |three_candidates) begin
      offer_source = FROM_THREE;
      offer_candidates = three_candidates;
    end else if (fill_page_held && fill_slot_free && |fill_candidates && !below_low) begin
      offer_kind = KIND_FILL;
      offer_source = FROM_FILL;
      offer_candidates = fill_candidates;
    end else begin
      offer_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_state == S_IDLE) begin
      choice_candidates <= offer_candidates;
      choice_kind <= offer_kind;
      choice_source <= offer_source;
    end
  end

  // Round robin from the context after the last choice: the lowest candidate at or
  // above the pointer, else the lowest of all
  logic [NUM_CTX-1:0] above_pointer;
  logic [NUM_CTX-1:0] upper_candidates;

  assign above_pointer = {NUM_CTX{1'b1}} << round_robin;
  assign upper_candidates = choice_candidates & above_pointer;
  assign choice = (|upper_candidates) ? lowest_index(upper_candidates) : lowest_index(choice_candidates);

  // The offer is a cycle old when it is taken, so the choice must still be a candidate
  always_comb begin
    case (choice_source)
      FROM_WAITING: choice_live = waiting_fill_candidates[choice] && fill_page_held;
      FROM_OWN:     choice_live = own_candidates[choice];
      FROM_SPARE:   choice_live = ctx_spare[choice];
      FROM_VICTIM:  choice_live = victim_candidates[choice];
      FROM_THREE:   choice_live = three_candidates[choice];
      default:      choice_live = fill_candidates[choice] && fill_page_held;
    endcase
  end

  assign choose = (setup_state == S_CHOOSE) && choice_live;

  // SHARED PORTS: ONE USER A CYCLE
  logic              clear_go;
  logic [SLOT_W-1:0] clear_slot;
  logic              land_go;
  logic [SLOT_W-1:0] land_slot;
  logic              setup_wants_ports;
  logic              setup_go;

  // Slots are served round robin, so a busy slot never starves the others
  logic [NUM_SLOTS-1:0] clear_ready;
  logic [NUM_SLOTS-1:0] clear_want;
  logic [NUM_SLOTS-1:0] land_want;
  logic [SLOT_W-1:0]    clear_first;
  logic [SLOT_W-1:0]    land_first;
  logic                 land_found;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS; j++) begin
      clear_ready[j] = spill_q[j].valid && (spill_q[j].phase == SP_CLEAR) &&
                       (!spill_q[j].held || spill_q[j].cancelled);
      clear_want[j] = clear_ready[j] &&
                      refills_idle[spill_q[j].ctx[CTX_W-1:LOCAL_CTX_W]] && pq_room[spill_q[j].ctx[CTX_W-1:LOCAL_CTX_W]];
      land_want[j] = fill_q[j].valid && (fill_q[j].phase == FL_LAND) &&
                     ((fill_q[j].error && !fill_q[j].lost_sent) || pq_room[fill_q[j].ctx[CTX_W-1:LOCAL_CTX_W]]);
    end
  end

  assign {clear_go, clear_slot} = rotating_pick(clear_want, clear_first);
  assign {land_found, land_slot} = waited_pick(land_want, fill_waited, land_first);
  assign land_go = land_found && !clear_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_first <= '0;
      land_first <= '0;
    end else begin
      if (clear_go) begin
        clear_first <= clear_slot + 1'b1;
      end
      if (land_go) begin
        land_first <= land_slot + 1'b1;
      end
    end
  end

  always_comb begin
    case (setup_state)
      S_VICTIM_REQUEST: setup_wants_ports = pq_room[setup_ctx[CTX_W-1:LOCAL_CTX_W]];
      S_FILL_START,
      S_RECLAIM,
      S_RECLAIM_FREE,
      S_RETURN:         setup_wants_ports = 1'b1;
      default:          setup_wants_ports = 1'b0;
    endcase
  end

  assign setup_go = setup_wants_ports && !clear_go && !land_go;

  // Clears of pipe p wait until its queued refills have landed, and new refills are held meanwhile
  always_comb begin
    hold_refill = '0;
    for (int j = 0; j < NUM_SLOTS; j++) begin
      if (clear_ready[j]) begin
        hold_refill[spill_q[j].ctx[CTX_W-1:LOCAL_CTX_W]] = 1'b1;
      end
    end
  end

  // REFILLS THAT CANCEL SPILLS
  function automatic logic refill_seen(logic [CTX_W-1:0] ctx, logic [2:0] slot, logic any_slot,
                                       logic [NUM_PIPES-1:0] valid, logic [NUM_PIPES-1:0] refill,
                                       logic [NUM_PIPES-1:0][LOCAL_CTX_W-1:0] land_context,
                                       logic [NUM_PIPES-1:0][LOGICAL_PAGE_W-1:0] index,
                                       logic [NUM_PIPES-1:0] page_valid);
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < NUM_PIPES; p++) begin
      if (valid[p] && refill[p] && page_valid[p] && (ctx[CTX_W-1:LOCAL_CTX_W] == 2'(p)) &&
          (land_context[p] == ctx[LOCAL_CTX_W-1:0]) && (any_slot || (index[p][2:0] == slot))) begin
        seen = 1'b1;
      end
    end
    return seen;
  endfunction

  // DEPTH TABLE
  logic [63:0]               depth_rdata;
  logic                      depth_we;
  logic [CTX_W-1:0]          depth_waddr;
  logic [LOGICAL_PAGE_W-1:0] depth_wdata;

  svu_ram_table u_depth_ram (
    .rclk  (clk),
    .ren   (setup_state == S_DEPTH_READ),
    .raddr (setup_ctx),
    .rdata (depth_rdata),
    .wclk  (clk),
    .wen   (depth_we),
    .waddr (depth_waddr),
    .wdata (64'(depth_wdata)),
    .wmask ({{(64 - LOGICAL_PAGE_W){1'b0}}, {LOGICAL_PAGE_W{1'b1}}})
  );

  // SHARED PORT OUTPUTS
  logic                      side_next;
  logic [NUM_PIPES-1:0]      side_pipe;
  logic [CTX_W-1:0]          side_context;
  logic [1:0]                side_code;
  logic [LOGICAL_PAGE_W-1:0] side_page;
  logic                      sq_next;
  logic [1:0]                sq_code;
  logic [CTX_W-1:0]          sq_context;
  logic [LOGICAL_PAGE_W-1:0] sq_page_index;
  logic [PAGE_W-1:0]         sq_page_number;
  logic                      free_next;
  logic [PAGE_W-1:0]         free_number;
  logic [NUM_CTX-1:0]        busy_clear;
  logic [NUM_CTX-1:0]        busy_set;
  logic                      spilled_write;
  logic [CTX_W-1:0]          spilled_ctx;
  logic                      spilled_value;

  always_comb begin
    side_next = 1'b0;
    side_context = '0;
    side_code = SIDE_FILL_START;
    side_page = '0;
    sq_next = 1'b0;
    sq_code = TABLE_VICTIM;
    sq_context = '0;
    sq_page_index = '0;
    sq_page_number = '0;
    free_next = 1'b0;
    free_number = '0;
    depth_we = 1'b0;
    depth_waddr = '0;
    depth_wdata = '0;
    spilled_write = 1'b0;
    spilled_ctx = '0;
    spilled_value = 1'b0;

    if (clear_go && !spill_q[clear_slot].cancelled) begin
      sq_next = 1'b1;
      sq_code = TABLE_CLEAR;
      sq_context = spill_q[clear_slot].ctx;
      sq_page_index = spill_q[clear_slot].depth;
      free_next = 1'b1;
      free_number = spill_q[clear_slot].page;
      side_next = 1'b1;
      side_context = spill_q[clear_slot].ctx;
      side_code = SIDE_SPILL_DONE;
      depth_we = 1'b1;
      depth_waddr = spill_q[clear_slot].ctx;
      depth_wdata = spill_q[clear_slot].depth + 1'b1;
      spilled_write = 1'b1;
      spilled_ctx = spill_q[clear_slot].ctx;
      spilled_value = 1'b1;
    end else if (land_go) begin
      // The watermark is raised before the page lands, so no pop reads a lost entry as good
      if (fill_q[land_slot].error && !fill_q[land_slot].lost_sent) begin
        side_next = 1'b1;
        side_context = fill_q[land_slot].ctx;
        side_code = SIDE_LOST;
        side_page = fill_q[land_slot].index;
      end else begin
        sq_next = 1'b1;
        sq_code = TABLE_FILL;
        sq_context = fill_q[land_slot].ctx;
        sq_page_index = fill_q[land_slot].index;
        sq_page_number = fill_q[land_slot].page;
      end
    end else if (setup_go) begin
      case (setup_state)
        S_VICTIM_REQUEST: begin
          sq_next = 1'b1;
          sq_code = TABLE_VICTIM;
          sq_context = setup_ctx;
          sq_page_index = setup_depth;
        end
        S_FILL_START: begin
          side_next = 1'b1;
          side_context = setup_ctx;
          side_code = SIDE_FILL_START;
          depth_we = 1'b1;
          depth_waddr = setup_ctx;
          depth_wdata = setup_depth - 1'b1;
          spilled_write = 1'b1;
          spilled_ctx = setup_ctx;
          spilled_value = setup_depth != 10'd1;
        end
        S_RECLAIM: begin
          side_next = 1'b1;
          side_context = setup_ctx;
          side_code = SIDE_RECLAIM;
        end
        S_RECLAIM_FREE: begin
          free_next = 1'b1;
          free_number = setup_page;
        end
        default: begin
          free_next = 1'b1;
          free_number = fill_page_q;
        end
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      side_pipe[p] = side_next && (side_context[CTX_W-1:LOCAL_CTX_W] == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= '0;
      sq_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      side_valid <= side_pipe;
      sq_valid <= sq_next;
      free_valid <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    side_ctx <= side_context[LOCAL_CTX_W-1:0];
    side_kind <= side_code;
    side_index <= side_page;
    sq_op <= sq_code;
    sq_ctx <= sq_context;
    sq_index <= sq_page_index;
    sq_page <= sq_page_number;
    free_page <= free_number;
  end

  // SETUP SEQUENCE
  logic setup_abort;
  logic victim_accept;

  assign victim_accept = (setup_state == S_VICTIM_WAIT) && victim_valid && victim_page_valid;
  assign setup_abort = (setup_state == S_VICTIM_WAIT) && victim_valid && !victim_page_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state <= S_IDLE;
      round_robin <= '0;
      fill_page_held <= 1'b0;
    end else begin
      if (fill_page_grant) begin
        fill_page_held <= 1'b1;
      end
      case (setup_state)
        S_IDLE: begin
          if (offer_valid) begin
            setup_state <= S_CHOOSE;
          end else if (fill_page_held && !fill_possible) begin
            setup_state <= S_RETURN;
          end
        end
        S_CHOOSE: begin
          if (choose) begin
            round_robin <= choice + 7'd1;
            setup_state <= (choice_kind == KIND_RECLAIM) ? S_RECLAIM : S_DEPTH_READ;
          end else begin
            setup_state <= S_IDLE;
          end
        end
        S_DEPTH_READ: begin
          setup_state <= S_DEPTH_DATA;
        end
        S_DEPTH_DATA: begin
          setup_state <= (setup_kind == KIND_FILL) ? S_FILL_START : S_SPILL_START;
        end
        S_SPILL_START: begin
          setup_state <= S_VICTIM_REQUEST;
        end
        S_VICTIM_REQUEST: begin
          if (setup_go) begin
            setup_state <= S_VICTIM_WAIT;
          end
        end
        S_VICTIM_WAIT: begin
          if (victim_valid) begin
            setup_state <= S_IDLE;
          end
        end
        S_FILL_START: begin
          if (setup_go) begin
            fill_page_held <= 1'b0;
            setup_state <= S_IDLE;
          end
        end
        S_RECLAIM: begin
          if (setup_go) begin
            setup_state <= S_RECLAIM_WAIT;
          end
        end
        S_RECLAIM_WAIT: begin
          if (|reclaim_valid) begin
            setup_state <= (|(reclaim_valid & reclaim_done)) ? S_RECLAIM_FREE : S_IDLE;
          end
        end
        S_RECLAIM_FREE: begin
          if (setup_go) begin
            setup_state <= S_IDLE;
          end
        end
        S_RETURN: begin
          if (setup_go) begin
            fill_page_held <= 1'b0;
            setup_state <= S_IDLE;
          end
        end
        default: begin
          setup_state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_page_grant) begin
      fill_page_q <= fill_page;
    end
    if (choose) begin
      setup_kind <= choice_kind;
      setup_ctx <= choice;
      setup_source <= choice_source;
      setup_slot <= (choice_kind == KIND_FILL) ? fill_slot_next : spill_slot_next;
    end
    if (setup_state == S_DEPTH_DATA) begin
      setup_depth <= spilled[setup_ctx] ? depth_rdata[LOGICAL_PAGE_W-1:0] : '0;
    end
    if (setup_state == S_RECLAIM_WAIT) begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (reclaim_valid[p]) begin
          setup_page <= reclaim_page[p];
        end
      end
    end
  end

  // Refills of the chosen context before its ring slot is known cancel the spill
  always_ff @(posedge clk) begin
    if (choose) begin
      setup_cancel <= refill_seen(choice, '0, 1'b1, land_valid, land_refill, land_ctx, land_index, land_page_valid);
    end else if (refill_seen(setup_ctx, '0, 1'b1, land_valid, land_refill, land_ctx, land_index, land_page_valid)) begin
      setup_cancel <= 1'b1;
    end
  end

  // BANK COPIES
  bank_state_t       bank_state;
  logic [SLOT_W-1:0] bank_slot;
  logic [2:0]        bank_entry;       // next request
  logic [3:0]        bank_returned;    // read responses so far
  logic              bank_issued_all;
  logic              spill_copy_done;
  logic              fill_copy_done;
  logic              pick_fill_copy;
  logic              pick_spill_copy;
  logic [SLOT_W-1:0] fill_copy_slot;
  logic [SLOT_W-1:0] spill_copy_slot;
  logic              request_valid;
  logic              request_taken;
  logic              request_free;
  logic [3:0]        stage_entry;      // next staging read
  logic              stage_pending;    // data arrive from staging in this cycle
  logic              hold_valid;
  logic [ENTRY_W-1:0] hold_data;

  logic [NUM_SLOTS-1:0] fill_copy_want;
  logic [NUM_SLOTS-1:0] spill_copy_want;
  logic [SLOT_W-1:0]    fill_copy_first;
  logic [SLOT_W-1:0]    spill_copy_first;
  logic                 fill_copy_found;
  logic                 spill_copy_found;
  logic                 fill_turn;        // fills go first after a spill copy
  logic                 fill_copy_waited;
  logic                 spills_first;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS; j++) begin
      fill_copy_want[j] = fill_q[j].valid && (fill_q[j].phase == FL_WRITE);
      spill_copy_want[j] = spill_q[j].valid && (spill_q[j].phase == SP_READ) && !spill_q[j].cancelled;
    end
  end

  assign {fill_copy_found, fill_copy_slot} = waited_pick(fill_copy_want, fill_waited, fill_copy_first);
  assign {spill_copy_found, spill_copy_slot} = rotating_pick(spill_copy_want, spill_copy_first);

  // A fill that a pop waits for is copied first. While a pop waits for a fill that has its slot
  // but no page, spills go before the other fills, since one of them may free that page. Without
  // a free slot the fills keep their turns, as only a fill that lands frees a slot.
  assign fill_copy_waited = |(fill_copy_want & fill_waited);
  assign spills_first = |waiting_fill_candidates && fill_slot_free && !fill_page_held;
  assign pick_fill_copy = fill_copy_waited ||
                          (fill_copy_found && (!spill_copy_found || (fill_turn && !spills_first)));
  assign pick_spill_copy = spill_copy_found && !pick_fill_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_copy_first <= '0;
      spill_copy_first <= '0;
      fill_turn <= 1'b1;
    end else if (bank_state == B_IDLE) begin
      if (pick_fill_copy) begin
        fill_copy_first <= fill_copy_slot + 1'b1;
        fill_turn <= 1'b0;
      end
      if (pick_spill_copy) begin
        spill_copy_first <= spill_copy_slot + 1'b1;
        fill_turn <= 1'b1;
      end
    end
  end

  assign request_taken = request_valid && breq_grant;
  assign spill_copy_done = (bank_state == B_SPILL) && bank_issued_all && (bank_returned == 4'd8);
  assign fill_copy_done = (bank_state == B_FILL) && request_taken && (bank_entry == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_state <= B_IDLE;
      request_valid <= 1'b0;
      bank_issued_all <= 1'b0;
      bank_returned <= '0;
    end else begin
      case (bank_state)
        B_IDLE: begin
          bank_issued_all <= 1'b0;
          bank_returned <= '0;
          if (pick_fill_copy) begin
            bank_state <= B_FILL;
          end else if (pick_spill_copy) begin
            bank_state <= B_SPILL;
            request_valid <= 1'b1;
          end
        end
        B_SPILL: begin
          if (request_taken && (bank_entry == 3'd7)) begin
            request_valid <= 1'b0;
            bank_issued_all <= 1'b1;
          end
          bank_returned <= bank_returned + 4'(brsp_valid);
          if (spill_copy_done) begin
            bank_state <= B_IDLE;
          end
        end
        B_FILL: begin
          if (request_free) begin
            request_valid <= hold_valid || stage_pending;
          end
          if (fill_copy_done) begin
            bank_state <= B_IDLE;
          end
        end
        default: begin
          bank_state <= B_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bank_state == B_IDLE) begin
      bank_entry <= '0;
      bank_slot <= pick_fill_copy ? fill_copy_slot : spill_copy_slot;
      breq_write <= pick_fill_copy;
      breq_bank <= pick_fill_copy ? fill_q[fill_copy_slot].page[PAGE_W-1:PAGE_INDEX_W] :
                                    spill_q[spill_copy_slot].page[PAGE_W-1:PAGE_INDEX_W];
      breq_row <= {pick_fill_copy ? fill_q[fill_copy_slot].page[PAGE_INDEX_W-1:0] :
                                    spill_q[spill_copy_slot].page[PAGE_INDEX_W-1:0], 3'd0};
    end else if (request_taken) begin
      bank_entry <= bank_entry + 3'd1;
      breq_row[2:0] <= bank_entry + 3'd1;
    end
    if (request_free) begin
      breq_data <= hold_valid ? hold_data : fill_stage_rdata;
    end
  end

  assign breq_valid = request_valid;

  // Fill copy: staging reads run ahead of the bank writes, with one entry held while
  // a write waits for its grant. A read goes out only while at most one entry is on its way.

  assign request_free = !request_valid || request_taken;
  assign fill_stage_re = (bank_state == B_FILL) && !stage_entry[3] &&
                         ((2'(request_valid) + 2'(hold_valid) + 2'(stage_pending)) <= 2'd1);
  assign fill_stage_addr = {bank_slot, stage_entry[2:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_pending <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      stage_pending <= fill_stage_re;
      if (request_free) begin
        hold_valid <= hold_valid && stage_pending;
      end else begin
        hold_valid <= hold_valid || stage_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_state == B_IDLE) begin
      stage_entry <= '0;
    end else if (fill_stage_re) begin
      stage_entry <= stage_entry + 4'd1;
    end
    if (stage_pending && (hold_valid || !request_free)) begin
      hold_data <= fill_stage_rdata;
    end
  end

  // Read responses go to staging in the order they were taken
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_stage_we <= 1'b0;
    end else begin
      spill_stage_we <= (bank_state == B_SPILL) && brsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    spill_stage_addr <= {bank_slot, bank_returned[2:0]};
    spill_stage_wdata <= brsp_data;
  end

  // COMMANDS
  // The spill base is read when a burst is offered. It may change only while its
  // pipe has no page in memory or in flight, so this is the value the transfer started with.
  logic              spill_issue;
  logic [SLOT_W-1:0] spill_issue_slot;
  logic              spill_drop;        // cancelled before its burst, finished at once
  logic              fill_issue;
  logic [SLOT_W-1:0] fill_issue_slot;
  logic              spill_taken;
  logic              fill_taken;

  logic [NUM_SLOTS-1:0] spill_issue_want;
  logic [NUM_SLOTS-1:0] fill_issue_want;
  logic [SLOT_W-1:0]    spill_issue_first;
  logic [SLOT_W-1:0]    fill_issue_first;
  logic                 spill_issue_found;
  logic                 fill_issue_found;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS; j++) begin
      spill_issue_want[j] = spill_q[j].valid && (spill_q[j].phase == SP_CMD);
      fill_issue_want[j] = fill_q[j].valid && (fill_q[j].phase == FL_CMD);
    end
  end

  assign {spill_issue_found, spill_issue_slot} = rotating_pick(spill_issue_want, spill_issue_first);
  assign {fill_issue_found, fill_issue_slot} = rotating_pick(fill_issue_want, fill_issue_first);
  assign spill_issue = spill_issue_found && !spill_cmd_valid;
  assign fill_issue = fill_issue_found && !fill_cmd_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_issue_first <= '0;
      fill_issue_first <= '0;
    end else begin
      if (spill_issue) begin
        spill_issue_first <= spill_issue_slot + 1'b1;
      end
      if (fill_issue) begin
        fill_issue_first <= fill_issue_slot + 1'b1;
      end
    end
  end

  assign spill_drop = spill_issue && spill_q[spill_issue_slot].cancelled;
  assign spill_taken = spill_cmd_valid && spill_cmd_ready;
  assign fill_taken = fill_cmd_valid && fill_cmd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_cmd_valid <= 1'b0;
      fill_cmd_valid <= 1'b0;
    end else begin
      if (spill_taken) begin
        spill_cmd_valid <= 1'b0;
      end else if (spill_issue && !spill_drop) begin
        spill_cmd_valid <= 1'b1;
      end
      if (fill_taken) begin
        fill_cmd_valid <= 1'b0;
      end else if (fill_issue) begin
        fill_cmd_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_issue) begin
      spill_cmd_slot <= spill_issue_slot;
      spill_cmd_addr <= {cfg_spill_base[spill_q[spill_issue_slot].ctx[CTX_W-1:LOCAL_CTX_W]],
                         spill_q[spill_issue_slot].ctx[LOCAL_CTX_W-1:0],
                         spill_q[spill_issue_slot].depth, 6'b0};
    end
    if (fill_issue) begin
      fill_cmd_slot <= fill_issue_slot;
      fill_cmd_addr <= {cfg_spill_base[fill_q[fill_issue_slot].ctx[CTX_W-1:LOCAL_CTX_W]],
                        fill_q[fill_issue_slot].ctx[LOCAL_CTX_W-1:0],
                        fill_q[fill_issue_slot].index, 6'b0};
    end
  end

  // SPILL SLOTS
  // A spill chosen at four or more pages (own or victim) that pops leave with three is not
  // spilled, or it would be filled back.
  // Before its burst goes out the spill is cancelled. Once the burst is out, the clear waits until
  // the context has four pages again, a page is needed, or every spill slot is taken, since a
  // cancelled burst would write the same page a second time when the context is spilled later.
  // Pops that reach the page cancel the spill through their refill, as for any spill.
  logic [NUM_SLOTS-1:0] victim_shrunk;
  logic [NUM_SLOTS-1:0] victim_unsent;    // the command cannot go out in this cycle
  logic                 page_needed;

  assign page_needed = page_waiting || fill_page_short || !spill_slot_free;

  always_comb begin
    for (int j = 0; j < NUM_SLOTS; j++) begin
      victim_shrunk[j] = spill_q[j].four_needed && !ctx_four[spill_q[j].ctx];
      victim_unsent[j] = (spill_q[j].phase == SP_SETUP) || (spill_q[j].phase == SP_READ) ||
                         ((spill_q[j].phase == SP_CMD) && spill_cmd_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < NUM_SLOTS; j++) begin
        spill_q[j].valid <= 1'b0;
      end
    end else begin
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (spill_q[j].valid && refill_seen(spill_q[j].ctx, spill_q[j].depth[2:0], 1'b0, land_valid, land_refill,
                                           land_ctx, land_index, land_page_valid)) begin
          spill_q[j].cancelled <= 1'b1;
        end

        if (spill_q[j].valid && victim_shrunk[j] && victim_unsent[j]) begin
          spill_q[j].cancelled <= 1'b1;
        end
        spill_q[j].held <= victim_shrunk[j] && !page_needed;

        case (spill_q[j].phase)
          SP_SETUP: begin
            if ((setup_state == S_VICTIM_WAIT) && (setup_slot == SLOT_W'(j))) begin
              if (victim_accept) begin
                spill_q[j].phase <= SP_READ;
                spill_q[j].page <= victim_page;
              end else if (setup_abort) begin
                spill_q[j].valid <= 1'b0;
              end
            end
          end
          SP_READ: begin
            // A cancelled spill skips its copy, unless the copy has started
            if ((spill_copy_done && (bank_slot == SLOT_W'(j))) ||
                (spill_q[j].cancelled && !((bank_state == B_SPILL) && (bank_slot == SLOT_W'(j))))) begin
              spill_q[j].phase <= SP_CMD;
            end
          end
          SP_CMD: begin
            if (spill_issue && (spill_issue_slot == SLOT_W'(j))) begin
              if (spill_drop) begin
                spill_q[j].valid <= 1'b0;
              end else begin
                spill_q[j].phase <= SP_ISSUE;
              end
            end
          end
          SP_ISSUE: begin
            if (spill_taken) begin
              spill_q[j].phase <= SP_WAIT;
            end
          end
          SP_WAIT: begin
            if (spill_done_valid && (spill_done_slot == SLOT_W'(j))) begin
              if (spill_done_error || spill_q[j].cancelled) begin
                spill_q[j].valid <= 1'b0;
              end else begin
                spill_q[j].phase <= SP_CLEAR;
              end
            end else if (axi_link_down) begin
              spill_q[j].phase <= SP_REDO;
            end
          end
          SP_REDO: begin
            if (!axi_link_down) begin
              spill_q[j].phase <= spill_q[j].cancelled ? SP_CMD : SP_READ;
            end
          end
          default: begin
            if (clear_go && (clear_slot == SLOT_W'(j))) begin
              spill_q[j].valid <= 1'b0;
            end
          end
        endcase

        if ((setup_state == S_SPILL_START) && (setup_slot == SLOT_W'(j))) begin
          spill_q[j].valid <= 1'b1;
          spill_q[j].phase <= SP_SETUP;
          spill_q[j].four_needed <= (setup_source == FROM_OWN) || (setup_source == FROM_VICTIM);
          spill_q[j].ctx <= setup_ctx;
          spill_q[j].depth <= setup_depth;
          spill_q[j].cancelled <= setup_cancel ||
                                  refill_seen(setup_ctx, '0, 1'b1, land_valid, land_refill, land_ctx, land_index,
                                              land_page_valid);
        end
      end
    end
  end

  // FILL SLOTS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < NUM_SLOTS; j++) begin
        fill_q[j].valid <= 1'b0;
      end
    end else begin
      for (int j = 0; j < NUM_SLOTS; j++) begin
        if (fill_q[j].valid && fill_wait_seen[j]) begin
          fill_q[j].waited <= 1'b1;
        end

        case (fill_q[j].phase)
          FL_CMD: begin
            if (fill_issue && (fill_issue_slot == SLOT_W'(j))) begin
              fill_q[j].phase <= FL_ISSUE;
            end
          end
          FL_ISSUE: begin
            if (fill_taken) begin
              fill_q[j].phase <= FL_WAIT;
            end
          end
          FL_WAIT: begin
            if (fill_done_valid && (fill_done_slot == SLOT_W'(j))) begin
              fill_q[j].phase <= FL_WRITE;
              fill_q[j].error <= fill_done_error;
            end else if (axi_link_down) begin
              fill_q[j].phase <= FL_REDO;
            end
          end
          FL_REDO: begin
            if (!axi_link_down) begin
              fill_q[j].phase <= FL_CMD;
            end
          end
          FL_WRITE: begin
            if (fill_copy_done && (bank_slot == SLOT_W'(j))) begin
              fill_q[j].phase <= FL_LAND;
            end
          end
          default: begin
            if (land_go && (land_slot == SLOT_W'(j))) begin
              if (fill_q[j].error && !fill_q[j].lost_sent) begin
                fill_q[j].lost_sent <= 1'b1;
              end else begin
                fill_q[j].valid <= 1'b0;
              end
            end
          end
        endcase

        if ((setup_state == S_FILL_START) && setup_go && (setup_slot == SLOT_W'(j))) begin
          fill_q[j].valid <= 1'b1;
          fill_q[j].phase <= FL_CMD;
          fill_q[j].ctx <= setup_ctx;
          fill_q[j].index <= setup_depth - 1'b1;
          fill_q[j].page <= fill_page_q;
          fill_q[j].error <= 1'b0;
          fill_q[j].lost_sent <= 1'b0;
          fill_q[j].waited <= setup_source == FROM_WAITING;
        end
      end
    end
  end

  // CONTEXT FLAGS
  // A spill that freed its page stays busy until the pipe has counted the page out, two
  // cycles after the side event leaves, so no choice can see the old count on a free context.
  logic [1:0]              clear_finish_valid;
  logic [1:0][CTX_W-1:0]   clear_finish_ctx;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_finish_valid <= '0;
    end else begin
      clear_finish_valid <= {clear_finish_valid[0], clear_go && !spill_q[clear_slot].cancelled};
    end
  end

  always_ff @(posedge clk) begin
    clear_finish_ctx <= {clear_finish_ctx[0], spill_q[clear_slot].ctx};
  end

  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    if (choose && (choice_kind != KIND_RECLAIM)) begin
      busy_set[choice] = 1'b1;
    end
    if (setup_abort) begin
      busy_clear[setup_ctx] = 1'b1;
    end
    if (spill_drop) begin
      busy_clear[spill_q[spill_issue_slot].ctx] = 1'b1;
    end
    if (spill_done_valid && (spill_q[spill_done_slot].phase == SP_WAIT) &&
        (spill_done_error || spill_q[spill_done_slot].cancelled)) begin
      busy_clear[spill_q[spill_done_slot].ctx] = 1'b1;
    end
    if (clear_go && spill_q[clear_slot].cancelled) begin
      busy_clear[spill_q[clear_slot].ctx] = 1'b1;
    end
    if (clear_finish_valid[1]) begin
      busy_clear[clear_finish_ctx[1]] = 1'b1;
    end
    if (land_go && !(fill_q[land_slot].error && !fill_q[land_slot].lost_sent)) begin
      busy_clear[fill_q[land_slot].ctx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      spilled <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
      if (spilled_write) begin
        spilled[spilled_ctx] <= spilled_value;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_spill_error <= 1'b0;
      ev_fill_error <= 1'b0;
      ev_spill_done <= 1'b0;
      ev_fill_done <= 1'b0;
    end else begin
      ev_spill_error <= spill_done_valid && spill_done_error;
      ev_fill_error <= fill_done_valid && fill_done_error;
      ev_spill_done <= spill_done_valid && !spill_done_error;
      ev_fill_done <= fill_done_valid;
    end
  end

endmodule
