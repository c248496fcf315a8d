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

  // SCAN BYPASS
  // Scan capture must control the reset from the port. The select is a kit
  // cell because synthesis builds a written multiplexer with a consensus
  // term, through which the raw reset would reach the functional flops with
  // scan_mode low.
  logic port_reset;
  logic synchronized_reset;
  logic functional_mode;

  assign port_reset = !rst_n;
  assign synchronized_reset = !release_stage2;
  assign functional_mode = !scan_mode;

  AO22x2_ASAP7_75t_L u_bypass (
    .Y  (reset),
    .A1 (scan_mode),
    .A2 (port_reset),
    .B1 (functional_mode),
    .B2 (synchronized_reset)
  );

endmodule
