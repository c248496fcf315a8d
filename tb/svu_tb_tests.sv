
  // SHARED SEQUENCES
  // Deepest whole page at which all 32 contexts of a pipe stay on its home banks, beside its two prefetched pages
  function automatic int home_depth(int pipe);
    return 8 * ((home_pages[pipe] - 2) / 32);
  endfunction

  task automatic grow_home();
    fork
      grow(0, 0, 32, home_depth(0));
      grow(1, 0, 32, home_depth(1));
      grow(2, 0, 32, home_depth(2));
      grow(3, 0, 32, home_depth(3));
    join
  endtask

  // One pop of every context, which right after a core reset must find each stack empty (DR-9)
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
    join_running();
  endtask

  // Alternate pushes and pops on every context of a pipe, so each op crosses a page boundary
  task automatic oscillate(int pipe, int first, int number, int rounds);
    for (int round = 0; round < rounds; round++)
      for (int index = 0; index < number; index++)
        send(pipe, round % 2 == 1, pipe * 32 + first + index);
  endtask

  // Background traffic on some contexts of every pipe until traffic_stop
  int background_running = 0;

  task automatic background(int first, int number, int low, int high, int push_percent);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      background_running++;
      fork
        automatic int p = pipe;
        begin
          while (!traffic_stop)
            traffic(p, 16, first, number, low, high, push_percent, 1'b1);
          background_running--;
        end
      join_none
    end
  endtask

  task automatic stop_background();
    traffic_stop = 1'b1;
    while (background_running != 0)
      @(posedge clk_core);
    traffic_stop = 1'b0;
    wait_pipes_idle();
  endtask

  task automatic finish_spill_checks();
    logic [31:0] status;
    drain_all();
    wait_axi_quiet(300);
    check_counters_idle();
    check_free_pages_idle();
    reg_read_word(STATUS, status);
  endtask

  // Port quiet for good once the pipes idle (each page moves at most once). Callers first wait for 1,000 quiet AXI
  // cycles, because a last fill may follow a long pause.
  task automatic check_port_stays_quiet(int cycles);
    longint writes;
    longint reads;
    longint quiet;
    writes = u_memory.write_bursts;
    reads = u_memory.read_bursts;
    quiet = u_memory.cycle - u_memory.last_activity;
    wait_core(cycles);
    if (u_memory.write_bursts != writes || u_memory.read_bursts != reads)
      fail($sformatf("AXI port busy with the pipes idle: %0d writes and %0d reads in %0d cycles, after %0d quiet AXI cycles, last address %h",
                     u_memory.write_bursts - writes, u_memory.read_bursts - reads, cycles, quiet, u_memory.last_address));
  endtask

  // WORKLOAD
  // Pipes 1 and 3 first fill their home groups exactly, so every later page they take is borrowed from the next
  // group, the home group of pipe 2 or, wrapping round, of pipe 0. That owner then takes nearly all of its group for
  // two kinds of contexts, taken in turns: the even ones (kept) get two pages each, spread evenly over the
  // allocations, and the odd ones (fillers) take the rest. The fillers are popped empty again, which leaves holes
  // spread over the whole group beside the pages of the kept contexts, and the borrower's pages then land in these
  // holes. The allocator's search order within a group is not specified, so this layout meets in every bank under
  // any order that follows the allocation sequence.
  int range_low [NUM_CTX];
  int range_high [NUM_CTX];

  // Random walk of the active contexts of a pipe, each within its own depth range
  task automatic ranged_traffic(int pipe, int count, bit even_only);
    for (int index = 0; index < count; index++) begin
      int ctx;
      bit pop;
      ctx = pipe * 32 + below(32, GENERATOR_STREAM + pipe);
      if (even_only)
        ctx &= ~1;
      if (planned_depth[ctx] <= range_low[ctx])
        pop = 1'b0;
      else if (planned_depth[ctx] >= range_high[ctx])
        pop = 1'b1;
      else
        pop = chance(50, GENERATOR_STREAM + pipe);
      send(pipe, pop, ctx);
    end
  endtask

  task automatic push_page(int pipe, int ctx);
    for (int entry = 0; entry < 8; entry++)
      send(pipe, 1'b0, ctx);
  endtask

  // The owner's allocation sequence: 32 pages of the kept contexts placed evenly among the filler pages
  task automatic grow_owner(int pipe, int total);
    int kept;
    int filler;
    kept = 0;
    filler = 0;
    for (int step = 0; step < total; step++) begin
      if (kept < 32 && step >= kept * total / 32) begin
        push_page(pipe, pipe * 32 + 2 * (kept % 16));
        kept++;
      end
      else begin
        push_page(pipe, pipe * 32 + 2 * (filler % 16) + 1);
        filler++;
      end
    end
  endtask

  // One borrowed page for every context, then a second one for the first wide contexts
  task automatic grow_borrower(int pipe, int wide);
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < 32; index++)
        if (round == 0 || index < wide)
          push_page(pipe, pipe * 32 + index);
  endtask

  task automatic test_workload();
    real ops_per_cycle;
    real stall_share;
    int  base [NUM_PIPES];
    int  wide [NUM_PIPES];
    int  owner_pages [NUM_PIPES];
    int  cycles;
    watchdog_cycles = 20000;
    credit_delay_min = 0;
    credit_delay_max = 0;
    start_up();
    program_regions();
    set_thresholds(0, 64);

    // Page budget per pair. The owner leaves both prefetch queues and four pages of its group. Its kept contexts hold
    // 32 pages and each of its 16 fillers keeps one spare, so the rest become holes. The borrower takes one page for
    // every context and a second one for the first wide contexts, at most the holes and two of the four pages left.
    for (int pipe = 1; pipe < NUM_PIPES; pipe += 2) begin
      int owner;
      int holes;
      owner = (pipe + 1) % NUM_PIPES;
      base[pipe] = 8 * home_pages[pipe] / 32;
      owner_pages[owner] = home_pages[owner] - 8;
      holes = owner_pages[owner] - 32 - 16;
      wide[pipe] = holes + 2 - 32;
      if (wide[pipe] > 32)
        wide[pipe] = 32;
      if (wide[pipe] < 0)
        wide[pipe] = 0;
      for (int index = 0; index < 32; index++) begin
        range_low[pipe * 32 + index] = base[pipe] + 1;
        range_high[pipe * 32 + index] = base[pipe] + (index < wide[pipe] ? 16 : 8);
        range_low[owner * 32 + index] = 1;
        range_high[owner * 32 + index] = 16;
      end
    end

    // FILL THE BORROWERS' HOME GROUPS
    fork
      grow(1, 0, 32, base[1]);
      grow(3, 0, 32, base[3]);
    join
    wait_pipes_idle();

    // OWNERS: KEPT CONTEXTS AND FILLERS, THEN HOLES
    fork
      grow_owner(2, owner_pages[2]);
      grow_owner(0, owner_pages[0]);
    join
    wait_pipes_idle();
    for (int index = 1; index < 32; index += 2) begin
      shrink(2, index, 1, 0);
      shrink(0, index, 1, 0);
    end
    wait_pipes_idle();

    // BORROWED PAGES
    fork
      grow_borrower(1, wide[1]);
      grow_borrower(3, wide[3]);
    join
    wait_pipes_idle();

    // MEASURE
    // The window is a fixed stretch of 3,000 cycles inside the traffic, so every pipe offers a request in each of its
    // cycles and no pipe that finishes early leaves a tail with fewer pipes.
    marked_depth_low = '{0, base[1], 0, base[3]};
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          while (!traffic_stop)
            ranged_traffic(p, 16, p % 2 == 0);
          running--;
        end
      join_none
    end
    wait_core(50);
    open_window();
    wait_core(3000);
    window_on = 1'b0;
    traffic_stop = 1'b1;
    join_running();
    traffic_stop = 1'b0;
    wait_pipes_idle();
    cycles = int'(window_last - window_first + 1);
    ops_per_cycle = real'(window_ops) / real'(cycles);
    stall_share = real'(window_conflicts) / real'(NUM_PIPES * cycles);
    $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
    $display("FIGURE borrowed_op_share %0.3f", real'(window_marked_ops) / real'(window_ops));
    $display("FIGURE workload_stall_share %0.4f", stall_share);
    report_window("workload");
    $display("workload window: %0d ops on borrowed pages, %0d pipe cycles held while another pipe was accepted",
             window_marked_ops, window_conflicts);
    if (real'(window_marked_ops) < 0.25 * real'(window_ops))
      fail("fewer than a quarter of the operations on borrowed pages");
    if (window_conflicts == 0)
      fail("no pipe was held while another was accepted, so borrowed and home pages never met in a bank");
    if (ops_per_cycle < 3.0)
      fail($sformatf("ops_per_cycle %0.3f, below the bound of 3.0", ops_per_cycle));
    check_no_spill_traffic();

    drain_all();
    check_no_spill_traffic();
    check_free_pages_idle();
  endtask

  // DISJOINT
  // Home pages only. A pops-only window takes every stack from its deepest home page (three pages at 16 banks) to one,
  // then each context moves across the boundary at 8 entries. Credits come back two cycles after each response.
  task automatic test_disjoint();
    real ops_per_cycle;
    logic [31:0] free_before;
    logic [31:0] free_after;
    watchdog_cycles = 20000;
    credit_delay_min = 1;
    credit_delay_max = 1;
    start_up();
    program_regions();
    set_thresholds(0, 64);
    grow_home();
    wait_pipes_idle();

    // POPS ONLY, THEN BOUNDARY OSCILLATION IN ONE STREAM
    open_window();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          shrink(p, 0, 32, 8);
          oscillate(p, 0, 32, 16);
          running--;
        end
      join_none
    end
    join_running();
    wait_pipes_idle();
    window_on = 1'b0;
    report_window("disjoint");
    ops_per_cycle = real'(window_ops) / real'(window_last - window_first + 1);
    $display("FIGURE disjoint_ops_per_cycle %0.3f", ops_per_cycle);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (window_held[pipe] != 0)
        fail($sformatf("pipe%0d held an offered request for %0d cycles on disjoint banks", pipe, window_held[pipe]));
    check_no_spill_traffic();

    // DR-4: pages stay with their contexts through long oscillation
    reg_read_word(FREE_PAGES, free_before);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          oscillate(p, 0, 32, 100);
          running--;
        end
      join_none
    end
    join_running();
    wait_pipes_idle();
    wait_core(50);
    reg_read_word(FREE_PAGES, free_after);
    if (free_after > free_before || free_after + 128 < free_before)
      fail($sformatf("FREE_PAGES %0d after 12,800 boundary crossings, %0d before", free_after, free_before));
    $display("disjoint long oscillation: FREE_PAGES %0d before, %0d after", free_before, free_after);
    drain_all();
    check_free_pages_idle();
  endtask

  // LATENCY
  // Pops without contention: home pages, credits free, each context visited at most once in 10 requests so its
  // second page is always back.
  task automatic test_latency();
    watchdog_cycles = 20000;
    credit_delay_min = 0;
    credit_delay_max = 1;
    start_up();
    program_regions();
    set_thresholds(0, 64);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          grow(p, 0, 8, 20);
          running--;
        end
      join_none
    end
    join_running();
    wait_pipes_idle();

    latency_on = 1'b1;
    valid_percent = '{40, 40, 40, 40};
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          for (int index = 0; index < 400; index++) begin
            int ctx;
            ctx = p * 32 + index % 10;
            send(p, planned_depth[ctx] >= 30 ? 1'b1 : chance(70, GENERATOR_STREAM + p), ctx);
          end
          running--;
        end
      join_none
    end
    join_running();
    wait_pipes_idle();
    latency_on = 1'b0;
    valid_percent = '{100, 100, 100, 100};
    $display("FIGURE pop_latency_cycles %0d", max_latency);
    $display("latency: %0d pops measured", latency_count);
    if (latency_count < 400)
      fail("too few pops measured for the latency figure");
    if (max_latency > 7)
      fail($sformatf("pop latency of %0d cycles without contention, above the bound of 7", max_latency));
    check_no_spill_traffic();
    drain_all();
  endtask

  // SPILL
  // Steps 0 and 1 grow the deep and the shallow contexts of a pipe side by side, steps 2 and 3 shrink them. A fork
  // inside a join_none branch is avoided, because Verilator then gives every branch the last loop value.
  task automatic spill_traffic(int pipe, int step);
    case (step)
      0: traffic(pipe, 700, 0, 4, 0, 200, 85);
      1: traffic(pipe, 250, 4, 28, 0, 28, 55);
      2: traffic(pipe, 600, 0, 4, 0, 200, 20);
      default: traffic(pipe, 200, 4, 28, 0, 28, 40);
    endcase
  endtask

  // Deep stacks against the memory model at three threshold settings: SPILL_LOW 0 with SPILL_HIGH at its clamp,
  // both at the clamp, and both at 0.
  task automatic test_spill();
    int settings [3][2] = '{'{0, 1023}, '{1023, 1023}, '{0, 0}};
    watchdog_cycles = 120000;
    start_up();
    program_regions();
    u_memory.ready_percent = 70;
    u_memory.latency_min = 1;
    u_memory.latency_max = seed == 2 ? 60 : 30;
    u_memory.write_error_percent = seed == 2 ? 6 : 3;
    u_memory.read_error_percent = seed == 2 ? 6 : 3;
    u_memory.interleave = seed == 2;

    for (int phase = 0; phase < 3; phase++) begin
      set_thresholds(settings[phase][0], settings[phase][1]);
      open_window();
      for (int step = 0; step < 4; step++) begin
        for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
          running++;
          fork
            automatic int p = pipe;
            automatic int s = step;
            begin
              spill_traffic(p, s);
              running--;
            end
          join_none
        end
        if (step % 2 == 1)
          join_running();
      end
      wait_pipes_idle();
      window_on = 1'b0;
      report_window("spill phase");
      $display("spill phase %0d: thresholds %0d/%0d, %0d writes and %0d reads by cycle %0d", phase, spill_low, spill_high,
               u_memory.write_bursts, u_memory.read_bursts, core_cycle);
    end

    // A waiting pop must still be answered with SPILL_LOW at the clamp
    set_thresholds(1023, 1023);
    drain_all();
    wait_axi_quiet(1000);
    check_port_stays_quiet(1500);
    check_counters_idle();
    check_free_pages_idle();
    reg_check(STATUS);
    if (u_memory.write_bursts < 200 || u_memory.read_bursts < 100)
      fail($sformatf("only %0d writes and %0d reads, too few to exercise spilling", u_memory.write_bursts, u_memory.read_bursts));
  endtask

  // RESETS
  // Wait for a transfer at the AXI port of the given kind, then for offset_ns
  task automatic wait_transfer(int kind, real offset_ns);
    string names [4] = '{"AW", "B", "R-last", "W-last"};
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      waited++;
      if (kind == 0 && axi_awvalid && axi_awready)
        break;
      if (kind == 1 && axi_bvalid && axi_bready)
        break;
      if (kind == 2 && axi_rvalid && axi_rready && axi_rlast)
        break;
      if (kind == 3 && axi_wvalid && axi_wready && axi_wlast)
        break;
      if (waited > 3000) begin
        $display("no AXI transfer of kind %0d seen, resetting without one", kind);
        break;
      end
    end
    #(offset_ns);
    $display("reset at %0.3f ns, %0.2f ns after the %s handshake at AXI cycle %0d", $realtime, offset_ns, names[kind],
             u_memory.cycle);
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    traffic_paused = 1'b1;
    #(CORE_RESET_CYCLES * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    rst_axi_n = 1'b0;
    #(AXI_RESET_CYCLES * axi_period);
    rst_axi_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    rst_reg_n = 1'b0;
    #(REG_RESET_CYCLES * reg_period);
    rst_reg_n = 1'b1;
  endtask

  // Idle deep contexts (DR-9): context 31 of each pipe holds 40 entries and takes no traffic until the next reset
  task automatic grow_idle_contexts();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          grow(p, 31, 1, 40);
          running--;
        end
      join_none
    end
    join_running();
  endtask

  task automatic pop_idle_contexts();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      send(pipe, 1'b1, pipe * 32 + 31);
  endtask

  // After a core reset: the registers read their reset values, then the bases and thresholds come back
  task automatic after_core_reset(int low, int high);
    logic [31:0] data;
    reg_read_word(STATUS, data);
    restore_regions();
    reg_write_word(SPILL_HIGH, 32'(high));
    reg_write_word(SPILL_LOW, 32'(low));
    traffic_paused = 1'b0;
    pop_idle_contexts();
    empty_sweep();
    grow_idle_contexts();
  endtask

  // Contexts 0 to 7 of each pipe grow to four pages, are spilled down to three and shrink back to half a page, so that
  // spills and fills run when a reset falls. The caller waits for it with join_running.
  task automatic churn();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      running++;
      fork
        automatic int p = pipe;
        begin
          grow(p, 0, 8, 28);
          wait_core(250);
          shrink(p, 0, 8, 4);
          running--;
        end
      join_none
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] waiting_read;
    watchdog_cycles = 100000;
    page_bound_on = 1'b0;
    counters_strict = 1'b0;
    start_up();
    program_regions();
    u_memory.ready_percent = 80;
    u_memory.latency_min = 1;
    u_memory.latency_max = 20;
    set_thresholds(free_limit, free_limit);
    grow_idle_contexts();
    background(0, 8, 0, 64, 50);

    // Eight assertion points 0.6 ns apart after each kind of transfer cover four core cycles of each crossing
    for (int iteration = 0; iteration < 24; iteration++) begin
      churn();
      wait_core(between(100, 400));
      wait_transfer(iteration % 4 == 3 ? 3 : iteration % 4, 0.05 + 0.6 * (iteration / 3));
      fork
        pulse_core_reset();
        begin
          #(3.0);
          reg_read_word(SPILL_HIGH, waiting_read);
        end
      join
      after_core_reset(free_limit, free_limit);
      $display("reset_core %0d: released at cycle %0d, %0d writes and %0d reads so far", iteration, core_cycle,
               u_memory.write_bursts, u_memory.read_bursts);
    end
    stop_background();
    finish_spill_checks();
  endtask

  // Contexts 9 and 10 reach seven pages, and the write responses of their own spills are held back. Context 9 pops
  // into its oldest page, which cancels its spill, and then an AXI reset abandons both writes. The cancelled spill is
  // finished without a new write, while the spill of context 10 is issued again.
  task automatic axi_reset_cancelled_spill();
    int     waited;
    longint writes_cancelled;
    longint writes_unfinished;
    u_memory.latency_min = 2500;
    u_memory.latency_max = 2500;
    grow(0, 9, 1, 50);
    grow(0, 10, 1, 50);
    waited = 0;
    while ((context_writes[9] == 0 || context_writes[10] == 0) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (context_writes[9] == 0 || context_writes[10] == 0)
      fail($sformatf("no own spill of contexts 9 and 10 at seven pages (%0d and %0d writes)", context_writes[9],
                     context_writes[10]));
    shrink(0, 9, 1, 6);
    wait_pipes_idle();
    wait_core(50);
    writes_cancelled = context_writes[9];
    writes_unfinished = context_writes[10];
    pulse_axi_reset();
    u_memory.latency_min = 1;
    u_memory.latency_max = 20;
    wait_core(1500);
    if (context_writes[9] != writes_cancelled)
      fail("the cancelled spill of context 9 was written again after the AXI reset");
    if (context_writes[10] == writes_unfinished)
      fail("the unfinished spill of context 10 was not issued again after the AXI reset");
    shrink(0, 9, 1, 0);
    shrink(0, 10, 1, 0);
    wait_pipes_idle();
    $display("reset_axi: cancelled spill finished and unfinished spill issued again by cycle %0d", core_cycle);
  endtask

  task automatic test_reset_axi();
    watchdog_cycles = 80000;
    loss_strict = 1'b0;
    counters_strict = 1'b0;
    start_up();
    program_regions();
    u_memory.ready_percent = 80;
    u_memory.latency_min = 1;
    u_memory.latency_max = 20;
    set_thresholds(free_limit - 204, free_limit - 104);
    axi_reset_cancelled_spill();
    background(0, 32, 0, 90, 55);

    // Half the points sweep the transfer in 0.45 ns steps, the other half fall 50 ps before a core edge
    for (int iteration = 0; iteration < 28; iteration++) begin
      wait_core(between(100, 240));
      if (iteration % 2 == 0) begin
        wait_transfer((iteration / 2) % 4, 0.05 + 0.45 * ((iteration / 2) % 7));
      end
      else begin
        wait_transfer((iteration / 2) % 4, 0.0);
        @(posedge clk_core);
        #(core_period - 0.05);
      end
      pulse_axi_reset();
      $display("reset_axi %0d: released at %0.3f ns", iteration, $realtime);
    end
    stop_background();
    drain_all();
    wait_axi_quiet(1000);
    check_port_stays_quiet(1000);
    check_free_pages_idle();
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    bit done;
    watchdog_cycles = 60000;
    start_up();
    program_regions();
    u_memory.region_on = 1'b0;
    set_thresholds(0, 64);
    background(0, 32, 0, 30, 50);

    // Register traffic with a reset swept over the handshake in 2.9 ns steps
    for (int iteration = 0; iteration < 18; iteration++) begin
      fork
        begin
          int addr;
          addr = between(0, 10);
          if (chance(50) && addr <= 5)
            reg_call(1'b1, 6'(addr), addr == SPILL_LOW ? 32'(between(0, 20)) :
                     addr == SPILL_HIGH ? 32'(between(64, 1023)) : 32'(random64()), data, done);
          else
            reg_call(1'b0, 6'(addr), '0, data, done);
        end
        begin
          @(posedge reg_req);
          #(0.3 + 2.9 * iteration);
          pulse_reg_reset();
        end
      join
      // First cycle after the release
      reg_check(6'(between(0, 10)));
      for (int addr = 0; addr <= 5; addr++)
        reg_check(6'(addr));
      wait_core(between(20, 80));
    end
    stop_background();
    check_no_spill_traffic();
    for (int addr = 0; addr <= 12; addr++)
      reg_check(6'(addr));
  endtask

  task automatic test_reset_all();
    watchdog_cycles = 100000;
    page_bound_on = 1'b0;
    counters_strict = 1'b0;
    loss_strict = 1'b0;
    start_up();
    program_regions();
    u_memory.ready_percent = 75;
    u_memory.latency_min = 1;
    u_memory.latency_max = 25;
    set_thresholds(free_limit, free_limit);
    grow_idle_contexts();
    background(0, 8, 0, 64, 50);

    // Every third pattern asserts and releases all three at once, the others start each reset within 60 ns
    for (int iteration = 0; iteration < 10; iteration++) begin
      real core_start;
      real axi_start;
      real reg_start;
      churn();
      wait_core(between(100, 700));
      traffic_paused = 1'b1;
      if (iteration % 3 == 0) begin
        core_start = 0.0;
        axi_start = 0.0;
        reg_start = 0.0;
      end
      else begin
        core_start = real'(below(60000)) / 1000.0;
        axi_start = real'(below(60000)) / 1000.0;
        reg_start = real'(below(60000)) / 1000.0;
      end
      $display("reset_all %0d: core, AXI and register resets fall %0.3f, %0.3f and %0.3f ns after %0.3f ns", iteration,
               core_start, axi_start, reg_start, $realtime);
      fork
        begin
          #(core_start);
          pulse_core_reset();
        end
        begin
          #(axi_start);
          pulse_axi_reset();
          if (iteration % 3 == 2) begin
            #(real'(below(10)));
            pulse_axi_reset();
          end
        end
        begin
          #(reg_start);
          pulse_reg_reset();
        end
      join
      for (int addr = 0; addr <= 12; addr++)
        reg_check(6'(addr));
      check_free_pages_idle();
      after_core_reset(free_limit, free_limit);
    end
    stop_background();
    finish_spill_checks();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    watchdog_cycles = 60000;
    start_up();

    // RESET VALUES
    read_all_registers();
    check_free_pages_idle();
    reg_read_word(FREE_PAGES, data);
    if (data != free_limit)
      fail($sformatf("FREE_PAGES %0d after reset, expected %0d", data, free_limit));

    // BASES
    for (int addr = 0; addr < 4; addr++) begin
      reg_write_word(6'(addr), 32'(random64()) | 32'h8000_0000);
      reg_check(6'(addr));
    end

    // THRESHOLD CLAMPS
    for (int index = 0; index < 24; index++) begin
      reg_write_word(chance(50) ? SPILL_LOW : SPILL_HIGH, {22'(random64()), 10'(chance(30) ? 1023 : below(600))});
      reg_check(SPILL_LOW);
      reg_check(SPILL_HIGH);
    end

    // READ-ONLY AND UNMAPPED ADDRESSES
    for (int addr = 7; addr < 64; addr += (addr < 12 ? 1 : 7)) begin
      reg_write_word(6'(addr), 32'(random64()));
      reg_check(6'(addr));
    end

    // WRONG_PIPE, RW1C
    program_regions();
    send(0, 1'b0, 40);
    send(1, 1'b1, 100);
    wait_pipes_idle();
    wait_core(40);
    reg_check(STATUS);
    reg_write_word(STATUS, 32'h0000_0000);
    reg_check(STATUS);
    reg_write_word(STATUS, 32'hffff_fffd);
    reg_check(STATUS);
    reg_write_word(STATUS, 32'h0000_0002);
    reg_check(STATUS);

    // SPILL_ERROR AND FILL_ERROR
    set_thresholds(0, free_limit);
    u_memory.fail_next_writes = 1;
    u_memory.fail_next_reads = 1;
    grow(0, 2, 1, 80);
    wait_pipes_idle();
    wait_axi_quiet(100);
    reg_check(STATUS);
    reg_check(SPILL_COUNT);
    shrink(0, 2, 1, 0);
    wait_pipes_idle();
    wait_axi_quiet(100);
    wait_core(40);
    reg_check(STATUS);
    check_counters_idle();
    reg_write_word(STATUS, 32'h0000_000c);
    reg_check(STATUS);

    // READS DURING TRAFFIC, THRESHOLD WRITES DURING SPILLING
    u_memory.ready_percent = 80;
    u_memory.latency_max = 20;
    set_thresholds(free_limit - 104, free_limit - 54);
    background(0, 32, 0, 48, 60);
    for (int index = 0; index < 24; index++)
      reg_check(6'(between(0, 11)));
    set_thresholds(0, 0);
    stop_background();
    wait_axi_quiet(1000);
    check_port_stays_quiet(800);

    // Raising SPILL_LOW with idle pipes starts spilling again
    begin
      longint writes;
      writes = u_memory.write_bursts;
      set_thresholds(free_limit, free_limit);
      wait_core(1500);
      if (u_memory.write_bursts == writes)
        fail("no spill after SPILL_LOW was raised above the free page count");
    end
    wait_axi_quiet(200);
    check_counters_idle();
    drain_all();
    wait_axi_quiet(200);
    check_counters_idle();
    check_free_pages_idle();
    for (int addr = 0; addr <= 12; addr++)
      reg_check(6'(addr));
  endtask

  // DIRECTED
  // DR-4 runs first, alone on the unit. The overflow then takes about 45,000 cycles, because a context has one own
  // spill in flight at a time, so the other sequences run beside it on other contexts.
  task automatic test_directed();
    watchdog_cycles = 110000;
    start_up();
    program_regions();
    u_memory.latency_min = 1;
    u_memory.latency_max = 3;
    directed_all_pages_taken(free_limit, free_limit);
    directed_all_pages_taken(32, 64);
    directed_all_pages_taken(1, 64);
    directed_all_pages_taken(0, 0);
    set_thresholds(0, free_limit);
    directed_boundary_oscillation();
    directed_wrong_pipes();
    fork
      directed_overflow();
      directed_sequences();
    join
    wait_pipes_idle();
    set_thresholds(0, free_limit);
    wait_axi_quiet(1000);
    check_port_stays_quiet(500);
    check_counters_idle();
    reg_check(STATUS);
    reg_write_word(STATUS, 32'h0000_000f);
    reg_check(STATUS);
  endtask

  // Review case 5: every page taken by contexts of equal depth (three pages at 12 banks, four at 16), then one push
  // more on one context of each pipe. Those pushes need four pages beyond the page count, so they complete only
  // through at least four OKAY spills. With the pipes idle the port must then go quiet, and every stack pops back.
  task automatic directed_all_pages_taken(int low, int high);
    int     each;
    int     wider;
    int     waited;
    longint okay_before;
    $display("directed: case 5 with thresholds %0d/%0d at cycle %0d", low, high, core_cycle);
    set_thresholds(low, high);
    each = pages / NUM_CTX;
    wider = (pages % NUM_CTX) / NUM_PIPES;
    okay_before = u_memory.write_okay;
    fork
      begin
        grow(0, 0, wider, 8 * each + 8);
        grow(0, wider, 32 - wider, 8 * each);
      end
      begin
        grow(1, 0, wider, 8 * each + 8);
        grow(1, wider, 32 - wider, 8 * each);
      end
      begin
        grow(2, 0, wider, 8 * each + 8);
        grow(2, wider, 32 - wider, 8 * each);
      end
      begin
        grow(3, 0, wider, 8 * each + 8);
        grow(3, wider, 32 - wider, 8 * each);
      end
    join
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      send(pipe, 1'b0, pipe * 32 + 31);
    wait_pipes_idle();
    waited = 0;
    while (u_memory.write_okay - okay_before < 4 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_memory.write_okay - okay_before < 4)
      fail($sformatf("%0d OKAY spills in 20,000 cycles for pushes that need four pages beyond the page count",
                     u_memory.write_okay - okay_before));
    wait_axi_quiet(1000, 20000);
    check_port_stays_quiet(1500);
    $display("directed: case 5 with thresholds %0d/%0d: %0d OKAY spills by cycle %0d", low, high,
             u_memory.write_okay - okay_before, core_cycle);
    drain_all();
    wait_axi_quiet(300);
    check_free_pages_idle();
  endtask

  // DR-4: boundary oscillation with FREE_PAGES read back
  task automatic directed_boundary_oscillation();
    logic [31:0] free_before;
    logic [31:0] free_after;
    grow(3, 8, 8, 8);
    wait_pipes_idle();
    wait_core(20);
    reg_read_word(FREE_PAGES, free_before);
    oscillate(3, 8, 8, 300);
    wait_pipes_idle();
    wait_core(40);
    reg_read_word(FREE_PAGES, free_after);
    if (free_after > free_before || free_after + 8 < free_before)
      fail($sformatf("FREE_PAGES %0d after 2,400 boundary crossings, %0d before", free_after, free_before));
    shrink(3, 8, 8, 0);
    wait_pipes_idle();
  endtask

  // A wrong-pipe push and pop on every pipe, whose local context index is that of a context of the pipe with entries,
  // so a stray access to that context shows in its pops. It runs before the overflow, which fills the queue of pipe 2.
  task automatic directed_wrong_pipes();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      grow(pipe, 12, 1, 3);
      send(pipe, 1'b0, (pipe + 1) % 4 * 32 + 12);
      send(pipe, 1'b1, (pipe + 2) % 4 * 32 + 12);
      send(pipe, 1'b0, (pipe + 3) % 4 * 32 + 12);
      shrink(pipe, 12, 1, 0);
      send(pipe, 1'b1, pipe * 32 + 12);
    end
    wait_pipes_idle();
  endtask

  // DR-7: push 8,193 entries, the last is dropped
  task automatic directed_overflow();
    for (int index = 0; index < MAX_DEPTH + 1; index++)
      send(2, 1'b0, 70);
    for (int index = 0; index < 40; index++)
      send(2, 1'b1, 70);
    $display("directed: overflow done at cycle %0d", core_cycle);
  endtask

  task automatic directed_sequences();
    int waited;

    // EMPTY POPS AND WRONG PIPES
    for (int index = 0; index < 4; index++)
      send(0, 1'b1, 5);
    send(0, 1'b0, 40);
    send(0, 1'b1, 100);
    send(3, 1'b1, 0);
    send(3, 1'b0, 1);
    send(1, 1'b1, 60);
    for (int index = 0; index < 3; index++)
      send(0, 1'b1, 5);

    // DR-2: pop to a refill, push across the boundary at once, pop through it, then a hammer on one context
    $display("directed: DR-2 at cycle %0d", core_cycle);
    grow(1, 1, 1, 17);
    for (int index = 0; index < 5; index++)
      send(1, 1'b1, 33);
    send(1, 1'b0, 33);
    for (int index = 0; index < 6; index++)
      send(1, 1'b1, 33);
    send(1, 1'b0, 33);
    send(1, 1'b0, 33);
    for (int index = 0; index < 6; index++)
      send(1, 1'b1, 33);
    traffic(1, 1500, 1, 1, 0, 40, 50);
    traffic(1, 1500, 1, 2, 0, 24, 50);
    shrink(1, 1, 2, 0);

    // DR-1: one context past 100 entries with thresholds idle, then back
    $display("directed: DR-1 at cycle %0d", core_cycle);
    grow(0, 1, 1, 130);
    wait_pipes_idle_on(0);
    if (context_writes[1] < 8)
      fail($sformatf("%0d own spills for a context of 17 pages", context_writes[1]));
    shrink(0, 1, 1, 0);

    // DR-10: the own spill of context 19's oldest page is held 500 AXI cycles and cancelled by pops. The other pipe 0
    // contexts fill the home group, so a page freed by the late OKAY would go to the next push crossing at once.
    $display("directed: DR-10 at cycle %0d", core_cycle);
    for (int index = 0; index < 16; index++)
      grow(0, index, 1, 40);
    for (int index = 20; index < 28; index++)
      grow(0, index, 1, 40);
    wait_pipes_idle_on(0);
    u_memory.slow_write_block = context_block(19);
    u_memory.slow_write_count = 1;
    u_memory.slow_latency = 500;
    grow(0, 19, 1, 50);
    waited = 0;
    while (u_memory.slow_write_count != 0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_memory.slow_write_count != 0)
      fail("context 19 made no own spill at seven pages");
    shrink(0, 19, 1, 10);
    wait_pipes_idle_on(0);
    wait_core(600);
    for (int index = 20; index < 28; index++)
      grow(0, index, 1, 48);
    shrink(0, 19, 1, 0);

    // The same page becomes an own victim again while its first write is still outstanding
    u_memory.slow_write_block = context_block(36);
    u_memory.slow_write_count = 1;
    grow(1, 4, 1, 50);
    waited = 0;
    while (u_memory.slow_write_count != 0 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    shrink(1, 4, 1, 10);
    grow(1, 4, 1, 56);
    wait_pipes_idle_on(1);
    wait_core(800);
    shrink(1, 4, 1, 0);
    for (int index = 0; index < 28; index++)
      shrink(0, index, 1, 0);

    // Case 1: a fill in flight with long latency against a push burst on the same context
    $display("directed: case 1 at cycle %0d", core_cycle);
    grow(0, 4, 1, 64);
    wait_pipes_idle_on(0);
    wait_core(400);
    u_memory.slow_read_block = context_block(4);
    u_memory.slow_read_count = 1;
    shrink(0, 4, 1, 20);
    for (int index = 0; index < 60; index++)
      send(0, 1'b0, 4);
    shrink(0, 4, 1, 0);

    // Case 2: free pages above SPILL_LOW, the first own spill fails, the stack goes on past page 9
    $display("directed: case 2 at cycle %0d", core_cycle);
    set_thresholds(32, 64);
    u_memory.fail_write_block = context_block(35);
    u_memory.fail_write_count = 1;
    grow(1, 3, 1, 100);
    shrink(1, 3, 1, 0);
    if (u_memory.fail_write_count != 0)
      fail("context 35 made no own spill");

    // Case 4: a failed fill, its page spilled and filled again, the entries still pop with rsp_error
    $display("directed: case 4 at cycle %0d", core_cycle);
    set_thresholds(0, free_limit);
    grow(3, 2, 1, 64);
    wait_pipes_idle_on(3);
    wait_core(400);
    u_memory.fail_read_block = context_block(98);
    u_memory.fail_read_count = 1;
    shrink(3, 2, 1, 30);
    grow(3, 2, 1, 80);
    wait_pipes_idle_on(3);
    wait_core(400);
    shrink(3, 2, 1, 0);
    wait_pipes_idle_on(3);
    if (u_memory.fail_read_count != 0 || model.lost_marks == 0)
      fail("the failed fill sequence lost no entries");

    // Case 6: spares reclaimed under bank contention, with borrowed pages and spilling while pipes 0, 1 and 3 cross
    // boundaries on the same banks (pipe 2 carries the overflow)
    $display("directed: case 6 at cycle %0d", core_cycle);
    set_thresholds(free_limit, free_limit);
    u_memory.latency_max = 12;
    fork
      grow(0, 8, 24, 40);
      grow(3, 8, 24, 40);
    join
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (pipe == 2)
        continue;
      running++;
      fork
        automatic int p = pipe;
        begin
          traffic(p, 1000, 8, 24, 4, 44, 50);
          shrink(p, 8, 24, 0);
          running--;
        end
      join_none
    end
    join_running();
    $display("directed: sequences done at cycle %0d", core_cycle);
  endtask
