// Self-checking testbench of the stack virtualization unit.
`include "svu_model.sv"
`include "svu_axi_memory.sv"

module svu_tb;

  localparam int NUM_PIPES = 4;
  localparam int NUM_CTX = 128;
  localparam int CREDITS = 12;
  localparam int MAX_DEPTH = 8192;
  localparam int QUEUE_AHEAD = 4;

  // Minimum reset lengths in cycles of each clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AXI_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;

  // Register map
  localparam logic [5:0] SPILL_BASE0 = 6'h00;
  localparam logic [5:0] SPILL_LOW = 6'h04;
  localparam logic [5:0] SPILL_HIGH = 6'h05;
  localparam logic [5:0] STATUS = 6'h06;
  localparam logic [5:0] FREE_PAGES = 6'h07;
  localparam logic [5:0] SPILL_COUNT = 6'h08;
  localparam logic [5:0] FILL_COUNT = 6'h09;
  localparam logic [5:0] CONFIG = 6'h0A;
  localparam int OVERFLOW_BIT = 0;
  localparam int WRONG_PIPE_BIT = 1;
  localparam int SPILL_ERROR_BIT = 2;
  localparam int FILL_ERROR_BIT = 3;

  // UNIT SIZE
  // Read from CONFIG at the start of every run, since the bench cannot see the parameter. Until then the sizes of
  // 16 banks stand.
  int num_banks = 16;
  int pages = 512;
  int free_limit = 504;                 // free pages at rest and the SPILL_HIGH clamp
  int home_first_bank [NUM_PIPES] = '{0, 4, 8, 12};
  int home_pages [NUM_PIPES] = '{128, 128, 128, 128};
  bit config_known = 1'b0;

  function automatic void set_size(int banks);
    num_banks = banks;
    pages = 32 * banks;
    free_limit = pages - 8;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      home_first_bank[pipe] = pipe * banks / 4;
      home_pages[pipe] = 32 * ((pipe + 1) * banks / 4 - pipe * banks / 4);
    end
  endfunction

  // CLOCKS
  // The three clocks start at unrelated phases so that no two edges ever coincide.
  real  core_period = 1.25;
  real  axi_period = 1.0;
  real  reg_period = 10.0;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    #0.31;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.137;
    forever begin
      clk_axi = 1'b1;
      #(axi_period / 2.0);
      clk_axi = 1'b0;
      #(axi_period / 2.0);
    end
  end

  initial begin
    #3.71;
    forever begin
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // TRAVERSAL PORTS
  logic        req_valid [NUM_PIPES];
  logic        req_ready [NUM_PIPES];
  logic        req_pop [NUM_PIPES];
  logic [6:0]  req_ctx [NUM_PIPES];
  logic [63:0] req_entry [NUM_PIPES];
  logic        rsp_valid [NUM_PIPES];
  logic [6:0]  rsp_ctx [NUM_PIPES];
  logic [63:0] rsp_entry [NUM_PIPES];
  logic        rsp_empty [NUM_PIPES];
  logic        rsp_error [NUM_PIPES];
  logic        rsp_credit [NUM_PIPES];

  // AXI PORT
  logic         axi_awvalid;
  logic         axi_awready;
  logic [2:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [2:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [2:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [2:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // TEST PORT
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  svu dut (
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_axi_n       (rst_axi_n),
    .rst_reg_n       (rst_reg_n),
    .pipe0_req_valid (req_valid[0]),
    .pipe0_req_ready (req_ready[0]),
    .pipe0_req_pop   (req_pop[0]),
    .pipe0_req_ctx   (req_ctx[0]),
    .pipe0_req_entry (req_entry[0]),
    .pipe0_rsp_valid (rsp_valid[0]),
    .pipe0_rsp_ctx   (rsp_ctx[0]),
    .pipe0_rsp_entry (rsp_entry[0]),
    .pipe0_rsp_empty (rsp_empty[0]),
    .pipe0_rsp_error (rsp_error[0]),
    .pipe0_rsp_credit(rsp_credit[0]),
    .pipe1_req_valid (req_valid[1]),
    .pipe1_req_ready (req_ready[1]),
    .pipe1_req_pop   (req_pop[1]),
    .pipe1_req_ctx   (req_ctx[1]),
    .pipe1_req_entry (req_entry[1]),
    .pipe1_rsp_valid (rsp_valid[1]),
    .pipe1_rsp_ctx   (rsp_ctx[1]),
    .pipe1_rsp_entry (rsp_entry[1]),
    .pipe1_rsp_empty (rsp_empty[1]),
    .pipe1_rsp_error (rsp_error[1]),
    .pipe1_rsp_credit(rsp_credit[1]),
    .pipe2_req_valid (req_valid[2]),
    .pipe2_req_ready (req_ready[2]),
    .pipe2_req_pop   (req_pop[2]),
    .pipe2_req_ctx   (req_ctx[2]),
    .pipe2_req_entry (req_entry[2]),
    .pipe2_rsp_valid (rsp_valid[2]),
    .pipe2_rsp_ctx   (rsp_ctx[2]),
    .pipe2_rsp_entry (rsp_entry[2]),
    .pipe2_rsp_empty (rsp_empty[2]),
    .pipe2_rsp_error (rsp_error[2]),
    .pipe2_rsp_credit(rsp_credit[2]),
    .pipe3_req_valid (req_valid[3]),
    .pipe3_req_ready (req_ready[3]),
    .pipe3_req_pop   (req_pop[3]),
    .pipe3_req_ctx   (req_ctx[3]),
    .pipe3_req_entry (req_entry[3]),
    .pipe3_rsp_valid (rsp_valid[3]),
    .pipe3_rsp_ctx   (rsp_ctx[3]),
    .pipe3_rsp_entry (rsp_entry[3]),
    .pipe3_rsp_empty (rsp_empty[3]),
    .pipe3_rsp_error (rsp_error[3]),
    .pipe3_rsp_credit(rsp_credit[3]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  svu_axi_memory u_memory (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // RANDOM NUMBERS
  // Each pipe's generator, driver and credit return draws from a stream of its own, so the stimulus does not depend on
  // the order in which the simulator runs the processes. Stream 0 serves the test program.
  localparam int STREAMS = 13;
  localparam int GENERATOR_STREAM = 1;
  localparam int DRIVER_STREAM = 5;
  localparam int CREDIT_STREAM = 9;

  longint unsigned random_state [STREAMS];

  function automatic longint unsigned random64(int stream = 0);
    random_state[stream] ^= random_state[stream] >> 12;
    random_state[stream] ^= random_state[stream] << 25;
    random_state[stream] ^= random_state[stream] >> 27;
    return random_state[stream] * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int below(int limit, int stream = 0);
    if (limit <= 0)
      return 0;
    return int'((random64(stream) >> 33) % longint'(limit));
  endfunction

  function automatic int between(int low, int high, int stream = 0);
    return low + below(high - low + 1, stream);
  endfunction

  function automatic bit chance(int percent, int stream = 0);
    return below(100, stream) < percent;
  endfunction

  // FAILURES
  string  test_name = "workload";
  int     seed = 1;
  int     error_count = 0;
  bit     finished = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns core_cycle=%0d test=%s: %s", $realtime, core_cycle, test_name, text);
  endfunction

  function automatic int all_errors();
    return error_count + u_memory.error_count;
  endfunction

  // REFERENCE MODEL
  svu_model model = new();

  // PIPE DRIVERS
  typedef struct {
    logic        pop;
    logic [6:0]  ctx;
    logic [63:0] entry;
  } op_t;

  op_t    ops [NUM_PIPES][$];
  int     planned_depth [NUM_CTX] = '{default: 0};
  int     entry_sequence [NUM_CTX] = '{default: 0};
  int     valid_percent [NUM_PIPES] = '{100, 100, 100, 100};
  bit     drivers_on = 0;
  bit     traffic_paused = 0;
  bit     traffic_stop = 0;
  int     credit_delay_min = 0;        // 0: credit at the next edge, 1: at the one after
  int     credit_delay_max = 1;

  // CORE-SIDE STATE OF THE BENCH
  longint core_cycle = 0;
  int     core_reset_edges = 0;
  bit     core_checks_on = 0;
  longint core_resets = 0;
  int     core_release_edges = 0;
  int     credits [NUM_PIPES] = '{default: 0};
  longint credit_due [NUM_PIPES][$];
  longint last_credit_due [NUM_PIPES] = '{default: 0};
  longint stall_cycles [NUM_PIPES] = '{default: 0};
  bit     stall_reported [NUM_PIPES] = '{default: 0};
  bit     late_reported [NUM_PIPES] = '{default: 0};
  int     pop_bound = 6000;
  int     stall_bound = 6000;

  // STATISTICS
  longint accepted_ops = 0;
  longint accepted_pops = 0;
  longint responses = 0;
  longint error_responses = 0;
  bit     window_on = 0;
  longint window_ops = 0;
  longint window_first = -1;
  longint window_last = 0;
  longint window_marked_ops = 0;
  longint window_held [NUM_PIPES] = '{default: 0};    // cycles the unit held an offered request
  longint window_held_pushes = 0;                       // of those, cycles on a push
  longint window_conflicts = 0;                         // held cycles in which another pipe was accepted
  longint window_idle [NUM_PIPES] = '{default: 0};    // cycles the bench offered nothing
  bit     latency_on = 0;
  longint max_latency = 0;
  longint latency_count = 0;
  int     marked_depth_low [NUM_PIPES] = '{default: 0};
  real    status_event_time [4] = '{default: 0.0};
  real    status_clear_start [4] = '{default: 0.0};
  real    status_clear_end [4] = '{default: 0.0};
  bit     loss_strict = 1'b1;

  function automatic logic [63:0] new_entry(int ctx, int stream);
    logic [63:0] value;
    entry_sequence[ctx]++;
    value = random64(stream);
    value[63:57] = 7'(ctx);
    value[56] = 1'b0;
    value[55:32] = 24'(entry_sequence[ctx]);
    return value;
  endfunction

  // Recompute the planned depths from the ops that are still queued
  function automatic void replan();
    for (int ctx = 0; ctx < NUM_CTX; ctx++)
      planned_depth[ctx] = model.depth(ctx);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      for (int index = 0; index < ops[pipe].size(); index++)
        if (int'(ops[pipe][index].ctx[6:5]) == pipe)
          planned_depth[ops[pipe][index].ctx] = ops[pipe][index].pop
            ? (planned_depth[ops[pipe][index].ctx] > 0 ? planned_depth[ops[pipe][index].ctx] - 1 : 0)
            : (planned_depth[ops[pipe][index].ctx] < MAX_DEPTH ? planned_depth[ops[pipe][index].ctx] + 1 : MAX_DEPTH);
  endfunction

  function automatic string axi_state();
    string text;
    text = $sformatf("AXI: %0d writes and %0d reads outstanding, last transfer %0d AXI cycles ago, awvalid %0d arvalid %0d bvalid %0d bready %0d rvalid %0d rready %0d",
                     u_memory.outstanding_writes(), u_memory.reads.size(), u_memory.cycle - u_memory.last_activity,
                     axi_awvalid, axi_arvalid, axi_bvalid, axi_bready, axi_rvalid, axi_rready);
    foreach (u_memory.reads[index])
      text = {text, $sformatf("; read id %0d addr %h beat %0d", u_memory.reads[index].id, u_memory.reads[index].addr,
                              u_memory.reads[index].beat)};
    return text;
  endfunction

  function automatic void apply_core_reset();
    model.reset();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      credits[pipe] = CREDITS;
      credit_due[pipe].delete();
      last_credit_due[pipe] = 0;
      stall_cycles[pipe] = 0;
    end
    replan();
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      status_clear_start[bit_index] = $realtime;
      status_clear_end[bit_index] = $realtime;
      status_event_time[bit_index] = 0.0;
    end
    reset_registers();
    core_resets++;
  endfunction

  function automatic void check_response(int pipe);
    svu_model::response_t expected;
    longint latency;
    int delay;
    bit lost;
    responses++;
    if (rsp_error[pipe])
      error_responses++;
    if (credits[pipe] <= 0)
      fail($sformatf("pipe%0d response without a credit", pipe));
    credits[pipe]--;
    delay = between(credit_delay_min, credit_delay_max, CREDIT_STREAM + pipe);
    last_credit_due[pipe] = last_credit_due[pipe] + 1 > core_cycle + delay ? last_credit_due[pipe] + 1 : core_cycle + delay;
    credit_due[pipe].push_back(last_credit_due[pipe]);
    if ($isunknown({rsp_ctx[pipe], rsp_empty[pipe], rsp_error[pipe]}) || ($isunknown(rsp_entry[pipe]) && !rsp_error[pipe])) begin
      fail($sformatf("pipe%0d response with unknown fields", pipe));
      return;
    end
    if (!model.has_expected(pipe)) begin
      fail($sformatf("pipe%0d response ctx %0d with no pop outstanding", pipe, rsp_ctx[pipe]));
      return;
    end
    expected = model.take(pipe);
    latency = core_cycle - expected.accept_cycle - 1;
    if (latency_on) begin
      latency_count++;
      if (latency > max_latency)
        max_latency = latency;
    end
    if (rsp_ctx[pipe] != expected.ctx) begin
      fail($sformatf("pipe%0d response ctx %0d, expected ctx %0d (pop accepted at cycle %0d)", pipe,
                     rsp_ctx[pipe], expected.ctx, expected.accept_cycle));
      return;
    end
    if (expected.error) begin
      if (!rsp_error[pipe] || rsp_empty[pipe] || rsp_entry[pipe] != 64'd0)
        fail($sformatf("pipe%0d ctx %0d wrong-pipe pop answered error %0d empty %0d entry %h, expected error 1 empty 0 entry 0",
                       pipe, expected.ctx, rsp_error[pipe], rsp_empty[pipe], rsp_entry[pipe]));
      return;
    end
    if (expected.empty) begin
      if (!rsp_empty[pipe] || rsp_error[pipe] || rsp_entry[pipe] != 64'd0)
        fail($sformatf("pipe%0d ctx %0d empty pop answered empty %0d error %0d entry %h, expected empty 1 error 0 entry 0",
                       pipe, expected.ctx, rsp_empty[pipe], rsp_error[pipe], rsp_entry[pipe]));
      return;
    end
    if (rsp_empty[pipe]) begin
      fail($sformatf("pipe%0d ctx %0d pop answered empty, expected entry %h (depth %0d)", pipe, expected.ctx,
                     expected.entry, model.depth(expected.ctx) + 1));
      return;
    end
    lost = model.is_lost(expected.entry);
    if (rsp_error[pipe]) begin
      if (!lost)
        fail($sformatf("pipe%0d ctx %0d pop of position %0d answered error, expected entry %h below no loss watermark",
                       pipe, expected.ctx, expected.position, expected.entry));
      return;
    end
    if (lost && loss_strict) begin
      fail($sformatf("pipe%0d ctx %0d pop of position %0d answered entry %h without error, expected rsp_error (lost by a failed fill)",
                     pipe, expected.ctx, expected.position, rsp_entry[pipe]));
      return;
    end
    if (rsp_entry[pipe] != expected.entry)
      fail($sformatf("pipe%0d ctx %0d pop of position %0d answered entry %h, expected %h", pipe, expected.ctx,
                     expected.position, rsp_entry[pipe], expected.entry));
  endfunction

  function automatic void accept(int pipe);
    longint wrong_before;
    longint overflow_before;
    wrong_before = model.wrong_pipe_count;
    overflow_before = model.overflow_count;
    if ($isunknown({req_pop[pipe], req_ctx[pipe]}))
      fail($sformatf("pipe%0d bench drove an unknown request", pipe));
    model.accept(pipe, req_pop[pipe], req_ctx[pipe], req_entry[pipe], core_cycle);
    if (req_pop[pipe] && int'(req_ctx[pipe][6:5]) == pipe)
      pop_near_pages(req_ctx[pipe], model.depth(req_ctx[pipe]));
    if (model.wrong_pipe_count != wrong_before)
      status_event_time[WRONG_PIPE_BIT] = $realtime;
    if (model.overflow_count != overflow_before)
      status_event_time[OVERFLOW_BIT] = $realtime;
    accepted_ops++;
    if (req_pop[pipe])
      accepted_pops++;
    if (window_on) begin
      window_ops++;
      if (window_first < 0)
        window_first = core_cycle;
      window_last = core_cycle;
      if (int'(req_ctx[pipe][6:5]) == pipe && marked_depth_low[pipe] > 0
          && model.depth(req_ctx[pipe]) + (req_pop[pipe] ? 1 : 0) > marked_depth_low[pipe])
        window_marked_ops++;
    end
  endfunction

  // CORE MONITOR AND DRIVERS
  always @(posedge clk_core) begin
    bit accepted [NUM_PIPES];
    core_cycle++;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;
    if (core_reset_edges >= 3)
      core_checks_on = 1'b1;

    // Failed fills reach the model before any pop that waits for them is answered
    while (u_memory.failed_reads.size() != 0)
      failed_fill(u_memory.failed_reads.pop_front());
    while (u_memory.page_events.size() != 0)
      page_burst(u_memory.page_events.pop_front(), u_memory.page_event_addr.pop_front());

    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      accepted[pipe] = 1'b0;
      if (!core_checks_on)
        continue;
      if ($isunknown({req_ready[pipe], rsp_valid[pipe]})) begin
        fail($sformatf("pipe%0d ready or response valid unknown", pipe));
        continue;
      end
      accepted[pipe] = req_valid[pipe] && req_ready[pipe];

      // Flags without a response, on every edge including those in and right after a core reset
      if (!rsp_valid[pipe] && (rsp_empty[pipe] !== 1'b0 || rsp_error[pipe] !== 1'b0))
        fail($sformatf("pipe%0d rsp_empty %b and rsp_error %b while rsp_valid is 0, expected both 0", pipe,
                       rsp_empty[pipe], rsp_error[pipe]));

      // RESPONSES
      // A response on the first edge of a core reset is discarded with the rest of the pipe.
      if (rsp_valid[pipe]) begin
        if (core_reset_edges >= 2)
          fail($sformatf("pipe%0d response during core reset", pipe));
        else if (core_reset_edges == 0)
          check_response(pipe);
      end
      if (rsp_credit[pipe])
        credits[pipe]++;

      // REQUESTS
      if (core_reset_edges >= 2 && req_ready[pipe])
        fail($sformatf("pipe%0d ready during core reset", pipe));
      if (core_release_edges == 9 && !req_ready[pipe])
        fail($sformatf("pipe%0d not ready 8 edges after the core reset", pipe));
      if (accepted[pipe] && core_reset_edges == 0)
        accept(pipe);
      if (accepted[pipe])
        void'(ops[pipe].pop_front());

      // LIVENESS
      if (req_valid[pipe] && !req_ready[pipe] && rst_core_n)
        stall_cycles[pipe]++;
      else
        stall_cycles[pipe] = 0;
      if (stall_cycles[pipe] > stall_bound && !stall_reported[pipe]) begin
        fail($sformatf("pipe%0d request not accepted for %0d cycles; %s", pipe, stall_cycles[pipe], axi_state()));
        stall_reported[pipe] = 1'b1;
      end
      if (model.has_expected(pipe) && core_cycle - model.oldest(pipe).accept_cycle > pop_bound && !late_reported[pipe]) begin
        fail($sformatf("pipe%0d pop of ctx %0d (position %0d) accepted at cycle %0d still unanswered; %s", pipe,
                       model.oldest(pipe).ctx, model.oldest(pipe).position, model.oldest(pipe).accept_cycle, axi_state()));
        late_reported[pipe] = 1'b1;
      end
    end

    if (core_reset_edges == 1 && core_checks_on)
      apply_core_reset();

    // DRIVE
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (!core_checks_on || !drivers_on) begin
        req_valid[pipe] <= 1'b0;
        rsp_credit[pipe] <= 1'b0;
        continue;
      end
      if (!req_valid[pipe] || accepted[pipe]) begin
        if (ops[pipe].size() != 0 && chance(valid_percent[pipe], DRIVER_STREAM + pipe)) begin
          req_valid[pipe] <= 1'b1;
          req_pop[pipe] <= ops[pipe][0].pop;
          req_ctx[pipe] <= ops[pipe][0].ctx;
          req_entry[pipe] <= ops[pipe][0].entry;
        end
        else begin
          req_valid[pipe] <= 1'b0;
        end
      end
      if (credit_due[pipe].size() != 0 && credit_due[pipe][0] <= core_cycle && rst_core_n) begin
        rsp_credit[pipe] <= 1'b1;
        void'(credit_due[pipe].pop_front());
      end
      else begin
        rsp_credit[pipe] <= 1'b0;
      end
    end

    if (window_on) begin
      int taken;
      taken = 0;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        taken += accepted[pipe];
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        if (req_valid[pipe] && !req_ready[pipe]) begin
          window_held[pipe]++;
          window_held_pushes += !req_pop[pipe];
          window_conflicts += taken != 0;
        end
        if (!req_valid[pipe])
          window_idle[pipe]++;
      end
    end
  end

  function automatic void open_window();
    window_on = 1'b1;
    window_ops = 0;
    window_first = -1;
    window_held_pushes = 0;
    window_conflicts = 0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      window_held[pipe] = 0;
      window_idle[pipe] = 0;
    end
  endfunction

  function automatic void report_window(string name);
    $display("%s window: %0d ops in %0d cycles; held %0d %0d %0d %0d (%0d on pushes), idle %0d %0d %0d %0d cycles per pipe",
             name, window_ops, window_last - window_first + 1, window_held[0], window_held[1], window_held[2],
             window_held[3], window_held_pushes, window_idle[0], window_idle[1], window_idle[2], window_idle[3]);
  endfunction

  // BURSTS PER PAGE
  // A page is written again only after it came back by a fill, after a failed write, or after a pop came within two
  // pages of it, which may cancel its spill. It is read only after a write of it got OKAY since its last fill.
  bit          page_bound_on = 1'b1;
  int          page_writes [logic [47:0]];
  bit          page_readable [logic [47:0]];
  bit          page_reached [logic [47:0]];
  logic [47:0] watched [NUM_CTX][$];
  int          context_writes [NUM_CTX] = '{default: 0};

  function automatic int page_context(logic [47:0] addr);
    for (int pipe = 0; pipe < 4; pipe++)
      if (u_memory.region_on && addr[47:21] == u_memory.region[pipe])
        return pipe * 32 + int'(addr[20:16]);
    return -1;
  endfunction

  function automatic void page_burst(page_event_t kind, logic [47:0] addr);
    int ctx;
    ctx = page_context(addr);
    case (kind)
      PAGE_WRITE: begin
        if (page_bound_on && page_writes.exists(addr) && page_writes[addr] > 0 && !page_reached[addr])
          fail($sformatf("page %h of ctx %0d written again with no fill, failed write or pop near it since", addr, ctx));
        page_writes[addr] = page_writes.exists(addr) ? page_writes[addr] + 1 : 1;
        page_reached[addr] = 1'b0;
        if (ctx >= 0) begin
          watched[ctx].push_back(addr);
          context_writes[ctx]++;
        end
      end
      PAGE_WRITE_ERROR, PAGE_WRITE_RETRY: begin
        page_writes[addr] = 0;
      end
      PAGE_WRITE_OKAY: begin
        page_readable[addr] = 1'b1;
      end
      PAGE_READ: begin
        if (page_bound_on && !(page_readable.exists(addr) && page_readable[addr]))
          fail($sformatf("page %h of ctx %0d read with no completed write since its last fill", addr, ctx));
        page_readable[addr] = 1'b0;
        page_writes[addr] = 0;
        if (ctx >= 0)
          for (int index = 0; index < watched[ctx].size(); index++)
            if (watched[ctx][index] == addr) begin
              watched[ctx].delete(index);
              break;
            end
      end
      default: begin
        page_readable[addr] = 1'b1;
      end
    endcase
  endfunction

  function automatic void pop_near_pages(int ctx, int depth_after);
    for (int index = 0; index < watched[ctx].size(); index++)
      if (int'(watched[ctx][index][15:6]) * 8 + 16 >= depth_after)
        page_reached[watched[ctx][index]] = 1'b1;
  endfunction

  function automatic void failed_fill(logic [47:0] addr);
    for (int pipe = 0; pipe < 4; pipe++)
      if (u_memory.region_on && addr[47:21] == u_memory.region[pipe]) begin
        model.fill_failed(pipe * 32 + int'(addr[20:16]), int'(addr[15:6]));
        status_event_time[FILL_ERROR_BIT] = $realtime;
        return;
      end
    fail($sformatf("failed fill of %h, outside every spill region", addr));
  endfunction

  initial begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      req_valid[pipe] = 1'b0;
      req_pop[pipe] = 1'b0;
      req_ctx[pipe] = 7'(pipe * 32);
      req_entry[pipe] = '0;
      rsp_credit[pipe] = 1'b0;
      credits[pipe] = CREDITS;
    end
  end

  // AXI RESETS
  longint axi_resets = 0;
  always @(negedge rst_axi_n)
    if (core_checks_on)
      axi_resets++;

  // REGISTER PORT MONITOR
  longint reg_cycle = 0;
  int     reg_reset_edges = 0;
  int     core_reset_reg_edges = 0;
  int     core_release_reg_edges = 0;
  bit     reg_checks_on = 0;
  bit     reg_history = 0;
  logic   reg_ack_seen;
  logic   reg_req_seen;
  logic [31:0] reg_rdata_seen;

  always @(posedge clk_reg) begin
    reg_cycle++;
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    core_reset_reg_edges = rst_core_n ? 0 : core_reset_reg_edges + 1;
    core_release_reg_edges = rst_core_n ? core_release_reg_edges + 1 : 0;
    if (reg_reset_edges >= 3)
      reg_checks_on = 1'b1;
    if (reg_checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_reset_edges >= 2 && reg_ack)
        fail("reg_ack high during register reset");
      if (reg_reset_edges == 0 && reg_history) begin
        if (reg_ack && !reg_ack_seen && !reg_req_seen)
          fail("reg_ack rose with no request");
        if (!reg_ack && reg_ack_seen && reg_req_seen)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_seen && reg_rdata !== reg_rdata_seen)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_seen, reg_rdata));
        // The acknowledge level needs up to three register cycles to cross, so the core reset is judged from the fourth.
        if (core_reset_reg_edges >= 4 && reg_ack != reg_ack_seen)
          fail("reg_ack changed during a core reset");
      end
      reg_history = reg_reset_edges == 0;
      reg_ack_seen = reg_ack;
      reg_req_seen = reg_req;
      reg_rdata_seen = reg_rdata;
    end
  end

  // The requester sits in the register domain, so its reset drops the request at once
  always @(negedge rst_reg_n)
    reg_req <= 1'b0;

  // REGISTER MODEL
  logic [26:0] spill_base [4];
  int          spill_low = 0;
  int          spill_high = 0;
  bit          spill_base_either [4] = '{default: 0};
  logic [26:0] spill_base_other [4];
  bit          thresholds_either = 0;
  int          spill_low_other = 0;
  int          spill_high_other = 0;
  longint      spill_count_seen = 0;
  longint      fill_count_seen = 0;
  longint      write_okay_at_reset = 0;
  longint      read_done_at_reset = 0;
  bit          axi_errors_strict = 1'b1;
  bit          counters_strict = 1'b1;

  function automatic void reset_registers();
    for (int pipe = 0; pipe < 4; pipe++) begin
      spill_base[pipe] = '0;
      spill_base_either[pipe] = 1'b0;
    end
    spill_low = 32;
    spill_high = 64;
    thresholds_either = 1'b0;
    spill_count_seen = 0;
    fill_count_seen = 0;
    write_okay_at_reset = u_memory.write_okay;
    read_done_at_reset = u_memory.read_done;
  endfunction

  function automatic void model_write(logic [5:0] addr, logic [31:0] data);
    if (addr <= 6'h03) begin
      spill_base[addr] = data[26:0];
    end
    else if (addr == SPILL_LOW) begin
      spill_low = int'(data[9:0]) > spill_high ? spill_high : int'(data[9:0]);
    end
    else if (addr == SPILL_HIGH) begin
      spill_high = int'(data[9:0]) > free_limit ? free_limit : int'(data[9:0]);
      if (spill_low > spill_high)
        spill_low = spill_high;
    end
  endfunction

  // An event reaches its STATUS bit or counter within 32 core cycles
  localparam real EFFECT_NS = 40.0;

  // One bit of STATUS: 1 when known set, 0 when known clear, 2 when either may be read
  function automatic int status_expected(int bit_index, real request_time);
    if (status_event_time[bit_index] > status_clear_end[bit_index]
        && status_event_time[bit_index] + EFFECT_NS < request_time)
      return 1;
    if ((status_event_time[bit_index] == 0.0 || status_event_time[bit_index] + EFFECT_NS < status_clear_start[bit_index])
        && status_clear_end[bit_index] < request_time)
      return 0;
    return 2;
  endfunction

  function automatic longint completed_before(ref real times [$], input real limit);
    longint count;
    count = 0;
    foreach (times[index])
      if (times[index] < limit)
        count++;
    return count;
  endfunction

  function automatic void check_read(logic [5:0] addr, logic [31:0] data, real request_time);
    logic [31:0] expected;
    if ($isunknown(data)) begin
      fail($sformatf("register %h read %h with unknown bits", addr, data));
      return;
    end
    if (addr <= 6'h03) begin
      expected = {5'd0, spill_base[addr]};
      if (data != expected && !(spill_base_either[addr] && data == {5'd0, spill_base_other[addr]}))
        fail($sformatf("SPILL_BASE%0d read %h, expected %h", addr, data, expected));
    end
    else if (addr == SPILL_LOW) begin
      if (data != 32'(spill_low) && !(thresholds_either && data == 32'(spill_low_other)))
        fail($sformatf("SPILL_LOW read %0d, expected %0d", data, spill_low));
    end
    else if (addr == SPILL_HIGH) begin
      if (data != 32'(spill_high) && !(thresholds_either && data == 32'(spill_high_other)))
        fail($sformatf("SPILL_HIGH read %0d, expected %0d", data, spill_high));
    end
    else if (addr == STATUS) begin
      if (u_memory.last_write_error_time > status_event_time[SPILL_ERROR_BIT])
        status_event_time[SPILL_ERROR_BIT] = u_memory.last_write_error_time;
      if (data[31:4] != 0)
        fail($sformatf("STATUS read %h with bits above 3", data));
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        int want;
        want = status_expected(bit_index, request_time);
        if (bit_index >= SPILL_ERROR_BIT && !axi_errors_strict && want == 1)
          want = 2;
        if (want != 2 && int'(data[bit_index]) != want)
          fail($sformatf("STATUS bit %0d read %0d, expected %0d", bit_index, data[bit_index], want));
      end
    end
    else if (addr == FREE_PAGES) begin
      if (data > pages)
        fail($sformatf("FREE_PAGES read %0d, above the page count", data));
    end
    else if (addr == SPILL_COUNT) begin
      longint low;
      low = counters_strict ? completed_before(u_memory.write_okay_times, request_time - EFFECT_NS) - write_okay_at_reset
                            : spill_count_seen;
      if (low < spill_count_seen)
        low = spill_count_seen;
      if (longint'(data) < low || longint'(data) > u_memory.write_okay - write_okay_at_reset)
        fail($sformatf("SPILL_COUNT read %0d, expected %0d to %0d", data, low, u_memory.write_okay - write_okay_at_reset));
      spill_count_seen = longint'(data);
    end
    else if (addr == FILL_COUNT) begin
      longint low;
      low = counters_strict ? completed_before(u_memory.read_done_times, request_time - EFFECT_NS) - read_done_at_reset
                            : fill_count_seen;
      if (low < fill_count_seen)
        low = fill_count_seen;
      if (longint'(data) < low || longint'(data) > u_memory.read_done - read_done_at_reset)
        fail($sformatf("FILL_COUNT read %0d, expected %0d to %0d", data, low, u_memory.read_done - read_done_at_reset));
      fill_count_seen = longint'(data);
    end
    else if (addr == CONFIG) begin
      if (config_known) begin
        if (data != {6'd0, 10'(pages), 11'd0, 5'(num_banks)})
          fail($sformatf("CONFIG read %h, expected %h", data, {6'd0, 10'(pages), 11'd0, 5'(num_banks)}));
      end
      else if (data[31:26] != 0 || data[15:5] != 0 || data[4:0] < 5'd12 || data[4:0] > 5'd16
               || int'(data[25:16]) != 32 * int'(data[4:0])) begin
        fail($sformatf("CONFIG read %h, expected 12 to 16 banks in bits 4:0 and 32 pages a bank in bits 25:16", data));
      end
      else begin
        set_size(int'(data[4:0]));
        config_known = 1'b1;
      end
    end
    else if (data != 32'd0) begin
      fail($sformatf("unmapped register %h read %h", addr, data));
    end
  endfunction

  // REGISTER ACCESS
  // The acknowledge rises and falls within 6 register edges, or within 8 edges of the release of a core reset
  // that overlapped the access. done is 0 when a register reset cut the access short.
  localparam int ACK_EDGES = 6;
  localparam int RELEASE_ACK_EDGES = 8;

  function automatic bit ack_late(int waited, bit core_reset_seen);
    if (!rst_core_n)
      return 1'b0;
    if (core_reset_seen)
      return core_release_reg_edges > RELEASE_ACK_EDGES && waited > ACK_EDGES;
    return waited > ACK_EDGES;
  endfunction

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data, output logic [31:0] read_data,
                            output bit done);
    real request_time;
    int  waited;
    bit  core_reset_seen;
    done = 1'b0;
    read_data = '0;
    waited = 0;
    @(posedge clk_reg);
    while (!rst_reg_n || reg_ack) begin
      @(posedge clk_reg);
      if (reg_ack && rst_core_n && core_release_reg_edges > RELEASE_ACK_EDGES)
        waited++;
      if (waited == 20)
        fail("reg_ack stays high with no request");
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? data : 32'(random64());
    request_time = $realtime;
    if (write) begin
      if (addr <= 6'h03) begin
        spill_base_other[addr] = spill_base[addr];
        spill_base_either[addr] = 1'b1;
      end
      if (addr == SPILL_LOW || addr == SPILL_HIGH) begin
        spill_low_other = spill_low;
        spill_high_other = spill_high;
        thresholds_either = 1'b1;
      end
      if (addr == STATUS)
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (data[bit_index])
            status_clear_start[bit_index] = request_time;
      model_write(addr, data);
    end

    // ACKNOWLEDGE
    waited = 0;
    core_reset_seen = !rst_core_n;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        return;
      if (reg_ack)
        break;
      waited++;
      core_reset_seen |= !rst_core_n;
      if (ack_late(waited, core_reset_seen)) begin
        fail($sformatf("register access to %h not acknowledged after %0d register edges", addr, waited));
        reg_req <= 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    if (write) begin
      if (addr <= 6'h03)
        spill_base_either[addr] = 1'b0;
      if (addr == SPILL_LOW || addr == SPILL_HIGH)
        thresholds_either = 1'b0;
      if (addr == STATUS)
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (data[bit_index])
            status_clear_end[bit_index] = $realtime;
    end
    else begin
      check_read(addr, read_data, request_time);
    end

    // RELEASE
    reg_req <= 1'b0;
    waited = 0;
    core_reset_seen = !rst_core_n;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n || !reg_ack)
        break;
      waited++;
      core_reset_seen |= !rst_core_n;
      if (ack_late(waited, core_reset_seen)) begin
        fail($sformatf("reg_ack still high %0d register edges after reg_req fell", waited));
        return;
      end
    end
    done = 1'b1;
  endtask

  // One process performs every access, so the access code is built once. Callers queue a request and wait for
  // its turn to complete.
  typedef struct {
    bit          write;
    logic [5:0]  addr;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  longint       reg_requested = 0;
  longint       reg_completed = 0;
  logic [31:0]  reg_result;
  bit           reg_result_done = 0;

  initial begin
    reg_request_t request;
    forever begin
      while (reg_requests.size() == 0)
        @(posedge clk_reg);
      request = reg_requests[0];
      reg_access(request.write, request.addr, request.data, reg_result, reg_result_done);
      void'(reg_requests.pop_front());
      reg_completed++;
    end
  end

  task automatic reg_call(input bit write, input logic [5:0] addr, input logic [31:0] data, output logic [31:0] result,
                          output bit done);
    reg_request_t request;
    longint ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    ticket = reg_requested;
    reg_requested++;
    reg_requests.push_back(request);
    while (reg_completed <= ticket)
      @(posedge clk_reg or reg_completed);
    result = reg_result;
    done = reg_result_done;
  endtask

  task automatic reg_write_word(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_call(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read_word(input logic [5:0] addr, output logic [31:0] data);
    bit done;
    reg_call(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_check(input logic [5:0] addr);
    logic [31:0] data;
    reg_read_word(addr, data);
  endtask

  // STIMULUS HELPERS
  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // Processes started with fork and join_none count themselves in running
  int running = 0;

  task automatic join_running();
    while (running != 0)
      @(posedge clk_core);
  endtask

  // Background traffic gives way to any other sender waiting on the same pipe
  int senders_waiting [NUM_PIPES] = '{default: 0};

  task automatic send(int pipe, bit pop, int ctx, bit low_priority = 1'b0);
    op_t op;
    if (!low_priority)
      senders_waiting[pipe]++;
    while (ops[pipe].size() >= QUEUE_AHEAD || traffic_paused || (low_priority && senders_waiting[pipe] != 0))
      @(posedge clk_core);
    if (!low_priority)
      senders_waiting[pipe]--;
    op.pop = pop;
    op.ctx = 7'(ctx);
    op.entry = pop ? random64(GENERATOR_STREAM + pipe) : new_entry(ctx, GENERATOR_STREAM + pipe);
    ops[pipe].push_back(op);
    if (int'(op.ctx[6:5]) == pipe) begin
      if (pop && planned_depth[ctx] > 0)
        planned_depth[ctx]--;
      else if (!pop && planned_depth[ctx] < MAX_DEPTH)
        planned_depth[ctx]++;
    end
  endtask

  // Random walk of the depths of some contexts of a pipe within [low, high]
  task automatic traffic(int pipe, int count, int first, int number, int low, int high, int push_percent,
                         bit low_priority = 1'b0);
    for (int index = 0; index < count && !traffic_stop; index++) begin
      int ctx;
      bit pop;
      ctx = pipe * 32 + first + below(number, GENERATOR_STREAM + pipe);
      if (planned_depth[ctx] <= low)
        pop = 1'b0;
      else if (planned_depth[ctx] >= high)
        pop = 1'b1;
      else
        pop = !chance(push_percent, GENERATOR_STREAM + pipe);
      send(pipe, pop, ctx, low_priority);
    end
  endtask

  // Grow every listed context of a pipe to depth, one push each in turn
  task automatic grow(int pipe, int first, int number, int depth);
    bit more;
    do begin
      more = 1'b0;
      for (int index = 0; index < number; index++) begin
        int ctx;
        ctx = pipe * 32 + first + index;
        if (planned_depth[ctx] < depth) begin
          send(pipe, 1'b0, ctx);
          more = 1'b1;
        end
      end
    end while (more);
  endtask

  // Pop every listed context of a pipe down to depth, one pop each in turn
  task automatic shrink(int pipe, int first, int number, int depth);
    bit more;
    do begin
      more = 1'b0;
      for (int index = 0; index < number; index++) begin
        int ctx;
        ctx = pipe * 32 + first + index;
        if (planned_depth[ctx] > depth) begin
          send(pipe, 1'b1, ctx);
          more = 1'b1;
        end
      end
    end while (more);
  endtask

  function automatic bit pipes_idle();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (ops[pipe].size() != 0 || req_valid[pipe] || model.has_expected(pipe))
        return 1'b0;
    return 1'b1;
  endfunction

  // One pipe has nothing queued, offered or unanswered
  task automatic wait_pipes_idle_on(int pipe);
    int waited;
    waited = 0;
    while (ops[pipe].size() != 0 || req_valid[pipe] || model.has_expected(pipe)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("pipe%0d did not drain", pipe));
        return;
      end
    end
  endtask

  task automatic wait_pipes_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!pipes_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("pipes did not drain");
        return;
      end
    end
  endtask

  // Wait until no AXI burst is in flight and the port has been idle for quiet_cycles
  task automatic wait_axi_quiet(int quiet_cycles, int limit = 40000);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      waited++;
      if (u_memory.quiet() && !axi_awvalid && !axi_arvalid && !axi_wvalid
          && u_memory.cycle - u_memory.last_activity > quiet_cycles)
        return;
      if (waited > limit) begin
        fail($sformatf("AXI port still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic drain_all();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          shrink(p, 0, 32, 0);
          running--;
        end
      join_none
    end
    join_running();
    wait_pipes_idle();
  endtask

  // Address bits 47:16 of a context's part of its spill region
  function automatic logic [31:0] context_block(int ctx);
    return {u_memory.region[ctx / 32], 5'(ctx % 32)};
  endfunction

  // START
  task automatic start_up();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_reg_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period + 7.3);
    rst_axi_n = 1'b1;
    #(3.1);
    rst_reg_n = 1'b1;
    #(1.7);
    rst_core_n = 1'b1;
    drivers_on = 1'b1;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      int waited;
      waited = 0;
      while (req_ready[pipe] !== 1'b1 && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (req_ready[pipe] !== 1'b1)
        fail($sformatf("pipe%0d not ready after reset", pipe));
    end
    read_config();
    empty_sweep();
  endtask

  task automatic read_config();
    logic [31:0] data;
    reg_read_word(CONFIG, data);
    $display("CONFIG %h: %0d banks, %0d pages, home pages %0d %0d %0d %0d", data, num_banks, pages, home_pages[0],
             home_pages[1], home_pages[2], home_pages[3]);
  endtask

  task automatic program_regions();
    for (int pipe = 0; pipe < 4; pipe++) begin
      logic [26:0] base;
      base = 27'(random64());
      base[1:0] = 2'(pipe);
      u_memory.region[pipe] = base;
      reg_write_word(SPILL_BASE0 + 6'(pipe), {5'd0, base});
    end
    u_memory.region_on = 1'b1;
  endtask

  // Restore the bases after a core reset, with the same values
  task automatic restore_regions();
    for (int pipe = 0; pipe < 4; pipe++)
      reg_write_word(SPILL_BASE0 + 6'(pipe), {5'd0, u_memory.region[pipe]});
  endtask

  task automatic set_thresholds(int low, int high);
    reg_write_word(SPILL_HIGH, 32'(high));
    reg_write_word(SPILL_LOW, 32'(low));
    reg_write_word(SPILL_HIGH, 32'(high));
    reg_check(SPILL_LOW);
    reg_check(SPILL_HIGH);
  endtask

  task automatic read_all_registers();
    for (int addr = 0; addr < 64; addr++)
      reg_check(6'(addr));
  endtask

  // With every stack empty and nothing in flight, each page is free, prefetched or the spare of a context that held
  // entries since the last core reset
  task automatic check_free_pages_idle();
    logic [31:0] free;
    int low;
    low = free_limit - model.touched_count();
    reg_read_word(FREE_PAGES, free);
    if (free < low || free > free_limit)
      fail($sformatf("FREE_PAGES %0d with every stack empty, expected %0d to %0d", free, low, free_limit));
  endtask

  // At rest the counters equal the completed bursts since the last core reset. After a core reset, bursts issued
  // before it may still complete and are not counted, so only those issued 200 ns after its release must be.
  task automatic check_counters_idle();
    logic [31:0] count;
    longint high;
    longint low;
    reg_read_word(SPILL_COUNT, count);
    high = u_memory.write_okay - write_okay_at_reset;
    low = core_resets == 0 ? high : completed_before(u_memory.write_okay_issued, 1.0e12)
                                    - completed_before(u_memory.write_okay_issued, core_release_time + 200.0);
    if (longint'(count) < low || longint'(count) > high)
      fail($sformatf("SPILL_COUNT %0d at rest, expected %0d to %0d completed writes", count, low, high));
    reg_read_word(FILL_COUNT, count);
    high = u_memory.read_done - read_done_at_reset;
    low = core_resets == 0 ? high : completed_before(u_memory.read_done_issued, 1.0e12)
                                    - completed_before(u_memory.read_done_issued, core_release_time + 200.0);
    if (longint'(count) < low || longint'(count) > high)
      fail($sformatf("FILL_COUNT %0d at rest, expected %0d to %0d completed reads", count, low, high));
  endtask

  real core_release_time = 0.0;
  always @(posedge rst_core_n)
    core_release_time = $realtime;

  task automatic check_no_spill_traffic();
    if (u_memory.write_bursts != 0 || u_memory.read_bursts != 0)
      fail($sformatf("%0d write and %0d read bursts in a run that must not spill", u_memory.write_bursts, u_memory.read_bursts));
  endtask

  // FINISH
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d cycles=%0d ops=%0d pops=%0d responses=%0d error_responses=%0d writes=%0d reads=%0d write_errors=%0d read_errors=%0d core_resets=%0d axi_resets=%0d errors=%0d",
             test_name, seed, core_cycle, accepted_ops, accepted_pops, responses, error_responses, u_memory.write_bursts,
             u_memory.read_bursts, u_memory.write_errors, u_memory.read_errors, core_resets, axi_resets, all_errors());
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  longint watchdog_cycles = 60000;
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if (all_errors() >= 40) begin
      $display("ERROR too many failures, stopping");
      finish_run();
    end
  end

  // Hang guard in simulated time, in case the core clock or the bench stops
  initial begin
    #(200_000.0);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

  `include "svu_tb_tests.sv"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = 64'h9e37_79b9_7f4a_7c15 * 64'(stream + 1) ^ 64'(seed) * 64'h1000_0000_01b3;
    u_memory.seed ^= 64'(seed) * 64'h0100_0193;
    for (int index = 0; index < 4; index++) begin
      status_event_time[index] = 0;
      status_clear_start[index] = 0;
      status_clear_end[index] = 0;
    end
    reset_registers();
    $display("START test=%s seed=%0d core_period=%0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":   test_workload();
      "disjoint":   test_disjoint();
      "latency":    test_latency();
      "spill":      test_spill();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_reg":  test_reset_reg();
      "reset_all":  test_reset_all();
      "registers":  test_registers();
      "directed":   test_directed();
      "counterexamples": test_counterexamples();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
