// Page bank: the bank-side request register and its SRAM.
module svu_bank
  import svu_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               take,
  input  logic               write,
  input  logic [ROW_W-1:0]   row,
  input  logic [ENTRY_W-1:0] data,
  output logic [ENTRY_W-1:0] rdata
);

  // REQUEST REGISTER, STAGE X
  logic               request_clk;
  logic               access;
  logic               access_write;
  logic [ROW_W-1:0]   access_row;
  logic [ENTRY_W-1:0] access_data;

  svu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
    end else begin
      access <= take;
    end
  end

  always_ff @(posedge request_clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_row <= '0;
    end else begin
      access_write <= write;
      access_row <= row;
    end
  end

  // The crossbar presents zero data while no request is granted, which covers reset
  always_ff @(posedge request_clk) begin
    access_data <= data;
  end

  // SRAM, STAGE M
  svu_ram_bank u_ram (
    .clk   (clk),
    .enable(access),
    .write (access_write),
    .addr  (access_row),
    .wdata (access_data),
    .rdata (rdata)
  );

endmodule
