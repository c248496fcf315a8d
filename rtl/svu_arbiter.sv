// Per-bank arbitration of the four pipes and the spill/fill engine.
module svu_arbiter
  import svu_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                      clk,
  input  logic                                      reset,

  input  logic [NUM_REQUESTERS-1:0]                 breq_valid,
  input  logic [NUM_REQUESTERS-1:0][BANK_W-1:0]     breq_bank,
  output logic [NUM_REQUESTERS-1:0]                 breq_grant,
  output logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0]  bank_grant    // one-hot per bank
);

  // SPILL/FILL WAIT
  localparam int WAIT_W = 5;

  logic [WAIT_W-1:0] spill_wait;
  logic              spill_urgent;

  assign spill_urgent = spill_wait[WAIT_W-1];

  always_ff @(posedge clk) begin
    if (reset || !breq_valid[SPILL_REQUESTER] || breq_grant[SPILL_REQUESTER]) begin
      spill_wait <= '0;
    end else if (!spill_urgent) begin
      spill_wait <= spill_wait + 1'b1;
    end
  end

  // BANK ARBITERS
  logic [NUM_BANKS-1:0][NUM_PIPES-1:0] pipe_first;   // one-hot, pipe with the highest priority

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_REQUESTERS-1:0] request;
    logic [NUM_PIPES-1:0]      pipe_grant;
    logic                      pipe_request;

    for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : g_request
      assign request[r] = breq_valid[r] && (breq_bank[r] == BANK_W'(b)) && !reset;
    end

    // Rotating priority among the pipes
    for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
      logic blocked;

      always_comb begin
        blocked = 1'b0;
        for (int first = 0; first < NUM_PIPES; first++) begin
          for (int step = 0; step < NUM_PIPES; step++) begin
            if (step < (p - first + NUM_PIPES) % NUM_PIPES) begin
              blocked = blocked | (pipe_first[b][first] & request[(first + step) % NUM_PIPES]);
            end
          end
        end
      end

      assign pipe_grant[p] = request[p] && !blocked && !(spill_urgent && request[SPILL_REQUESTER]);
    end

    assign pipe_request = |request[NUM_PIPES-1:0];

    assign bank_grant[b][NUM_PIPES-1:0] = pipe_grant;
    assign bank_grant[b][SPILL_REQUESTER] = request[SPILL_REQUESTER] && (spill_urgent || !pipe_request);

    always_ff @(posedge clk) begin
      if (reset) begin
        pipe_first[b] <= NUM_PIPES'(1);
      end else if (|pipe_grant) begin
        pipe_first[b] <= {pipe_grant[NUM_PIPES-2:0], pipe_grant[NUM_PIPES-1]};
      end
    end
  end

  // GRANTS BY REQUESTER
  always_comb begin
    breq_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      breq_grant = breq_grant | bank_grant[b];
    end
  end

endmodule
