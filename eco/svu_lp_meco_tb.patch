--- a/tb/svu_tb.sv
+++ b/tb/svu_tb.sv
@@ -1406,6 +1406,7 @@
       "registers":  test_registers();
       "directed":   test_directed();
       "counterexamples": test_counterexamples();
+      "spill_low_idle": test_spill_low_idle();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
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
