// Traversal pipe: port buffer, context state of 32 stacks, bank request and response tracking.
module svu_pipe
  import svu_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // TRAVERSAL PORT
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic                          req_pop,
  input  logic [CTX_W-1:0]              req_ctx,
  input  logic [ENTRY_W-1:0]            req_entry,
  output logic                          rsp_valid,
  output logic [CTX_W-1:0]              rsp_ctx,
  output logic [ENTRY_W-1:0]            rsp_entry,
  output logic                          rsp_empty,
  output logic                          rsp_error,
  input  logic                          rsp_credit,

  // BANK REQUEST
  output logic                          breq_valid,
  output logic [BANK_W-1:0]             breq_bank,
  output logic                          breq_write,
  output logic [ROW_W-1:0]              breq_row,
  output logic [ENTRY_W-1:0]            breq_data,
  input  logic                          breq_grant,
  input  logic                          brsp_valid,
  input  logic [ENTRY_W-1:0]            brsp_data,

  // PAGES
  input  logic                          alloc_valid,
  input  logic [PAGE_W-1:0]             alloc_page,
  output logic                          alloc_take,
  output logic                          free_valid,
  output logic [PAGE_W-1:0]             free_page,

  // TRANSLATION QUEUE
  output logic                          tq_valid,
  output logic                          tq_write,
  output logic [LOCAL_CTX_W-1:0]        tq_ctx,
  output logic [LOGICAL_PAGE_W-1:0]     tq_index,
  output logic [PAGE_W-1:0]             tq_page,
  input  logic                          tq_room,
  input  logic                          hold_refill,
  input  logic                          land_valid,
  input  logic [LOCAL_CTX_W-1:0]        land_ctx,
  input  logic [LOGICAL_PAGE_W-1:0]     land_index,
  input  logic [PAGE_W-1:0]             land_page,
  input  logic                          land_page_valid,

  // SPILL ENGINE
  input  logic                          side_event,
  input  logic [LOCAL_CTX_W-1:0]        side_event_ctx,
  input  logic [1:0]                    side_event_kind,
  input  logic [LOGICAL_PAGE_W-1:0]     side_event_index,
  output logic                          reclaim_valid,
  output logic                          reclaim_done,
  output logic [PAGE_W-1:0]             reclaim_page,
  output logic [CTX_PER_PIPE-1:0]       resident_three,     // three or more pages on chip
  output logic [CTX_PER_PIPE-1:0]       resident_four,
  output logic [CTX_PER_PIPE-1:0]       resident_seven,
  output logic [CTX_PER_PIPE-1:0]       resident_few,       // two or fewer
  output logic [CTX_PER_PIPE-1:0]       spare_held,
  output logic                          page_wait,
  output logic                          fill_wait,
  output logic [LOCAL_CTX_W-1:0]        fill_wait_ctx,

  // EVENTS
  output logic                          ev_overflow,
  output logic                          ev_wrong_pipe
);

  localparam int CREDITS = 12;
  localparam int POSITION_W = LOGICAL_PAGE_W + 3;

  // Side events of the spill engine
  localparam logic [1:0] SIDE_FILL_START = 2'd0;   // reserved page counts as resident
  localparam logic [1:0] SIDE_SPILL_DONE = 2'd1;   // spilled page left the ring
  localparam logic [1:0] SIDE_LOST       = 2'd2;   // failed fill raises the watermark
  localparam logic [1:0] SIDE_RECLAIM    = 2'd3;   // spare page taken back

  typedef struct packed {
    logic                      empty;
    logic [LOGICAL_PAGE_W-1:0] top_index;
    logic [2:0]                fill;             // offset of the top entry
    logic [PAGE_W-1:0]         top;
    logic                      second_valid;
    logic [PAGE_W-1:0]         second;
    logic                      spare_valid;
    logic [PAGE_W-1:0]         spare;
    logic [3:0]                resident;
    logic                      lost_valid;
    logic [POSITION_W-1:0]     lost_top;         // highest lost position
    logic                      refill_pending;
  } context_t;

  typedef struct packed {
    logic                      empty;
    logic [LOGICAL_PAGE_W-1:0] top_index;
    logic [2:0]                fill;
    logic [PAGE_W-1:0]         top;
    logic                      spare_valid;
    logic [PAGE_W-1:0]         spare;
    logic [3:0]                resident;
    logic                      lost_valid;
    logic [POSITION_W-1:0]     lost_top;
  } stack_t;

  typedef struct packed {
    logic                   bank_access;
    logic                   write;
    logic [PAGE_W-1:0]      page;
    logic [2:0]             offset;
    logic [ENTRY_W-1:0]     data;
    logic                   respond;
    logic [CTX_W-1:0]       ctx;
    logic                   empty;
    logic                   error;
  } request_t;

  typedef struct packed {
    logic                   valid;
    logic                   bank_read;
    logic [CTX_W-1:0]       ctx;
    logic                   empty;
    logic                   error;
  } track_t;

  // STAGE A: PORT REGISTER AND SKID BUFFER
  logic                     a_valid;
  logic                     a_pop;
  logic [CTX_W-1:0]         a_ctx;
  logic [ENTRY_W-1:0]       a_entry;
  logic [CTX_PER_PIPE-1:0]  a_select;   // one-hot context
  logic                     a_wrong;
  logic                     skid_valid;
  logic                     skid_pop;
  logic [CTX_W-1:0]         skid_ctx;
  logic [ENTRY_W-1:0]       skid_entry;
  logic                     ready_q;
  logic                     c_fire;
  logic                     accept;
  logic                     a_load;
  logic                     next_pop;
  logic [CTX_W-1:0]         next_ctx;
  logic [ENTRY_W-1:0]       next_entry;
  logic                     skid_next;

  // The reset asserts asynchronously, so the port is closed from its first moment
  assign req_ready = ready_q && !reset;
  assign accept = req_valid && ready_q;
  assign a_load = !a_valid || c_fire;

  assign next_pop = skid_valid ? skid_pop : req_pop;
  assign next_ctx = skid_valid ? skid_ctx : req_ctx;
  assign next_entry = skid_valid ? skid_entry : req_entry;
  assign skid_next = a_load ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (a_load) begin
        a_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      ready_q <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_pop <= next_pop;
      a_ctx <= next_ctx;
      a_entry <= next_entry;
      a_wrong <= next_ctx[CTX_W-1:LOCAL_CTX_W] != 2'(PIPE);
      for (int k = 0; k < CTX_PER_PIPE; k++) begin
        a_select[k] <= next_ctx[LOCAL_CTX_W-1:0] == LOCAL_CTX_W'(k);
      end
    end
    if (!a_load && accept) begin
      skid_pop <= req_pop;
      skid_ctx <= req_ctx;
      skid_entry <= req_entry;
    end
  end

  // CONTEXT STATE
  context_t [CTX_PER_PIPE-1:0] context_q;
  context_t                    current;
  logic                        reset_q;

  // The context registers and their clock gates take the reset from this register, so that a reset
  // asserted near an edge cannot change a gate enable inside the cycle.
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_comb begin
    current = '0;
    for (int k = 0; k < CTX_PER_PIPE; k++) begin
      current = current | ({$bits(context_t){a_select[k]}} & context_q[k]);
    end
  end

  // LANDINGS OF REFILLS AND FILLS
  logic [CTX_PER_PIPE-1:0] land_select;
  context_t                land_current;
  logic                    land_ok;        // the landing is the missing second page
  logic                    land_hit;       // the landing is for the context in C

  always_comb begin
    land_current = '0;
    for (int k = 0; k < CTX_PER_PIPE; k++) begin
      land_select[k] = land_valid && (land_ctx == LOCAL_CTX_W'(k));
      land_current = land_current | ({$bits(context_t){land_select[k]}} & context_q[k]);
    end
  end

  assign land_ok = land_valid && land_page_valid && !land_current.empty && !land_current.second_valid &&
                   (land_current.top_index == land_index + 1'b1);
  assign land_hit = land_valid && (land_ctx == a_ctx[LOCAL_CTX_W-1:0]);

  // SIDE EVENTS OF THE SPILL ENGINE
  // A side event is registered here first, because its valid bit selects the context write bus
  // of all 32 contexts and the engine sits far from the pipes.
  logic                      side_valid;
  logic [LOCAL_CTX_W-1:0]    side_ctx;
  logic [1:0]                side_kind;
  logic [LOGICAL_PAGE_W-1:0] side_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= side_event;
    end
  end

  always_ff @(posedge clk) begin
    side_ctx <= side_event_ctx;
    side_kind <= side_event_kind;
    side_index <= side_event_index;
  end

  logic [CTX_PER_PIPE-1:0] side_select;
  context_t                side_current;
  logic                    reclaim_ok;
  logic [3:0]              side_resident;
  logic [POSITION_W-1:0]   side_lost_top;
  logic                    spare_requested;
  request_t                r_main;
  request_t                r_skid;
  logic                    r_main_valid;
  logic                    r_skid_valid;

  always_comb begin
    side_current = '0;
    for (int k = 0; k < CTX_PER_PIPE; k++) begin
      side_select[k] = side_valid && (side_ctx == LOCAL_CTX_W'(k));
      side_current = side_current | ({$bits(context_t){side_select[k]}} & context_q[k]);
    end
  end


  // A spare stays while a bank request to it waits for its grant
  assign spare_requested = (r_main_valid && r_main.bank_access && (r_main.page == side_current.spare)) ||
                           (r_skid_valid && r_skid.bank_access && (r_skid.page == side_current.spare));
  assign reclaim_ok = side_current.spare_valid && !spare_requested;
  assign side_resident = (side_kind == SIDE_FILL_START) ? side_current.resident + 4'd1 : side_current.resident - 4'd1;

  always_comb begin
    side_lost_top = {side_index, 3'b111};
    if (side_current.lost_valid && (side_current.lost_top > side_lost_top)) begin
      side_lost_top = side_current.lost_top;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reclaim_valid <= 1'b0;
    end else begin
      reclaim_valid <= side_valid && (side_kind == SIDE_RECLAIM);
    end
  end

  always_ff @(posedge clk) begin
    reclaim_done <= reclaim_ok;
    reclaim_page <= side_current.spare;
  end

  // STAGE C: OPERATION DECODE
  logic                      push;
  logic                      pop;
  logic                      push_full;
  logic                      push_cross;
  logic                      push_plain;
  logic                      pop_ok;
  logic                      pop_cross;
  logic                      pop_last;
  logic                      pop_down;
  logic                      pop_error;
  logic                      second_valid;
  logic [PAGE_W-1:0]         second;
  logic [PAGE_W-1:0]         new_page;
  logic [LOGICAL_PAGE_W-1:0] new_top_index;
  logic                      refill_issue;
  logic [3:0]                credit_count;
  logic                      stall;

  assign push = !a_pop && !a_wrong;
  assign pop = a_pop && !a_wrong;
  assign push_full = push && !current.empty && (&current.top_index) && (&current.fill);
  assign push_cross = push && (current.empty || (&current.fill)) && !push_full;
  assign push_plain = push && !current.empty && !(&current.fill);
  assign pop_ok = pop && !current.empty;
  assign pop_cross = pop_ok && (current.fill == 3'd0);
  assign pop_last = pop_cross && (current.top_index == '0);
  assign pop_down = pop_cross && (current.top_index != '0);
  assign pop_error = pop_ok && current.lost_valid && (current.lost_top == {current.top_index, current.fill});

  // A refill landing in this cycle stands in for the missing second page
  assign second_valid = current.second_valid || (land_hit && land_ok);
  assign second = current.second_valid ? current.second : land_page;

  // The spare always belongs to logical page top_index + 1, whose slot still holds it,
  // so a push crossing that takes the spare back writes no table slot.
  assign new_page = current.spare_valid ? current.spare : alloc_page;
  assign new_top_index = current.empty ? '0 : current.top_index + 1'b1;

  // The refill of the second page goes out once the top page is down to four entries
  assign refill_issue = a_valid && pop_ok && !second_valid && (current.resident >= 4'd2) &&
                        !current.refill_pending && (pop_down || (current.fill <= 3'd4)) &&
                        !hold_refill && tq_room && !side_valid;

  // STALLS
  // A side event takes the context write bus, so it holds the operation in C for a cycle
  assign stall = side_valid || r_skid_valid ||
                 (a_pop && (credit_count == '0)) ||
                 (push_cross && (current.resident[3] || (!current.spare_valid && (!alloc_valid || !tq_room)))) ||
                 (pop_down && !second_valid);
  assign c_fire = a_valid && !stall;

  // STAGE C: NEW STATE
  // The operations are exclusive, and the late fire signal only gates their one-hot selects,
  // so each field is a short select of values computed beside the stall logic.
  context_t                  held;       // state kept while the operation waits
  context_t                  written;
  logic                      do_push_plain;
  logic                      do_push_cross;
  logic                      do_pop_plain;
  logic                      do_pop_last;
  logic                      do_pop_down;
  logic                      do_pop_cross;
  logic [2:0]                fill_up;
  logic [2:0]                fill_down;
  logic [LOGICAL_PAGE_W-1:0] top_index_down;
  logic [3:0]                resident_up;
  logic [3:0]                resident_down;
  logic [POSITION_W-1:0]     lost_plain;
  logic [POSITION_W-1:0]     lost_down;

  assign do_push_plain = c_fire && push_plain;
  assign do_push_cross = c_fire && push_cross;
  assign do_pop_plain = c_fire && pop_ok && !pop_cross;
  assign do_pop_last = c_fire && pop_last;
  assign do_pop_down = c_fire && pop_down;
  assign do_pop_cross = do_pop_last || do_pop_down;

  assign fill_up = current.fill + 3'd1;
  assign fill_down = current.fill - 3'd1;
  assign top_index_down = current.top_index - 1'b1;
  assign resident_up = current.resident + 4'd1;
  assign resident_down = current.resident - 4'd1;
  assign lost_plain = pop_error ? {current.top_index, fill_down} : current.lost_top;
  assign lost_down = pop_error ? {top_index_down, 3'd7} : current.lost_top;

  always_comb begin
    held = current;
    held.second_valid = second_valid;
    held.second = second;
    held.refill_pending = (current.refill_pending && !land_hit) || refill_issue;

    written = held;
    written.empty = (current.empty && !do_push_cross) || do_pop_last;
    written.top_index = do_push_cross ? new_top_index : (do_pop_down ? top_index_down : current.top_index);
    written.fill = do_push_plain ? fill_up :
                   do_push_cross ? 3'd0 :
                   do_pop_plain  ? fill_down :
                   do_pop_down   ? 3'd7 : current.fill;
    written.top = do_push_cross ? new_page : (do_pop_down ? second : current.top);
    written.second_valid = do_push_cross ? !current.empty : (second_valid && !do_pop_cross);
    written.second = do_push_cross ? current.top : second;
    written.spare_valid = (current.spare_valid && !do_push_cross) || do_pop_cross;
    written.spare = do_pop_cross ? current.top : current.spare;
    written.resident = do_push_cross ? resident_up : (do_pop_cross ? resident_down : current.resident);
    written.lost_valid = current.lost_valid && !do_pop_last;
    written.lost_top = do_pop_plain ? lost_plain : (do_pop_down ? lost_down : current.lost_top);
  end

  // CONTEXT REGISTERS
  // Each context has two register groups behind their own clock gates. The stack group is written
  // from one bus, by stage C or by a side event, so its flops need no hold path. The second-page
  // group is also written by landings, which arrive for any context in any cycle.
  stack_t   side_updated;
  stack_t   stack_bus;

  always_comb begin
    side_updated.empty = side_current.empty;
    side_updated.top_index = side_current.top_index;
    side_updated.fill = side_current.fill;
    side_updated.top = side_current.top;
    side_updated.spare_valid = side_current.spare_valid;
    side_updated.spare = side_current.spare;
    side_updated.resident = side_current.resident;
    side_updated.lost_valid = side_current.lost_valid;
    side_updated.lost_top = side_current.lost_top;
    case (side_kind)
      SIDE_FILL_START, SIDE_SPILL_DONE: begin
        side_updated.resident = side_resident;
      end
      SIDE_LOST: begin
        side_updated.lost_valid = 1'b1;
        side_updated.lost_top = side_lost_top;
      end
      default: begin
        side_updated.spare_valid = side_current.spare_valid && !reclaim_ok;
      end
    endcase
    stack_bus.empty = side_valid ? side_updated.empty : written.empty;
    stack_bus.top_index = side_valid ? side_updated.top_index : written.top_index;
    stack_bus.fill = side_valid ? side_updated.fill : written.fill;
    stack_bus.top = side_valid ? side_updated.top : written.top;
    stack_bus.spare_valid = side_valid ? side_updated.spare_valid : written.spare_valid;
    stack_bus.spare = side_valid ? side_updated.spare : written.spare;
    stack_bus.resident = side_valid ? side_updated.resident : written.resident;
    stack_bus.lost_valid = side_valid ? side_updated.lost_valid : written.lost_valid;
    stack_bus.lost_top = side_valid ? side_updated.lost_top : written.lost_top;
  end

  for (genvar k = 0; k < CTX_PER_PIPE; k++) begin : g_context
    logic              stack_clk;
    logic              second_clk;
    logic              c_select;
    stack_t            stack_q;
    logic              second_valid_q;
    logic [PAGE_W-1:0] second_q;
    logic              refill_pending_q;

    assign c_select = a_valid && a_select[k];

    svu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((c_select && !side_valid) || side_select[k] || reset_q),
      .test_enable (scan_en),
      .gclk        (stack_clk)
    );

    svu_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (c_select || land_select[k] || reset_q),
      .test_enable (scan_en),
      .gclk        (second_clk)
    );

    // STACK GROUP
    always_ff @(posedge stack_clk) begin
      if (reset_q) begin
        stack_q.empty <= 1'b1;
        stack_q.spare_valid <= 1'b0;
        stack_q.resident <= '0;
        stack_q.lost_valid <= 1'b0;
      end else begin
        stack_q.empty <= stack_bus.empty;
        stack_q.spare_valid <= stack_bus.spare_valid;
        stack_q.resident <= stack_bus.resident;
        stack_q.lost_valid <= stack_bus.lost_valid;
      end
    end

    always_ff @(posedge stack_clk) begin
      stack_q.top_index <= stack_bus.top_index;
      stack_q.fill <= stack_bus.fill;
      stack_q.top <= stack_bus.top;
      stack_q.spare <= stack_bus.spare;
      stack_q.lost_top <= stack_bus.lost_top;
    end

    // SECOND-PAGE GROUP
    always_ff @(posedge second_clk) begin
      if (reset_q) begin
        second_valid_q <= 1'b0;
        refill_pending_q <= 1'b0;
      end else if (c_select) begin
        second_valid_q <= written.second_valid;
        refill_pending_q <= written.refill_pending;
      end else begin
        second_valid_q <= second_valid_q || land_ok;
        refill_pending_q <= 1'b0;
      end
    end

    always_ff @(posedge second_clk) begin
      if (c_select) begin
        second_q <= written.second;
      end else if (land_ok) begin
        second_q <= land_page;
      end
    end

    always_comb begin
      context_q[k].empty = stack_q.empty;
      context_q[k].top_index = stack_q.top_index;
      context_q[k].fill = stack_q.fill;
      context_q[k].top = stack_q.top;
      context_q[k].second_valid = second_valid_q;
      context_q[k].second = second_q;
      context_q[k].spare_valid = stack_q.spare_valid;
      context_q[k].spare = stack_q.spare;
      context_q[k].resident = stack_q.resident;
      context_q[k].lost_valid = stack_q.lost_valid;
      context_q[k].lost_top = stack_q.lost_top;
      context_q[k].refill_pending = refill_pending_q;
    end

    assign resident_three[k] = stack_q.resident >= 4'd3;
    assign resident_four[k] = stack_q.resident >= 4'd4;
    assign resident_seven[k] = stack_q.resident >= 4'd7;
    assign resident_few[k] = stack_q.resident <= 4'd2;
    assign spare_held[k] = stack_q.spare_valid;
  end

  // PAGES AND TABLE REQUESTS
  assign alloc_take = c_fire && push_cross && !current.spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      tq_valid <= 1'b0;
      page_wait <= 1'b0;
      fill_wait <= 1'b0;
      ev_overflow <= 1'b0;
      ev_wrong_pipe <= 1'b0;
    end else begin
      free_valid <= c_fire && pop_cross && current.spare_valid;
      tq_valid <= (c_fire && push_cross && !current.spare_valid) || refill_issue;
      page_wait <= a_valid && push_cross && !current.spare_valid && !alloc_valid;
      fill_wait <= a_valid && pop_down && !second_valid && (current.resident == 4'd1);
      ev_overflow <= c_fire && push_full;
      ev_wrong_pipe <= c_fire && a_wrong;
    end
  end

  always_ff @(posedge clk) begin
    free_page <= current.spare;
    tq_write <= push_cross;
    tq_ctx <= a_ctx[LOCAL_CTX_W-1:0];
    tq_index <= push_cross ? new_top_index : current.top_index - 1'b1;
    tq_page <= new_page;
    fill_wait_ctx <= a_ctx[LOCAL_CTX_W-1:0];
  end

  // CREDITS
  logic pop_taken;

  assign pop_taken = c_fire && a_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(CREDITS);
    end else begin
      credit_count <= credit_count - 4'(pop_taken) + 4'(rsp_credit);
    end
  end

  // STAGE R: BANK REQUEST REGISTER AND ITS SKID
  request_t c_request;
  logic     c_enter;
  logic     r_main_fire;
  logic     r_main_free;

  always_comb begin
    c_request.bank_access = push_plain || push_cross || pop_ok;
    c_request.write = !a_pop;
    c_request.page = push_cross ? new_page : current.top;
    c_request.offset = push_cross ? 3'd0 : (push_plain ? current.fill + 3'd1 : current.fill);
    c_request.data = a_entry;
    c_request.respond = a_pop;
    c_request.ctx = a_ctx;
    c_request.empty = pop && current.empty;
    c_request.error = a_wrong || pop_error;
  end

  assign c_enter = c_fire && (c_request.bank_access || c_request.respond);
  assign r_main_fire = r_main_valid && (!r_main.bank_access || breq_grant);
  assign r_main_free = !r_main_valid || r_main_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
    end else begin
      if (r_main_free) begin
        r_main_valid <= r_skid_valid || c_enter;
        r_skid_valid <= 1'b0;
      end else begin
        r_skid_valid <= r_skid_valid || c_enter;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_main_free) begin
      r_main <= r_skid_valid ? r_skid : c_request;
    end
    if (!r_main_free && !r_skid_valid) begin
      r_skid <= c_request;
    end
  end

  assign breq_valid = r_main_valid && r_main.bank_access;
  assign breq_bank = r_main.page[PAGE_W-1:PAGE_INDEX_W];
  assign breq_write = r_main.write;
  assign breq_row = {r_main.page[PAGE_INDEX_W-1:0], r_main.offset};
  assign breq_data = r_main.data;

  // STAGES X, M AND Y: RESPONSE TRACKING
  track_t track_x;
  track_t track_m;
  track_t track_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_x.valid <= 1'b0;
      track_m.valid <= 1'b0;
      track_y.valid <= 1'b0;
    end else begin
      track_x.valid <= r_main_fire && r_main.respond;
      track_m.valid <= track_x.valid;
      track_y.valid <= track_m.valid;
    end
  end

  always_ff @(posedge clk) begin
    track_x.bank_read <= r_main.bank_access;
    track_x.ctx <= r_main.ctx;
    track_x.empty <= r_main.empty;
    track_x.error <= r_main.error;
    track_m.bank_read <= track_x.bank_read;
    track_m.ctx <= track_x.ctx;
    track_m.empty <= track_x.empty;
    track_m.error <= track_x.error;
    track_y.bank_read <= track_m.bank_read;
    track_y.ctx <= track_m.ctx;
    track_y.empty <= track_m.empty;
    track_y.error <= track_m.error;
  end

  // STAGE O: RESPONSE REGISTER
  logic rsp_valid_q;
  logic rsp_empty_q;
  logic rsp_error_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= track_y.valid;
    end
  end

  assign rsp_valid = rsp_valid_q && !reset;

  always_ff @(posedge clk) begin
    rsp_ctx <= track_y.ctx;
    rsp_entry <= (track_y.bank_read && brsp_valid) ? brsp_data : '0;
  end

  // The flags come from request fields without reset, so they are
  // qualified here to stay known while no response is out.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_empty_q <= 1'b0;
      rsp_error_q <= 1'b0;
    end else begin
      rsp_empty_q <= track_y.valid && track_y.empty;
      rsp_error_q <= track_y.valid && track_y.error;
    end
  end

  // Gated like rsp_valid, so that both flags are 0 from the first moment of a reset
  assign rsp_empty = rsp_empty_q && !reset;
  assign rsp_error = rsp_error_q && !reset;

endmodule
