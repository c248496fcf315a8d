// Flop FIFO whose write pointer and ready clear asynchronously with the reset.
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

  // WRITE SIDE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_ptr <= '0;
      write_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 3'(push && write_ready);
      write_ready <= (write_ptr + 3'(push && write_ready) - read_ptr) < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (push && write_ready) begin
      storage[write_ptr[1:0]] <= push_data;
    end
  end

  // READ SIDE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
    end else if (pop && read_valid) begin
      read_ptr <= read_ptr + 3'd1;
    end
  end

  assign read_valid = read_ptr != write_ptr;
  assign read_data = storage[read_ptr[1:0]];

endmodule
