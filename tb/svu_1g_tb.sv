// Testbench of the 1.0 GHz grade, with the AXI clock drifting against the core clock and each reset at its minimum length.
`include "svu_model.sv"
`include "svu_axi_memory.sv"

module svu_1g_tb;

  localparam int NUM_PIPES = 4;
  localparam int NUM_CTX = 128;
  localparam int CREDITS = 12;
  localparam int QUEUE_AHEAD = 4;
  localparam int PAGES = 384;
  localparam int FREE_AT_REST = 376;                    // pages less the eight prefetched ones
  localparam logic [31:0] CONFIG_VALUE = 32'h0180_000C; // 384 pages, 12 banks

  // Minimum reset lengths and the bounds after a release
  localparam real CORE_RESET_NS = 80.0;
  localparam real AXI_RESET_NS = 32.0;
  localparam real REG_RESET_NS = 80.0;
  localparam int  READY_EDGES = 8;
  localparam int  ACK_EDGES = 6;
  localparam int  RELEASE_ACK_EDGES = 8;
  localparam int  LINK_CORE_CYCLES = 8;

  // The AXI end of a crossing sees a core reset after three clk_axi edges and stops taking commands at the fourth
  // (Plan of the stack virtualization unit, section Resets), so a valid first seen within four edges of the core reset
  // still carries a command of before it.
  localparam int  CORE_RESET_SEEN_AXI_EDGES = 4;

  // After an AXI reset a fill is issued again within the 8 core cycles that the release takes to reach the core and
  // a command crossing, taken as 8 AXI cycles. A spill also copies its page from the bank again, which may wait 16
  // cycles for the bank and takes 8 reads.
  localparam int  REISSUE_AXI_CYCLES = 8;
  localparam int  COPY_CORE_CYCLES = 16 + 8;

  localparam int  STALL_BOUND = 5000;
  localparam int  POP_BOUND = 5000;
  localparam int  BURST_BOUND = 6000;

  // Register map
  localparam logic [5:0] SPILL_BASE0 = 6'h00;
  localparam logic [5:0] SPILL_LOW = 6'h04;
  localparam logic [5:0] SPILL_HIGH = 6'h05;
  localparam logic [5:0] STATUS = 6'h06;
  localparam logic [5:0] FREE_PAGES = 6'h07;
  localparam logic [5:0] SPILL_COUNT = 6'h08;
  localparam logic [5:0] FILL_COUNT = 6'h09;
  localparam logic [5:0] CONFIG = 6'h0A;

  // Which reset a task applies
  localparam int CORE = 0;
  localparam int AXI = 1;
  localparam int REG = 2;
  localparam int ALL = 3;

  // RUN STATE
  string  test_name = "core_alone";
  int     seed = 1;
  int     error_count = 0;
  bit     finished = 1'b0;
  longint core_cycle = 0;
  longint axi_cycle = 0;

  // CLOCKS
  // clk_axi is 4 ps slower than clk_core, so the phase between them walks through a whole period every 250 cycles.
  // The first edges are an odd number of picoseconds apart, so no core edge ever meets an AXI edge.
  localparam longint CORE_FIRST_PS = 310;
  localparam longint AXI_FIRST_PS = 137;
  localparam longint REG_FIRST_PS = 3710;
  real    core_period = 1.0;
  real    axi_period = 1.004;
  real    reg_period = 10.0;
  longint core_half_ps = 500;
  longint axi_half_ps = 502;
  longint reg_half_ps = 5000;
  logic   clk_core = 1'b0;
  logic   clk_axi = 1'b0;
  logic   clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    core_half_ps = longint'(core_period * 500.0);
    #(real'(CORE_FIRST_PS) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(real'(core_half_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(core_half_ps) / 1000.0);
    end
  end

  initial begin
    void'($value$plusargs("axi_period_ns=%f", axi_period));
    axi_half_ps = longint'(axi_period * 500.0);
    #(real'(AXI_FIRST_PS) / 1000.0);
    forever begin
      clk_axi = 1'b1;
      #(real'(axi_half_ps) / 1000.0);
      clk_axi = 1'b0;
      #(real'(axi_half_ps) / 1000.0);
    end
  end

  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    reg_half_ps = longint'(reg_period * 500.0);
    #(real'(REG_FIRST_PS) / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(real'(reg_half_ps) / 1000.0);
      clk_reg = 1'b0;
      #(real'(reg_half_ps) / 1000.0);
    end
  end

  // PORTS
  // The resets start released and fall before the first clock edge, so that the asynchronous clears see an edge
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic rst_reg_n = 1'b1;

  logic        req_valid [NUM_PIPES] = '{default: 1'b0};
  logic        req_ready [NUM_PIPES];
  logic        req_pop [NUM_PIPES] = '{default: 1'b0};
  logic [6:0]  req_ctx [NUM_PIPES] = '{default: '0};
  logic [63:0] req_entry [NUM_PIPES] = '{default: '0};
  logic        rsp_valid [NUM_PIPES];
  logic [6:0]  rsp_ctx [NUM_PIPES];
  logic [63:0] rsp_entry [NUM_PIPES];
  logic        rsp_empty [NUM_PIPES];
  logic        rsp_error [NUM_PIPES];
  logic        rsp_credit [NUM_PIPES] = '{default: 1'b0};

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

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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
  // Separate streams for the test program, each pipe's generator, driver and credits, and the register port keep the
  // stimulus independent of the order in which the simulator runs processes.
  localparam int STREAMS = 14;
  localparam int GENERATOR_STREAM = 1;
  localparam int DRIVER_STREAM = 5;
  localparam int CREDIT_STREAM = 9;
  localparam int REGISTER_STREAM = 13;

  longint unsigned random_state [STREAMS] = '{default: 64'd1};

  function automatic longint unsigned mix(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned random64(int stream = 0);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 7;
    random_state[stream] ^= random_state[stream] << 17;
    return random_state[stream];
  endfunction

  function automatic int below(int limit, int stream = 0);
    if (limit <= 0)
      return 0;
    return int'((random64(stream) >> 11) % 64'(limit));
  endfunction

  function automatic int between(int low, int high, int stream = 0);
    return low + below(high - low + 1, stream);
  endfunction

  function automatic bit chance(int percent, int stream = 0);
    return below(100, stream) < percent;
  endfunction

  function automatic real uniform(real low, real high, int stream = 0);
    return low + (high - low) * real'(random64(stream) >> 11) / 9007199254740992.0;
  endfunction

  // FAILURES
  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns core_cycle=%0d test=%s: %s", $realtime, core_cycle, test_name, text);
  endfunction

  function automatic int all_errors();
    return error_count + u_memory.error_count;
  endfunction

  // RESET INSTANTS
  longint core_resets = 0;
  real    core_release_at = 0.0;
  int     resets_on_bursts [2] = '{0, 0};  // core and AXI resets that fell with a burst open or offered
  int     resets_driven [3] = '{0, 0, 0};  // core, AXI and register resets that the bench asserted
  int     resets_seen [3] = '{0, 0, 0};    // the same, seen as falling edges
  bit     phase_bins [2][10] = '{default: '{default: 1'b0}};

  // The time is taken into a real first, since a cast of $realtime straight to an integer drops its fraction in Verilator
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit on_edge(longint at_ps, longint first_ps, longint half_ps);
    return at_ps >= first_ps && (at_ps - first_ps) % (2 * half_ps) == 0;
  endfunction

  function automatic bit off_edges(longint at_ps);
    return !on_edge(at_ps, CORE_FIRST_PS, core_half_ps) && !on_edge(at_ps, AXI_FIRST_PS, axi_half_ps)
           && !on_edge(at_ps, REG_FIRST_PS, reg_half_ps);
  endfunction

  function automatic bit bursts_busy();
    return u_memory.outstanding_writes() + u_memory.reads.size() != 0 || axi_awvalid || axi_arvalid || axi_wvalid;
  endfunction

  // A reset edge in the same time step as a rising clock edge leaves their order to the simulator, so an assertion
  // moves on by picoseconds until it and every possible release are clear of rising edges.
  task automatic step_off_edges();
    while (!off_edges(now_ps()) || !off_edges(now_ps() + longint'(CORE_RESET_NS * 1000.0))
           || !off_edges(now_ps() + longint'(AXI_RESET_NS * 1000.0)))
      #0.001;
  endtask

  // Phase of clk_axi against clk_core at an assertion, in tenths of a core period
  function automatic void note_phase(int kind);
    longint core_phase;
    longint axi_phase;
    longint period;
    period = 2 * core_half_ps;
    core_phase = (now_ps() - CORE_FIRST_PS) % period;
    axi_phase = (now_ps() - AXI_FIRST_PS) % (2 * axi_half_ps);
    phase_bins[kind][int'(((core_phase - axi_phase) % period + period) % period * 10 / period)] = 1'b1;
  endfunction

  function automatic int phase_count(int kind);
    int count;
    count = 0;
    for (int bin = 0; bin < 10; bin++)
      count += phase_bins[kind][bin];
    return count;
  endfunction

  task automatic pulse_core();
    step_off_edges();
    note_phase(0);
    resets_on_bursts[0] += bursts_busy();
    resets_driven[0]++;
    rst_core_n = 1'b0;
    core_release_at = $realtime + CORE_RESET_NS;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_axi();
    step_off_edges();
    note_phase(1);
    resets_on_bursts[1] += bursts_busy();
    resets_driven[1]++;
    rst_axi_n = 1'b0;
    #(AXI_RESET_NS);
    rst_axi_n = 1'b1;
  endtask

  task automatic pulse_reg();
    step_off_edges();
    resets_driven[2]++;
    rst_reg_n = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
  endtask

  task automatic pulse(int which);
    case (which)
      CORE: pulse_core();
      AXI: pulse_axi();
      REG: pulse_reg();
      default: begin
        step_off_edges();
        fork
          pulse_core();
          pulse_axi();
          pulse_reg();
        join
      end
    endcase
  endtask

  // EDGES FOR TEST PROGRAMS
  // Simulators differ in whether a process that waits on a clock edge resumes before or after the updates of that edge,
  // so test programs read the ports 1 ps after the edge, which gives the values that the edge drove in any simulator.
  task automatic core_edge();
    @(posedge clk_core);
    #0.001;
  endtask

  task automatic axi_edge();
    @(posedge clk_axi);
    #0.001;
  endtask

  task automatic reg_edge();
    @(posedge clk_reg);
    #0.001;
  endtask

  // A reset that the simulator drove without an event would skip the asynchronous clears, so the bench counts both
  always @(negedge rst_core_n)
    resets_seen[0]++;

  always @(negedge rst_axi_n)
    resets_seen[1]++;

  always @(negedge rst_reg_n)
    resets_seen[2]++;

  // Processes of one clock edge run in no fixed order, so edges since a release are counted from the release time
  real core_rise_time = 0.0;
  real reg_rise_time = 0.0;

  always @(posedge rst_core_n)
    core_rise_time = $realtime;

  always @(posedge rst_reg_n)
    reg_rise_time = $realtime;

  function automatic longint edges_upto(longint first_ps, longint half_ps, longint at_ps);
    return at_ps < first_ps ? 0 : (at_ps - first_ps) / (2 * half_ps) + 1;
  endfunction

  function automatic int reg_edges_since(real since);
    return int'(edges_upto(REG_FIRST_PS, reg_half_ps, now_ps())
                - edges_upto(REG_FIRST_PS, reg_half_ps, longint'(since * 1000.0)));
  endfunction

  // REFERENCE MODEL AND PIPE STATE
  svu_model model = new();

  typedef struct {
    logic        pop;
    logic [6:0]  ctx;
    logic [63:0] entry;
  } op_t;

  op_t    ops [NUM_PIPES][$];
  int     planned_depth [NUM_CTX] = '{default: 0};
  int     entry_sequence [NUM_CTX] = '{default: 0};
  int     valid_percent = 85;
  bit     drivers_on = 1'b0;
  bit     offered_queued [NUM_PIPES] = '{default: 1'b0};

  int     core_reset_edges = 0;
  int     core_release_edges = 0;
  bit     core_judged = 1'b0;          // the first core reset has acted
  int     credits [NUM_PIPES] = '{default: CREDITS};
  longint credit_due [NUM_PIPES][$];
  longint last_credit_due [NUM_PIPES] = '{default: 0};
  longint stall_cycles [NUM_PIPES] = '{default: 0};

  // First request after a core release, offered through the reset or raised at the first edge after it
  bit     first_held = 1'b1;
  bit     first_pop = 1'b1;
  bit     first_pending [NUM_PIPES] = '{default: 1'b0};
  bit     first_load [NUM_PIPES] = '{default: 1'b0};
  bit     ready_seen [NUM_PIPES] = '{default: 1'b0};
  int     ready_edge_max = 0;
  int     first_accept_edge_max = 0;

  // STATISTICS
  longint accepted_ops = 0;
  longint accepted_pops = 0;
  longint responses = 0;
  longint discarded_requests = 0;
  longint accepted_in_axi_reset = 0;
  longint accepted_in_reg_reset = 0;

  // ANCHOR
  // The acceptance of a request that leaves a chosen context at a chosen depth triggers anchor_event
  event   anchor_event;
  int     anchor_ctx = -1;
  int     anchor_depth = -1;
  real    anchor_time = 0.0;

  function automatic logic [63:0] new_entry(int ctx, int stream);
    logic [63:0] value;
    entry_sequence[ctx]++;
    value = random64(stream);
    value[63:57] = 7'(ctx);
    value[56] = 1'b0;
    value[55:32] = 24'(entry_sequence[ctx]);
    return value;
  endfunction

  function automatic op_t make_op(int pipe, bit pop, int ctx);
    op_t op;
    op.pop = pop;
    op.ctx = 7'(ctx);
    op.entry = pop ? 64'd0 : new_entry(ctx, GENERATOR_STREAM + pipe);
    return op;
  endfunction

  function automatic void replan();
    for (int ctx = 0; ctx < NUM_CTX; ctx++)
      planned_depth[ctx] = model.depth(ctx);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      for (int index = 0; index < ops[pipe].size(); index++)
        planned_depth[ops[pipe][index].ctx] += ops[pipe][index].pop
          ? (planned_depth[ops[pipe][index].ctx] > 0 ? -1 : 0) : 1;
  endfunction

  function automatic void check_response(int pipe);
    svu_model::response_t expected;
    int delay;
    responses++;
    if (credits[pipe] <= 0)
      fail($sformatf("pipe%0d response without a credit", pipe));
    credits[pipe]--;
    delay = below(2, CREDIT_STREAM + pipe);
    last_credit_due[pipe] = last_credit_due[pipe] + 1 > core_cycle + delay ? last_credit_due[pipe] + 1
                                                                            : core_cycle + delay;
    credit_due[pipe].push_back(last_credit_due[pipe]);
    if ($isunknown({rsp_ctx[pipe], rsp_empty[pipe], rsp_error[pipe], rsp_entry[pipe]})) begin
      fail($sformatf("pipe%0d response with unknown fields", pipe));
      return;
    end
    if (!model.has_expected(pipe)) begin
      fail($sformatf("pipe%0d response ctx %0d with no pop outstanding", pipe, rsp_ctx[pipe]));
      return;
    end
    expected = model.take(pipe);
    if (rsp_ctx[pipe] != expected.ctx)
      fail($sformatf("pipe%0d response ctx %0d, expected ctx %0d (pop accepted at cycle %0d)", pipe, rsp_ctx[pipe],
                     expected.ctx, expected.accept_cycle));
    else if (expected.empty && (!rsp_empty[pipe] || rsp_error[pipe] || rsp_entry[pipe] != 64'd0))
      fail($sformatf("pipe%0d ctx %0d pop of an empty stack answered empty %0d error %0d entry %h", pipe,
                     expected.ctx, rsp_empty[pipe], rsp_error[pipe], rsp_entry[pipe]));
    else if (!expected.empty && (rsp_empty[pipe] || rsp_error[pipe] || rsp_entry[pipe] != expected.entry))
      fail($sformatf("pipe%0d ctx %0d pop of position %0d answered empty %0d error %0d entry %h, expected entry %h",
                     pipe, expected.ctx, expected.position, rsp_empty[pipe], rsp_error[pipe], rsp_entry[pipe],
                     expected.entry));
  endfunction

  function automatic void accept(int pipe);
    if ($isunknown({req_pop[pipe], req_ctx[pipe]}))
      fail($sformatf("pipe%0d bench drove an unknown request", pipe));
    model.accept(pipe, req_pop[pipe], req_ctx[pipe], req_entry[pipe], core_cycle);
    accepted_ops++;
    accepted_pops += req_pop[pipe];
    accepted_in_axi_reset += !rst_axi_n;
    accepted_in_reg_reset += !rst_reg_n;
    if (int'(req_ctx[pipe]) == anchor_ctx && model.depth(anchor_ctx) == anchor_depth) begin
      anchor_ctx = -1;
      anchor_time = $realtime;
      -> anchor_event;
    end
  endfunction

  // Effects of a core reset at its first edge: stacks and owed responses go, credits start again at 12, and the
  // request offered at that edge is discarded with the rest of the pipe
  function automatic void core_reset_acts(bit accepted [NUM_PIPES]);
    core_resets += core_judged;
    model.reset();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      ops[pipe].delete();
      offered_queued[pipe] = 1'b0;
      credits[pipe] = CREDITS;
      stall_cycles[pipe] = 0;
      ready_seen[pipe] = 1'b0;
      first_pending[pipe] = 1'b1;
      first_load[pipe] = !(req_valid[pipe] && !accepted[pipe]);
    end
    replan();
    registers_reset();
  endfunction

  // CORE MONITOR AND PIPE DRIVERS
  always @(posedge clk_core) begin
    bit accepted [NUM_PIPES];
    core_cycle++;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;
    if (core_reset_edges == 2)
      core_judged = 1'b1;

    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      accepted[pipe] = 1'b0;
      if (!core_judged)
        continue;
      if ($isunknown({req_ready[pipe], rsp_valid[pipe], rsp_empty[pipe], rsp_error[pipe]})) begin
        fail($sformatf("pipe%0d unknown control output: req_ready %b rsp_valid %b rsp_empty %b rsp_error %b", pipe,
                       req_ready[pipe], rsp_valid[pipe], rsp_empty[pipe], rsp_error[pipe]));
        continue;
      end
      if (!rsp_valid[pipe] && (rsp_empty[pipe] || rsp_error[pipe]))
        fail($sformatf("pipe%0d rsp_empty %b and rsp_error %b while rsp_valid is 0", pipe, rsp_empty[pipe],
                       rsp_error[pipe]));

      // PORTS IN RESET
      if (core_reset_edges >= 2 && (req_ready[pipe] || rsp_valid[pipe]))
        fail($sformatf("pipe%0d req_ready %b rsp_valid %b at edge %0d of the core reset, expected both 0", pipe,
                       req_ready[pipe], rsp_valid[pipe], core_reset_edges));

      // RESPONSES AND CREDITS
      if (rsp_valid[pipe] && core_reset_edges == 0)
        check_response(pipe);
      if (rsp_credit[pipe] && core_reset_edges == 0)
        credits[pipe]++;

      // REQUESTS
      // A handshake at the first edge of a core reset is discarded with the rest of the pipe.
      accepted[pipe] = req_valid[pipe] && req_ready[pipe];
      if (accepted[pipe]) begin
        if (core_reset_edges == 0)
          accept(pipe);
        else
          discarded_requests++;
        if (offered_queued[pipe])
          void'(ops[pipe].pop_front());
        if (first_pending[pipe] && core_reset_edges == 0) begin
          first_pending[pipe] = 1'b0;
          if (core_release_edges > first_accept_edge_max)
            first_accept_edge_max = core_release_edges;
        end
      end

      // AFTER THE RELEASE
      // req_ready sampled at edge n was driven at edge n - 1, so edge 9 shows what the eighth edge left.
      if (core_release_edges >= 1 && core_release_edges <= READY_EDGES + 1) begin
        if (req_ready[pipe] && !ready_seen[pipe]) begin
          ready_seen[pipe] = 1'b1;
          if (core_release_edges - 1 > ready_edge_max)
            ready_edge_max = core_release_edges - 1;
        end
        if (core_release_edges == READY_EDGES + 1) begin
          if (!ready_seen[pipe])
            fail($sformatf("pipe%0d req_ready still low %0d edges after rst_core_n rose", pipe, READY_EDGES));
          if (first_pending[pipe])
            fail($sformatf("pipe%0d request offered in the first cycle after the core reset not accepted by edge %0d",
                           pipe, READY_EDGES + 1));
        end
      end

      // LIVENESS
      if (req_valid[pipe] && !req_ready[pipe] && rst_core_n)
        stall_cycles[pipe]++;
      else
        stall_cycles[pipe] = 0;
      if (stall_cycles[pipe] == STALL_BOUND)
        fail($sformatf("pipe%0d request not accepted for %0d cycles; %s", pipe, STALL_BOUND, axi_state()));
      if (model.has_expected(pipe) && core_cycle - model.oldest(pipe).accept_cycle == POP_BOUND)
        fail($sformatf("pipe%0d pop of ctx %0d accepted at cycle %0d unanswered after %0d cycles; %s", pipe,
                       model.oldest(pipe).ctx, model.oldest(pipe).accept_cycle, POP_BOUND, axi_state()));
    end

    if (core_reset_edges == 1)
      core_reset_acts(accepted);

    // DRIVE
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      rsp_credit[pipe] <= 1'b0;
      if (credit_due[pipe].size() != 0 && credit_due[pipe][0] <= core_cycle) begin
        rsp_credit[pipe] <= 1'b1;
        void'(credit_due[pipe].pop_front());
      end
      else if (!rst_core_n && core_judged && $realtime + 2.0 * core_period < core_release_at
               && chance(20, CREDIT_STREAM + pipe)) begin
        rsp_credit[pipe] <= 1'b1;
      end

      if (req_valid[pipe] && !accepted[pipe])
        continue;
      if (first_load[pipe] && (first_held ? core_reset_edges >= 2 : core_release_edges == 1)) begin
        op_t op;
        op = make_op(pipe, first_pop, pipe * 32 + 31);
        first_load[pipe] = 1'b0;
        offered_queued[pipe] = 1'b0;
        req_valid[pipe] <= 1'b1;
        req_pop[pipe] <= op.pop;
        req_ctx[pipe] <= op.ctx;
        req_entry[pipe] <= op.entry;
      end
      else if (drivers_on && rst_core_n && ops[pipe].size() != 0 && chance(valid_percent, DRIVER_STREAM + pipe)) begin
        offered_queued[pipe] = 1'b1;
        req_valid[pipe] <= 1'b1;
        req_pop[pipe] <= ops[pipe][0].pop;
        req_ctx[pipe] <= ops[pipe][0].ctx;
        req_entry[pipe] <= ops[pipe][0].entry;
      end
      else begin
        offered_queued[pipe] = 1'b0;
        req_valid[pipe] <= 1'b0;
      end
    end
  end

  // AXI MONITOR
  typedef struct {
    logic [47:0] addr;
    longint      since;
    bit          early;                 // issued before the last core reset
  } burst_t;

  burst_t writes_open [int];
  burst_t reads_open [int];
  int     axi_reset_edges = 0;
  bit     axi_judged = 1'b0;
  longint aw_first_seen = -1;           // AXI cycle at which the current AWVALID was first sampled
  longint ar_first_seen = -1;
  longint early_limit = -1;             // last AXI cycle at which a new valid still counts as before the core reset
  bit     reissue_watch = 1'b0;
  real    reissue_from = 0.0;
  real    reissue_read_max = 0.0;
  real    reissue_write_max = 0.0;
  longint reissue_reads = 0;
  longint reissue_writes = 0;
  int     reads_at_axi_reset = 0;
  int     writes_at_axi_reset = 0;
  real    aw_time [logic [47:0]];
  real    b_time [logic [47:0]];
  real    ar_time [logic [47:0]];
  real    r_time [logic [47:0]];
  longint kind_handshakes [4] = '{default: 0};  // AW, B, last R beat, last W beat
  int     drain_overlaps = 0;               // traffic started again with bursts of before a core reset open

  function automatic int early_open();
    int count;
    count = 0;
    foreach (writes_open[id])
      count += writes_open[id].early;
    foreach (reads_open[id])
      count += reads_open[id].early;
    return count;
  endfunction

  function automatic string axi_state();
    return $sformatf("AXI: %0d writes and %0d reads open, awvalid %0d arvalid %0d bvalid %0d bready %0d rvalid %0d rready %0d",
                     writes_open.size(), reads_open.size(), axi_awvalid, axi_arvalid, axi_bvalid, axi_bready,
                     axi_rvalid, axi_rready);
  endfunction

  // A core reset marks what is open as issued before it. Bursts of commands that the AXI end takes before it sees
  // the reset count with them.
  always @(negedge rst_core_n) begin
    if (rst_axi_n && axi_judged) begin
      foreach (writes_open[id])
        writes_open[id].early = 1'b1;
      foreach (reads_open[id])
        reads_open[id].early = 1'b1;
      early_limit = axi_cycle + CORE_RESET_SEEN_AXI_EDGES;
      reissue_watch = 1'b0;
    end
  end

  // Bursts that the core still counts unfinished at an AXI reset, with no core reset around it, are issued again once
  // the release reaches the core. Reads must be, while a write may belong to a cancelled spill, which is only finished.
  bit core_reset_in_axi_reset = 1'b0;

  always @(negedge rst_axi_n) begin
    reads_at_axi_reset = 0;
    writes_at_axi_reset = 0;
    foreach (reads_open[id])
      reads_at_axi_reset += !reads_open[id].early;
    foreach (writes_open[id])
      writes_at_axi_reset += !writes_open[id].early;
    core_reset_in_axi_reset = !rst_core_n;
    reissue_watch = 1'b0;
  end

  always @(negedge rst_core_n)
    if (!rst_axi_n)
      core_reset_in_axi_reset = 1'b1;

  always @(posedge rst_axi_n) begin
    reissue_watch = axi_judged && rst_core_n && !core_reset_in_axi_reset && reads_at_axi_reset + writes_at_axi_reset != 0;
    reissue_from = $realtime;
  end

  function automatic void issue(string channel, logic [2:0] id, logic [47:0] addr, longint first_seen,
                                ref burst_t open [int]);
    burst_t burst;
    burst.addr = addr;
    burst.since = axi_cycle;
    burst.early = first_seen <= early_limit;
    if (!burst.early && early_open() != 0)
      fail($sformatf("%s %0d to %h issued after a core reset while %0d bursts of before it are open", channel, id,
                     addr, early_open()));
    open[int'(id)] = burst;
  endfunction

  always @(posedge clk_axi) begin
    axi_cycle++;
    axi_reset_edges = rst_axi_n ? 0 : axi_reset_edges + 1;
    if (axi_reset_edges == 2)
      axi_judged = 1'b1;

    if (axi_judged && $isunknown({axi_awvalid, axi_wvalid, axi_wlast, axi_arvalid, axi_bready, axi_rready}))
      fail($sformatf("unknown AXI control output: awvalid %b wvalid %b wlast %b arvalid %b bready %b rready %b",
                     axi_awvalid, axi_wvalid, axi_wlast, axi_arvalid, axi_bready, axi_rready));

    // The fabric forgets every burst at its reset
    if (!rst_axi_n) begin
      writes_open.delete();
      reads_open.delete();
      aw_first_seen = -1;
      ar_first_seen = -1;
    end
    else if (axi_judged) begin
      if (axi_awvalid && aw_first_seen < 0)
        aw_first_seen = axi_cycle;
      if (axi_arvalid && ar_first_seen < 0)
        ar_first_seen = axi_cycle;

      if (reissue_watch) begin
        real delay;
        real read_bound;
        real write_bound;
        delay = $realtime - reissue_from;
        read_bound = LINK_CORE_CYCLES * core_period + REISSUE_AXI_CYCLES * axi_period;
        write_bound = read_bound + COPY_CORE_CYCLES * core_period;
        if (reads_at_axi_reset != 0 && axi_arvalid) begin
          reissue_watch = 1'b0;
          reissue_reads++;
          if (delay > reissue_read_max)
            reissue_read_max = delay;
          if (delay > read_bound)
            fail($sformatf("first AR %0.3f ns after the AXI reset released %0d unfinished reads, bound %0.3f ns", delay,
                           reads_at_axi_reset, read_bound));
        end
        else if (reads_at_axi_reset != 0 && delay > read_bound) begin
          reissue_watch = 1'b0;
          fail($sformatf("no AR %0.3f ns after the AXI reset released %0d unfinished reads", read_bound,
                         reads_at_axi_reset));
        end
        else if (reads_at_axi_reset == 0 && axi_awvalid) begin
          reissue_watch = 1'b0;
          reissue_writes++;
          if (delay > reissue_write_max)
            reissue_write_max = delay;
          if (delay > write_bound)
            fail($sformatf("first AW %0.3f ns after the AXI reset released %0d unfinished writes, bound %0.3f ns", delay,
                           writes_at_axi_reset, write_bound));
        end
        else if (reads_at_axi_reset == 0 && delay > write_bound) begin
          reissue_watch = 1'b0;
        end
      end

      if (axi_awvalid && axi_awready)
        kind_handshakes[0]++;
      if (axi_bvalid && axi_bready)
        kind_handshakes[1]++;
      if (axi_rvalid && axi_rready && axi_rlast)
        kind_handshakes[2]++;
      if (axi_wvalid && axi_wready && axi_wlast)
        kind_handshakes[3]++;

      if (axi_awvalid && axi_awready) begin
        issue("AW", axi_awid, axi_awaddr, aw_first_seen, writes_open);
        aw_time[axi_awaddr] = $realtime;
        aw_first_seen = -1;
      end
      if (axi_arvalid && axi_arready) begin
        issue("AR", axi_arid, axi_araddr, ar_first_seen, reads_open);
        ar_time[axi_araddr] = $realtime;
        ar_first_seen = -1;
      end

      // Responses only for bursts issued since the last AXI reset
      if (axi_bvalid && axi_bready) begin
        if (!writes_open.exists(int'(axi_bid))) begin
          fail($sformatf("write response for ID %0d, which no burst issued since the last AXI reset carries", axi_bid));
        end
        else begin
          b_time[writes_open[int'(axi_bid)].addr] = $realtime;
          writes_open.delete(int'(axi_bid));
        end
      end
      if (axi_rvalid && axi_rready) begin
        if (!reads_open.exists(int'(axi_rid))) begin
          fail($sformatf("read beat for ID %0d, which no burst issued since the last AXI reset carries", axi_rid));
        end
        else if (axi_rlast) begin
          r_time[reads_open[int'(axi_rid)].addr] = $realtime;
          reads_open.delete(int'(axi_rid));
        end
      end

      foreach (writes_open[id])
        if (axi_cycle - writes_open[id].since == BURST_BOUND)
          fail($sformatf("write %0d to %h open for %0d AXI cycles", id, writes_open[id].addr, BURST_BOUND));
      foreach (reads_open[id])
        if (axi_cycle - reads_open[id].since == BURST_BOUND)
          fail($sformatf("read %0d of %h open for %0d AXI cycles", id, reads_open[id].addr, BURST_BOUND));
    end
  end

  // REGISTER PORT MONITOR
  int   reg_reset_edges = 0;
  int   core_reset_reg_edges = 0;
  bit   reg_judged = 1'b0;
  bit   reg_history = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;

  always @(posedge clk_reg) begin
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    core_reset_reg_edges = rst_core_n ? 0 : core_reset_reg_edges + 1;
    if (reg_reset_edges == 2)
      reg_judged = 1'b1;
    if (reg_judged) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_reset_edges >= 2 && reg_ack)
        fail($sformatf("reg_ack high at edge %0d of the register reset", reg_reset_edges));

      // The value sampled here was left by the previous edge, at which the core reset already held the acknowledge.
      if (reg_history && reg_reset_edges == 0) begin
        if (core_reset_reg_edges >= 2 && reg_ack !== reg_ack_seen)
          fail($sformatf("reg_ack changed from %b to %b during a core reset", reg_ack_seen, reg_ack));
        if (reg_ack && !reg_ack_seen && !reg_req_seen)
          fail("reg_ack rose with reg_req low");
        if (!reg_ack && reg_ack_seen && reg_req_seen)
          fail("reg_ack fell with reg_req high");
        if (reg_ack && reg_ack_seen && reg_rdata !== reg_rdata_seen)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_seen, reg_rdata));
      end
      reg_history = reg_reset_edges == 0;
      reg_ack_seen = reg_ack;
      reg_req_seen = reg_req;
      reg_rdata_seen = reg_rdata;
    end
  end

  // The requester sits in the register domain, so its reset drops the request
  always @(negedge rst_reg_n)
    reg_req <= 1'b0;

  // REGISTER MODEL
  // Each writable register keeps the values that a read may return. A write cut short by a register reset leaves the
  // old or the new value, and a write that a core reset overlaps leaves the reset value or the new one.
  localparam int MAX_ALLOWED = 4;
  logic [31:0] allowed [6][MAX_ALLOWED];
  int          allowed_count [6] = '{default: 0};
  logic [31:0] allowed_before [6][MAX_ALLOWED];
  int          allowed_before_count [6] = '{default: 0};
  bit          config_checked = 1'b0;
  longint      writes_okay_at_reset = 0;
  longint      reads_done_at_reset = 0;

  function automatic logic [31:0] reset_value(int addr);
    return addr == int'(SPILL_LOW) ? 32'd32 : addr == int'(SPILL_HIGH) ? 32'd64 : 32'd0;
  endfunction

  function automatic void set_allowed(int addr, logic [31:0] value);
    allowed[addr][0] = value;
    allowed_count[addr] = 1;
  endfunction

  function automatic bit is_allowed(int addr, logic [31:0] data);
    for (int index = 0; index < allowed_count[addr]; index++)
      if (allowed[addr][index] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit was_allowed(int addr, logic [31:0] data);
    for (int index = 0; index < allowed_before_count[addr]; index++)
      if (allowed_before[addr][index] == data)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_allowed(int addr, logic [31:0] value);
    if (!is_allowed(addr, value) && allowed_count[addr] < MAX_ALLOWED) begin
      allowed[addr][allowed_count[addr]] = value;
      allowed_count[addr]++;
    end
  endfunction

  function automatic logic [31:0] one_value(int addr);
    return allowed[addr][allowed_count[addr] - 1];
  endfunction

  function automatic string allowed_text(int addr);
    string text;
    text = "";
    for (int index = 0; index < allowed_count[addr]; index++)
      text = {text, index == 0 ? "" : " or ", $sformatf("%0d", allowed[addr][index])};
    return text;
  endfunction

  function automatic void registers_reset();
    allowed_before = allowed;
    allowed_before_count = allowed_count;
    for (int addr = 0; addr < 6; addr++)
      set_allowed(addr, reset_value(addr));
    writes_okay_at_reset = u_memory.write_okay;
    reads_done_at_reset = u_memory.read_done;
  endfunction

  // SPILL_HIGH is written only where the access cannot be cut short, so its value is then single
  function automatic void model_write(logic [5:0] addr, logic [31:0] data, bit done, bit core_overlap);
    logic [31:0] value;
    if (addr > SPILL_HIGH)
      return;
    if (addr <= 6'h03)
      value = {5'd0, data[26:0]};
    else if (addr == SPILL_LOW)
      value = 32'(data[9:0]) > one_value(SPILL_HIGH) ? one_value(SPILL_HIGH) : 32'(data[9:0]);
    else
      value = 32'(data[9:0]) > FREE_AT_REST ? 32'(FREE_AT_REST) : 32'(data[9:0]);
    if (core_overlap || !done) begin
      add_allowed(int'(addr), value);
    end
    else begin
      set_allowed(int'(addr), value);
      if (addr == SPILL_HIGH && one_value(SPILL_LOW) > value)
        set_allowed(SPILL_LOW, value);
    end
  endfunction

  function automatic void check_read(logic [5:0] addr, logic [31:0] data, bit core_overlap, bit raised_in_reset);
    if ($isunknown(data)) begin
      fail($sformatf("register %h read %h with unknown bits", addr, data));
      return;
    end
    if (addr <= SPILL_HIGH) begin
      if (is_allowed(int'(addr), data)) begin
        if (!core_overlap)
          set_allowed(int'(addr), data);
      end
      else if (!(core_overlap && !raised_in_reset && was_allowed(int'(addr), data))) begin
        fail($sformatf("register %h read %0d, expected %s", addr, data, allowed_text(int'(addr))));
      end
    end
    else if (addr == STATUS) begin
      if (data != 32'd0)
        fail($sformatf("STATUS read %h, expected 0 (no event in this bench)", data));
    end
    else if (addr == FREE_PAGES) begin
      if (data > PAGES)
        fail($sformatf("FREE_PAGES read %0d, above the page count", data));
    end
    else if (addr == SPILL_COUNT) begin
      if (!core_overlap && longint'(data) > u_memory.write_okay - writes_okay_at_reset)
        fail($sformatf("SPILL_COUNT read %0d, above the %0d writes answered since the core reset", data,
                       u_memory.write_okay - writes_okay_at_reset));
    end
    else if (addr == FILL_COUNT) begin
      if (!core_overlap && longint'(data) > u_memory.read_done - reads_done_at_reset)
        fail($sformatf("FILL_COUNT read %0d, above the %0d reads finished since the core reset", data,
                       u_memory.read_done - reads_done_at_reset));
    end
    else if (addr == CONFIG) begin
      if (data != CONFIG_VALUE)
        fail($sformatf("CONFIG read %h, expected %h (12 banks)", data, CONFIG_VALUE));
      config_checked = 1'b1;
    end
    else if (data != 32'd0) begin
      fail($sformatf("unmapped register %h read %h", addr, data));
    end
  endfunction

  // REGISTER ACCESSES
  // One process serves a queue of accesses. It raises a request at the first register edge at which the port is idle,
  // so a request queued at a release is raised in the first cycle after it.
  localparam int FIRST_NONE = 0;
  localparam int FIRST_AFTER_CORE = 1;
  localparam int FIRST_AFTER_REG = 2;
  localparam int FIRST_AFTER_BOTH = 3;

  typedef struct {
    bit          write;
    logic [5:0]  addr;
    logic [31:0] data;
    int          first;                 // raised in the first cycle after a release of this kind
  } reg_request_t;

  reg_request_t reg_queue [$];
  longint       reg_issued = 0;
  longint       reg_served = 0;
  bit           reg_busy = 1'b0;
  logic [31:0]  reg_result [longint];
  int           ack_edge_max = 0;
  int           release_ack_edge_max = 0;
  longint       first_register_checks = 0;

  // Register edges since the release that a first-cycle request counts from
  function automatic int release_edges(int first);
    if (first == FIRST_AFTER_CORE)
      return reg_edges_since(core_rise_time);
    if (first == FIRST_AFTER_REG)
      return reg_edges_since(reg_rise_time);
    return reg_edges_since(core_rise_time > reg_rise_time ? core_rise_time : reg_rise_time);
  endfunction

  // The request is raised at an edge and first seen high at the next one. The acknowledge must follow within 6 edges of
  // that, so it is due by the seventh edge after the raise, or by the eighth edge after the release of a core reset
  // that overlapped the access, whichever is later. The same holds for its fall after the request drops.
  function automatic bit overdue(int edges, bit core_overlap);
    if (!rst_core_n)
      return 1'b0;
    if (core_overlap && reg_edges_since(core_rise_time) < RELEASE_ACK_EDGES)
      return 1'b0;
    return edges >= ACK_EDGES + 1;
  endfunction

  task automatic serve_register();
    reg_request_t request;
    logic [31:0]  data;
    bit           done;
    bit           core_overlap;
    bit           raised_in_reset;
    int           edges;
    request = reg_queue[0];
    reg_busy = 1'b1;
    data = '0;
    done = 1'b0;
    if (request.first != FIRST_NONE && release_edges(request.first) != 1)
      fail($sformatf("bench: first-cycle register request raised at edge %0d after the release",
                     release_edges(request.first)));
    reg_req <= 1'b1;
    reg_write <= request.write;
    reg_addr <= request.addr;
    reg_wdata <= request.write ? request.data : 32'(random64(REGISTER_STREAM));
    core_overlap = !rst_core_n;
    raised_in_reset = !rst_core_n;

    // ACKNOWLEDGE
    // The model takes the access when the acknowledge is seen, or when a register reset cuts it short
    edges = 0;
    forever begin
      reg_edge();
      if (!rst_reg_n) begin
        if (request.write)
          model_write(request.addr, request.data, 1'b0, core_overlap);
        break;
      end
      edges++;
      core_overlap |= !rst_core_n;
      if (reg_ack) begin
        done = 1'b1;
        data = reg_rdata;
        if (request.write)
          model_write(request.addr, request.data, 1'b1, core_overlap);
        else
          check_read(request.addr, data, core_overlap, raised_in_reset);
        if (!core_overlap && edges - 1 > ack_edge_max)
          ack_edge_max = edges - 1;
        if (request.first != FIRST_NONE) begin
          first_register_checks++;
          if (release_edges(request.first) > release_ack_edge_max)
            release_ack_edge_max = release_edges(request.first);
          if (release_edges(request.first) > RELEASE_ACK_EDGES)
            fail($sformatf("register request of the first cycle after the release acknowledged %0d edges after it, bound %0d",
                           release_edges(request.first), RELEASE_ACK_EDGES));
        end
        break;
      end
      if (overdue(edges, core_overlap)) begin
        fail($sformatf("register %s of %h not acknowledged %0d edges after reg_req was first high%s",
                       request.write ? "write" : "read", request.addr, edges - 1,
                       core_overlap ? " and 8 edges after a core release" : ""));
        break;
      end
    end

    // RELEASE
    reg_req <= 1'b0;
    if (done) begin
      edges = 0;
      forever begin
        reg_edge();
        if (!rst_reg_n)
          break;
        edges++;
        core_overlap |= !rst_core_n;
        if (!reg_ack)
          break;
        if (overdue(edges, core_overlap)) begin
          fail($sformatf("reg_ack still high %0d edges after reg_req was first low", edges - 1));
          break;
        end
      end
    end

    reg_result[reg_served] = data;
    void'(reg_queue.pop_front());
    reg_served++;
    reg_busy = 1'b0;
  endtask

  initial begin
    forever begin
      reg_edge();
      if (reg_queue.size() != 0 && reg_judged && rst_reg_n && !reg_ack)
        serve_register();
    end
  end

  function automatic longint reg_post(bit write, logic [5:0] addr, logic [31:0] data, int first = FIRST_NONE);
    reg_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.first = first;
    reg_queue.push_back(request);
    reg_issued++;
    return reg_issued - 1;
  endfunction

  task automatic reg_wait(longint ticket);
    while (reg_served <= ticket)
      reg_edge();
  endtask

  task automatic reg_read(logic [5:0] addr, output logic [31:0] data);
    longint ticket;
    ticket = reg_post(1'b0, addr, '0);
    reg_wait(ticket);
    data = reg_result[ticket];
  endtask

  task automatic reg_check(logic [5:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic reg_write_word(logic [5:0] addr, logic [31:0] data);
    reg_wait(reg_post(1'b1, addr, data));
  endtask

  task automatic wait_register_idle();
    while (reg_queue.size() != 0 || reg_busy)
      reg_edge();
  endtask

  // A read raised in the first register cycle after the release of the given reset, or of both. A request that a
  // reset left queued is raised then instead, and is judged the same way.
  longint first_ticket = -1;

  task automatic first_register_read(int first, logic [5:0] addr);
    first_ticket = -1;
    fork
      begin
        if (first == FIRST_AFTER_CORE || first == FIRST_AFTER_BOTH)
          @(posedge rst_core_n);
        if (first == FIRST_AFTER_REG || (first == FIRST_AFTER_BOTH && !rst_reg_n))
          @(posedge rst_reg_n);
        if (reg_queue.size() != 0 && !reg_busy) begin
          reg_queue[0].first = first;
          first_ticket = reg_served;
        end
        else begin
          first_ticket = reg_post(1'b0, addr, '0, first);
        end
      end
    join_none
  endtask

  task automatic reg_wait_first();
    while (first_ticket < 0)
      reg_edge();
    reg_wait(first_ticket);
  endtask

  // Background accesses while reg_traffic_on. Writes go only to SPILL_LOW, below the smallest SPILL_HIGH, and to the
  // bases with their own values, since a changed base would send later fills to another region.
  bit reg_traffic_on = 1'b0;
  bit reg_traffic_writes = 1'b0;

  initial begin
    forever begin
      repeat (1 + below(5, REGISTER_STREAM))
        reg_edge();
      if (!reg_traffic_on || reg_queue.size() != 0 || reg_busy || !rst_reg_n)
        continue;
      if (reg_traffic_writes && chance(25, REGISTER_STREAM) && allowed_count[SPILL_HIGH] == 1) begin
        void'(reg_post(1'b1, SPILL_LOW, 32'(below(int'(one_value(SPILL_HIGH)) + 1, REGISTER_STREAM))));
      end
      else if (reg_traffic_writes && chance(15, REGISTER_STREAM) && u_memory.region_on) begin
        int pipe;
        pipe = below(4, REGISTER_STREAM);
        void'(reg_post(1'b1, SPILL_BASE0 + 6'(pipe), {5'd0, u_memory.region[pipe]}));
      end
      else begin
        void'(reg_post(1'b0, 6'(below(13, REGISTER_STREAM)), '0));
      end
    end
  end

  // TRAFFIC
  // Deep contexts walk between empty and nine pages, so they spill their own pages and fill them back, while shallow
  // contexts keep every pipe busy. The deep walk alternates between growing and shrinking phases.
  bit traffic_on = 1'b0;
  bit traffic_pipe [NUM_PIPES] = '{default: 1'b1};
  int deep_count = 6;                   // local contexts 0 to 5
  int deep_limit = 64;
  int deep_share = 70;
  int shallow_first = 8;
  int shallow_count = 16;
  int shallow_limit = 12;
  int deep_push_percent [NUM_PIPES] = '{default: 80};

  task automatic send(int pipe, bit pop, int ctx);
    while (ops[pipe].size() >= QUEUE_AHEAD)
      core_edge();
    ops[pipe].push_back(make_op(pipe, pop, ctx));
    if (pop && planned_depth[ctx] > 0)
      planned_depth[ctx]--;
    else if (!pop)
      planned_depth[ctx]++;
  endtask

  task automatic generator(int pipe);
    int stream;
    stream = GENERATOR_STREAM + pipe;
    forever begin
      core_edge();
      while (traffic_on && traffic_pipe[pipe] && ops[pipe].size() < QUEUE_AHEAD) begin
        int ctx;
        int high;
        int push_percent;
        bit pop;
        if (chance(deep_share, stream)) begin
          ctx = pipe * 32 + below(deep_count, stream);
          high = deep_limit;
          push_percent = deep_push_percent[pipe];
        end
        else begin
          ctx = pipe * 32 + shallow_first + below(shallow_count, stream);
          high = shallow_limit;
          push_percent = 50;
        end
        if (planned_depth[ctx] <= 0)
          pop = 1'b0;
        else if (planned_depth[ctx] >= high)
          pop = 1'b1;
        else
          pop = !chance(push_percent, stream);
        ops[pipe].push_back(make_op(pipe, pop, ctx));
        planned_depth[ctx] += pop ? -1 : 1;
      end
    end
  endtask

  initial begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      fork
        automatic int p = pipe;
        generator(p);
      join_none
  end

  // A core reset empties the stacks, so the walk starts growing again after it
  initial begin
    forever begin
      repeat (between(300, 700, GENERATOR_STREAM))
        core_edge();
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        deep_push_percent[pipe] = deep_push_percent[pipe] > 50 || !rst_core_n ? 30 : 80;
    end
  end

  always @(negedge rst_core_n)
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      deep_push_percent[pipe] = 80;

  task automatic wait_core(int cycles);
    repeat (cycles)
      core_edge();
  endtask

  function automatic bit pipe_idle(int pipe);
    return ops[pipe].size() == 0 && !req_valid[pipe] && !model.has_expected(pipe);
  endfunction

  task automatic wait_pipes_idle();
    int waited;
    waited = 0;
    while (!(pipe_idle(0) && pipe_idle(1) && pipe_idle(2) && pipe_idle(3))) begin
      core_edge();
      waited++;
      if (waited == 20000) begin
        fail($sformatf("pipes not idle after %0d cycles; %s", waited, axi_state()));
        return;
      end
    end
  endtask

  task automatic wait_pipe_idle(int pipe);
    int waited;
    waited = 0;
    while (!pipe_idle(pipe)) begin
      core_edge();
      waited++;
      if (waited == 20000) begin
        fail($sformatf("pipe%0d not idle after %0d cycles; %s", pipe, waited, axi_state()));
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    reg_traffic_on = 1'b0;
    wait_pipes_idle();
    wait_register_idle();
  endtask

  task automatic resize(int ctx, int depth);
    while (planned_depth[ctx] < depth)
      send(ctx / 32, 1'b0, ctx);
    while (planned_depth[ctx] > depth)
      send(ctx / 32, 1'b1, ctx);
  endtask

  // Pop every context of every pipe to empty, which checks every entry left
  int running = 0;

  task automatic drain_all();
    replan();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          for (int index = 0; index < 32; index++)
            resize(p * 32 + index, 0);
          running--;
        end
      join_none
    end
    while (running != 0)
      core_edge();
    wait_pipes_idle();
  endtask

  // One pop of every context, which right after a core reset must find each stack empty
  task automatic empty_sweep();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          for (int index = 0; index < 32; index++)
            send(p, 1'b1, p * 32 + index);
          running--;
        end
      join_none
    end
    while (running != 0)
      core_edge();
    wait_pipes_idle();
  endtask

  task automatic wait_axi_quiet(int quiet_cycles);
    int  waited;
    int  quiet;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      axi_edge();
      waited++;
      if (writes_open.size() == 0 && reads_open.size() == 0 && !axi_awvalid && !axi_arvalid && !axi_wvalid)
        quiet++;
      else
        quiet = 0;
      if (waited == 40000) begin
        fail($sformatf("AXI port still busy after %0d cycles; %s", waited, axi_state()));
        return;
      end
    end
  endtask

  // Wait for a burst in flight, so that a reset falls on one
  task automatic wait_burst_open(int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (writes_open.size() + reads_open.size() != 0 || axi_awvalid || axi_arvalid)
        return;
      axi_edge();
    end
  endtask

  // Wait for a burst issued from now on, which a slow fabric then answers after a core reset has ended
  task automatic wait_slow_burst(int limit);
    longint from;
    from = axi_cycle;
    for (int waited = 0; waited < limit; waited++) begin
      axi_edge();
      foreach (writes_open[id])
        if (writes_open[id].since > from)
          return;
      foreach (reads_open[id])
        if (reads_open[id].since > from)
          return;
    end
  endtask

  // Wait for a handshake of one kind at the AXI port: AW, B, last R beat or last W beat
  task automatic wait_handshake(int kind, int limit);
    longint seen;
    seen = kind_handshakes[kind];
    for (int waited = 0; waited < limit && kind_handshakes[kind] == seen; waited++)
      axi_edge();
  endtask

  // SET-UP
  logic [26:0] bases [4];

  function automatic logic [47:0] page_address(int ctx, int page);
    return {bases[ctx / 32], 5'(ctx % 32), 10'(page), 6'd0};
  endfunction

  task automatic program_bases();
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (allowed_count[SPILL_BASE0 + pipe] == 1 && one_value(SPILL_BASE0 + pipe) == {5'd0, bases[pipe]})
        continue;
      reg_write_word(SPILL_BASE0 + 6'(pipe), {5'd0, bases[pipe]});
    end
    u_memory.region = bases;
    u_memory.region_on = 1'b1;
  endtask

  task automatic set_thresholds(int low, int high);
    reg_write_word(SPILL_HIGH, 32'(high));
    reg_write_word(SPILL_LOW, 32'(low));
  endtask

  // All three resets from time 0 at their minimum lengths, from whatever state the simulator starts in
  task automatic start_up();
    for (int pipe = 0; pipe < 4; pipe++) begin
      bases[pipe] = 27'(random64());
      bases[pipe][1:0] = 2'(pipe);
    end
    first_held = 1'b1;
    first_pop = 1'b1;
    first_register_read(FIRST_AFTER_BOTH, CONFIG);
    #0.05;
    pulse(ALL);
    drivers_on = 1'b1;
    reg_wait_first();
    if (!config_checked)
      fail("CONFIG not read after the first reset");
    wait_pipes_idle();
  endtask

  task automatic configure();
    program_bases();
    u_memory.ready_percent = 80;
    u_memory.latency_min = 1;
    u_memory.latency_max = seed % 2 == 1 ? 24 : 48;
    u_memory.interleave = seed % 2 == 0;
    if (seed % 2 == 1)
      set_thresholds(FREE_AT_REST, FREE_AT_REST);
    else
      set_thresholds(0, 0);
  endtask

  // After a core reset: the registers hold their reset values, no page is owned but by the first requests, the
  // counters count nothing, and every stack is empty.
  task automatic after_core_reset(bit restore, bit first_read);
    logic [31:0] data;
    int touched;
    if (first_read)
      reg_wait_first();
    wait_register_idle();
    for (int addr = 0; addr <= 12; addr++)
      reg_check(6'(addr));
    reg_read(SPILL_COUNT, data);
    if (data != 0)
      fail($sformatf("SPILL_COUNT %0d after a core reset with no burst issued since", data));
    reg_read(FILL_COUNT, data);
    if (data != 0)
      fail($sformatf("FILL_COUNT %0d after a core reset with no burst issued since", data));
    touched = model.touched_count();
    reg_read(FREE_PAGES, data);
    if (int'(data) > FREE_AT_REST || int'(data) < FREE_AT_REST - touched)
      fail($sformatf("FREE_PAGES %0d after a core reset, expected %0d to %0d", data, FREE_AT_REST - touched,
                     FREE_AT_REST));
    empty_sweep();
    if (restore)
      configure();
    replan();
  endtask

  // At rest, after every stack has been popped empty, the port must stay quiet and hold its pages
  task automatic finish_traffic();
    logic [31:0] data;
    longint bursts;
    stop_traffic();
    drain_all();
    wait_axi_quiet(500);
    bursts = u_memory.write_bursts + u_memory.read_bursts;
    wait_core(1000);
    if (u_memory.write_bursts + u_memory.read_bursts != bursts)
      fail($sformatf("%0d bursts with every stack empty and the pipes idle", u_memory.write_bursts + u_memory.read_bursts
                     - bursts));
    reg_read(FREE_PAGES, data);
    if (int'(data) > FREE_AT_REST || int'(data) < FREE_AT_REST - model.touched_count())
      fail($sformatf("FREE_PAGES %0d at rest, expected %0d to %0d", data, FREE_AT_REST - model.touched_count(),
                     FREE_AT_REST));
    for (int addr = 0; addr <= 10; addr++)
      reg_check(6'(addr));
  endtask

  // Reset of the given kind at a random instant in mid-traffic, at or just after a handshake of the AXI port
  task automatic reset_in_traffic(int which, int round);
    if (round % 3 == 0) begin
      wait_handshake((round / 3) % 4, 2000);
      #(uniform(0.0, 4.0));
    end
    else begin
      wait_burst_open(2000);
      #(uniform(0.0, 3.0));
    end
    #0.002;
    pulse(which);
  endtask

  // MID-TRAFFIC RUNS
  task automatic test_core_alone();
    logic [31:0] data;
    start_up();
    configure();
    traffic_on = 1'b1;
    reg_traffic_on = 1'b1;
    for (int round = 0; round < 48; round++) begin
      wait_core(between(800, 2000));

      // In every third round the fabric answers so slowly that bursts issued before the reset are still open when the
      // traffic starts again after the checks, and new spills must wait for them
      if (round % 3 == 1) begin
        u_memory.latency_min = 2500;
        u_memory.latency_max = 3500;
        wait_slow_burst(4000);
      end
      reg_traffic_on = 1'b0;
      wait_register_idle();
      first_held = round % 2 == 0;
      first_pop = round % 4 < 2;
      fork
        begin
          reset_in_traffic(CORE, round);
        end
        begin
          @(negedge rst_core_n);
          traffic_on = 1'b0;
          // A register read raised during the reset must wait and then see the reset value
          if (round % 2 == 0) begin
            #(uniform(1.0, 70.0));
            reg_read(SPILL_HIGH, data);
          end
          else begin
            first_register_read(FIRST_AFTER_CORE, SPILL_LOW);
          end
        end
      join
      if (round % 3 == 1 && early_open() == 0)
        fail("slow round: no burst of before the core reset still open after its release");
      after_core_reset(1'b1, round % 2 == 1);
      drain_overlaps += early_open() != 0;
      traffic_on = 1'b1;
      reg_traffic_on = 1'b1;
    end
    finish_traffic();
    if (drain_overlaps == 0)
      fail("no traffic started while bursts of before a core reset were open");
  endtask

  task automatic test_axi_alone();
    longint accepted_before;
    start_up();
    configure();
    u_memory.answer_in_reset = 1'b1;
    traffic_on = 1'b1;
    reg_traffic_on = 1'b1;
    for (int round = 0; round < 64; round++) begin
      wait_core(between(300, 1200));
      accepted_before = accepted_in_axi_reset;
      reset_in_traffic(AXI, round);
      if (accepted_in_axi_reset == accepted_before)
        fail("no pipe request accepted during the AXI reset");
    end
    finish_traffic();
  endtask

  // A write request raised and dropped inside a register reset, which the unit must ignore
  task automatic ignored_write();
    @(negedge rst_reg_n);
    repeat (2)
      reg_edge();
    reg_write <= 1'b1;
    reg_addr <= SPILL_LOW;
    reg_wdata <= 32'd5;
    reg_req <= 1'b1;
    repeat (3)
      reg_edge();
    reg_req <= 1'b0;
  endtask

  task automatic test_reg_alone();
    longint accepted_before;
    start_up();
    configure();
    traffic_on = 1'b1;
    reg_traffic_on = 1'b1;
    reg_traffic_writes = 1'b1;
    for (int round = 0; round < 40; round++) begin
      wait_core(between(200, 600));
      accepted_before = accepted_in_reg_reset;
      if (round % 4 == 3) begin
        reg_traffic_on = 1'b0;
        wait_register_idle();
        if (is_allowed(SPILL_LOW, 32'd5))
          reg_write_word(SPILL_LOW, 32'd6);
        first_register_read(FIRST_AFTER_REG, SPILL_HIGH);
        fork
          begin
            #0.002;
            pulse(REG);
          end
          ignored_write();
        join
      end
      else begin
        if (round % 4 != 2)
          @(posedge reg_req);
        #(uniform(0.0, round % 4 == 2 ? 10.0 : 60.0));
        reg_traffic_on = 1'b0;
        first_register_read(FIRST_AFTER_REG, SPILL_HIGH);
        pulse(REG);
      end
      reg_wait_first();
      wait_register_idle();
      for (int addr = 0; addr <= 10; addr++)
        reg_check(6'(addr));
      if (accepted_in_reg_reset == accepted_before)
        fail("no pipe request accepted during the register reset");
      reg_traffic_on = 1'b1;
    end
    finish_traffic();
  endtask

  // All three together at one instant, nested inside the core reset, or each starting anywhere in 60 ns. With the AXI
  // reset inside the core reset, nothing may be in flight on the AXI port afterwards.
  task automatic test_all_together();
    longint bursts;
    start_up();
    configure();
    traffic_on = 1'b1;
    reg_traffic_on = 1'b1;
    for (int round = 0; round < 36; round++) begin
      int  kind;
      real core_start;
      real axi_start;
      real reg_start;
      kind = round % 3;
      wait_core(between(800, 2000));
      reg_traffic_on = 1'b0;
      wait_register_idle();
      first_held = round % 2 == 0;
      first_pop = round % 4 < 2;
      core_start = 0.0;
      axi_start = 0.0;
      reg_start = 0.0;
      if (kind == 1) begin
        axi_start = uniform(0.0, CORE_RESET_NS - AXI_RESET_NS);
      end
      else if (kind == 2) begin
        core_start = uniform(0.0, 60.0);
        axi_start = uniform(0.0, 60.0);
        reg_start = uniform(0.0, 60.0);
      end
      if (round % 2 == 0)
        wait_handshake((round / 2) % 4, 2000);
      else
        wait_burst_open(2000);
      #(uniform(0.0, 4.0));
      first_register_read(FIRST_AFTER_BOTH, SPILL_HIGH);
      fork
        begin
          @(negedge rst_core_n);
          traffic_on = 1'b0;
        end
        begin
          #0.002;
          if (kind == 0) begin
            pulse(ALL);
          end
          else begin
            step_off_edges();
            fork
              begin
                #(core_start);
                pulse_core();
              end
              begin
                #(axi_start);
                pulse_axi();
              end
              begin
                #(reg_start);
                pulse_reg();
              end
            join
          end
        end
      join
      bursts = u_memory.write_bursts + u_memory.read_bursts;
      if (kind != 2 && writes_open.size() + reads_open.size() != 0)
        fail($sformatf("%0d bursts in flight after all three resets", writes_open.size() + reads_open.size()));
      after_core_reset(1'b0, 1'b1);
      if (kind != 2 && u_memory.write_bursts + u_memory.read_bursts != bursts)
        fail($sformatf("%0d bursts issued after all three resets with no traffic",
                       u_memory.write_bursts + u_memory.read_bursts - bursts));
      configure();
      traffic_on = 1'b1;
      reg_traffic_on = 1'b1;
    end
    finish_traffic();
  endtask

  // SWEEPS
  // A context of one pipe grows to 48 entries, and the push of entry 49 opens its seventh page, which starts its own
  // spill of page 0. After that write the context pops to 25 entries, and the pop of entry 25 leaves two pages on chip,
  // which starts the fill of page 0. Each trial sets a reset at a growing offset after one of these anchors, in steps
  // below both periods, so that successive trials fall in successive cycles of every crossing of the transfer. The other
  // pipes run shallow traffic meanwhile.
  localparam int ANCHOR_LOCAL = 31;
  real step_ns = 0.3;
  real spill_window = 0.0;
  real fill_window = 0.0;
  real handshake_window = 0.0;
  int  trials_spill = 0;
  int  trials_fill = 0;
  int  trials_register = 0;

  function automatic real offset(int trial, int stream = 0);
    return step_ns * (real'(trial) + uniform(0.0, 1.0, stream));
  endfunction

  task automatic background_on(int pipe);
    deep_share = 0;
    for (int other = 0; other < NUM_PIPES; other++)
      traffic_pipe[other] = other != pipe;
    traffic_on = 1'b1;
  endtask

  task automatic background_off();
    traffic_on = 1'b0;
    wait_pipes_idle();
  endtask

  task automatic anchored(int ctx, bit pop, int depth_after, real delay, int which);
    anchor_ctx = ctx;
    anchor_depth = depth_after;
    fork
      begin
        @(anchor_event);
        #(delay);
        if (which == CORE || which == ALL)
          traffic_on = 1'b0;
        pulse(which);
      end
      send(ctx / 32, pop, ctx);
    join
  endtask

  task automatic wait_time(ref real times [logic [47:0]], input logic [47:0] addr, input real since, input string what);
    for (int waited = 0; waited < 3000; waited++) begin
      if (times.exists(addr) && times[addr] > since)
        return;
      axi_edge();
    end
    fail($sformatf("sweep: no %s of %h within 3000 AXI cycles", what, addr));
  endtask

  task automatic grow_for_spill(int ctx);
    resize(ctx, 48);
    wait_pipe_idle(ctx / 32);
    wait_core(30);
  endtask

  task automatic spill_then_shrink(int ctx, real since);
    real start;
    start = $realtime;
    resize(ctx, 49);
    wait_time(b_time, page_address(ctx, 0), since < start ? since : start, "write response");
    resize(ctx, 25);
    wait_pipe_idle(ctx / 32);
    wait_axi_quiet(20);
    wait_core(30);
    if (ar_time.exists(page_address(ctx, 0)) && ar_time[page_address(ctx, 0)] > start)
      fail($sformatf("sweep: ctx %0d read page 0 back before its pop to 24 entries", ctx));
  endtask

  // A dry pass measures each window from its anchor to the completion, with room for the completion to cross
  task automatic calibrate();
    int ctx;
    real spill_anchor;
    real fill_anchor;
    logic [31:0] data;
    real raised;
    ctx = ANCHOR_LOCAL;
    grow_for_spill(ctx);
    anchor_ctx = ctx;
    anchor_depth = 49;
    fork
      @(anchor_event);
      send(0, 1'b0, ctx);
    join
    spill_anchor = anchor_time;
    wait_time(b_time, page_address(ctx, 0), spill_anchor, "write response");
    spill_window = b_time[page_address(ctx, 0)] - spill_anchor + 10.0;
    resize(ctx, 25);
    wait_pipe_idle(0);
    wait_axi_quiet(20);
    anchor_ctx = ctx;
    anchor_depth = 24;
    fork
      @(anchor_event);
      send(0, 1'b1, ctx);
    join
    fill_anchor = anchor_time;
    wait_time(r_time, page_address(ctx, 0), fill_anchor, "last read beat");
    fill_window = r_time[page_address(ctx, 0)] - fill_anchor + 10.0;
    if (ar_time[page_address(ctx, 0)] < fill_anchor)
      fail("sweep: the fill started before its anchor pop");
    resize(ctx, 0);
    wait_pipe_idle(0);
    fork
      begin
        @(posedge reg_req);
        raised = $realtime;
        @(negedge reg_ack);
        handshake_window = $realtime - raised + 10.0;
      end
      reg_read(SPILL_HIGH, data);
    join
    $display("sweep windows: spill %0.3f ns (AW %0.3f, B %0.3f), fill %0.3f ns (AR %0.3f, R %0.3f), register %0.3f ns",
             spill_window, aw_time[page_address(ctx, 0)] - spill_anchor, b_time[page_address(ctx, 0)] - spill_anchor,
             fill_window, ar_time[page_address(ctx, 0)] - fill_anchor, r_time[page_address(ctx, 0)] - fill_anchor,
             handshake_window);
  endtask

  // Light checks after a core reset in a sweep: the first-cycle read, every page free, and the base of the next pipe
  task automatic after_sweep_core_reset(bit first_read);
    logic [31:0] data;
    if (first_read)
      reg_wait_first();
    wait_pipes_idle();
    reg_read(FREE_PAGES, data);
    if (int'(data) > FREE_AT_REST || int'(data) < FREE_AT_REST - model.touched_count())
      fail($sformatf("FREE_PAGES %0d after a core reset, expected %0d to %0d", data,
                     FREE_AT_REST - model.touched_count(), FREE_AT_REST));
    program_bases();
    replan();
  endtask

  task automatic sweep_setup();
    start_up();
    program_bases();
    u_memory.ready_percent = 100;
    u_memory.latency_min = 1;
    u_memory.latency_max = 4;
    u_memory.answer_in_reset = 1'b1;
    valid_percent = 100;
    calibrate();
    valid_percent = 85;
    first_pop = 1'b1;
  endtask

  task automatic test_sweep_core();
    logic [31:0] data;
    sweep_setup();

    // SPILL
    for (int trial = 0; real'(trial) * step_ns < spill_window; trial++) begin
      int pipe;
      int ctx;
      pipe = trial % 4;
      ctx = pipe * 32 + ANCHOR_LOCAL;
      first_held = trial % 2 == 0;
      background_on(pipe);
      grow_for_spill(ctx);
      first_register_read(FIRST_AFTER_CORE, SPILL_LOW);
      anchored(ctx, 1'b0, 49, offset(trial), CORE);
      trials_spill++;
      after_sweep_core_reset(1'b1);
    end

    // FILL
    for (int trial = 0; real'(trial) * step_ns < fill_window; trial++) begin
      int pipe;
      int ctx;
      pipe = trial % 4;
      ctx = pipe * 32 + ANCHOR_LOCAL;
      first_held = trial % 2 == 1;
      background_on(pipe);
      grow_for_spill(ctx);
      spill_then_shrink(ctx, $realtime);
      first_register_read(FIRST_AFTER_CORE, SPILL_LOW);
      anchored(ctx, 1'b1, 24, offset(trial), CORE);
      trials_fill++;
      after_sweep_core_reset(1'b1);
    end

    // REGISTER HANDSHAKE
    // A read of SPILL_HIGH at 300 returns 300 or, if done after the reset, 64. A write of SPILL_LOW leaves 32 or 17.
    background_on(0);
    for (int trial = 0; real'(trial) * 3.0 * step_ns < handshake_window; trial++) begin
      real delay;
      delay = 3.0 * step_ns * (real'(trial) + uniform(0.0, 1.0));
      first_held = trial % 2 == 0;
      reg_write_word(SPILL_HIGH, 32'd300);
      fork
        begin
          @(posedge reg_req);
          #(delay);
          traffic_on = 1'b0;
          pulse(CORE);
        end
        if (trial % 2 == 0)
          reg_read(SPILL_HIGH, data);
        else
          reg_write_word(SPILL_LOW, 32'd17);
      join
      trials_register++;
      after_sweep_core_reset(1'b0);
      reg_check(SPILL_LOW);
      reg_check(SPILL_HIGH);
      background_on(0);
    end
    background_off();
    finish_traffic();
  endtask

  task automatic test_sweep_axi();
    sweep_setup();
    for (int trial = 0; real'(trial) * step_ns < (spill_window > fill_window ? spill_window : fill_window); trial++) begin
      int pipe;
      int ctx;
      pipe = trial % 4;
      ctx = pipe * 32 + ANCHOR_LOCAL;
      background_on(pipe);
      grow_for_spill(ctx);
      anchor_time = $realtime;
      if (real'(trial) * step_ns < spill_window) begin
        anchored(ctx, 1'b0, 49, offset(trial), AXI);
        trials_spill++;
      end
      spill_then_shrink(ctx, anchor_time);
      if (real'(trial) * step_ns < fill_window) begin
        anchored(ctx, 1'b1, 24, offset(trial), AXI);
        trials_fill++;
      end
      resize(ctx, 0);
      wait_pipe_idle(pipe);
      wait_axi_quiet(30);
    end
    background_off();
    finish_traffic();
  endtask

  // The register reset swept over a read or a write. Between trials SPILL_LOW alternates between 20 and 21, so the
  // write of a trial leaves either value and the read after the release must find one of them.
  task automatic test_sweep_reg();
    logic [31:0] data;
    sweep_setup();
    background_on(0);
    for (int trial = 0; real'(trial) * 3.0 * step_ns < handshake_window; trial++) begin
      real delay;
      delay = 3.0 * step_ns * (real'(trial) + uniform(0.0, 1.0));
      first_register_read(FIRST_AFTER_REG, SPILL_LOW);
      fork
        begin
          @(posedge reg_req);
          #(delay);
          pulse(REG);
        end
        begin
          if (trial % 2 == 0)
            reg_read(SPILL_HIGH, data);
          else
            reg_write_word(SPILL_LOW, 32'(20 + trial % 4 / 2));
        end
        if (trial % 3 == 0)
          ignored_write();
      join
      trials_register++;
      reg_wait_first();
      wait_register_idle();
      reg_check(SPILL_HIGH);
    end
    background_off();
    finish_traffic();
  endtask

  // FINISH
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (resets_seen != resets_driven)
      fail($sformatf("bench: resets asserted %0d %0d %0d, falling edges seen %0d %0d %0d", resets_driven[0],
                     resets_driven[1], resets_driven[2], resets_seen[0], resets_seen[1], resets_seen[2]));
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE axi_resets %0d", resets_seen[1] - 1);
    $display("FIGURE reg_resets %0d", resets_seen[2] - 1);
    $display("FIGURE bursts %0d %0d", u_memory.write_bursts, u_memory.read_bursts);
    $display("FIGURE ready_edge_after_core_release %0d", ready_edge_max);
    $display("FIGURE first_request_accept_edge %0d", first_accept_edge_max);
    $display("FIGURE reg_ack_edge %0d", ack_edge_max);
    $display("FIGURE first_reg_ack_edge_after_release %0d", release_ack_edge_max);
    if (reissue_reads != 0)
      $display("FIGURE axi_release_to_read_ns %0.3f", reissue_read_max);
    if (reissue_writes != 0)
      $display("FIGURE axi_release_to_write_ns %0.3f", reissue_write_max);
    $display("FIGURE resets_on_bursts %0d %0d", resets_on_bursts[0], resets_on_bursts[1]);
    if (drain_overlaps != 0)
      $display("FIGURE drain_overlaps %0d", drain_overlaps);
    $display("FIGURE axi_phase_tenths_core_resets %0d", phase_count(0));
    $display("FIGURE axi_phase_tenths_axi_resets %0d", phase_count(1));
    if (trials_spill + trials_fill + trials_register != 0)
      $display("FIGURE sweep_trials %0d %0d %0d", trials_spill, trials_fill, trials_register);
    $display("SUMMARY test=%s seed=%0d time=%0.1f ns core_cycles=%0d ops=%0d pops=%0d responses=%0d discarded=%0d writes=%0d reads=%0d core_resets=%0d axi_resets=%0d reg_resets=%0d first_register_checks=%0d errors=%0d",
             test_name, seed, $realtime, core_cycle, accepted_ops, accepted_pops, responses, discarded_requests,
             u_memory.write_bursts, u_memory.read_bursts, core_resets, resets_seen[1] - 1, resets_seen[2] - 1,
             first_register_checks, all_errors());
    if (all_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", all_errors());
    end
  endtask

  // WATCHDOG
  real time_limit_ns = 2_000_000.0;

  always @(posedge clk_core) begin
    if ($realtime > time_limit_ns) begin
      fail($sformatf("watchdog: no verdict after %0.0f ns", time_limit_ns));
      finish_run();
    end
    if (all_errors() >= 40) begin
      $display("ERROR too many failures, stopping");
      finish_run();
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step_ns=%f", step_ns));
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = mix(64'(seed) * 64'h9e37_79b9_7f4a_7c15 + 64'(stream)) | 64'd1;
    u_memory.seed ^= mix(64'(seed));
    for (int addr = 0; addr < 6; addr++)
      set_allowed(addr, reset_value(addr));
    $display("START test=%s seed=%0d clk_core %0.3f ns, clk_axi %0.3f ns, clk_reg %0.3f ns", test_name, seed,
             core_period, axi_period, reg_period);
    case (test_name)
      "core_alone":   test_core_alone();
      "axi_alone":    test_axi_alone();
      "reg_alone":    test_reg_alone();
      "all_together": test_all_together();
      "sweep_core":   test_sweep_core();
      "sweep_axi":    test_sweep_axi();
      "sweep_reg":    test_sweep_reg();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
