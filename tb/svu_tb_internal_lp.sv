// Assertions on the macro clock gates of the low-power revision, bound under the unchanged system testbench.

// MACRO CLOCK GATE
// A macro clock edge passes only in a cycle whose enable was high before the edge. The benches hold scan_en low,
// so the gate's own test enable is not trusted here: a gate whose test enable is wired wrong stays open. The enable
// is read at the gated edge, which comes a delta after the clock edge and ahead of the registers' updates.
module svu_macro_clock_gate_checks (
  input logic clk,
  input logic enable,
  input logic gclk
);

  int held_edges = 0;

  always @(posedge clk) begin
    if (!enable)
      held_edges++;
  end

  always @(posedge gclk) begin
    edge_enabled: assert (enable)
      else $error("INTERNAL %m: macro clock edge with the enable low");
  end

  final $display("COVER %m.held_edges %0d", held_edges);

endmodule

bind svu_macro_clock_gate svu_macro_clock_gate_checks u_internal_checks (
  .clk         (clk),
  .enable      (enable),
  .gclk        (gclk)
);
