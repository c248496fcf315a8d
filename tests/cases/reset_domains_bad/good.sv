// Flop FIFO whose pointers see the reset only through a registered copy.
module rdc_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_data,
  output logic       write_ready,
  input  logic       pop,
  output logic       read_valid,
  output logic [7:0] read_data
);

  logic       release_stage1;
  logic       release_stage2;
  logic       reset;
  logic       reset_q;
  logic       ready_q;
  logic       accept;
  logic       valid_q;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [7:0] storage [4];

  // RESET SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  assign reset = !release_stage2;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // WRITE SIDE
  // The port closes at once with the reset, the pointer at the next edge
  assign accept = push && ready_q;
  assign write_ready = ready_q && !reset;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_ptr <= '0;
      ready_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(accept);
      ready_q <= (write_ptr + 3'(accept) - read_ptr) < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      storage[write_ptr[1:0]] <= push_data;
    end
  end

  // READ SIDE
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_ptr <= '0;
      valid_q <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 3'(pop && valid_q);
      valid_q <= (read_ptr + 3'(pop && valid_q)) != write_ptr;
    end
  end

  assign read_valid = valid_q && !reset;
  assign read_data = storage[read_ptr[1:0]];

endmodule
