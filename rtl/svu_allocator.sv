// Free-page bitmap with a two-page prefetch queue per pipe and a page port for fills.
module svu_allocator
  import svu_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                  clk,
  input  logic                                  reset,

  // PREFETCHED PAGES PER PIPE
  output logic [NUM_PIPES-1:0]                  alloc_valid,
  output logic [NUM_PIPES-1:0][PAGE_W-1:0]      alloc_page,
  input  logic [NUM_PIPES-1:0]                  alloc_take,

  // PAGE FOR A FILL
  input  logic                                  fill_page_request,
  input  logic                                  fill_page_first,   // a pop waits for this fill
  output logic                                  fill_page_grant,
  output logic [PAGE_W-1:0]                     fill_page,

  // FREES
  input  logic [NUM_PIPES-1:0]                  pipe_free_valid,
  input  logic [NUM_PIPES-1:0][PAGE_W-1:0]      pipe_free_page,
  input  logic                                  spill_free_valid,
  input  logic [PAGE_W-1:0]                     spill_free_page,

  output logic [FREE_COUNT_W-1:0]               free_count
);

  localparam int NUM_PAGES = NUM_BANKS * BANK_PAGES;
  localparam int GROUP_MAX = 4 * BANK_PAGES;
  localparam int GROUP_W = $clog2(GROUP_MAX);

  function automatic logic [GROUP_MAX-1:0] lowest_one(logic [GROUP_MAX-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [GROUP_MAX-1:0] reverse_bits(logic [GROUP_MAX-1:0] bits);
    logic [GROUP_MAX-1:0] reversed;
    for (int i = 0; i < GROUP_MAX; i++) begin
      reversed[i] = bits[GROUP_MAX-1-i];
    end
    return reversed;
  endfunction

  function automatic logic [GROUP_W-1:0] one_hot_index(logic [GROUP_MAX-1:0] one_hot);
    logic [GROUP_W-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP_MAX; i++) begin
      index = index | ({GROUP_W{one_hot[i]}} & GROUP_W'(i));
    end
    return index;
  endfunction

  // FREE BITMAP
  logic [NUM_PAGES-1:0] free_map;

  // SEARCH PER HOME GROUP
  logic [NUM_PIPES-1:0][GROUP_MAX-1:0] low_hot;      // lowest free page, for the home pipe
  logic [NUM_PIPES-1:0][GROUP_MAX-1:0] high_hot;     // highest free page, for a borrower or a fill
  logic [NUM_PIPES-1:0][PAGE_W-1:0]    low_page;
  logic [NUM_PIPES-1:0][PAGE_W-1:0]    high_page;
  logic [NUM_PIPES-1:0]                any_free;
  logic [NUM_PIPES-1:0]                two_free;

  // Home group g holds banks floor(g * NUM_BANKS / 4) up to the next group's first bank
  for (genvar g = 0; g < NUM_PIPES; g++) begin : g_group
    localparam int FIRST = ((g * NUM_BANKS) / NUM_PIPES) * BANK_PAGES;
    localparam int SIZE = (((g + 1) * NUM_BANKS) / NUM_PIPES) * BANK_PAGES - FIRST;

    logic [GROUP_MAX-1:0] window;

    always_comb begin
      window = '0;
      for (int i = 0; i < SIZE; i++) begin
        window[i] = free_map[FIRST+i];
      end
    end

    assign low_hot[g] = lowest_one(window);
    assign high_hot[g] = reverse_bits(lowest_one(reverse_bits(window)));
    assign low_page[g] = PAGE_W'(FIRST) + PAGE_W'(one_hot_index(low_hot[g]));
    assign high_page[g] = PAGE_W'(FIRST) + PAGE_W'(one_hot_index(high_hot[g]));
    assign any_free[g] = |window;
    assign two_free[g] = any_free[g] && (low_hot[g] != high_hot[g]);
  end

  // PICKS
  logic [NUM_PIPES-1:0][PREFETCH_PAGES-1:0]            queue_valid;
  logic [NUM_PIPES-1:0][PREFETCH_PAGES-1:0][PAGE_W-1:0] queue_page;

  logic [NUM_PIPES-1:0]                 want;
  logic [NUM_PIPES-1:0]                 home_pick;
  logic [NUM_PIPES-1:0]                 high_spare;   // high page is left after the home pick
  logic [NUM_PIPES-1:0]                 borrow_want;
  logic [NUM_PIPES-1:0][NUM_PIPES-1:0]  borrow_target;  // one-hot group per pipe
  logic [NUM_PIPES-1:0][NUM_PIPES-1:0]  borrow_grant;   // [group][pipe]
  logic [NUM_PIPES-1:0]                 borrow_taken;   // per group
  logic [NUM_PIPES-1:0]                 fill_target;    // one-hot group
  logic                                 fill_want;
  logic                                 fill_first;
  logic [NUM_PIPES-1:0]                 high_pick;
  logic [NUM_PIPES-1:0]                 got_page;
  logic [NUM_PIPES-1:0][PAGE_W-1:0]     new_page;

  // A fill that a pop waits for takes the next free page ahead of every
  // prefetch queue, or pipes that keep pushing could take every freed page.
  assign fill_first = fill_page_request && fill_page_first && !fill_page_grant;

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_want
    assign want[p] = !queue_valid[p][PREFETCH_PAGES-1] && !fill_first;
    assign home_pick[p] = want[p] && any_free[p];
    assign borrow_want[p] = want[p] && !any_free[p];
    assign high_spare[p] = two_free[p] || (any_free[p] && !want[p]);
  end

  // A borrower searches the following groups in order
  always_comb begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      logic found;
      found = 1'b0;
      borrow_target[p] = '0;
      for (int step = 1; step < NUM_PIPES; step++) begin
        if (!found && high_spare[(p + step) % NUM_PIPES]) begin
          borrow_target[p][(p + step) % NUM_PIPES] = borrow_want[p];
          found = 1'b1;
        end
      end
    end
  end

  // One borrower per group, the lowest pipe first
  always_comb begin
    for (int g = 0; g < NUM_PIPES; g++) begin
      logic taken;
      taken = 1'b0;
      borrow_grant[g] = '0;
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (!taken && borrow_target[p][g]) begin
          borrow_grant[g][p] = 1'b1;
          taken = 1'b1;
        end
      end
      borrow_taken[g] = taken;
    end
  end

  // Otherwise a fill takes a high page that no pipe wants
  assign fill_want = fill_page_request && !fill_page_grant;

  always_comb begin
    logic found;
    found = 1'b0;
    fill_target = '0;
    for (int g = 0; g < NUM_PIPES; g++) begin
      if (!found && high_spare[g] && !borrow_taken[g]) begin
        fill_target[g] = fill_want;
        found = 1'b1;
      end
    end
  end

  assign high_pick = borrow_taken | fill_target;

  always_comb begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      got_page[p] = home_pick[p];
      new_page[p] = low_page[p];
      for (int g = 0; g < NUM_PIPES; g++) begin
        if (borrow_grant[g][p]) begin
          got_page[p] = 1'b1;
          new_page[p] = high_page[g];
        end
      end
    end
  end

  // BITMAP UPDATE
  logic [NUM_PAGES-1:0] taken_map;
  logic [NUM_PAGES-1:0] freed_map;

  for (genvar g = 0; g < NUM_PIPES; g++) begin : g_taken
    localparam int FIRST = ((g * NUM_BANKS) / NUM_PIPES) * BANK_PAGES;
    localparam int SIZE = (((g + 1) * NUM_BANKS) / NUM_PIPES) * BANK_PAGES - FIRST;

    for (genvar i = 0; i < SIZE; i++) begin : g_page
      assign taken_map[FIRST+i] = (home_pick[g] && low_hot[g][i]) || (high_pick[g] && high_hot[g][i]);
    end
  end

  always_comb begin
    freed_map = '0;
    for (int p = 0; p < NUM_PIPES; p++) begin
      if (pipe_free_valid[p]) begin
        freed_map[pipe_free_page[p]] = 1'b1;
      end
    end
    if (spill_free_valid) begin
      freed_map[spill_free_page] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~taken_map) | freed_map;
    end
  end

  // FREE COUNT
  logic [3:0] taken_count;
  logic [3:0] freed_count;

  always_comb begin
    taken_count = '0;
    freed_count = '0;
    for (int g = 0; g < NUM_PIPES; g++) begin
      taken_count = taken_count + 4'(home_pick[g]) + 4'(high_pick[g]);
    end
    for (int p = 0; p < NUM_PIPES; p++) begin
      freed_count = freed_count + 4'(pipe_free_valid[p]);
    end
    freed_count = freed_count + 4'(spill_free_valid);
  end

  // The picks reach the running count a cycle late, which keeps the search out of its adder, and
  // the port takes them off again. The port also counts the page that the spill engine frees in
  // this cycle, since the engine has already dropped it from its own state. Each value that the
  // port can give is registered ahead, one for each number of picks, so the port is a select.
  localparam int PORT_VALUES = NUM_PIPES + 3;      // one above the running count, one below for each pick

  logic [3:0]                                taken_count_q;
  logic [PORT_VALUES-1:0][FREE_COUNT_W-1:0] count_ahead;    // running count + 1 - i
  logic [FREE_COUNT_W-1:0]                   free_total;     // free pages and the picks of the last cycle
  logic signed [4:0]                         count_change;   // frees less the picks of the last cycle
  logic signed [PORT_VALUES-1:0][4:0]        ahead_step;
  logic [2:0]                                port_pick;

  assign free_total = count_ahead[1];
  assign count_change = $signed({1'b0, freed_count}) - $signed({1'b0, taken_count_q});

  always_comb begin
    for (int i = 0; i < PORT_VALUES; i++) begin
      ahead_step[i] = count_change + 5'sd1 - 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_count_q <= '0;
      for (int i = 0; i < PORT_VALUES; i++) begin
        count_ahead[i] <= FREE_COUNT_W'(NUM_PAGES + 1 - i);
      end
    end else begin
      taken_count_q <= taken_count;
      for (int i = 0; i < PORT_VALUES; i++) begin
        count_ahead[i] <= free_total + FREE_COUNT_W'($signed(ahead_step[i]));
      end
    end
  end

  assign port_pick = 3'(taken_count_q) + 3'd1 - 3'(spill_free_valid);
  assign free_count = count_ahead[port_pick];

  // PREFETCH QUEUES
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_queue
    logic [PREFETCH_PAGES-1:0]             shifted_valid;
    logic [PREFETCH_PAGES-1:0][PAGE_W-1:0] shifted_page;
    logic [PREFETCH_PAGES-1:0]             insert_at;   // first empty entry after the take

    always_comb begin
      shifted_valid = queue_valid[p];
      shifted_page = queue_page[p];
      if (alloc_take[p]) begin
        for (int i = 0; i < PREFETCH_PAGES - 1; i++) begin
          shifted_valid[i] = queue_valid[p][i+1];
          shifted_page[i] = queue_page[p][i+1];
        end
        shifted_valid[PREFETCH_PAGES-1] = 1'b0;
      end
    end

    always_comb begin
      logic placed;
      placed = 1'b0;
      insert_at = '0;
      for (int i = 0; i < PREFETCH_PAGES; i++) begin
        if (!placed && !shifted_valid[i]) begin
          insert_at[i] = got_page[p];
          placed = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid[p] <= '0;
      end else begin
        queue_valid[p] <= shifted_valid | insert_at;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < PREFETCH_PAGES; i++) begin
        queue_page[p][i] <= insert_at[i] ? new_page[p] : shifted_page[i];
      end
    end

    assign alloc_valid[p] = queue_valid[p][0];
    assign alloc_page[p] = queue_page[p][0];
  end

  // FILL PAGE
  logic [PAGE_W-1:0] fill_pick;

  always_comb begin
    fill_pick = '0;
    for (int g = 0; g < NUM_PIPES; g++) begin
      fill_pick = fill_pick | ({PAGE_W{fill_target[g]}} & high_page[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_page_grant <= 1'b0;
    end else begin
      fill_page_grant <= |fill_target;
    end
  end

  always_ff @(posedge clk) begin
    fill_page <= fill_pick;
  end

endmodule
