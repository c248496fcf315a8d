// Integrated clock gate around the kit cell.
module svu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit cell is instantiated directly because a behavioural latch takes
  // the new enable on the clock edge in the simulator.
  ICGx1_ASAP7_75t_L u_cell (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
