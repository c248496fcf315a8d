// Directed testbench for the internal-state cases that the system testbench cannot reach.
`include "svu_axi_memory.sv"

module svu_cancel_tb;

  localparam int NUM_PIPES = 4;
  localparam int PIPE = 2;
  localparam int VICTIM = PIPE * 32 + 16;             // first context of the upper half of the pipe
  localparam int RESET_CYCLES = 72;                   // covers the minimum lengths of all three resets
  localparam int SWEEP = 48;
  localparam int SETTLE_CYCLES = 200;
  localparam real REG_RESET_NS = 80.0;

  localparam logic [5:0] SPILL_LOW = 6'h04;
  localparam logic [5:0] SPILL_HIGH = 6'h05;

  // CLOCKS
  real  core_period = 1.25;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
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
      #0.5;
      clk_axi = 1'b0;
      #0.5;
    end
  end

  initial begin
    #3.71;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // PORTS
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_reg_n = 1'b0;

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
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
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

  // FAILURES
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // STACK OF THE VICTIM AND ITS PIPE DRIVER
  typedef struct {
    bit          pop;
    logic [63:0] entry;
  } op_t;

  op_t         ops [$];
  logic [63:0] stack [$];
  logic [63:0] expected [$];
  int          pushed = 0;
  bit          core_running = 1'b0;

  always @(posedge clk_core) begin
    bit accepted;
    accepted = core_running && req_valid[PIPE] && req_ready[PIPE];
    if (accepted) begin
      if (req_pop[PIPE]) begin
        if (stack.size() == 0)
          fail("bench popped an empty stack");
        else
          expected.push_back(stack.pop_back());
      end else begin
        stack.push_back(req_entry[PIPE]);
      end
      void'(ops.pop_front());
    end

    // RESPONSES
    rsp_credit[PIPE] <= core_running && rsp_valid[PIPE];
    if (core_running && rsp_valid[PIPE]) begin
      if (expected.size() == 0)
        fail("response with no pop outstanding");
      else if (rsp_ctx[PIPE] != 7'(VICTIM) || rsp_empty[PIPE] || rsp_error[PIPE] || rsp_entry[PIPE] != expected[0])
        fail($sformatf("response ctx %0d empty %0d error %0d entry %h, expected ctx %0d entry %h", rsp_ctx[PIPE],
                       rsp_empty[PIPE], rsp_error[PIPE], rsp_entry[PIPE], VICTIM, expected[0]));
      if (expected.size() != 0)
        void'(expected.pop_front());
    end

    // DRIVE
    if (!core_running) begin
      req_valid[PIPE] <= 1'b0;
    end else if (!req_valid[PIPE] || accepted) begin
      req_valid[PIPE] <= ops.size() != 0;
      if (ops.size() != 0) begin
        req_pop[PIPE] <= ops[0].pop;
        req_ctx[PIPE] <= 7'(VICTIM);
        req_entry[PIPE] <= ops[0].entry;
      end
    end
  end

  task automatic push(int count);
    for (int index = 0; index < count; index++) begin
      op_t op;
      pushed++;
      op.pop = 1'b0;
      op.entry = {7'(VICTIM), 25'd0, 32'(pushed)};
      ops.push_back(op);
    end
  endtask

  task automatic pop(int count);
    for (int index = 0; index < count; index++) begin
      op_t op;
      op.pop = 1'b1;
      op.entry = '0;
      ops.push_back(op);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while ((ops.size() != 0 || expected.size() != 0 || req_valid[PIPE]) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("%s: pipe %0d not idle after %0d cycles", what, PIPE, waited));
  endtask

  // REGISTER PORT
  task automatic reg_access(bit write, logic [5:0] addr, logic [31:0] data, output logic [31:0] read_data,
                            output int edges);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 100);
    edges = waited + 1;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack && waited < 200) begin
      @(posedge clk_reg);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("register access to %h not completed", addr));
  endtask

  task automatic reg_write_word(logic [5:0] addr, logic [31:0] data);
    logic [31:0] unused;
    int          edges;
    reg_access(1'b1, addr, data, unused, edges);
  endtask

  task automatic reg_read_word(logic [5:0] addr, output logic [31:0] data);
    int edges;
    reg_access(1'b0, addr, 32'd0, data, edges);
  endtask

  // RESET
  task automatic reset_all();
    core_running = 1'b0;
    ops.delete();
    stack.delete();
    expected.delete();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_CYCLES * core_period + 7.3);
    rst_axi_n = 1'b1;
    #3.1;
    rst_reg_n = 1'b1;
    #1.7;
    rst_core_n = 1'b1;
    wait_core(2);
    core_running = 1'b1;
    wait_core(20);
    if (req_ready[PIPE] !== 1'b1)
      fail($sformatf("pipe %0d not ready after reset", PIPE));
  endtask

  // TRIAL
  // Five pages, then pops down to offset 4 of logical page 3, with page 4 kept as the spare and no second page.
  // Both thresholds at their clamp then make the victim the only spill candidate, after its spare is reclaimed,
  // and the next pop sends a refill of page 2 that lands some cycles later. Each trial delays that pop by one more
  // cycle after the threshold write starts, so one trial lands the refill in the cycle in which the spill opens.
  task automatic trial(int delay);
    reset_all();
    push(40);
    pop(11);
    wait_idle("build");
    wait_core(8);

    reg_write_word(SPILL_HIGH, 32'd1023);
    fork
      reg_write_word(SPILL_LOW, 32'd1023);
      begin
        wait_core(delay);
        pop(1);
      end
    join
    wait_idle("trigger pop");
    wait_core(SETTLE_CYCLES);

    // Every entry comes back in order, through the fill of each spilled page
    reg_write_word(SPILL_LOW, 32'd0);
    pop(stack.size());
    wait_idle("drain");
    if (stack.size() != 0)
      fail($sformatf("%0d entries left after the drain", stack.size()));
  endtask

  // REGISTER RESET RELEASE
  // A request raised in the first clk_reg cycle after rst_reg_n rises reaches the core synchronizer at the same edge
  // as the fall of the register reset level. The level's first synchronizer flop is held for one core edge more, as a
  // flop that resolves late would, so that the request is seen one cycle before the reset level falls. The unit must
  // perform the access once, after that cycle, and acknowledge it within 8 clk_reg edges of the release.
  task automatic release_trial(bit write, logic [5:0] addr, logic [31:0] data, logic [31:0] expected);
    logic [31:0] read_data;
    int          edges;
    int          early;
    early = dut.u_regs.u_internal_checks.early_requests;
    #1.3;
    rst_reg_n = 1'b0;
    #(REG_RESET_NS);
    fork
      begin
        @(negedge dut.u_regs.reset_level);
        force dut.u_regs.u_port_reset_sync.sync_stage1 = 1'b1;
        @(posedge clk_core);
        @(negedge clk_core);
        release dut.u_regs.u_port_reset_sync.sync_stage1;
      end
      begin
        rst_reg_n = 1'b1;
        reg_access(write, addr, data, read_data, edges);
      end
    join
    if (dut.u_regs.u_internal_checks.early_requests == early)
      fail($sformatf("register %h: request not seen before the reset level fell", addr));
    if (edges > 8)
      fail($sformatf("register %h: acknowledged %0d clk_reg edges after the release", addr, edges));
    if (!write && read_data != expected)
      fail($sformatf("register %h read %h after the release, expected %h", addr, read_data, expected));
    reg_read_word(addr, read_data);
    if (read_data != expected)
      fail($sformatf("register %h holds %h, expected %h", addr, read_data, expected));
    $display("register %h %s in the first cycle after the register reset, acknowledged after %0d edges", addr,
             write ? "written" : "read", edges);
  endtask

  task automatic register_release();
    reset_all();
    release_trial(1'b1, SPILL_HIGH, 32'd200, 32'd200);
    release_trial(1'b0, SPILL_HIGH, 32'd0, 32'd200);
    release_trial(1'b1, SPILL_LOW, 32'd17, 32'd17);
  endtask

  // WATCHDOG
  initial begin
    #(200_000.0);
    fail("watchdog: simulated time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  // The sweep stops at the first trial whose refill lands in the opening cycle, as counted by the spill checker.
  initial begin
    string test;
    int    reached;
    if (!$value$plusargs("test=%s", test))
      test = "sweep";
    if (test == "register_release") begin
      $display("START register_release");
      register_release();
    end else begin
      reached = -1;
      $display("START cancel sweep of up to %0d trials, ctx %0d", SWEEP, VICTIM);
      for (int delay = 0; delay < SWEEP && reached < 0; delay++) begin
        trial(delay);
        if (dut.u_ctrl.u_spill.u_internal_checks.opened_landings[PIPE][1] != 0)
          reached = delay;
      end
      if (reached < 0)
        fail($sformatf("no refill of ctx %0d landed in the cycle in which its spill opened", VICTIM));
      else
        $display("CASE refill landing in the opening cycle of the spill of ctx %0d, pop delayed %0d cycles", VICTIM,
                 reached);
    end
    error_count += u_memory.error_count;
    $display("SUMMARY errors=%0d", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
