--- a/tb/svu_tb.sv
+++ b/tb/svu_tb.sv
@@ -297,6 +297,10 @@ module svu_tb;
 
   // FAILURES
   string  test_name = "workload";
+  string  first_name = "";
+  string  then_name = "";                // second test of the run, after a reset of all domains
+  longint test_start_cycle = 0;
+  real    test_start_time = 0.0;
   int     seed = 1;
   int     error_count = 0;
   bit     finished = 0;
@@ -1348,9 +1352,10 @@ module svu_tb;
     if (finished)
       return;
     finished = 1'b1;
-    $display("SUMMARY test=%s seed=%0d cycles=%0d ops=%0d pops=%0d responses=%0d error_responses=%0d writes=%0d reads=%0d write_errors=%0d read_errors=%0d core_resets=%0d axi_resets=%0d errors=%0d",
-             test_name, seed, core_cycle, accepted_ops, accepted_pops, responses, error_responses, u_memory.write_bursts,
-             u_memory.read_bursts, u_memory.write_errors, u_memory.read_errors, core_resets, axi_resets, all_errors());
+    $display("SUMMARY test=%s%s seed=%0d cycles=%0d ops=%0d pops=%0d responses=%0d error_responses=%0d writes=%0d reads=%0d write_errors=%0d read_errors=%0d core_resets=%0d axi_resets=%0d errors=%0d",
+             first_name, then_name == "" ? "" : {" then=", then_name}, seed, core_cycle, accepted_ops, accepted_pops,
+             responses, error_responses, u_memory.write_bursts, u_memory.read_bursts, u_memory.write_errors,
+             u_memory.read_errors, core_resets, axi_resets, all_errors());
     if (all_errors() == 0)
       $display("BENCH PASS");
     else
@@ -1361,7 +1366,7 @@ module svu_tb;
   // WATCHDOG
   longint watchdog_cycles = 60000;
   always @(posedge clk_core) begin
-    if (core_cycle > watchdog_cycles) begin
+    if (core_cycle - test_start_cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));
       finish_run();
     end
@@ -1374,27 +1379,96 @@ module svu_tb;
   // Hang guard in simulated time, in case the core clock or the bench stops
   initial begin
     #(200_000.0);
+    while ($realtime < test_start_time + 200_000.0)
+      #(test_start_time + 200_000.0 - $realtime);
     fail("watchdog: simulated time limit reached");
     finish_run();
   end
 
   `include "svu_tb_tests.sv"
 
-  // MAIN
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
+  // SECOND TEST
+  // A run may name a second test with +then=TEST, which starts once the first has passed. Its own start-up resets
+  // all domains. Before it, the settings that tests change go back to their values at time 0, the page and memory
+  // records are cleared and the random streams are seeded again, so that it draws the stimulus of a run of its own.
+  // Entries keep their sequence numbers, so that no entry of the first test comes back unnoticed. SUMMARY counts
+  // the bursts of the second test only.
+  longint unsigned memory_seed;
+
+  function automatic void seed_streams();
     for (int stream = 0; stream < STREAMS; stream++)
       random_state[stream] = 64'h9e37_79b9_7f4a_7c15 * 64'(stream + 1) ^ 64'(seed) * 64'h1000_0000_01b3;
-    u_memory.seed ^= 64'(seed) * 64'h0100_0193;
-    for (int index = 0; index < 4; index++) begin
-      status_event_time[index] = 0;
-      status_clear_start[index] = 0;
-      status_clear_end[index] = 0;
-    end
-    reset_registers();
-    $display("START test=%s seed=%0d core_period=%0.3f ns", test_name, seed, core_period);
-    case (test_name)
+  endfunction
+
+  function automatic void restore_start_settings();
+    watchdog_cycles = 60000;
+    credit_delay_min = 0;
+    credit_delay_max = 1;
+    valid_percent = '{100, 100, 100, 100};
+    pop_bound = 6000;
+    stall_bound = 6000;
+    page_bound_on = 1'b1;
+    loss_strict = 1'b1;
+    axi_errors_strict = 1'b1;
+    counters_strict = 1'b1;
+    drivers_on = 1'b0;
+    traffic_paused = 1'b0;
+    traffic_stop = 1'b0;
+    latency_on = 1'b0;
+    max_latency = 0;
+    latency_count = 0;
+    window_on = 1'b0;
+    marked_depth_low = '{default: 0};
+
+    // Memory model
+    u_memory.ready_percent = 100;
+    u_memory.latency_min = 1;
+    u_memory.latency_max = 4;
+    u_memory.write_error_percent = 0;
+    u_memory.read_error_percent = 0;
+    u_memory.interleave = 1'b0;
+    u_memory.slow_latency = 400;
+    u_memory.fail_next_writes = 0;
+    u_memory.fail_next_reads = 0;
+    u_memory.slow_write_count = 0;
+    u_memory.slow_read_count = 0;
+    u_memory.fail_write_count = 0;
+    u_memory.fail_read_count = 0;
+    u_memory.hold_writes = 1'b0;
+    u_memory.hold_reads = 1'b0;
+    u_memory.answer_in_reset = 1'b0;
+    u_memory.region_on = 1'b0;
+    u_memory.seed = memory_seed;
+
+    // Memory records, which some checks read whole
+    u_memory.memory.delete();
+    u_memory.write_bursts = 0;
+    u_memory.read_bursts = 0;
+    u_memory.write_okay = 0;
+    u_memory.write_errors = 0;
+    u_memory.read_done = 0;
+    u_memory.read_errors = 0;
+    u_memory.stray_cycles = 0;
+    u_memory.last_write_error_time = 0.0;
+    u_memory.write_okay_times.delete();
+    u_memory.write_okay_issued.delete();
+    u_memory.read_done_times.delete();
+    u_memory.read_done_issued.delete();
+    u_memory.writes_done.delete();
+    u_memory.reads_done.delete();
+
+    // Page records
+    page_writes.delete();
+    page_readable.delete();
+    page_reached.delete();
+    for (int ctx = 0; ctx < NUM_CTX; ctx++)
+      watched[ctx].delete();
+    context_writes = '{default: 0};
+    seed_streams();
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
       "workload":   test_workload();
       "disjoint":   test_disjoint();
       "latency":    test_latency();
@@ -1406,8 +1480,49 @@ module svu_tb;
       "registers":  test_registers();
       "directed":   test_directed();
       "counterexamples": test_counterexamples();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "spill_low_idle": test_spill_low_idle();
+      default:      fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // A test run twice would print its FIGURE lines twice, so the second test must be another
+  task automatic run_then_test();
+    if (then_name == first_name) begin
+      fail($sformatf("second test %s is the first test again", then_name));
+      return;
+    end
+    if (all_errors() != 0) begin
+      $display("THEN test=%s not run after %0d errors in test=%s", then_name, all_errors(), first_name);
+      return;
+    end
+    restore_start_settings();
+    test_name = then_name;
+    test_start_cycle = core_cycle;
+    test_start_time = $realtime;
+    $display("THEN test=%s seed=%0d at %0.3f ns core_cycle=%0d after test=%s passed", then_name, seed, $realtime,
+             core_cycle, first_name);
+    run_test(then_name);
+  endtask
+
+  // MAIN
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("seed=%d", seed));
+    first_name = test_name;
+    seed_streams();
+    u_memory.seed ^= 64'(seed) * 64'h0100_0193;
+    memory_seed = u_memory.seed;
+    for (int index = 0; index < 4; index++) begin
+      status_event_time[index] = 0;
+      status_clear_start[index] = 0;
+      status_clear_end[index] = 0;
+    end
+    reset_registers();
+    $display("START test=%s seed=%0d core_period=%0.3f ns", test_name, seed, core_period);
+    run_test(test_name);
+    if (then_name != "")
+      run_then_test();
     finish_run();
   end
 
--- a/tb/svu_tb_tests.sv
+++ b/tb/svu_tb_tests.sv
@@ -2197,3 +2197,163 @@
     check_free_pages_idle();
     reg_check(STATUS);
   endtask
+
+  // SPILL_LOW IDLE
+  // A context with pages in memory and two pages on chip, with the free count exactly at SPILL_LOW, no pop waiting
+  // and other contexts at five pages on chip. Its fill may not start, since the page it takes would leave the count
+  // below SPILL_LOW, so nothing moves and the AXI port must stay quiet through the window.
+  localparam int IDLE_CTX = 0;
+  localparam int IDLE_WINDOW = 2000;            // core cycles
+  localparam int IDLE_SPILL_MARGIN = 8;         // pages of SPILL_HIGH above the free count and the crossing's spare
+
+  bit     idle_watch = 1'b0;
+  bit     idle_write_seen = 1'b0;
+  longint idle_open_cycle = 0;
+
+  always @(posedge clk_axi)
+    if (idle_watch && !idle_write_seen && (axi_awvalid || axi_wvalid)) begin
+      idle_write_seen = 1'b1;
+      if (axi_awvalid)
+        fail($sformatf("spill write on AXI %0d core cycles into the idle window, page %0d of ctx %0d at %h, with the free count at SPILL_LOW and no request",
+                       core_cycle - idle_open_cycle, axi_awaddr[15:6], page_context(axi_awaddr), axi_awaddr));
+      else
+        fail($sformatf("spill write on AXI %0d core cycles into the idle window, data before its address, with the free count at SPILL_LOW and no request",
+                       core_cycle - idle_open_cycle));
+    end
+
+  // Pages on chip as seen at the ports: the pages of the depth less those written with OKAY and not read back since.
+  // This holds only with no burst in flight and no spill cancelled by a pop.
+  function automatic int pages_on_chip(int ctx);
+    int count;
+    count = (model.depth(ctx) + 7) / 8;
+    for (int page = 0; page < (model.depth(ctx) + 7) / 8; page++)
+      if (page_readable.exists(page_address(ctx, page)) && page_readable[page_address(ctx, page)])
+        count--;
+    return count;
+  endfunction
+
+  function automatic int pages_owned();
+    int count;
+    count = 0;
+    for (int ctx = 0; ctx < NUM_CTX; ctx++)
+      count += pages_on_chip(ctx);
+    return count;
+  endfunction
+
+  task automatic test_spill_low_idle();
+    int          victims [$];
+    int          owned;
+    int          low;
+    int          high;
+    int          waited;
+    int          short_victims;
+    logic [31:0] free;
+    logic [31:0] value;
+    longint      writes;
+    longint      reads;
+    real         start;
+
+    start_up();
+    program_regions();
+    u_memory.latency_min = 1;
+    u_memory.latency_max = 3;
+
+    // TARGET AT THREE PAGES ON CHIP
+    // With both thresholds at the clamp, spilling is wanted throughout and no fill starts unless a pop waits. The
+    // context grows to five pages and is a victim down to three, which puts pages 0 and 1 in memory, and it holds no
+    // spare page since it only pushed. Its pops stop one entry short of the crossing into page 3.
+    set_thresholds(free_limit, free_limit);
+    wait_free_pages(free_limit, free);
+    start = $realtime;
+    grow(0, IDLE_CTX, 1, 40);
+    wait_pipes_idle_on(0);
+    wait_written(page_address(IDLE_CTX, 1), "spill_low_idle", start);
+    wait_axi_quiet(100);
+    shrink(0, IDLE_CTX, 1, 33);
+    wait_pipes_idle_on(0);
+
+    // VICTIMS AT FIVE PAGES ON CHIP
+    // Both thresholds at 0 end spilling, and five pages stay below the own spill at seven
+    set_thresholds(0, 0);
+    fork
+      grow(0, 8, 4, 40);
+      grow(1, 8, 4, 40);
+      grow(2, 8, 4, 40);
+      grow(3, 8, 4, 40);
+    join
+    wait_pipes_idle();
+    wait_axi_quiet(200);
+    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
+      for (int index = 8; index < 12; index++)
+        victims.push_back(pipe * 32 + index);
+
+    // NO SPARE PAGE HELD
+    // With nothing in flight and the prefetch queues full, a page that is neither free nor on chip is a spare
+    owned = pages_owned();
+    wait_free_pages(free_limit - owned, free);
+    $display("spill_low_idle: ctx %0d at depth %0d with %0d pages on chip, %0d contexts at five pages, FREE_PAGES %0d with %0d pages on chip at cycle %0d",
+             IDLE_CTX, model.depth(IDLE_CTX), pages_on_chip(IDLE_CTX), victims.size(), free, owned, core_cycle);
+    if (pages_on_chip(IDLE_CTX) != 3 || model.depth(IDLE_CTX) != 33 || int'(free) != free_limit - owned)
+      fail($sformatf("start not reached (ctx %0d at depth %0d with %0d pages on chip, FREE_PAGES %0d, expected depth 33, 3 pages and %0d free with no spare page)",
+                     IDLE_CTX, model.depth(IDLE_CTX), pages_on_chip(IDLE_CTX), free, free_limit - owned));
+
+    // THRESHOLDS
+    // SPILL_HIGH goes first, since a SPILL_LOW write is clamped to it. The crossing leaves the context one spare page,
+    // so SPILL_HIGH stands that page and the margin above the free count.
+    low = int'(free);
+    high = low + 1 + IDLE_SPILL_MARGIN;
+    reg_write_word(SPILL_HIGH, 32'(high));
+    reg_write_word(SPILL_LOW, 32'(low));
+    reg_read_word(SPILL_LOW, value);
+    if (int'(value) != low)
+      fail($sformatf("SPILL_LOW read %0d, expected %0d", value, low));
+    reg_read_word(SPILL_HIGH, value);
+    if (int'(value) != high)
+      fail($sformatf("SPILL_HIGH read %0d, expected %0d", value, high));
+    reg_read_word(FREE_PAGES, free);
+    if (int'(free) != low)
+      fail($sformatf("FREE_PAGES read %0d after the threshold writes, expected SPILL_LOW %0d", free, low));
+    $display("spill_low_idle: SPILL_LOW %0d, SPILL_HIGH %0d and FREE_PAGES %0d read back at cycle %0d", low, high, free,
+             core_cycle);
+
+    // LAST CROSSING
+    // The pop of position 32 leaves pages 2 and 3 on chip and keeps page 4 as the spare, so the free count stays
+    send(0, 1'b1, IDLE_CTX);
+    waited = 0;
+    while (model.depth(IDLE_CTX) != 32 && waited < 1000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    idle_open_cycle = core_cycle;
+    idle_watch = 1'b1;
+    writes = u_memory.write_bursts;
+    reads = u_memory.read_bursts;
+
+    // WINDOW OPEN
+    short_victims = 0;
+    foreach (victims[index])
+      short_victims += pages_on_chip(victims[index]) < 4;
+    reg_read_word(FREE_PAGES, free);
+    $display("spill_low_idle: window opens at cycle %0d with ctx %0d at depth %0d, %0d pages on chip and %0d in memory, %0d of %0d other contexts at four or more pages, FREE_PAGES %0d",
+             idle_open_cycle, IDLE_CTX, model.depth(IDLE_CTX), pages_on_chip(IDLE_CTX),
+             (model.depth(IDLE_CTX) + 7) / 8 - pages_on_chip(IDLE_CTX), victims.size() - short_victims, victims.size(), free);
+    if (model.depth(IDLE_CTX) != 32 || pages_on_chip(IDLE_CTX) != 2 || short_victims != 0)
+      fail($sformatf("window state not reached (ctx %0d at depth %0d with %0d pages on chip, %0d other contexts below four pages, expected depth 32, 2 pages and none)",
+                     IDLE_CTX, model.depth(IDLE_CTX), pages_on_chip(IDLE_CTX), short_victims));
+    if (int'(free) != low)
+      fail($sformatf("FREE_PAGES %0d at the window open, expected SPILL_LOW %0d", free, low));
+
+    // WINDOW
+    while (core_cycle - idle_open_cycle < IDLE_WINDOW)
+      @(posedge clk_core);
+    idle_watch = 1'b0;
+    reg_read_word(FREE_PAGES, free);
+    $display("spill_low_idle: window closes at cycle %0d after %0d writes and %0d reads, ctx %0d with %0d pages on chip, FREE_PAGES %0d",
+             core_cycle, u_memory.write_bursts - writes, u_memory.read_bursts - reads, IDLE_CTX, pages_on_chip(IDLE_CTX),
+             free);
+    if (int'(free) != low || pages_on_chip(IDLE_CTX) != 2)
+      fail($sformatf("state left in the window (FREE_PAGES %0d and ctx %0d with %0d pages on chip at its close, expected %0d and 2)",
+                     free, IDLE_CTX, pages_on_chip(IDLE_CTX), low));
+
+    finish_spill_checks();
+  endtask
