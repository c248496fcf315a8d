// AXI fabric with latencies of its own per direction and a write address channel that can be held.
module svu_rules_fabric (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [2:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [2:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [2:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int BEATS = 4;

  typedef struct {
    logic [2:0]   id;
    logic [47:0]  addr;
    longint       due;
    int           beat;
    logic [127:0] data [BEATS];
  } burst_t;

  // SETTINGS
  // A write is answered write_min to write_max cycles after its last beat, or after its address if that comes
  // later. The first beat of a read follows its address by read_min to read_max cycles, and the beats are back to
  // back.
  bit              hold_aw = 1'b0;
  int unsigned     write_min = 1;
  int unsigned     write_max = 4;
  int unsigned     read_min = 1;
  int unsigned     read_max = 4;
  longint unsigned seed = 64'h6a09_e667_f3bc_c908;

  // STATE
  longint       cycle = 0;
  int           error_count = 0;
  burst_t       aw_waiting [$];
  logic [127:0] w_beats [$];
  int           w_count = 0;
  burst_t       writes [$];
  burst_t       reads [$];
  burst_t       answer;
  bit           answering = 1'b0;
  burst_t       reading;
  bit           read_active = 1'b0;
  logic [127:0] memory [logic [47:0]];

  function automatic longint unsigned next_random();
    seed ^= seed >> 12;
    seed ^= seed << 25;
    seed ^= seed >> 27;
    return seed * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic longint latency(int unsigned low, int unsigned high);
    if (high <= low)
      return longint'(low);
    return longint'(low) + longint'((next_random() >> 33) % longint'(high - low + 1));
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns fabric: %s", $realtime, text);
  endfunction

  function automatic void check_burst(string channel, logic [47:0] addr, logic [7:0] len);
    if (len != 8'd3)
      fail($sformatf("%s length %0d, expected 3", channel, len));
    if (addr[5:0] != 6'd0)
      fail($sformatf("%s address %h not 64-byte aligned", channel, addr));
  endfunction

  // Oldest burst of a queue that is due, -1 for none
  function automatic int oldest_due(ref burst_t queue [$]);
    int chosen;
    chosen = -1;
    foreach (queue[index])
      if (queue[index].due <= cycle && (chosen < 0 || queue[index].due < queue[chosen].due))
        chosen = index;
    return chosen;
  endfunction

  function automatic void clear();
    aw_waiting.delete();
    w_beats.delete();
    writes.delete();
    reads.delete();
    w_count = 0;
    answering = 1'b0;
    read_active = 1'b0;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clear();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end
    else begin
      // ADDRESSES AND WRITE DATA
      if (awvalid && awready) begin
        burst_t burst;
        check_burst("AW", awaddr, awlen);
        burst.id = awid;
        burst.addr = awaddr;
        burst.beat = 0;
        burst.due = 0;
        aw_waiting.push_back(burst);
      end
      if (wvalid && wready) begin
        w_count++;
        if (wlast != (w_count == BEATS))
          fail($sformatf("WLAST %0d on beat %0d", wlast, w_count));
        w_beats.push_back(wdata);
        if (w_count == BEATS)
          w_count = 0;
      end
      while (aw_waiting.size() != 0 && w_beats.size() >= BEATS) begin
        burst_t burst;
        burst = aw_waiting.pop_front();
        for (int beat = 0; beat < BEATS; beat++)
          burst.data[beat] = w_beats.pop_front();
        burst.due = cycle + latency(write_min, write_max);
        writes.push_back(burst);
      end
      if (arvalid && arready) begin
        burst_t burst;
        check_burst("AR", araddr, arlen);
        burst.id = arid;
        burst.addr = araddr;
        burst.beat = 0;
        burst.due = cycle + latency(read_min, read_max);
        for (int beat = 0; beat < BEATS; beat++)
          burst.data[beat] = memory.exists(araddr + 48'(16 * beat)) ? memory[araddr + 48'(16 * beat)]
                                                                    : {2{64'hdead_0000_0000_0000 | 64'(beat)}};
        reads.push_back(burst);
      end

      // WRITE RESPONSES
      if (bvalid && bready) begin
        for (int beat = 0; beat < BEATS; beat++)
          memory[answer.addr + 48'(16 * beat)] = answer.data[beat];
        answering = 1'b0;
      end
      if (!answering) begin
        int index;
        index = oldest_due(writes);
        if (index >= 0) begin
          answer = writes[index];
          writes.delete(index);
          answering = 1'b1;
        end
      end
      bvalid <= answering;
      bid <= answer.id;
      bresp <= 2'b00;

      // READ DATA
      if (rvalid && rready) begin
        reading.beat++;
        if (reading.beat == BEATS)
          read_active = 1'b0;
      end
      if (!read_active) begin
        int index;
        index = oldest_due(reads);
        if (index >= 0) begin
          reading = reads[index];
          reads.delete(index);
          read_active = 1'b1;
        end
      end
      rvalid <= read_active;
      rid <= reading.id;
      rdata <= reading.data[read_active ? reading.beat : 0];
      rresp <= 2'b00;
      rlast <= read_active && reading.beat == BEATS - 1;

      awready <= !hold_aw;
      wready <= 1'b1;
      arready <= 1'b1;
    end
  end

endmodule
