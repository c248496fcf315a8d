// Translation tables of resident page numbers with one in-order request queue per pipe.
module svu_xlate
  import svu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,

  // PIPE REQUESTS
  input  logic [NUM_PIPES-1:0]                      pq_valid,
  input  logic [NUM_PIPES-1:0]                      pq_write,       // 1 page write, 0 refill read
  input  logic [NUM_PIPES-1:0][LOCAL_CTX_W-1:0]     pq_ctx,
  input  logic [NUM_PIPES-1:0][LOGICAL_PAGE_W-1:0]  pq_index,
  input  logic [NUM_PIPES-1:0][PAGE_W-1:0]          pq_page,
  output logic [NUM_PIPES-1:0]                      pq_room,

  // SPILL ENGINE REQUESTS
  input  logic                                      sq_valid,
  input  logic [1:0]                                sq_op,          // victim read, clear, fill write
  input  logic [CTX_W-1:0]                          sq_ctx,
  input  logic [LOGICAL_PAGE_W-1:0]                 sq_index,
  input  logic [PAGE_W-1:0]                         sq_page,

  // LANDINGS PER PIPE
  output logic [NUM_PIPES-1:0]                      land_valid,
  output logic [NUM_PIPES-1:0]                      land_refill,    // 1 refill read, 0 fill write
  output logic [NUM_PIPES-1:0][LOCAL_CTX_W-1:0]     land_ctx,
  output logic [NUM_PIPES-1:0][LOGICAL_PAGE_W-1:0]  land_index,
  output logic [NUM_PIPES-1:0][PAGE_W-1:0]          land_page,
  output logic [NUM_PIPES-1:0]                      land_page_valid,
  output logic [NUM_PIPES-1:0]                      refills_idle,

  // VICTIM READ RESULT
  output logic                                      victim_valid,
  output logic [PAGE_W-1:0]                         victim_page,
  output logic                                      victim_page_valid
);

  localparam int QUEUE_DEPTH = 6;
  localparam int TABLES = 2;
  localparam int SLOT_FIELD_W = 16;
  localparam int TAG_W = 6;

  typedef enum logic [2:0] {
    OP_REFILL = 3'd0,
    OP_WRITE  = 3'd1,
    OP_VICTIM = 3'd2,
    OP_CLEAR  = 3'd3,
    OP_FILL   = 3'd4
  } op_t;

  typedef struct packed {
    op_t                       op;
    logic                      read;
    logic [LOCAL_CTX_W-1:0]    ctx;
    logic [LOGICAL_PAGE_W-1:0] index;
    logic [PAGE_W-1:0]         page;
    logic [SLOT_FIELD_W-1:0]   field;          // slot value to write
  } request_t;

  // Slot field: valid, tag (logical page bits 5:0), page; a clear writes zero
  function automatic request_t make_request(op_t op, logic [LOCAL_CTX_W-1:0] ctx,
                                            logic [LOGICAL_PAGE_W-1:0] index, logic [PAGE_W-1:0] page);
    request_t request;
    request.op = op;
    request.read = (op == OP_REFILL) || (op == OP_VICTIM);
    request.ctx = ctx;
    request.index = index;
    request.page = page;
    request.field = (op == OP_CLEAR) ? '0 : {1'b1, index[TAG_W-1:0], page};
    return request;
  endfunction

  // REQUEST QUEUES
  // Each queue shifts toward entry 0, so its head comes straight from flops.
  request_t [NUM_PIPES-1:0][QUEUE_DEPTH-1:0] queue;
  logic     [NUM_PIPES-1:0][QUEUE_DEPTH-1:0] queue_valid;
  logic     [NUM_PIPES-1:0][2:0]             queue_count;
  logic     [NUM_PIPES-1:0]                  head_valid;
  request_t [NUM_PIPES-1:0]                  head;
  logic     [NUM_PIPES-1:0]                  head_pop;
  logic     [NUM_PIPES-1:0]                  spill_here;

  op_t spill_op;

  always_comb begin
    case (sq_op)
      2'd0:    spill_op = OP_VICTIM;
      2'd1:    spill_op = OP_CLEAR;
      default: spill_op = OP_FILL;
    endcase
  end

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_queue
    request_t                   spill_request;
    request_t                   pipe_request;
    logic [3:0]                 occupancy;
    logic [2:0]                 kept;
    request_t [QUEUE_DEPTH-1:0] shifted;

    assign spill_here[p] = sq_valid && (sq_ctx[CTX_W-1:LOCAL_CTX_W] == 2'(p));
    assign spill_request = make_request(spill_op, sq_ctx[LOCAL_CTX_W-1:0], sq_index, sq_page);
    assign pipe_request = make_request(pq_write[p] ? OP_WRITE : OP_REFILL, pq_ctx[p], pq_index[p], pq_page[p]);

    // The room is registered, so it cannot see the requests that the pipe and the spill engine
    // decide in the same cycle. While it is given, each sender may add one request a cycle, so
    // the next room counts two more entries than the queue will then hold. With six entries a
    // single request does not close the room.
    assign occupancy = 4'(kept) + 4'(spill_here[p]) + 4'(pq_valid[p]) + (pq_room[p] ? 4'd2 : 4'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        pq_room[p] <= 1'b1;
      end else begin
        pq_room[p] <= occupancy <= 4'(QUEUE_DEPTH - 2);
      end
    end

    assign head_valid[p] = queue_count[p] != '0;
    assign head[p] = queue[p][0];
    assign kept = queue_count[p] - 3'(head_pop[p]);

    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[p][i] = queue_count[p] > 3'(i);
        shifted[i] = (head_pop[p] && (i < QUEUE_DEPTH - 1)) ? queue[p][i+1] : queue[p][i];
      end
    end

    // The spill engine's request goes ahead of the pipe's in the same cycle
    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count[p] <= '0;
      end else begin
        queue_count[p] <= kept + 3'(spill_here[p]) + 3'(pq_valid[p]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (spill_here[p] && (kept == 3'(i))) begin
          queue[p][i] <= spill_request;
        end else if (pq_valid[p] && ((kept + 3'(spill_here[p])) == 3'(i))) begin
          queue[p][i] <= pipe_request;
        end else begin
          queue[p][i] <= shifted[i];
        end
      end
    end
  end

  // TABLES, SLOTS INTERLEAVED BY PARITY
  logic [TABLES-1:0][NUM_PIPES-1:0] read_grant;
  logic [TABLES-1:0][NUM_PIPES-1:0] write_grant;

  logic [TABLES-1:0]                read_valid_q;    // read at the macro
  logic [TABLES-1:0][1:0]           read_pipe_q;
  request_t [TABLES-1:0]            read_request_q;
  logic [TABLES-1:0]                fill_valid_q;    // fill write at the macro
  logic [TABLES-1:0][1:0]           fill_pipe_q;
  request_t [TABLES-1:0]            fill_request_q;
  logic [TABLES-1:0][63:0]          table_rdata;

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [NUM_PIPES-1:0] read_want;
    logic [NUM_PIPES-1:0] write_want;
    logic [1:0]           read_first;
    logic [1:0]           write_first;
    logic [1:0]           read_pick;
    logic [1:0]           write_pick;
    request_t             read_head;
    request_t             write_head;
    logic [63:0]          write_data;
    logic [63:0]          write_mask;

    for (genvar p = 0; p < NUM_PIPES; p++) begin : g_want
      assign read_want[p] = head_valid[p] && head[p].read && (head[p].index[0] == 1'(t));
      assign write_want[p] = head_valid[p] && !head[p].read && (head[p].index[0] == 1'(t));
    end

    // Rotating priority per port
    always_comb begin
      logic found_read;
      logic found_write;
      found_read = 1'b0;
      found_write = 1'b0;
      read_pick = '0;
      write_pick = '0;
      read_grant[t] = '0;
      write_grant[t] = '0;
      for (int step = 0; step < NUM_PIPES; step++) begin
        if (!found_read && read_want[2'(read_first + 2'(step))]) begin
          read_pick = read_first + 2'(step);
          read_grant[t][read_pick] = 1'b1;
          found_read = 1'b1;
        end
        if (!found_write && write_want[2'(write_first + 2'(step))]) begin
          write_pick = write_first + 2'(step);
          write_grant[t][write_pick] = 1'b1;
          found_write = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_first <= '0;
        write_first <= '0;
      end else begin
        if (|read_grant[t]) begin
          read_first <= read_pick + 2'd1;
        end
        if (|write_grant[t]) begin
          write_first <= write_pick + 2'd1;
        end
      end
    end

    assign read_head = head[read_pick];
    assign write_head = head[write_pick];

    always_comb begin
      write_mask = '0;
      for (int field = 0; field < 4; field++) begin
        write_mask[field*SLOT_FIELD_W +: SLOT_FIELD_W] = {SLOT_FIELD_W{write_head.index[2:1] == 2'(field)}};
      end
    end

    assign write_data = {4{write_head.field}};

    svu_ram_table u_ram (
      .rclk  (clk),
      .ren   (|read_grant[t]),
      .raddr ({read_pick, read_head.ctx}),
      .rdata (table_rdata[t]),
      .wclk  (clk),
      .wen   (|write_grant[t]),
      .waddr ({write_pick, write_head.ctx}),
      .wdata (write_data),
      .wmask (write_mask)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid_q[t] <= 1'b0;
        fill_valid_q[t] <= 1'b0;
      end else begin
        read_valid_q[t] <= |read_grant[t];
        fill_valid_q[t] <= (|write_grant[t]) && (write_head.op == OP_FILL);
      end
    end

    always_ff @(posedge clk) begin
      read_pipe_q[t] <= read_pick;
      read_request_q[t] <= read_head;
      fill_pipe_q[t] <= write_pick;
      fill_request_q[t] <= write_head;
    end
  end

  always_comb begin
    head_pop = '0;
    for (int t = 0; t < TABLES; t++) begin
      head_pop = head_pop | read_grant[t] | write_grant[t];
    end
  end

  // READ RESULTS
  logic [TABLES-1:0][SLOT_FIELD_W-1:0] read_field;
  logic [TABLES-1:0]                   read_match;

  for (genvar t = 0; t < TABLES; t++) begin : g_result
    assign read_field[t] = table_rdata[t][read_request_q[t].index[2:1]*SLOT_FIELD_W +: SLOT_FIELD_W];
    assign read_match[t] = read_field[t][SLOT_FIELD_W-1] &&
                           (read_field[t][PAGE_W +: TAG_W] == read_request_q[t].index[TAG_W-1:0]);
  end

  // A pipe pops one request per cycle, so at most one result reaches it per cycle
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_land
    logic                      next_valid;
    logic                      next_refill;
    logic [LOCAL_CTX_W-1:0]    next_ctx;
    logic [LOGICAL_PAGE_W-1:0] next_index;
    logic [PAGE_W-1:0]         next_page;
    logic                      next_page_valid;
    logic                      refill_queued;

    always_comb begin
      next_valid = 1'b0;
      next_refill = 1'b0;
      next_ctx = '0;
      next_index = '0;
      next_page = '0;
      next_page_valid = 1'b0;
      for (int t = 0; t < TABLES; t++) begin
        if (read_valid_q[t] && (read_pipe_q[t] == 2'(p)) && (read_request_q[t].op == OP_REFILL)) begin
          next_valid = 1'b1;
          next_refill = 1'b1;
          next_ctx = read_request_q[t].ctx;
          next_index = read_request_q[t].index;
          next_page = read_field[t][PAGE_W-1:0];
          next_page_valid = read_match[t];
        end
        if (fill_valid_q[t] && (fill_pipe_q[t] == 2'(p))) begin
          next_valid = 1'b1;
          next_ctx = fill_request_q[t].ctx;
          next_index = fill_request_q[t].index;
          next_page = fill_request_q[t].page;
          next_page_valid = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        land_valid[p] <= 1'b0;
      end else begin
        land_valid[p] <= next_valid;
      end
    end

    always_ff @(posedge clk) begin
      land_refill[p] <= next_refill;
      land_ctx[p] <= next_ctx;
      land_index[p] <= next_index;
      land_page[p] <= next_page;
      land_page_valid[p] <= next_page_valid;
    end

    // No refill on its way: registered at the pipe, queued, at the table or in the landing register
    always_comb begin
      refill_queued = pq_valid[p] && !pq_write[p];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        refill_queued = refill_queued || (queue_valid[p][i] && (queue[p][i].op == OP_REFILL));
      end
      for (int t = 0; t < TABLES; t++) begin
        refill_queued = refill_queued ||
                        (read_valid_q[t] && (read_pipe_q[t] == 2'(p)) && (read_request_q[t].op == OP_REFILL));
      end
      refill_queued = refill_queued || (land_valid[p] && land_refill[p]);
    end

    assign refills_idle[p] = !refill_queued;
  end

  // VICTIM RESULT
  logic                      victim_next;
  logic [PAGE_W-1:0]         victim_next_page;
  logic                      victim_next_match;

  always_comb begin
    victim_next = 1'b0;
    victim_next_page = '0;
    victim_next_match = 1'b0;
    for (int t = 0; t < TABLES; t++) begin
      if (read_valid_q[t] && (read_request_q[t].op == OP_VICTIM)) begin
        victim_next = 1'b1;
        victim_next_page = read_field[t][PAGE_W-1:0];
        victim_next_match = read_match[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= victim_next;
    end
  end

  always_ff @(posedge clk) begin
    victim_page <= victim_next_page;
    victim_page_valid <= victim_next_match;
  end

endmodule
