// Small flop FIFO between two clocks with Gray-coded pointers.
module svu_cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_W = 2,          // 2**DEPTH_W entries
  parameter bit RETURN_READ = 1'b1    // the writer sees the read pointer and gets a registered ready
) (
  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_reset,   // own domain, asynchronous assertion
  input  logic             write_flush,   // other end seen in reset, synchronous
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             write_ready,   // registered, room for a push at the next edge

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_flush,
  input  logic             pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int PTR_W = DEPTH_W + 1;
  localparam int DEPTH = 2 ** DEPTH_W;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // RESETS OF THE TWO ENDS
  // Each end takes its own reset from a register, so that a reset asserted near an edge
  // neither pulses the enable of an entry nor clears part of a pointer. The other end
  // still learns of the reset at once through its flush level, ahead of the cleared pointer.
  logic write_reset_q;
  logic read_reset_q;

  always_ff @(posedge write_clk) begin
    write_reset_q <= write_reset;
  end

  always_ff @(posedge read_clk) begin
    read_reset_q <= read_reset;
  end

  // WRITE SIDE
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] write_gray;
  logic [WIDTH-1:0] storage [DEPTH];

  assign write_ptr_next = write_ptr + PTR_W'(push);

  always_ff @(posedge write_clk) begin
    if (write_reset_q || write_flush) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_ptr[DEPTH_W-1:0]] <= push_data;
    end
  end

  // READ SIDE
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_ptr_next;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] write_gray_seen;

  assign read_ptr_next = read_ptr + PTR_W'(pop);

  always_ff @(posedge read_clk) begin
    if (read_reset_q || read_flush) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr_next;
    end
  end

  svu_sync #(.WIDTH(PTR_W)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // One stage more than the reset level of the other end takes, so that a
  // pointer cleared by that reset is never used before the flush.
  always_ff @(posedge read_clk) begin
    write_gray_seen <= write_gray_synced;
  end

  assign read_valid = (read_ptr != from_gray(write_gray_seen)) && !read_flush;
  assign read_data = storage[read_ptr[DEPTH_W-1:0]];

  // RETURN OF THE READ POINTER
  if (RETURN_READ) begin : g_return
    logic [PTR_W-1:0] read_gray;
    logic [PTR_W-1:0] read_gray_synced;
    logic [PTR_W-1:0] read_gray_seen;
    logic [PTR_W-1:0] used_after_push;

    always_ff @(posedge read_clk) begin
      if (read_reset_q || read_flush) begin
        read_gray <= '0;
      end else begin
        read_gray <= to_gray(read_ptr_next);
      end
    end

    svu_sync #(.WIDTH(PTR_W)) u_read_sync (
      .clk (write_clk),
      .d   (read_gray),
      .q   (read_gray_synced)
    );

    always_ff @(posedge write_clk) begin
      read_gray_seen <= read_gray_synced;
    end

    assign used_after_push = write_ptr_next - from_gray(read_gray_seen);

    always_ff @(posedge write_clk) begin
      if (write_reset_q) begin
        write_ready <= 1'b0;
      end else begin
        write_ready <= !write_flush && (used_after_push < PTR_W'(DEPTH));
      end
    end
  end else begin : g_no_return
    assign write_ready = 1'b1;
  end

endmodule
