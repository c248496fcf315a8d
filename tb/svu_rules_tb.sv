// Directed testbench of the spill thresholds, the response flags in a core reset, waiting fills and victim choice.
`include "svu_rules_fabric.sv"

module svu_rules_tb;

  localparam int NUM_PIPES = 4;
  localparam int NUM_CTX = 128;
  localparam int CREDITS = 12;
  localparam int PAGE = 8;
  localparam int RESET_CYCLES = 72;                   // covers the minimum lengths of all three resets
  localparam real CORE_RESET_NS = 80.0;

  // Register map
  localparam logic [5:0] SPILL_BASE0 = 6'h00;
  localparam logic [5:0] SPILL_LOW = 6'h04;
  localparam logic [5:0] SPILL_HIGH = 6'h05;
  localparam logic [5:0] FREE_PAGES = 6'h07;
  localparam logic [5:0] SPILL_COUNT = 6'h08;
  localparam logic [5:0] FILL_COUNT = 6'h09;
  localparam logic [5:0] CONFIG = 6'h0A;

  // Bound of a pop that waits for its fill, in clk_core cycles beside the two bursts
  localparam int WAIT_BOUND = 200;
  localparam int COPY_BOUND = 136;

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

  svu_rules_fabric u_fabric (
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
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int below(int limit);
    if (limit <= 0)
      return 0;
    return int'((random64() >> 33) % longint'(limit));
  endfunction

  // FAILURES
  string test_name = "";
  int    seed = 1;
  int    error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns core_cycle=%0d test=%s: %s", $realtime, core_cycle, test_name, text);
  endfunction

  // UNIT SIZE
  // Read from CONFIG after the first reset, since the bench does not see the parameter
  int num_banks = 0;
  int pages = 0;
  int home_pages [NUM_PIPES];

  function automatic void set_size(int banks);
    num_banks = banks;
    pages = 32 * banks;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      home_pages[pipe] = 32 * ((pipe + 1) * banks / 4 - pipe * banks / 4);
  endfunction

  // STACK MODEL AND PIPE DRIVERS
  typedef struct {
    bit          pop;
    int          ctx;
    logic [63:0] entry;
  } op_t;

  typedef struct {
    int          ctx;
    bit          empty;
    bit          error;
    logic [63:0] entry;
    int          position;
    longint      accepted;
    real         accepted_time;
  } pending_t;

  typedef struct {
    int     ctx;
    int     position;
    longint accepted;
    longint answered;
    real    accepted_time;
  } pop_record_t;

  typedef enum int {SOURCE_NONE, SOURCE_FLOOD, SOURCE_WALK} source_t;

  op_t         ops [NUM_PIPES][$];
  logic [63:0] stacks [NUM_CTX][$];
  int          planned [NUM_CTX] = '{default: 0};
  int          entry_count [NUM_CTX] = '{default: 0};
  pending_t    pending [NUM_PIPES][$];
  pop_record_t answered_pops [$];
  bit          drivers_on = 1'b0;
  bit          content_checks = 1'b1;
  longint      core_cycle = 0;
  longint      responses = 0;

  // Requests made on the fly when a pipe's queue is empty: pops of empty contexts and of other pipes' contexts in
  // SOURCE_FLOOD, a random walk of the depth of some contexts between 0 and walk_high in SOURCE_WALK
  source_t op_source [NUM_PIPES] = '{default: SOURCE_NONE};
  int    walk_first [NUM_PIPES] = '{default: 0};
  int    walk_number [NUM_PIPES] = '{default: 1};
  int    walk_high = 7;

  function automatic logic [63:0] new_entry(int ctx);
    entry_count[ctx]++;
    return {7'(ctx), 1'b0, 24'(entry_count[ctx]), 32'(random64())};
  endfunction

  function automatic void send(int pipe, bit pop, int ctx);
    op_t op;
    op.pop = pop;
    op.ctx = ctx;
    op.entry = pop ? 64'd0 : new_entry(ctx);
    ops[pipe].push_back(op);
    if (ctx / 32 == pipe)
      planned[ctx] += pop ? (planned[ctx] > 0 ? -1 : 0) : 1;
  endfunction

  // Push or pop every listed context in turn until each has the given depth
  function automatic void move_to(int pipe, int first, int number, int depth);
    bit more;
    do begin
      more = 1'b0;
      for (int ctx = first; ctx < first + number; ctx++)
        if (planned[ctx] != depth) begin
          send(pipe, planned[ctx] > depth, ctx);
          more = 1'b1;
        end
    end while (more);
  endfunction

  function automatic op_t made_op(int pipe);
    op_t op;
    op.entry = 64'd0;
    op.pop = 1'b1;
    if (op_source[pipe] == SOURCE_FLOOD) begin
      if (below(2) == 0)
        op.ctx = pipe * 32 + below(32);
      else
        op.ctx = ((pipe + 1 + below(3)) % NUM_PIPES) * 32 + below(32);
    end
    else begin
      op.ctx = pipe * 32 + walk_first[pipe] + below(walk_number[pipe]);
      op.pop = planned[op.ctx] >= walk_high || (planned[op.ctx] > 0 && below(2) == 0);
      if (!op.pop)
        op.entry = new_entry(op.ctx);
    end
    if (op.ctx / 32 == pipe)
      planned[op.ctx] += op.pop ? (planned[op.ctx] > 0 ? -1 : 0) : 1;
    return op;
  endfunction

  function automatic void accept(int pipe);
    pending_t expect_now;
    int ctx;
    ctx = int'(req_ctx[pipe]);
    expect_now.ctx = ctx;
    expect_now.empty = 1'b0;
    expect_now.error = 1'b0;
    expect_now.entry = 64'd0;
    expect_now.position = -1;
    expect_now.accepted = core_cycle;
    expect_now.accepted_time = $realtime;
    if (ctx / 32 != pipe) begin
      expect_now.error = 1'b1;
    end
    else if (!req_pop[pipe]) begin
      stacks[ctx].push_back(req_entry[pipe]);
      return;
    end
    else if (stacks[ctx].size() == 0) begin
      expect_now.empty = 1'b1;
    end
    else begin
      expect_now.position = stacks[ctx].size() - 1;
      expect_now.entry = stacks[ctx].pop_back();
    end
    if (req_pop[pipe])
      pending[pipe].push_back(expect_now);
  endfunction

  function automatic void check_response(int pipe);
    pending_t expect_now;
    pop_record_t record;
    responses++;
    if (!content_checks)
      return;
    if (pending[pipe].size() == 0) begin
      fail($sformatf("pipe%0d response ctx %0d with no pop outstanding", pipe, rsp_ctx[pipe]));
      return;
    end
    expect_now = pending[pipe].pop_front();
    record.ctx = expect_now.ctx;
    record.position = expect_now.position;
    record.accepted = expect_now.accepted;
    record.answered = core_cycle;
    record.accepted_time = expect_now.accepted_time;
    answered_pops.push_back(record);
    if (rsp_ctx[pipe] !== 7'(expect_now.ctx) || rsp_empty[pipe] !== expect_now.empty
        || rsp_error[pipe] !== expect_now.error || rsp_entry[pipe] !== expect_now.entry)
      fail($sformatf("pipe%0d response ctx %0d empty %0d error %0d entry %h, expected ctx %0d empty %0d error %0d entry %h",
                     pipe, rsp_ctx[pipe], rsp_empty[pipe], rsp_error[pipe], rsp_entry[pipe], expect_now.ctx,
                     expect_now.empty, expect_now.error, expect_now.entry));
  endfunction

  // FLAGS WITHOUT A RESPONSE
  int flag_faults = 0;
  int flag_samples = 0;

  function automatic void check_flags(string moment);
    flag_samples++;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (rsp_valid[pipe] === 1'b0 && (rsp_empty[pipe] !== 1'b0 || rsp_error[pipe] !== 1'b0)) begin
        flag_faults++;
        if (flag_faults <= 8)
          fail($sformatf("pipe%0d rsp_empty %b and rsp_error %b with rsp_valid 0, %s", pipe, rsp_empty[pipe],
                         rsp_error[pipe], moment));
      end
  endfunction

  // CORE SIDE
  always @(posedge clk_core) begin
    bit accepted [NUM_PIPES];
    core_cycle++;
    if (drivers_on)
      check_flags(rst_core_n ? "at a clk_core edge" : "at a clk_core edge in core reset");

    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      accepted[pipe] = drivers_on && rst_core_n && req_valid[pipe] && req_ready[pipe];
      if (drivers_on && rst_core_n && rsp_valid[pipe])
        check_response(pipe);
      rsp_credit[pipe] <= drivers_on && rst_core_n && rsp_valid[pipe];
      if (accepted[pipe]) begin
        accept(pipe);
        void'(ops[pipe].pop_front());
      end

      // DRIVE
      if (!drivers_on) begin
        req_valid[pipe] <= 1'b0;
      end
      else if (!req_valid[pipe] || accepted[pipe]) begin
        if (ops[pipe].size() == 0 && op_source[pipe] != SOURCE_NONE)
          ops[pipe].push_back(made_op(pipe));
        req_valid[pipe] <= ops[pipe].size() != 0;
        if (ops[pipe].size() != 0) begin
          req_pop[pipe] <= ops[pipe][0].pop;
          req_ctx[pipe] <= 7'(ops[pipe][0].ctx);
          req_entry[pipe] <= ops[pipe][0].entry;
        end
      end
    end
  end

  function automatic bit pipe_idle(int pipe);
    return ops[pipe].size() == 0 && !req_valid[pipe] && pending[pipe].size() == 0;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_pipes_idle(string what, int limit = 20000);
    int waited;
    bit idle;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      idle = 1'b1;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (op_source[pipe] == SOURCE_NONE && !pipe_idle(pipe))
          idle = 1'b0;
    end while (!idle && waited < limit);
    if (!idle)
      fail($sformatf("%s: pipes not idle after %0d cycles", what, limit));
  endtask

  // AXI MONITOR
  // Each burst is timed from its address handshake to its write response or its last read beat
  typedef struct {
    bit          write;
    logic [47:0] addr;
    real         issued;
    real         done;
  } burst_record_t;

  burst_record_t bursts [$];
  real           write_issued [8];
  logic [47:0]   write_addr [8];
  real           read_issued [8];
  logic [47:0]   read_addr [8];
  bit            read_pending [8];
  real           write_handshakes [$];
  logic [47:0]   write_order [$];                // address of each write burst, in handshake order
  logic [127:0]  write_beats [$];                // every write beat, in handshake order
  int            write_bursts = 0;
  int            read_bursts = 0;
  int            writes_open = 0;
  int            reads_open = 0;
  real           last_handshake = 0.0;
  real           last_address_valid = 0.0;
  bit            crossings_on = 1'b0;
  int            crossings [logic [47:0]];
  real           write_offered [logic [47:0]];  // first AWVALID of each address
  logic [26:0]   region [NUM_PIPES];

  always @(posedge clk_axi) begin
    if (rst_axi_n) begin
      if (axi_awvalid || axi_arvalid)
        last_address_valid = $realtime;
      if (axi_awvalid && !write_offered.exists(axi_awaddr))
        write_offered[axi_awaddr] = $realtime;
      if (axi_awvalid && axi_awready) begin
        write_bursts++;
        writes_open++;
        write_handshakes.push_back($realtime);
        write_order.push_back(axi_awaddr);
        write_issued[axi_awid] = $realtime;
        write_addr[axi_awid] = axi_awaddr;
        if (crossings_on)
          crossings[axi_awaddr] = crossings.exists(axi_awaddr) ? crossings[axi_awaddr] + 1 : 1;
        last_handshake = $realtime;
      end
      if (axi_bvalid && axi_bready) begin
        burst_record_t record;
        record.write = 1'b1;
        record.addr = write_addr[axi_bid];
        record.issued = write_issued[axi_bid];
        record.done = $realtime;
        bursts.push_back(record);
        writes_open--;
        last_handshake = $realtime;
      end
      if (axi_arvalid && axi_arready) begin
        read_bursts++;
        reads_open++;
        read_issued[axi_arid] = $realtime;
        read_addr[axi_arid] = axi_araddr;
        read_pending[axi_arid] = 1'b1;
        if (crossings_on)
          crossings[axi_araddr] = crossings.exists(axi_araddr) ? crossings[axi_araddr] + 1 : 1;
        last_handshake = $realtime;
      end
      if (axi_rvalid && axi_rready && axi_rlast) begin
        burst_record_t record;
        record.write = 1'b0;
        record.addr = read_addr[axi_rid];
        record.issued = read_issued[axi_rid];
        record.done = $realtime;
        bursts.push_back(record);
        read_pending[axi_rid] = 1'b0;
        reads_open--;
        last_handshake = $realtime;
      end
      if (axi_wvalid && axi_wready)
        write_beats.push_back(axi_wdata);
      if ((axi_wvalid && axi_wready) || (axi_rvalid && axi_rready))
        last_handshake = $realtime;
    end
  end

  function automatic logic [47:0] page_address(int ctx, int page);
    return {region[ctx / 32], 5'(ctx % 32), 10'(page), 6'd0};
  endfunction

  function automatic string page_name(logic [47:0] addr);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (addr[47:21] == region[pipe])
        return $sformatf("ctx %0d page %0d", pipe * 32 + int'(addr[20:16]), int'(addr[15:6]));
    return $sformatf("address %h", addr);
  endfunction

  // Write data follow the order of the write addresses, so burst n carries beats 4n to 4n + 3. Returns "" when
  // they hold entries 0 to 7 of the page in the stack model.
  function automatic string write_data_fault(int burst, int ctx, int page);
    logic [127:0] expected;
    if (write_beats.size() < 4 * (burst + 1))
      return $sformatf("%0d write beats, too few for write burst %0d", write_beats.size(), burst);
    if (stacks[ctx].size() < PAGE * (page + 1))
      return $sformatf("ctx %0d holds %0d entries, too few for page %0d", ctx, stacks[ctx].size(), page);
    for (int beat = 0; beat < 4; beat++) begin
      expected = {stacks[ctx][PAGE * page + 2 * beat + 1], stacks[ctx][PAGE * page + 2 * beat]};
      if (write_beats[4 * burst + beat] !== expected)
        return $sformatf("beat %0d of write burst %0d is %h, expected %h", beat, burst, write_beats[4 * burst + beat],
                         expected);
    end
    return "";
  endfunction

  function automatic real longest_write();
    real longest;
    longest = 0.0;
    foreach (bursts[index])
      if (bursts[index].write && bursts[index].done - bursts[index].issued > longest)
        longest = bursts[index].done - bursts[index].issued;
    return longest;
  endfunction

  // A page is in memory at a moment when a write of it had been answered and no read of it had ended since
  function automatic bit in_memory(logic [47:0] addr, real moment);
    real written;
    real read;
    written = -1.0;
    read = -1.0;
    foreach (bursts[index])
      if (bursts[index].addr == addr && bursts[index].done <= moment) begin
        if (bursts[index].write && bursts[index].done > written)
          written = bursts[index].done;
        if (!bursts[index].write && bursts[index].done > read)
          read = bursts[index].done;
      end
    return written >= 0.0 && read < written;
  endfunction

  // First read of a page that ends after a moment, or an index of -1
  function automatic int read_after(logic [47:0] addr, real moment);
    foreach (bursts[index])
      if (!bursts[index].write && bursts[index].addr == addr && bursts[index].done > moment)
        return index;
    return -1;
  endfunction

  // Reads of other pages that hold all eight IDs, the fill staging slots, at a moment delay a fill that needs a slot
  // until the first of them ends. Returns that delay, or -1 if a slot was free.
  function automatic real slot_wait(logic [47:0] addr, real moment);
    int  held;
    real first_end;
    held = 0;
    first_end = -1.0;
    foreach (bursts[index])
      if (!bursts[index].write && bursts[index].addr != addr && bursts[index].issued <= moment
          && bursts[index].done > moment) begin
        held++;
        if (first_end < 0.0 || bursts[index].done < first_end)
          first_end = bursts[index].done;
      end
    for (int id = 0; id < 8; id++)
      if (read_pending[id] && read_addr[id] != addr && read_issued[id] <= moment)
        held++;
    if (held < 8 || first_end < 0.0)
      return -1.0;
    return first_end - moment;
  endfunction

  // Quiet counts from the later of the call and the last handshake, so a transfer that starts soon after the call
  // is still waited for.
  task automatic wait_port_quiet(int quiet_cycles, int limit, string what);
    int waited;
    real called;
    real since;
    called = $realtime;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      since = $realtime - (last_handshake > called ? last_handshake : called);
    end while (!(writes_open == 0 && reads_open == 0 && !axi_awvalid && !axi_arvalid
                 && since > quiet_cycles * core_period) && waited < limit);
    if (waited >= limit)
      fail($sformatf("%s: AXI port still busy after %0d cycles", what, limit));
  endtask

  // REGISTER PORT
  task automatic reg_access(bit write, logic [5:0] addr, logic [31:0] data, output logic [31:0] read_data);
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
    read_data = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack && waited < 200) begin
      @(posedge clk_reg);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("register access to %h not completed", addr));
  endtask

  task automatic reg_write_word(logic [5:0] addr, int data);
    logic [31:0] unused;
    reg_access(1'b1, addr, 32'(data), unused);
  endtask

  task automatic reg_read_word(logic [5:0] addr, output int data);
    logic [31:0] value;
    reg_access(1'b0, addr, 32'd0, value);
    data = int'(value);
  endtask

  // START
  function automatic void clear_bench();
    drivers_on = 1'b0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      ops[pipe].delete();
      pending[pipe].delete();
      op_source[pipe] = SOURCE_NONE;
    end
    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
      stacks[ctx].delete();
      planned[ctx] = 0;
    end
    answered_pops.delete();
    bursts.delete();
    write_handshakes.delete();
    write_order.delete();
    write_beats.delete();
    write_bursts = 0;
    read_bursts = 0;
    writes_open = 0;
    reads_open = 0;
    read_pending = '{default: 1'b0};
    crossings.delete();
    crossings_on = 1'b0;
    write_offered.delete();
  endfunction

  task automatic start_up();
    int config_word;
    clear_bench();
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
    drivers_on = 1'b1;
    wait_core(20);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (req_ready[pipe] !== 1'b1)
        fail($sformatf("pipe%0d not ready after reset", pipe));
    reg_read_word(CONFIG, config_word);
    if (config_word[4:0] < 12 || config_word[4:0] > 16 || config_word[25:16] != 32 * config_word[4:0])
      fail($sformatf("CONFIG %h", config_word));
    set_size(config_word[4:0]);
    $display("CONFIG %h: %0d banks, %0d pages, home pages %0d %0d %0d %0d", config_word, num_banks, pages,
             home_pages[0], home_pages[1], home_pages[2], home_pages[3]);
  endtask

  // Distinct regions, told apart by their two lowest bits
  task automatic program_regions();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      region[pipe] = {25'(random64()), 2'(pipe)};
      reg_write_word(SPILL_BASE0 + 6'(pipe), int'(region[pipe]));
    end
  endtask

  task automatic set_thresholds(int low, int high);
    reg_write_word(SPILL_HIGH, high);
    reg_write_word(SPILL_LOW, low);
  endtask

  // SPILL_HIGH
  // 64 contexts of four pages each, and then both thresholds one page above the free count: one spill brings the
  // count to SPILL_HIGH.
  task automatic test_spill_high();
    int free;
    int expected_free;
    int writes_before;
    u_fabric.write_min = 1;
    u_fabric.write_max = 60;
    start_up();
    program_regions();
    set_thresholds(32, 64);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      move_to(pipe, pipe * 32, 16, 4 * PAGE);
    wait_pipes_idle("pushes");
    wait_core(300);

    reg_read_word(FREE_PAGES, free);
    expected_free = pages - 8 - 64 * 4;
    if (free != expected_free || write_bursts != 0)
      fail($sformatf("set-up: FREE_PAGES %0d and %0d write bursts after the pushes, expected %0d and none", free,
                     write_bursts, expected_free));
    writes_before = write_bursts;
    set_thresholds(free + 1, free + 1);
    wait_core(1500);

    begin
      int after;
      int writes;
      reg_read_word(FREE_PAGES, after);
      writes = write_bursts - writes_before;
      $display("FIGURE spill_high_write_bursts %0d", writes);
      $display("FIGURE spill_high_free_pages %0d (F %0d)", after, free);
      if (writes >= 2 && bursts.size() >= 1)
        $display("spill_high: second write burst issued %0.1f core cycles after the first response",
                 (write_handshakes[writes_before + 1] - bursts[0].done) / core_period);
      if (writes != 1)
        fail($sformatf("%0d write bursts after SPILL_HIGH = SPILL_LOW = F + 1, expected 1", writes));
      if (after != free + 1)
        fail($sformatf("FREE_PAGES %0d 1,500 cycles after the threshold writes, expected F + 1 = %0d", after, free + 1));
    end
  endtask

  // FLAGS IN A CORE RESET
  // Every pipe pops in every cycle, and the core reset falls at a new phase of clk_core in each trial.
  localparam int RESET_TRIALS = 16;

  real reset_fall = 0.0;
  real glitch_longest = 0.0;
  real glitch_shortest = 0.0;
  real glitch_start [NUM_PIPES] = '{default: -1.0};
  int  glitches = 0;

  always @(negedge rst_core_n) begin
    reset_fall = $realtime;
    if (drivers_on) begin
      #0.001;
      check_flags($sformatf("1 ps after the fall of rst_core_n at %0.3f ns", reset_fall));
    end
  end

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_glitch
    always @(rsp_valid[pipe] or rsp_empty[pipe] or rsp_error[pipe]) begin
      bit wrong;
      wrong = rsp_valid[pipe] === 1'b0 && (rsp_empty[pipe] !== 1'b0 || rsp_error[pipe] !== 1'b0);
      if (wrong && glitch_start[pipe] < 0.0)
        glitch_start[pipe] = $realtime;
      if (!wrong && glitch_start[pipe] >= 0.0) begin
        if ($realtime > glitch_start[pipe]) begin
          glitches++;
          if ($realtime - glitch_start[pipe] > glitch_longest)
            glitch_longest = $realtime - glitch_start[pipe];
          if (glitches == 1 || $realtime - glitch_start[pipe] < glitch_shortest)
            glitch_shortest = $realtime - glitch_start[pipe];
        end
        glitch_start[pipe] = -1.0;
      end
    end
  end

  task automatic test_rsp_reset();
    real phase;
    int  responses_before;
    start_up();
    content_checks = 1'b0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      op_source[pipe] = SOURCE_FLOOD;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      responses_before = responses;
      wait_core(40 + below(8));
      if (responses - responses_before < 100)
        fail($sformatf("trial %0d: only %0d responses in the 40 cycles before the reset", trial,
                       responses - responses_before));
      phase = core_period * (real'(trial) + 0.05 + 0.9 * real'(below(1000)) / 1000.0) / real'(RESET_TRIALS);
      #(phase);
      rst_core_n = 1'b0;
      #(CORE_RESET_NS);
      rst_core_n = 1'b1;
      wait_core(12);
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (req_ready[pipe] !== 1'b1)
          fail($sformatf("trial %0d: pipe%0d not ready 12 cycles after the release", trial, pipe));
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      op_source[pipe] = SOURCE_NONE;
    wait_core(20);
    $display("FIGURE rsp_reset_flag_faults %0d of %0d samples over %0d resets", flag_faults, flag_samples,
             RESET_TRIALS);
    $display("FIGURE rsp_reset_glitch_ns %0.3f to %0.3f (%0d glitches)", glitch_shortest, glitch_longest, glitches);
  endtask

  // WAITING POPS
  // The pop of the top entry of a page in memory is timed against the bound, with the longest write burst of the
  // run and the read burst of that page. When background fills hold every fill staging slot at the acceptance, the
  // bound also takes the rest of the first of their reads to end and its bank copy.
  task automatic check_waiting_pop(int ctx, int page, int copies, string name);
    int found;
    found = -1;
    foreach (answered_pops[index])
      if (answered_pops[index].ctx == ctx && answered_pops[index].position == PAGE * page + PAGE - 1)
        found = index;
    if (found < 0) begin
      fail($sformatf("no answer to the pop of ctx %0d position %0d", ctx, PAGE * page + PAGE - 1));
      return;
    end
    begin
      pop_record_t record;
      logic [47:0] addr;
      int read;
      real write_ns;
      real read_ns;
      real slot_ns;
      string slot_text;
      int copy_cycles;
      longint latency;
      real bound;
      record = answered_pops[found];
      addr = page_address(ctx, page);
      if (!in_memory(addr, record.accepted_time))
        fail($sformatf("set-up: page %0d of ctx %0d not in memory when its pop was accepted", page, ctx));
      read = read_after(addr, record.accepted_time);
      if (read < 0) begin
        fail($sformatf("no read of page %0d of ctx %0d ended after its pop was accepted", page, ctx));
        return;
      end
      write_ns = longest_write();
      read_ns = bursts[read].done - bursts[read].issued;
      slot_ns = slot_wait(addr, record.accepted_time);
      copy_cycles = copies * COPY_BOUND;
      slot_text = "no slot wait";
      if (slot_ns >= 0.0) begin
        copy_cycles += COPY_BOUND;
        slot_text = $sformatf("slot wait %0.1f ns", slot_ns);
      end
      else begin
        slot_ns = 0.0;
      end
      latency = record.answered - record.accepted - 1;
      bound = real'(WAIT_BOUND + copy_cycles) + (write_ns + read_ns + slot_ns) / core_period;
      $display("FIGURE %s_pop_latency_ns %0.1f (%0d cycles)", name, real'(latency) * core_period, latency);
      $display("FIGURE %s_bound_ns %0.1f (%0d + %0d cycles, write burst %0.1f ns, read burst %0.1f ns, %s)", name,
               bound * core_period, WAIT_BOUND, copy_cycles, write_ns, read_ns, slot_text);
      $display("%s: read of the page issued %0.1f ns after the pop's acceptance", name,
               bursts[read].issued - record.accepted_time);
      if (real'(latency) > bound)
        fail($sformatf("pop of ctx %0d page %0d answered %0d cycles after its acceptance, above the bound of %0.1f",
                       ctx, page, latency, bound));
    end
  endtask

  // Case of the staging slots: 24 contexts with four pages in memory each fall to two pages on chip while reads take
  // a fixed time, and context 5 comes last and then pops into its page 3. Reads take 600 to 800 clk_axi cycles at
  // the thresholds 32/64 and 0/0, and 2,000 to 2,400 at 32/64.
  task automatic fill_wait_slots_trial(string name, int low, int high, int read_shortest, int read_longest);
    int read_latency;
    int last_reads;
    int steady;
    read_latency = read_shortest + below(read_longest - read_shortest + 1);
    u_fabric.write_min = 1;
    u_fabric.write_max = 10;
    u_fabric.read_min = read_latency;
    u_fabric.read_max = read_latency;
    $display("fill_wait_slots: thresholds %0d/%0d, reads answered %0d cycles after their address", low, high,
             read_latency);
    start_up();
    program_regions();
    set_thresholds(low, high);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      move_to(pipe, pipe * 32, 6, 10 * PAGE);
    wait_pipes_idle("pushes");
    wait_port_quiet(200, 20000, "own spills");
    for (int ctx = 0; ctx < NUM_CTX; ctx++)
      if (ctx % 32 < 6)
        for (int page = 0; page < 4; page++)
          if (!in_memory(page_address(ctx, page), $realtime))
            fail($sformatf("set-up: page %0d of ctx %0d not in memory after the pushes", page, ctx));

    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      move_to(pipe, pipe * 32, pipe == 0 ? 5 : 6, 4 * PAGE + 9);
    wait_pipes_idle("pops to two pages");
    last_reads = -1;
    steady = 0;
    for (int waited = 0; waited < 400 && steady < 50; waited++) begin
      @(posedge clk_core);
      steady = reads_open == last_reads ? steady + 1 : 0;
      last_reads = reads_open;
    end
    $display("fill_wait_slots: %0d background reads outstanding before context 5 shrinks", reads_open);

    move_to(0, 5, 1, 4 * PAGE + 9);
    move_to(0, 5, 1, 4 * PAGE - 1);
    wait_pipes_idle("pops of context 5", 10000);
    check_waiting_pop(5, 3, 0, name);
  endtask

  task automatic test_fill_wait_slots();
    fill_wait_slots_trial("fill_wait_slots_32_64", 32, 64, 600, 800);
    fill_wait_slots_trial("fill_wait_slots_0_0", 0, 0, 600, 800);
    fill_wait_slots_trial("fill_wait_slots_32_64_long_reads", 32, 64, 2000, 2400);
  endtask

  // Case of the bank copies: the other pipes keep group 2's banks busy while pipe 2 starts seven background fills and
  // then pops context 64 into its page 3. How long a bank copy waits depends on how many banks the walks spread
  // over, so one trial runs for each number of walking contexts a pipe, 1 to 4.
  task automatic fill_wait_copy_trial(int walkers);
    int home_contexts [NUM_PIPES];
    u_fabric.write_min = 1;
    u_fabric.write_max = 8;
    u_fabric.read_min = 1;
    u_fabric.read_max = 8;
    start_up();
    program_regions();
    set_thresholds(0, 0);

    // Six pages on enough contexts to empty each home group but group 2
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      home_contexts[pipe] = (home_pages[pipe] - 2) / 6 + 1;
      if (pipe != 2)
        move_to(pipe, pipe * 32, home_contexts[pipe], 5 * PAGE + 6);
    end
    wait_pipes_idle("home pushes");
    wait_core(100);
    move_to(2, 64, 8, 10 * PAGE);
    wait_pipes_idle("pushes of pipe 2");
    wait_port_quiet(200, 20000, "own spills");
    for (int ctx = 64; ctx < 72; ctx++)
      for (int page = 0; page < 4; page++)
        if (!in_memory(page_address(ctx, page), $realtime))
          fail($sformatf("set-up: page %0d of ctx %0d not in memory after the pushes", page, ctx));

    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (pipe != 2) begin
        walk_first[pipe] = home_contexts[pipe];
        walk_number[pipe] = walkers;
        op_source[pipe] = SOURCE_WALK;
      end
    wait_core(200);

    move_to(2, 65, 7, 4 * PAGE + 9);
    move_to(2, 64, 1, 3 * PAGE + 4);
    wait_pipes_idle("pops of pipe 2", 5000);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      op_source[pipe] = SOURCE_NONE;
    wait_pipes_idle("walks");
    check_waiting_pop(64, 3, 2, $sformatf("fill_wait_copy_walkers_%0d", walkers));
  endtask

  task automatic test_fill_wait_copy();
    for (int walkers = 1; walkers <= 4; walkers++)
      fill_wait_copy_trial(walkers);
  endtask

  // SHRUNK VICTIM
  // Five contexts of four pages are chosen as victims while AWREADY is low, and X (context 1) is popped down to three
  // pages and its spare before the address channel opens. Crossings count from the cycle after the pop's response.
  localparam int VICTIM = 1;

  task automatic test_victim_shrink();
    int free;
    int expected_free;
    int worst;
    int after_delay;
    u_fabric.write_min = 1;
    u_fabric.write_max = 10;
    u_fabric.read_min = 1;
    u_fabric.read_max = 10;
    start_up();
    program_regions();
    set_thresholds(32, 64);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      move_to(pipe, pipe * 32, 1, 4 * PAGE);
    move_to(0, VICTIM, 1, 3 * PAGE + 1);
    wait_pipes_idle("pushes");
    wait_core(300);

    reg_read_word(FREE_PAGES, free);
    expected_free = pages - 8 - 5 * 4;
    if (free != expected_free || write_bursts != 0)
      fail($sformatf("set-up: FREE_PAGES %0d and %0d write bursts after the pushes, expected %0d and none", free,
                     write_bursts, expected_free));
    u_fabric.hold_aw = 1'b1;
    set_thresholds(free + 1, free + 6);
    after_delay = 100 + below(301);
    wait_core(after_delay);
    if (axi_awvalid !== 1'b1)
      fail("set-up: no spill waits at the write address channel");
    move_to(0, VICTIM, 1, 3 * PAGE);
    wait_pipes_idle("pop of X");
    crossings_on = 1'b1;
    wait_core(20);
    u_fabric.hold_aw = 1'b0;
    wait_port_quiet(1000, 8000, "traffic after AWREADY");
    begin
      real quiet_from;
      quiet_from = $realtime;
      wait_core(2000);
      if (last_address_valid > quiet_from)
        fail($sformatf("port not quiet: an address valid at %0.1f ns, after the port had been quiet from %0.1f ns",
                       last_address_valid, quiet_from));
    end

    worst = 0;
    foreach (crossings[addr]) begin
      $display("victim_shrink: %s crossed the port %0d times", page_name(addr), crossings[addr]);
      if (crossings[addr] > worst)
        worst = crossings[addr];
      if (crossings[addr] > 1)
        fail($sformatf("%s crossed the port %0d times after the last pipe response, expected at most once", page_name(addr),
                       crossings[addr]));
    end
    $display("FIGURE victim_shrink_x_page0_crossings %0d",
             crossings.exists(page_address(VICTIM, 0)) ? crossings[page_address(VICTIM, 0)] : 0);
    $display("FIGURE victim_shrink_most_crossings %0d (pop %0d cycles after the threshold writes)", worst, after_delay);
  endtask

  // SHRUNK OWN SPILL
  // X is pushed to seven pages, so its own spill of page 0 is due, and is then popped down to three pages and its
  // spare. Crossings count from the cycle after the last pop's response. Afterwards X is popped empty, which must need
  // no burst.

  // Port kept quiet, crossings, counters and X popped empty, once the port has been quiet
  task automatic own_shrink_finish(string name, int ctx, int free_start, int writes, int reads, string detail);
    int pipe;
    int worst;
    int free_shrunk;
    int free_empty;
    int spills;
    int fills;
    int bursts_before;
    real quiet_from;
    logic [47:0] page0;
    pipe = ctx / 32;
    page0 = page_address(ctx, 0);
    quiet_from = $realtime;
    wait_core(2000);
    if (last_address_valid > quiet_from)
      fail($sformatf("port not quiet: an address valid at %0.1f ns, after the port had been quiet from %0.1f ns",
                     last_address_valid, quiet_from));

    worst = 0;
    foreach (crossings[addr]) begin
      $display("%s: %s crossed the port %0d times", name, page_name(addr), crossings[addr]);
      if (crossings[addr] > worst)
        worst = crossings[addr];
      if (crossings[addr] > 1)
        fail($sformatf("%s crossed the port %0d times after the last pipe response, expected at most once",
                       page_name(addr), crossings[addr]));
    end

    // Three pages and the spare on chip
    reg_read_word(FREE_PAGES, free_shrunk);
    reg_read_word(SPILL_COUNT, spills);
    reg_read_word(FILL_COUNT, fills);
    if (free_shrunk != free_start - 4)
      fail($sformatf("FREE_PAGES %0d with X at three pages and its spare, expected %0d", free_shrunk, free_start - 4));
    if (spills != writes || write_bursts != writes)
      fail($sformatf("SPILL_COUNT %0d and %0d write bursts, expected %0d", spills, write_bursts, writes));
    if (fills != reads || read_bursts != reads)
      fail($sformatf("FILL_COUNT %0d and %0d read bursts, expected %0d", fills, read_bursts, reads));

    // X popped empty from chip
    bursts_before = write_bursts + read_bursts;
    move_to(pipe, ctx, 1, 0);
    wait_pipes_idle("pops of X to empty");
    wait_core(500);
    reg_read_word(FREE_PAGES, free_empty);
    if (write_bursts + read_bursts != bursts_before || last_address_valid > quiet_from)
      fail($sformatf("%0d bursts while X was popped empty, expected none", write_bursts + read_bursts - bursts_before));
    if (free_empty != free_start - 1)
      fail($sformatf("FREE_PAGES %0d with X empty and its spare, expected %0d", free_empty, free_start - 1));

    $display("FIGURE %s_x_page0_crossings %0d (%s)", name, crossings.exists(page0) ? crossings[page0] : 0, detail);
    $display("FIGURE %s_most_crossings %0d", name, worst);
    $display("FIGURE %s_counts SPILL_COUNT %0d FILL_COUNT %0d FREE_PAGES %0d at three pages, %0d empty (F %0d)", name,
             spills, fills, free_shrunk, free_empty, free_start);
  endtask

  function automatic string after_pop(real moment, real first_pop);
    if (moment < 0.0)
      return "none";
    return $sformatf("%0.1f ns", moment - first_pop);
  endfunction

  // AWREADY is low from the pushes until after the pops, so the spill waits at the write address channel
  task automatic own_shrink_held();
    int ctx;
    int pipe;
    int pushes;
    int delay;
    int target;
    int free_start;
    int waited;
    logic [47:0] page0;
    u_fabric.write_min = 1;
    u_fabric.write_max = 11;
    u_fabric.read_min = 1;
    u_fabric.read_max = 8;
    start_up();
    program_regions();
    set_thresholds(32, 64);
    ctx = below(NUM_CTX);
    pipe = ctx / 32;
    pushes = 49 + below(7);
    delay = 10 + below(191);
    target = 17 + below(8);
    page0 = page_address(ctx, 0);
    $display("own_shrink: ctx %0d, %0d pushes, pops %0d cycles after AWVALID, down to %0d entries", ctx, pushes,
             delay, target);
    reg_read_word(FREE_PAGES, free_start);

    // Own spill held at the address channel
    u_fabric.hold_aw = 1'b1;
    move_to(pipe, ctx, 1, pushes);
    waited = 0;
    while (axi_awvalid !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(delay);
    wait_pipes_idle("pushes of X");
    if (axi_awvalid !== 1'b1 || axi_awaddr !== page0 || write_bursts != 0 || bursts.size() != 0)
      fail($sformatf("set-up: AWVALID %b at %s and %0d write bursts before the pops, expected AWVALID 1 at %s and none",
                     axi_awvalid, page_name(axi_awaddr), write_bursts, page_name(page0)));

    // Pops to three pages, then the channel opens
    move_to(pipe, ctx, 1, target);
    wait_pipes_idle("pops of X");
    crossings_on = 1'b1;
    wait_core(20);
    u_fabric.hold_aw = 1'b0;
    wait_port_quiet(1000, 8000, "traffic after AWREADY");
    own_shrink_finish("own_shrink", ctx, free_start, 1, 0,
                      $sformatf("ctx %0d, %0d pushes, pops %0d cycles after AWVALID to %0d", ctx, pushes, delay,
                                target));
  endtask

  // The pops follow the pushes at once with AWREADY high. The spill may be cancelled before its burst, or its
  // burst may go out and leave the page on chip. Page 0 may be spilled and filled back only if its write response
  // came before the pop that left X with three pages.
  task automatic own_shrink_open();
    int ctx;
    int pipe;
    int pushes;
    int target;
    int free_start;
    int writes;
    int reads;
    real first_pop;
    real three_pages;
    real offered;
    real written;
    string branch;
    logic [47:0] page0;
    u_fabric.hold_aw = 1'b0;
    u_fabric.write_min = 1;
    u_fabric.write_max = 12;
    u_fabric.read_min = 1;
    u_fabric.read_max = 8;
    start_up();
    program_regions();
    set_thresholds(32, 64);
    ctx = below(NUM_CTX);
    pipe = ctx / 32;
    // At 49 entries X holds seven pages for one cycle only, too short for any spill to start
    pushes = 50 + below(6);
    target = 17 + below(8);
    page0 = page_address(ctx, 0);
    $display("own_shrink_open: ctx %0d, %0d pushes, then at once down to %0d entries", ctx, pushes, target);
    reg_read_word(FREE_PAGES, free_start);

    move_to(pipe, ctx, 1, pushes);
    move_to(pipe, ctx, 1, target);
    wait_pipes_idle("pushes and pops of X");
    crossings_on = 1'b1;

    // Moments of the first pop, the pop of position 24 and page 0 at the port
    first_pop = -1.0;
    three_pages = -1.0;
    foreach (answered_pops[index])
      if (answered_pops[index].ctx == ctx) begin
        if (answered_pops[index].position == pushes - 1)
          first_pop = answered_pops[index].accepted_time;
        if (answered_pops[index].position == 3 * PAGE)
          three_pages = answered_pops[index].accepted_time;
      end
    if (first_pop < 0.0 || three_pages < 0.0)
      fail("no answer to the first pop of X or to its pop to three pages");
    wait_port_quiet(1000, 8000, "traffic after the pops");
    offered = write_offered.exists(page0) ? write_offered[page0] : -1.0;
    written = -1.0;
    writes = 0;
    reads = 0;
    foreach (bursts[index]) begin
      if (bursts[index].addr != page0)
        fail($sformatf("burst of %s, expected none but of page 0 of X", page_name(bursts[index].addr)));
      else if (bursts[index].write) begin
        writes++;
        written = bursts[index].done;
      end
      else
        reads++;
    end
    if (writes > 1 || reads > 1)
      fail($sformatf("%0d write and %0d read bursts of page 0, expected at most one each", writes, reads));
    if (reads != 0 && !in_memory(page0, three_pages))
      fail($sformatf("page 0 filled back, its write answered at %0.1f ns, after the pop to three pages at %0.1f ns",
                     written, three_pages));
    branch = writes == 0 ? "before the burst, no write burst"
           : reads == 0 ? "after the burst, page kept on chip" : "after the burst, page spilled and filled back";

    $display("FIGURE own_shrink_open_page0 %s before the first pop, %0d write bursts",
             offered >= 0.0 && offered < first_pop ? "AWVALID" : "no AWVALID", writes);
    $display("FIGURE own_shrink_open_branch %s (from the first pop: three pages %s, AWVALID %s, write response %s)",
             branch, after_pop(three_pages, first_pop), after_pop(offered, first_pop), after_pop(written, first_pop));
    own_shrink_finish("own_shrink_open", ctx, free_start, writes, reads,
                      $sformatf("ctx %0d, %0d pushes, pops at once to %0d", ctx, pushes, target));
  endtask

  // A trial runs alone with +trial=held or +trial=open
  task automatic test_own_shrink();
    string trial;
    int errors_before;
    trial = "";
    void'($value$plusargs("trial=%s", trial));
    if (trial != "" && trial != "held" && trial != "open")
      fail($sformatf("unknown trial %s", trial));
    if (trial == "" || trial == "held") begin
      errors_before = error_count;
      own_shrink_held();
      $display("own_shrink held: %0d errors", error_count - errors_before);
    end
    if (trial == "" || trial == "open") begin
      errors_before = error_count;
      own_shrink_open();
      $display("own_shrink open: %0d errors", error_count - errors_before);
    end
  endtask

  // HELD SPILL ON AN IDLE UNIT
  // A spill whose page stays on chip after its burst is no spill in flight, so an idle unit below SPILL_LOW goes on
  // reclaiming spare pages or spilling four-page contexts until the free count reaches SPILL_HIGH.

  // A spare is reclaimed with no burst. A spill of another page needs at most the 200 cycles and two 140-cycle page
  // copies of the waiting-pop bound, one write burst and a register read, about 600 cycles, so 2,000 leave ample room.
  localparam int IDLE_BOUND = 2000;

  // The third trial is held to a bound of its own. The SPILL_LOW write is in effect 8 clk_reg periods after it
  // begins, and two FREE_PAGES reads of 13 periods each follow the freed page, the first of which may read the old
  // count. Between them the spare is reclaimed and A's page spilled within the 200 cycles and one 140-cycle page
  // copy of the waiting-pop bound, the write burst itself, and 32 cycles for the freed page to be counted.
  localparam int OTHER_BOUND = 200 + 140 + 32;
  localparam int OTHER_REGISTER_PERIODS = 8 + 2 * 13;

  // FREE_PAGES is read until it reaches target or IDLE_BOUND cycles have passed since start
  task automatic wait_free_pages(int target, longint start, output int free, output int cycles);
    do begin
      reg_read_word(FREE_PAGES, free);
      cycles = int'(core_cycle - start);
    end while (free < target && cycles < IDLE_BOUND);
  endtask

  task automatic wait_address_valid(string trial, int limit);
    int waited;
    waited = 0;
    while (axi_awvalid !== 1'b1 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (axi_awvalid !== 1'b1)
      fail($sformatf("%s: set-up: no AWVALID within %0d cycles", trial, limit));
  endtask

  // The one write burst of the trial went out for page, got its response and was counted, and nothing was read
  task automatic check_one_spill(string trial, logic [47:0] page);
    int spills;
    reg_read_word(SPILL_COUNT, spills);
    if (write_bursts != 1 || read_bursts != 0 || bursts.size() != 1 || !bursts[0].write || bursts[0].addr != page
        || spills != 1)
      fail($sformatf("%s: set-up: %0d write and %0d read bursts, SPILL_COUNT %0d, first burst %s, expected one answered write of %s",
                     trial, write_bursts, read_bursts, spills, bursts.size() != 0 ? page_name(bursts[0].addr) : "none",
                     page_name(page)));
  endtask

  // Own spill of X (seven pages) held at the address channel while X is popped to three pages, A at four or five
  // pages on another pipe. Ends with the burst answered, page 0 of X on chip and free holding the count F.
  task automatic held_spill_set_up(string trial, output int ctx_x, output int ctx_a, output int pages_a,
                                   output int free);
    int pipe_x;
    int pipe_a;
    int pushes_x;
    int pushes_a;
    int delay;
    int target;
    int free_before_x;
    logic [47:0] page0;
    u_fabric.hold_aw = 1'b0;
    u_fabric.write_min = 1;
    u_fabric.write_max = 12;
    u_fabric.read_min = 1;
    u_fabric.read_max = 8;
    start_up();
    program_regions();
    set_thresholds(32, 64);
    ctx_x = below(NUM_CTX);
    pipe_x = ctx_x / 32;
    pipe_a = (pipe_x + 1 + below(NUM_PIPES - 1)) % NUM_PIPES;
    ctx_a = pipe_a * 32 + below(32);
    pushes_a = 25 + below(16);
    pushes_x = 49 + below(7);
    delay = 10 + below(191);
    target = 17 + below(8);
    pages_a = (pushes_a + PAGE - 1) / PAGE;
    page0 = page_address(ctx_x, 0);
    $display("held_spill_idle %s: A ctx %0d at %0d entries, X ctx %0d at %0d entries, pops %0d cycles after AWVALID to %0d",
             trial, ctx_a, pushes_a, ctx_x, pushes_x, delay, target);

    // A at four or five pages
    move_to(pipe_a, ctx_a, 1, pushes_a);
    wait_pipes_idle("pushes of A");
    wait_port_quiet(200, 5000, "pushes of A");
    reg_read_word(FREE_PAGES, free_before_x);
    if (free_before_x != pages - 8 - pages_a || write_bursts + read_bursts != 0)
      fail($sformatf("%s: set-up: FREE_PAGES %0d and %0d bursts after the pushes of A, expected %0d and none", trial,
                     free_before_x, write_bursts + read_bursts, pages - 8 - pages_a));

    // Own spill of X held at the address channel
    u_fabric.hold_aw = 1'b1;
    move_to(pipe_x, ctx_x, 1, pushes_x);
    wait_address_valid(trial, 2000);
    wait_core(delay);
    wait_pipes_idle("pushes of X");
    if (axi_awvalid !== 1'b1 || axi_awaddr !== page0 || write_bursts != 0)
      fail($sformatf("%s: set-up: AWVALID %b at %s and %0d write bursts before the pops, expected AWVALID 1 at %s and none",
                     trial, axi_awvalid, page_name(axi_awaddr), write_bursts, page_name(page0)));

    // X popped to three pages, then the burst goes out and page 0 stays on chip
    move_to(pipe_x, ctx_x, 1, target);
    wait_pipes_idle("pops of X");
    wait_core(20);
    u_fabric.hold_aw = 1'b0;
    wait_port_quiet(200, 8000, "burst of X page 0");
    check_one_spill(trial, page0);
    reg_read_word(FREE_PAGES, free);
    if (free != free_before_x - 4)
      fail($sformatf("%s: set-up: FREE_PAGES %0d after the burst, expected %0d with X at three pages and its spare", trial,
                     free, free_before_x - 4));
  endtask

  // Both thresholds one page above the free count F once the own spill of X is held
  task automatic held_spill_own();
    string trial;
    int ctx_x;
    int ctx_a;
    int pages_a;
    int free;
    int reached;
    int settled;
    int cycles;
    longint start;
    trial = "trial own_spill";
    held_spill_set_up(trial, ctx_x, ctx_a, pages_a, free);

    // Both thresholds at F + 1
    reg_write_word(SPILL_HIGH, free + 1);
    start = core_cycle;
    reg_write_word(SPILL_LOW, free + 1);
    wait_free_pages(free + 1, start, reached, cycles);
    $display("FIGURE held_spill_idle_own F %0d, FREE_PAGES %0d read %0d cycles after the SPILL_LOW write began, %0d write bursts",
             free, reached, cycles, write_bursts - 1);
    if (reached != free + 1)
      fail($sformatf("%s: FREE_PAGES %0d %0d cycles after the SPILL_LOW write, expected F + 1 = %0d within %0d cycles",
                     trial, reached, cycles, free + 1, IDLE_BOUND));
    wait_port_quiet(200, 8000, "spilling to F + 1");
    reg_read_word(FREE_PAGES, settled);
    if (reached == free + 1 && settled != free + 1)
      fail($sformatf("%s: FREE_PAGES %0d once the port was quiet, expected F + 1 = %0d", trial, settled, free + 1));

    // Pushed entries back
    move_to(ctx_x / 32, ctx_x, 1, 0);
    move_to(ctx_a / 32, ctx_a, 1, 0);
    wait_pipes_idle("pops of X and A to empty");
  endtask

  // Both thresholds two pages above F once the own spill of X is held. X's spare gives one page, and the other can
  // only come from a spill of the oldest page of A, the one context with four or more pages on chip, while page 0 of
  // X stays on chip.
  task automatic held_spill_other();
    string trial;
    string fault;
    string written;
    int ctx_x;
    int ctx_a;
    int pages_a;
    int free;
    int reached;
    int settled;
    int spills;
    int fills;
    int reads_of_a;
    int cycles;
    int bound;
    int writes_before;
    longint start;
    logic [47:0] page_a;
    trial = "trial other_victim";
    held_spill_set_up(trial, ctx_x, ctx_a, pages_a, free);
    page_a = page_address(ctx_a, 0);
    writes_before = write_bursts;

    // Both thresholds at F + 2
    reg_write_word(SPILL_HIGH, free + 2);
    start = core_cycle;
    reg_write_word(SPILL_LOW, free + 2);
    wait_free_pages(free + 2, start, reached, cycles);
    wait_port_quiet(1000, 8000, "spilling to F + 2");
    bound = OTHER_BOUND + int'($ceil((OTHER_REGISTER_PERIODS * 10.0 + longest_write()) / core_period));
    reg_read_word(FREE_PAGES, settled);
    reg_read_word(SPILL_COUNT, spills);

    // The one write burst since the thresholds, of A's page 0 with its entries
    fault = "";
    if (write_bursts - writes_before != 1 || read_bursts != 0)
      fault = $sformatf("%0d write and %0d read bursts since the threshold writes, expected one write",
                        write_bursts - writes_before, read_bursts);
    else if (write_order[writes_before] != page_a)
      fault = $sformatf("write burst of %s at %h, expected %s at %h", page_name(write_order[writes_before]),
                        write_order[writes_before], page_name(page_a), page_a);
    else
      fault = write_data_fault(writes_before, ctx_a, 0);
    written = write_bursts > writes_before ? page_name(write_order[writes_before]) : "none";
    $display("FIGURE held_spill_idle_other F %0d, FREE_PAGES %0d read %0d cycles after the SPILL_LOW write began (bound %0d), %0d write bursts (%s), A at %0d pages",
             free, reached, cycles, bound, write_bursts - writes_before, written, pages_a);
    if (fault != "")
      fail($sformatf("%s: %s", trial, fault));
    if (reached != free + 2 || cycles > bound)
      fail($sformatf("%s: FREE_PAGES %0d %0d cycles after the SPILL_LOW write, expected F + 2 = %0d within %0d cycles",
                     trial, reached, cycles, free + 2, bound));
    if (settled != free + 2 || spills != 2)
      fail($sformatf("%s: FREE_PAGES %0d and SPILL_COUNT %0d once the port was quiet, expected F + 2 = %0d and 2 with page 0 of X on chip",
                     trial, settled, spills, free + 2));

    // Pushed entries back, A's page 0 read once from memory
    move_to(ctx_x / 32, ctx_x, 1, 0);
    move_to(ctx_a / 32, ctx_a, 1, 0);
    wait_pipes_idle("pops of X and A to empty");
    wait_port_quiet(200, 8000, "pops of X and A");
    reg_read_word(FILL_COUNT, fills);
    reads_of_a = 0;
    foreach (bursts[index])
      if (!bursts[index].write && bursts[index].addr == page_a)
        reads_of_a++;
    if (write_bursts - writes_before != 1 || read_bursts != 1 || reads_of_a != 1 || fills != 1)
      fail($sformatf("%s: %0d write and %0d read bursts and FILL_COUNT %0d after the pops, expected the one write and one read of %s",
                     trial, write_bursts - writes_before, read_bursts, fills, page_name(page_a)));
  endtask

  // V, alone at four pages, is chosen as victim while the address channel is held, and is popped to three pages
  task automatic held_spill_victim();
    string trial;
    int ctx;
    int pipe;
    int pushes;
    int target;
    int free;
    int free_held;
    int low;
    int reached;
    int settled;
    int cycles;
    longint start;
    logic [47:0] page0;
    trial = "trial victim";
    u_fabric.hold_aw = 1'b0;
    u_fabric.write_min = 1;
    u_fabric.write_max = 12;
    u_fabric.read_min = 1;
    u_fabric.read_max = 8;
    start_up();
    program_regions();
    set_thresholds(32, 64);
    ctx = below(NUM_CTX);
    pipe = ctx / 32;
    pushes = 25 + below(8);
    target = 17 + below(8);
    page0 = page_address(ctx, 0);
    $display("held_spill_idle %s: V ctx %0d at %0d entries, then popped to %0d", trial, ctx, pushes, target);

    move_to(pipe, ctx, 1, pushes);
    wait_pipes_idle("pushes of V");
    wait_port_quiet(200, 5000, "pushes of V");
    reg_read_word(FREE_PAGES, free);
    if (free != pages - 8 - 4 || write_bursts + read_bursts != 0)
      fail($sformatf("%s: set-up: FREE_PAGES %0d and %0d bursts after the pushes, expected %0d and none", trial, free,
                     write_bursts + read_bursts, pages - 8 - 4));

    // V chosen as victim with the address channel held
    u_fabric.hold_aw = 1'b1;
    set_thresholds(free + 1, free + 1);
    wait_address_valid(trial, 2000);
    if (axi_awaddr !== page0)
      fail($sformatf("%s: set-up: AWVALID at %s, expected %s", trial, page_name(axi_awaddr), page_name(page0)));

    // V popped to three pages and its spare, then the burst goes out
    move_to(pipe, ctx, 1, target);
    wait_pipes_idle("pops of V");
    wait_core(20);
    reg_read_word(FREE_PAGES, free_held);
    u_fabric.hold_aw = 1'b0;
    start = core_cycle;
    wait_free_pages(free + 1, start, reached, cycles);
    wait_port_quiet(200, 8000, "burst of V page 0");
    check_one_spill(trial, page0);
    reg_read_word(SPILL_LOW, low);
    $display("FIGURE held_spill_idle_victim F %0d, FREE_PAGES %0d with AWREADY low, %0d read %0d cycles after AWREADY rose",
             free, free_held, reached, cycles);
    if (low != free + 1)
      fail($sformatf("%s: set-up: SPILL_LOW reads %0d, expected %0d", trial, low, free + 1));
    if (reached != free + 1)
      fail($sformatf("%s: FREE_PAGES %0d %0d cycles after AWREADY rose, expected SPILL_LOW = F + 1 = %0d within %0d cycles",
                     trial, reached, cycles, free + 1, IDLE_BOUND));
    reg_read_word(FREE_PAGES, settled);
    if (reached == free + 1 && settled != free + 1)
      fail($sformatf("%s: FREE_PAGES %0d after the write response, expected F + 1 = %0d with page 0 of V on chip", trial,
                     settled, free + 1));

    // Pushed entries back
    move_to(pipe, ctx, 1, 0);
    wait_pipes_idle("pops of V to empty");
  endtask

  // A trial runs alone with +trial=own_spill, +trial=victim or +trial=other_victim
  task automatic test_held_spill_idle();
    string trial;
    int errors_before;
    trial = "";
    void'($value$plusargs("trial=%s", trial));
    if (trial != "" && trial != "own_spill" && trial != "victim" && trial != "other_victim")
      fail($sformatf("unknown trial %s", trial));
    if (trial == "" || trial == "own_spill") begin
      errors_before = error_count;
      held_spill_own();
      $display("held_spill_idle own_spill: %0d errors", error_count - errors_before);
    end
    if (trial == "" || trial == "victim") begin
      errors_before = error_count;
      held_spill_victim();
      $display("held_spill_idle victim: %0d errors", error_count - errors_before);
    end
    if (trial == "" || trial == "other_victim") begin
      errors_before = error_count;
      held_spill_other();
      $display("held_spill_idle other_victim: %0d errors", error_count - errors_before);
    end
  endtask

  // WATCHDOG
  initial begin
    #(100_000.0);
    fail("watchdog: simulated time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h1000_0000_01b3;
    u_fabric.seed ^= 64'(seed) * 64'h0100_0193;
    $display("START test=%s seed=%0d", test_name, seed);
    case (test_name)
      "spill_high":      test_spill_high();
      "rsp_reset":       test_rsp_reset();
      "fill_wait_slots": test_fill_wait_slots();
      "fill_wait_copy":  test_fill_wait_copy();
      "victim_shrink":   test_victim_shrink();
      "own_shrink":      test_own_shrink();
      "held_spill_idle": test_held_spill_idle();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    error_count += u_fabric.error_count;
    $display("SUMMARY test=%s seed=%0d cycles=%0d writes=%0d reads=%0d errors=%0d", test_name, seed, core_cycle,
             write_bursts, read_bursts, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
