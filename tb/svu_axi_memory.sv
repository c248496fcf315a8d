// Memory model behind the AXI4 master port.
typedef enum int {PAGE_WRITE, PAGE_READ, PAGE_WRITE_OKAY, PAGE_WRITE_ERROR, PAGE_WRITE_RETRY, PAGE_READ_RETRY} page_event_t;

module svu_axi_memory (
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

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int BEATS = 4;
  localparam int STAGE_SLOTS = 8;

  typedef struct {
    logic [2:0]   id;
    logic [47:0]  addr;
    longint       due;
    real          issued;               // time of the address handshake
    bit           error;
    bit           held;                 // not answered until released
    int           beat;
    logic [127:0] data [BEATS];
  } burst_t;

  typedef struct {
    logic [2:0]   id;
    logic [47:0]  addr;
    real          issued;
    real          done;                 // time of the response or last read beat
    bit           error;
  } done_burst_t;

  // SETTINGS
  int unsigned ready_percent = 100;
  int unsigned latency_min = 1;
  int unsigned latency_max = 4;
  int unsigned write_error_percent = 0;
  int unsigned read_error_percent = 0;
  bit          interleave = 1'b0;
  int unsigned slow_latency = 400;
  int unsigned fail_next_writes = 0;    // the next writes taken get SLVERR
  int unsigned fail_next_reads = 0;

  // Bursts to one context (address bits 47:16) that get slow_latency or SLVERR, a given number of times
  logic [31:0] slow_write_block;
  int unsigned slow_write_count = 0;
  logic [31:0] slow_read_block;
  int unsigned slow_read_count = 0;
  logic [31:0] fail_write_block;
  int unsigned fail_write_count = 0;
  logic [31:0] fail_read_block;
  int unsigned fail_read_count = 0;
  logic [26:0] region [4];
  bit          region_on = 1'b0;

  // Bursts taken while a hold is set wait for release_page or release_all
  bit          hold_writes = 1'b0;
  bit          hold_reads = 1'b0;

  // During an AXI reset, offer a response for a write and a read that the reset abandoned, which the unit must not
  // take. The offer ends 12 cycles before the shortest AXI reset does, so that no valid is left at the release.
  bit          answer_in_reset = 1'b0;
  localparam int STRAY_EDGES = 20;
  longint unsigned seed = 64'h2545_f491_4f6c_dd1d;

  // STATISTICS
  longint cycle = 0;
  longint write_bursts = 0;
  longint read_bursts = 0;
  longint write_okay = 0;
  longint write_errors = 0;
  longint read_done = 0;
  longint read_errors = 0;
  longint last_activity = 0;
  longint stray_cycles = 0;             // reset cycles with a response offered
  logic [47:0] last_address;
  real    last_write_error_time = 0.0;
  int     error_count = 0;
  bit     checks_on = 0;

  // STATE
  burst_t       aw_waiting [$];
  logic [127:0] w_beats [$];
  int           w_count = 0;
  burst_t       writes [$];
  burst_t       reads [$];
  int           read_current = 0;
  logic [127:0] memory [logic [47:0]];
  logic [47:0]  failed_reads [$];      // addresses of fills answered with an error, for the model
  real          write_okay_times [$];
  real          write_okay_issued [$];
  real          read_done_times [$];
  real          read_done_issued [$];
  done_burst_t  writes_done [$];
  done_burst_t  reads_done [$];
  bit           stray_write = 1'b0;
  bit           stray_read = 1'b0;
  logic [2:0]   stray_bid = '0;
  logic [2:0]   stray_rid = '0;
  int           reset_edges = 0;
  logic [47:0]  recent_addr [$];
  bit           recent_write [$];
  longint       recent_cycle [$];

  // Burst events for the bench's bound on bursts per page
  page_event_t  page_events [$];
  logic [47:0]  page_event_addr [$];

  // PORT HISTORY
  logic         aw_pending;
  logic [2:0]   aw_id_seen;
  logic [47:0]  aw_addr_seen;
  logic [7:0]   aw_len_seen;
  logic         w_pending;
  logic [127:0] w_data_seen;
  logic         w_last_seen;
  logic         ar_pending;
  logic [2:0]   ar_id_seen;
  logic [47:0]  ar_addr_seen;
  logic [7:0]   ar_len_seen;

  function automatic longint unsigned next_random();
    seed ^= seed >> 12;
    seed ^= seed << 25;
    seed ^= seed >> 27;
    return seed * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(next_random() >> 33) % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [127:0] garbage();
    logic [127:0] value;
    value = {next_random(), next_random()};
    value[56] = 1'b1;
    value[120] = 1'b1;
    return value;
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns axi_cycle=%0d axi: %s", $realtime, cycle, text);
  endfunction

  function automatic int outstanding_writes();
    return aw_waiting.size() + writes.size();
  endfunction

  function automatic bit quiet();
    return aw_waiting.size() == 0 && writes.size() == 0 && reads.size() == 0 && w_beats.size() == 0
           && !bvalid && !rvalid;
  endfunction

  function automatic longint unsigned delay();
    return longint'(latency_min + below(latency_max - latency_min + 1));
  endfunction

  function automatic void check_address(string channel, logic [47:0] addr, logic [7:0] len);
    bit matched;
    if (len != 8'd3)
      fail($sformatf("%s length %0d, expected 3", channel, len));
    if (addr[5:0] != 6'd0)
      fail($sformatf("%s address %h not 64-byte aligned", channel, addr));
    if (!region_on)
      return;
    matched = 1'b0;
    for (int pipe = 0; pipe < 4; pipe++)
      if (addr[47:21] == region[pipe])
        matched = 1'b1;
    if (!matched)
      fail($sformatf("%s address %h outside every spill region", channel, addr));
  endfunction

  function automatic bit write_outstanding(logic [47:0] addr);
    foreach (aw_waiting[index])
      if (aw_waiting[index].addr == addr)
        return 1'b1;
    foreach (writes[index])
      if (writes[index].addr == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit read_outstanding(logic [47:0] addr);
    foreach (reads[index])
      if (reads[index].addr == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  // A write to the page has all its data and waits for its response
  function automatic bit write_joined(logic [47:0] addr);
    foreach (writes[index])
      if (writes[index].addr == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void release_page(logic [47:0] addr);
    foreach (aw_waiting[index])
      if (aw_waiting[index].addr == addr)
        aw_waiting[index].held = 1'b0;
    foreach (writes[index])
      if (writes[index].addr == addr)
        writes[index].held = 1'b0;
    foreach (reads[index])
      if (reads[index].addr == addr)
        reads[index].held = 1'b0;
  endfunction

  function automatic void release_all();
    foreach (aw_waiting[index])
      aw_waiting[index].held = 1'b0;
    foreach (writes[index])
      writes[index].held = 1'b0;
    foreach (reads[index])
      reads[index].held = 1'b0;
  endfunction

  function automatic void record_done(ref done_burst_t history [$], input burst_t burst);
    done_burst_t entry;
    entry.id = burst.id;
    entry.addr = burst.addr;
    entry.issued = burst.issued;
    entry.done = $realtime;
    entry.error = burst.error;
    history.push_back(entry);
  endfunction

  function automatic void page_event(page_event_t kind, logic [47:0] addr);
    page_events.push_back(kind);
    page_event_addr.push_back(addr);
  endfunction

  // A burst abandoned by an AXI reset may be issued again
  function automatic void page_retry(logic [47:0] addr, bit write);
    page_event(write ? PAGE_WRITE_RETRY : PAGE_READ_RETRY, addr);
  endfunction

  // WRITE ADDRESS
  function automatic void take_aw();
    burst_t burst;
    check_address("AW", awaddr, awlen);
    if (write_outstanding(awaddr))
      fail($sformatf("second write to %h while the first is outstanding", awaddr));
    if (read_outstanding(awaddr))
      fail($sformatf("write to %h while a read of it is outstanding", awaddr));
    if (outstanding_writes() >= STAGE_SLOTS)
      fail("more than 8 writes outstanding");
    foreach (aw_waiting[index])
      if (aw_waiting[index].id == awid)
        fail($sformatf("AWID %0d issued again while outstanding", awid));
    foreach (writes[index])
      if (writes[index].id == awid)
        fail($sformatf("AWID %0d issued again while outstanding", awid));
    page_event(PAGE_WRITE, awaddr);
    last_address = awaddr;
    burst.id = awid;
    burst.addr = awaddr;
    burst.issued = $realtime;
    burst.due = 0;
    burst.beat = 0;
    burst.error = 1'b0;
    burst.held = hold_writes;
    if (fail_write_count != 0 && awaddr[47:16] == fail_write_block) begin
      burst.error = 1'b1;
      fail_write_count--;
    end
    else if (fail_next_writes != 0) begin
      burst.error = 1'b1;
      fail_next_writes--;
    end
    else if (chance(write_error_percent)) begin
      burst.error = 1'b1;
    end
    aw_waiting.push_back(burst);
    write_bursts++;
  endfunction

  // WRITE DATA
  function automatic void take_w();
    w_count++;
    if (wlast != (w_count == BEATS))
      fail($sformatf("WLAST %0d on beat %0d of a burst", wlast, w_count));
    w_beats.push_back(wdata);
    if (wlast || w_count == BEATS)
      w_count = 0;
  endfunction

  function automatic void join_writes();
    burst_t burst;
    while (aw_waiting.size() != 0 && w_beats.size() >= BEATS) begin
      burst = aw_waiting.pop_front();
      for (int beat = 0; beat < BEATS; beat++)
        burst.data[beat] = w_beats.pop_front();
      burst.due = cycle + delay();
      if (slow_write_count != 0 && burst.addr[47:16] == slow_write_block) begin
        burst.due = cycle + slow_latency;
        slow_write_count--;
      end
      writes.push_back(burst);
    end
  endfunction

  // READ ADDRESS
  function automatic void take_ar();
    burst_t burst;
    check_address("AR", araddr, arlen);
    if (write_outstanding(araddr))
      fail($sformatf("read of %h passes an outstanding write to it", araddr));
    if (read_outstanding(araddr))
      fail($sformatf("second read of %h while the first is outstanding", araddr));
    if (reads.size() >= STAGE_SLOTS)
      fail("more than 8 reads outstanding");
    foreach (reads[index])
      if (reads[index].id == arid)
        fail($sformatf("ARID %0d issued again while outstanding", arid));
    page_event(PAGE_READ, araddr);
    last_address = araddr;
    burst.id = arid;
    burst.addr = araddr;
    burst.issued = $realtime;
    burst.beat = 0;
    burst.due = cycle + delay();
    if (slow_read_count != 0 && araddr[47:16] == slow_read_block) begin
      burst.due = cycle + slow_latency;
      slow_read_count--;
    end
    burst.held = hold_reads;
    burst.error = 1'b0;
    if (fail_read_count != 0 && araddr[47:16] == fail_read_block) begin
      burst.error = 1'b1;
      fail_read_count--;
    end
    else if (fail_next_reads != 0) begin
      burst.error = 1'b1;
      fail_next_reads--;
    end
    else if (chance(read_error_percent)) begin
      burst.error = 1'b1;
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [47:0] beat_addr;
      beat_addr = araddr + 48'(beat * 16);
      if (burst.error || !memory.exists(beat_addr))
        burst.data[beat] = garbage();
      else
        burst.data[beat] = memory[beat_addr];
    end
    reads.push_back(burst);
    read_bursts++;
  endfunction

  // Oldest burst of each ID that is due, so one ID keeps its order
  function automatic int pick(ref burst_t queue [$], input bit started_first);
    int candidates [$];
    bit seen [8];
    foreach (queue[index]) begin
      if (seen[queue[index].id])
        continue;
      seen[queue[index].id] = 1'b1;
      if (queue[index].due <= cycle && !queue[index].held)
        candidates.push_back(index);
    end
    if (candidates.size() == 0)
      return -1;
    if (started_first)
      foreach (candidates[index])
        if (queue[candidates[index]].beat != 0)
          return candidates[index];
    return candidates[below(candidates.size())];
  endfunction

  function automatic void completed(logic [47:0] addr, bit write);
    recent_addr.push_back(addr);
    recent_write.push_back(write);
    recent_cycle.push_back(cycle);
    while (recent_cycle.size() != 0 && recent_cycle[0] + 64 < cycle) begin
      void'(recent_addr.pop_front());
      void'(recent_write.pop_front());
      void'(recent_cycle.pop_front());
    end
  endfunction

  // AXI RESET
  // A burst that ended just before the reset may still be reported unfinished to the core, which then issues it again.
  function automatic void abandon();
    foreach (recent_addr[index])
      if (recent_cycle[index] + 64 >= cycle)
        page_retry(recent_addr[index], recent_write[index]);
    recent_addr.delete();
    recent_write.delete();
    recent_cycle.delete();
    foreach (aw_waiting[index])
      page_retry(aw_waiting[index].addr, 1'b1);
    foreach (writes[index])
      page_retry(writes[index].addr, 1'b1);
    foreach (reads[index])
      page_retry(reads[index].addr, 1'b0);
    aw_waiting.delete();
    w_beats.delete();
    writes.delete();
    reads.delete();
    w_count = 0;
    read_current = -1;
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = OKAY;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
    read_current = -1;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;

    // RESET
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3)
        checks_on = 1'b1;
      if (checks_on && reset_edges >= 2 && (awvalid || wvalid || arvalid || bready || rready))
        fail($sformatf("AXI reset: awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d, expected all 0",
                       awvalid, wvalid, arvalid, bready, rready));
      if (reset_edges >= 2 && (bvalid || rvalid))
        stray_cycles++;
      if (reset_edges == 1) begin
        stray_write = writes.size() != 0;
        stray_read = reads.size() != 0;
        if (stray_write)
          stray_bid = writes[0].id;
        if (stray_read)
          stray_rid = reads[0].id;
      end
      abandon();
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      if (answer_in_reset && reset_edges < STRAY_EDGES) begin
        if (stray_write) begin
          bvalid <= 1'b1;
          bid <= stray_bid;
          bresp <= OKAY;
        end
        if (stray_read) begin
          rvalid <= 1'b1;
          rid <= stray_rid;
          rdata <= garbage();
          rresp <= OKAY;
          rlast <= 1'b1;
        end
      end
      aw_pending = 1'b0;
      w_pending = 1'b0;
      ar_pending = 1'b0;
      awready <= chance(ready_percent);
      wready <= chance(ready_percent);
      arready <= chance(ready_percent);
    end
    else if (checks_on) begin
      reset_edges = 0;
      if ($isunknown({awvalid, wvalid, arvalid, bready, rready}))
        fail("unknown valid or ready");
      if ((awvalid && $isunknown({awid, awaddr, awlen})) || (wvalid && $isunknown({wdata, wlast}))
          || (arvalid && $isunknown({arid, araddr, arlen})))
        fail("unknown payload under a valid");

      // STABLE UNTIL TAKEN
      if (aw_pending && !(awvalid && aw_id_seen == awid && aw_addr_seen == awaddr && aw_len_seen == awlen))
        fail("AW dropped or changed before AWREADY");
      if (w_pending && !(wvalid && w_data_seen == wdata && w_last_seen == wlast))
        fail("W dropped or changed before WREADY");
      if (ar_pending && !(arvalid && ar_id_seen == arid && ar_addr_seen == araddr && ar_len_seen == arlen))
        fail("AR dropped or changed before ARREADY");
      aw_pending = awvalid && !awready;
      aw_id_seen = awid;
      aw_addr_seen = awaddr;
      aw_len_seen = awlen;
      w_pending = wvalid && !wready;
      w_data_seen = wdata;
      w_last_seen = wlast;
      ar_pending = arvalid && !arready;
      ar_id_seen = arid;
      ar_addr_seen = araddr;
      ar_len_seen = arlen;

      // REQUESTS
      if (awvalid && awready) begin
        take_aw();
        last_activity = cycle;
      end
      if (wvalid && wready) begin
        take_w();
        last_activity = cycle;
      end
      join_writes();
      if (arvalid && arready) begin
        take_ar();
        last_activity = cycle;
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        int index;
        index = -1;
        foreach (writes[position])
          if (index < 0 && writes[position].id == bid && writes[position].due <= cycle)
            index = position;
        if (index >= 0) begin
          if (writes[index].error) begin
            write_errors++;
            last_write_error_time = $realtime;
            page_event(PAGE_WRITE_ERROR, writes[index].addr);
          end
          else begin
            for (int beat = 0; beat < BEATS; beat++)
              memory[writes[index].addr + 48'(beat * 16)] = writes[index].data[beat];
            write_okay++;
            write_okay_times.push_back($realtime);
            write_okay_issued.push_back(writes[index].issued);
            page_event(PAGE_WRITE_OKAY, writes[index].addr);
          end
          record_done(writes_done, writes[index]);
          completed(writes[index].addr, 1'b1);
          writes.delete(index);
        end
        last_activity = cycle;
      end
      if (!bvalid || bready) begin
        int index;
        index = pick(writes, 1'b0);
        bvalid <= index >= 0;
        if (index >= 0) begin
          bid <= writes[index].id;
          bresp <= writes[index].error ? SLVERR : OKAY;
          writes[index].due = cycle;
        end
      end

      // READ DATA
      if (rvalid && rready) begin
        reads[read_current].beat++;
        if (reads[read_current].beat == BEATS) begin
          if (reads[read_current].error) begin
            read_errors++;
            failed_reads.push_back(reads[read_current].addr);
          end
          read_done++;
          read_done_times.push_back($realtime);
          read_done_issued.push_back(reads[read_current].issued);
          record_done(reads_done, reads[read_current]);
          completed(reads[read_current].addr, 1'b0);
          reads.delete(read_current);
          read_current = -1;
        end
        else if (interleave) begin
          read_current = -1;
        end
        last_activity = cycle;
      end
      if (!rvalid || rready) begin
        if (read_current < 0)
          read_current = pick(reads, !interleave);
        rvalid <= read_current >= 0;
        if (read_current >= 0) begin
          rid <= reads[read_current].id;
          rdata <= reads[read_current].data[reads[read_current].beat];
          rlast <= reads[read_current].beat == BEATS - 1;
          rresp <= OKAY;
          if (reads[read_current].error && (reads[read_current].beat == BEATS - 1 || chance(40)))
            rresp <= SLVERR;
        end
      end

      awready <= chance(ready_percent);
      wready <= chance(ready_percent);
      arready <= chance(ready_percent);
    end
    else begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end
  end

endmodule
