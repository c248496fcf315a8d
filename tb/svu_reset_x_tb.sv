// Four-state check of the control outputs of the unit during and after each reset.
module svu_reset_x_tb;

  localparam int NUM_PIPES = 4;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 80.0;
  localparam real AXI_RESET_NS = 32.0;
  localparam real REG_RESET_NS = 80.0;

  localparam int WINDOW_REG_CYCLES = 64;    // checked after the last release of a case
  localparam int ACK_LIMIT = 40;            // clk_reg edges, covers a core reset
  localparam int ACCEPT_LIMIT = 1000;       // clk_core edges
  localparam int SPILL_LIMIT = 500;         // clk_axi edges
  localparam real TIME_LIMIT_NS = 20000.0;

  localparam logic [5:0] SPILL_BASE0 = 6'h00;
  localparam logic [5:0] SPILL_BASE1 = 6'h01;
  localparam logic [5:0] STATUS = 6'h06;

  // CLOCKS
  // Unrelated phases, so that no two edges coincide
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #0.43;
    forever begin
      clk_core = 1'b1;
      #0.625;
      clk_core = 1'b0;
      #0.625;
    end
  end

  initial begin
    #0.17;
    forever begin
      clk_axi = 1'b1;
      #0.5;
      clk_axi = 1'b0;
      #0.5;
    end
  end

  initial begin
    #2.97;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // PORTS
  // Resets stay unknown until the power-up case drives them
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_reg_n;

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

  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [2:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [2:0]   axi_bid = 'x;
  logic [1:0]   axi_bresp = 'x;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [2:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [2:0]   axi_rid = 'x;
  logic [127:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 1'bx;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'bx;
  logic [5:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  initial begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      req_valid[pipe] = 1'b0;
      req_pop[pipe] = 1'bx;
      req_ctx[pipe] = 'x;
      req_entry[pipe] = 'x;
      rsp_credit[pipe] = 1'b0;
    end
  end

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

  // UNKNOWN OUTPUT CHECK
  // A domain is checked from its second clock edge in the power-up reset on,
  // which sees the outputs that its first edge in reset has driven.
  string case_name = "power_up";
  int    unknown_edges [string];
  int    flag_edges [string];     // response flags high while rsp_valid is low
  int    case_failures;
  int    total_failures;
  int    core_edges;
  int    axi_edges;
  int    reg_edges;
  bit    core_armed;
  bit    axi_armed;
  bit    reg_armed;

  function automatic void check_known(input string name, input bit unknown);
    if (!unknown)
      return;
    if (!unknown_edges.exists(name)) begin
      $error("X on %s at %0.3f ns in case %s", name, $realtime, case_name);
      unknown_edges[name] = 0;
    end
    unknown_edges[name]++;
  endfunction

  function automatic void check_clear(input string name, input logic flag);
    if (flag !== 1'b1)
      return;
    if (!flag_edges.exists(name)) begin
      $error("%s high with rsp_valid low at %0.3f ns in case %s", name, $realtime, case_name);
      flag_edges[name] = 0;
    end
    flag_edges[name]++;
  endfunction

  always @(posedge clk_core) begin
    if (core_armed) begin
      core_edges++;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        check_known($sformatf("pipe%0d_req_ready", pipe), $isunknown(req_ready[pipe]));
        check_known($sformatf("pipe%0d_rsp_valid", pipe), $isunknown(rsp_valid[pipe]));
        check_known($sformatf("pipe%0d_rsp_empty", pipe), $isunknown(rsp_empty[pipe]));
        check_known($sformatf("pipe%0d_rsp_error", pipe), $isunknown(rsp_error[pipe]));
        if (rsp_valid[pipe] === 1'b0) begin
          check_clear($sformatf("pipe%0d_rsp_empty", pipe), rsp_empty[pipe]);
          check_clear($sformatf("pipe%0d_rsp_error", pipe), rsp_error[pipe]);
        end
        if (rsp_valid[pipe] === 1'b1)
          check_known($sformatf("pipe%0d_rsp_ctx", pipe), $isunknown(rsp_ctx[pipe]));
      end
    end
    if (rst_core_n === 1'b0)
      core_armed = 1'b1;
  end

  always @(posedge clk_axi) begin
    if (axi_armed) begin
      axi_edges++;
      check_known("axi_awvalid", $isunknown(axi_awvalid));
      check_known("axi_wvalid", $isunknown(axi_wvalid));
      check_known("axi_wlast", $isunknown(axi_wlast));
      check_known("axi_bready", $isunknown(axi_bready));
      check_known("axi_arvalid", $isunknown(axi_arvalid));
      check_known("axi_rready", $isunknown(axi_rready));
      if (axi_awvalid === 1'b1) begin
        check_known("axi_awid", $isunknown(axi_awid));
        check_known("axi_awlen", $isunknown(axi_awlen));
      end
      if (axi_arvalid === 1'b1) begin
        check_known("axi_arid", $isunknown(axi_arid));
        check_known("axi_arlen", $isunknown(axi_arlen));
      end
    end
    if (rst_axi_n === 1'b0)
      axi_armed = 1'b1;
  end

  always @(posedge clk_reg) begin
    if (reg_armed) begin
      reg_edges++;
      check_known("reg_ack", $isunknown(reg_ack));
    end
    if (rst_reg_n === 1'b0)
      reg_armed = 1'b1;
  end

  // TRAFFIC COUNTS
  int accepted;
  int responses;
  int write_bursts;
  int acknowledges;

  always @(posedge clk_core) begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      accepted += (req_valid[pipe] === 1'b1 && req_ready[pipe] === 1'b1);
      responses += (rsp_valid[pipe] === 1'b1);
    end
  end

  always @(posedge clk_axi)
    write_bursts += (axi_awvalid === 1'b1 && axi_awready === 1'b1);

  always @(posedge reg_ack)
    acknowledges++;

  // CREDITS
  // Each response is returned two cycles after it leaves. A core reset
  // restores the credits, so the returns still due are dropped.
  logic [1:0] credit_delay [NUM_PIPES];

  always @(posedge clk_core) begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (rst_core_n !== 1'b1) begin
        credit_delay[pipe] <= 2'b00;
        rsp_credit[pipe] <= 1'b0;
      end else begin
        credit_delay[pipe] <= {credit_delay[pipe][0], rsp_valid[pipe] === 1'b1};
        rsp_credit[pipe] <= credit_delay[pipe][1];
      end
    end
  end

  // TRAVERSAL REQUESTS
  int pushes [NUM_PIPES];
  bit stuck [NUM_PIPES];    // a request was refused, so the rest of the case skips the pipe

  task automatic send(input int pipe, input bit pop, input int ctx);
    int waited;
    if (stuck[pipe])
      return;
    req_valid[pipe] <= 1'b1;
    req_pop[pipe] <= pop;
    req_ctx[pipe] <= 7'(ctx);
    req_entry[pipe] <= pop ? 64'bx : {32'(ctx), 32'(pushes[pipe])};
    pushes[pipe] += !pop;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (req_ready[pipe] !== 1'b1 && waited < ACCEPT_LIMIT);
    if (waited == ACCEPT_LIMIT) begin
      $error("pipe%0d request not accepted in %0d cycles in case %s", pipe, ACCEPT_LIMIT, case_name);
      case_failures++;
      stuck[pipe] = 1'b1;
    end
    req_valid[pipe] <= 1'b0;
    req_pop[pipe] <= 1'bx;
    req_ctx[pipe] <= 'x;
    req_entry[pipe] <= 'x;
  endtask

  task automatic repeat_send(input int pipe, input bit pop, input int ctx, input int count);
    repeat (count)
      send(pipe, pop, ctx);
  endtask

  // Two contexts per pipe, across a page boundary and back, ending with pops of an empty stack
  task automatic burst(input int pipe, input int first_ctx);
    @(posedge clk_core);
    repeat_send(pipe, 1'b0, first_ctx, 10);
    repeat_send(pipe, 1'b0, first_ctx + 1, 3);
    repeat_send(pipe, 1'b1, first_ctx, 4);
    repeat_send(pipe, 1'b0, first_ctx, 2);
    repeat_send(pipe, 1'b1, first_ctx + 1, 3);
    repeat_send(pipe, 1'b1, first_ctx, 10);
  endtask

  task automatic all_bursts(input int first_local, input int first_pipe = 0);
    for (int pipe = first_pipe; pipe < NUM_PIPES; pipe++) begin
      automatic int this_pipe = pipe;
      fork
        burst(this_pipe, 32 * this_pipe + first_local);
      join_none
    end
    wait fork;
  endtask

  // Seven pages on chip make the context spill its oldest page
  task automatic deep_push(input int ctx);
    @(posedge clk_core);
    repeat_send(ctx / 32, 1'b0, ctx, 56);
  endtask

  // A spill's address or first data beat on the AXI port
  bit spill_started;

  task automatic wait_spill(input bit data_beat);
    int waited;
    waited = 0;
    while ((data_beat ? axi_wvalid : axi_awvalid) !== 1'b1 && waited < SPILL_LIMIT) begin
      @(posedge clk_axi);
      waited++;
    end
    if (waited == SPILL_LIMIT) begin
      $error("no spill %s on the AXI port in case %s", data_beat ? "data beat" : "address", case_name);
      case_failures++;
    end
  endtask

  // REGISTER REQUESTS
  // A register reset ends the access, which is then either done or not.
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? data : 32'bx;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && rst_reg_n !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack === 1'b1 && !write)
      check_known("reg_rdata[3:0] (STATUS)", $isunknown(reg_rdata[3:0]));
    if (waited == ACK_LIMIT) begin
      $error("register request not acknowledged in %0d clk_reg cycles in case %s", ACK_LIMIT, case_name);
      case_failures++;
    end
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && rst_reg_n !== 1'b0 && waited < ACK_LIMIT);
    if (waited == ACK_LIMIT) begin
      $error("register acknowledge not dropped in %0d clk_reg cycles in case %s", ACK_LIMIT, case_name);
      case_failures++;
    end
  endtask

  // RESETS
  realtime reset_time;

  task automatic pulse_resets(input bit core, input bit axi, input bit register);
    reset_time = $realtime;
    fork
      if (core) begin
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
      end
      if (axi) begin
        rst_axi_n = 1'b0;
        #(AXI_RESET_NS);
        rst_axi_n = 1'b1;
      end
      if (register) begin
        rst_reg_n = 1'b0;
        #(REG_RESET_NS);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // Traffic from the first cycle after the release, then the rest of the window
  task automatic after_release(input int first_local);
    fork
      all_bursts(first_local);
      begin
        reg_access(1'b1, SPILL_BASE1, 32'h0000_0123);
        reg_access(1'b0, STATUS, 32'b0);
      end
      repeat (WINDOW_REG_CYCLES) @(posedge clk_reg);
    join
  endtask

  // CASES
  function automatic void start_case(input string name);
    case_name = name;
    unknown_edges.delete();
    flag_edges.delete();
    case_failures = 0;
    core_edges = 0;
    axi_edges = 0;
    reg_edges = 0;
    accepted = 0;
    responses = 0;
    write_bursts = 0;
    acknowledges = 0;
    stuck = '{default: 1'b0};
    spill_started = 1'b0;
  endfunction

  function automatic void end_case(input string resets);
    string line;
    line = $sformatf("CASE %s %s: resets %s at %0.2f ns; edges checked core %0d, axi %0d, reg %0d; requests %0d, responses %0d, write bursts %0d, register acknowledges %0d",
                     case_name, (case_failures + unknown_edges.num() + flag_edges.num() == 0) ? "PASS" : "FAIL",
                     resets, reset_time,
                     core_edges, axi_edges, reg_edges, accepted, responses, write_bursts, acknowledges);
    if (unknown_edges.num() != 0) begin
      line = {line, "; unknown on"};
      foreach (unknown_edges[name])
        line = {line, $sformatf(" %s (%0d edges)", name, unknown_edges[name])};
    end
    if (flag_edges.num() != 0) begin
      line = {line, "; high with rsp_valid low on"};
      foreach (flag_edges[name])
        line = {line, $sformatf(" %s (%0d edges)", name, flag_edges[name])};
    end
    $display("%s", line);
    total_failures += case_failures + unknown_edges.num() + flag_edges.num();
  endfunction

  initial begin
    // All three from power-up, each for its own minimum
    start_case("power_up");
    #0.02;
    pulse_resets(1'b1, 1'b1, 1'b1);
    after_release(0);
    end_case("core 80 ns, axi 32 ns, reg 80 ns");

    // AXI alone during the write burst of a spill, with every pipe busy
    start_case("axi");
    fork
      reg_access(1'b1, SPILL_BASE0, 32'h0000_0abc);
      begin
        deep_push(31);
        wait (spill_started);
        repeat_send(0, 1'b1, 31, 16);
      end
      begin
        wait (spill_started);
        all_bursts(2, 1);
      end
      begin
        wait_spill(1'b0);
        spill_started = 1'b1;
        wait_spill(1'b1);
        repeat (2) @(posedge clk_axi);
        #0.31;
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    after_release(4);
    end_case("axi 32 ns");

    // Core alone during traffic, a register access and a burst awaiting its response
    start_case("core");
    fork
      all_bursts(6);
      reg_access(1'b1, SPILL_BASE0, 32'h0000_0def);
      begin
        repeat (17) @(posedge clk_core);
        #0.37;
        pulse_resets(1'b1, 1'b0, 1'b0);
      end
    join
    after_release(8);
    end_case("core 80 ns");

    // Register port alone while a write waits for its acknowledge
    start_case("register");
    fork
      all_bursts(10);
      reg_access(1'b1, SPILL_BASE0, 32'h0000_0456);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge clk_reg);
        #3.3;
        pulse_resets(1'b0, 1'b0, 1'b1);
      end
    join
    after_release(12);
    end_case("reg 80 ns");

    // All three at once during traffic
    start_case("together");
    fork
      all_bursts(14);
      reg_access(1'b1, SPILL_BASE0, 32'h0000_0789);
      begin
        repeat (17) @(posedge clk_core);
        #0.29;
        pulse_resets(1'b1, 1'b1, 1'b1);
      end
    join
    after_release(18);
    end_case("core 80 ns, axi 32 ns, reg 80 ns");

    if (total_failures == 0) begin
      $display("RESET-X PASS: 5 cases");
      $finish;
    end
    $display("RESET-X FAIL: %0d failures", total_failures);
    $fatal(1, "reset check failed");
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("RESET-X FAIL: time limit of %0.0f ns reached in case %s", TIME_LIMIT_NS, case_name);
    $fatal(1, "time limit");
  end

endmodule
