// Request paths from the requesters to the banks and the read-data return.
module svu_crossbar
  import svu_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                      clk,
  input  logic                                      reset,

  // REQUESTS
  input  logic [NUM_REQUESTERS-1:0][BANK_W-1:0]     breq_bank,
  input  logic [NUM_REQUESTERS-1:0]                 breq_write,
  input  logic [NUM_REQUESTERS-1:0][ROW_W-1:0]      breq_row,
  input  logic [NUM_REQUESTERS-1:0][ENTRY_W-1:0]    breq_data,
  input  logic [NUM_REQUESTERS-1:0]                 breq_grant,
  input  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0]  bank_grant,

  // BANK SIDE
  output logic [NUM_BANKS-1:0]                      bank_take,
  output logic [NUM_BANKS-1:0]                      bank_write,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]           bank_row,
  output logic [NUM_BANKS-1:0][ENTRY_W-1:0]         bank_data,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]         bank_rdata,

  // READ RESPONSES
  output logic [NUM_REQUESTERS-1:0]                 brsp_valid,
  output logic [NUM_REQUESTERS-1:0][ENTRY_W-1:0]    brsp_data
);

  // REQUEST SELECT PER BANK
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always_comb begin
      bank_write[b] = 1'b0;
      bank_row[b] = '0;
      bank_data[b] = '0;
      for (int r = 0; r < NUM_REQUESTERS; r++) begin
        bank_write[b] = bank_write[b] | (bank_grant[b][r] & breq_write[r]);
        bank_row[b] = bank_row[b] | ({ROW_W{bank_grant[b][r]}} & breq_row[r]);
        bank_data[b] = bank_data[b] | ({ENTRY_W{bank_grant[b][r]}} & breq_data[r]);
      end
    end

    assign bank_take[b] = |bank_grant[b];
  end

  // READ RETURN PER REQUESTER
  for (genvar r = 0; r < NUM_REQUESTERS; r++) begin : g_requester
    logic                 taken_read;     // stage X
    logic [BANK_W-1:0]    taken_bank;
    logic [NUM_BANKS-1:0] access_select;  // stage M, one-hot, zero without a read
    logic [ENTRY_W-1:0]   read_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        taken_read <= 1'b0;
      end else begin
        taken_read <= breq_grant[r] && !breq_write[r];
      end
    end

    always_ff @(posedge clk) begin
      taken_bank <= breq_bank[r];
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        access_select[b] <= taken_read && (taken_bank == BANK_W'(b)) && !reset;
      end
    end

    always_comb begin
      read_data = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_data = read_data | ({ENTRY_W{access_select[b]}} & bank_rdata[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        brsp_valid[r] <= 1'b0;
      end else begin
        brsp_valid[r] <= |access_select;
      end
    end

    always_ff @(posedge clk) begin
      brsp_data[r] <= read_data;
    end
  end

endmodule
