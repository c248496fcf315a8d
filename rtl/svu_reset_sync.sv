// Reset synchronizer with asynchronous assertion and synchronous release.
module svu_reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, active low
  input  logic scan_mode,
  output logic reset        // active high
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Scan capture must control the reset from the port, so the synchronizer is bypassed
  assign reset = scan_mode ? !rst_n : !release_stage2;

endmodule
