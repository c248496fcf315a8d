// Stack control: four traversal pipes, translation tables, page allocator and spill/fill engine.
module svu_ctrl
  import svu_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  // TRAVERSAL PIPES
  input  logic [NUM_PIPES-1:0]                      pipe_req_valid,
  output logic [NUM_PIPES-1:0]                      pipe_req_ready,
  input  logic [NUM_PIPES-1:0]                      pipe_req_pop,
  input  logic [NUM_PIPES-1:0][CTX_W-1:0]           pipe_req_ctx,
  input  logic [NUM_PIPES-1:0][ENTRY_W-1:0]         pipe_req_entry,
  output logic [NUM_PIPES-1:0]                      pipe_rsp_valid,
  output logic [NUM_PIPES-1:0][CTX_W-1:0]           pipe_rsp_ctx,
  output logic [NUM_PIPES-1:0][ENTRY_W-1:0]         pipe_rsp_entry,
  output logic [NUM_PIPES-1:0]                      pipe_rsp_empty,
  output logic [NUM_PIPES-1:0]                      pipe_rsp_error,
  input  logic [NUM_PIPES-1:0]                      pipe_rsp_credit,

  // BANK REQUESTS, FOUR PIPES THEN SPILL/FILL
  output logic [NUM_REQUESTERS-1:0]                 breq_valid,
  output logic [NUM_REQUESTERS-1:0][BANK_W-1:0]     breq_bank,
  output logic [NUM_REQUESTERS-1:0]                 breq_write,
  output logic [NUM_REQUESTERS-1:0][ROW_W-1:0]      breq_row,
  output logic [NUM_REQUESTERS-1:0][ENTRY_W-1:0]    breq_data,
  input  logic [NUM_REQUESTERS-1:0]                 breq_grant,
  input  logic [NUM_REQUESTERS-1:0]                 brsp_valid,
  input  logic [NUM_REQUESTERS-1:0][ENTRY_W-1:0]    brsp_data,

  // SPILL STAGING AND WRITE BURSTS
  output logic                                      spill_stage_we,
  output logic [5:0]                                spill_stage_addr,   // {slot, entry}
  output logic [ENTRY_W-1:0]                        spill_stage_wdata,
  output logic                                      spill_cmd_valid,
  input  logic                                      spill_cmd_ready,
  output logic [SLOT_W-1:0]                         spill_cmd_slot,
  output logic [AXI_ADDR_W-1:0]                     spill_cmd_addr,
  input  logic                                      spill_done_valid,
  input  logic [SLOT_W-1:0]                         spill_done_slot,
  input  logic                                      spill_done_error,

  // FILL READ BURSTS AND STAGING
  output logic                                      fill_cmd_valid,
  input  logic                                      fill_cmd_ready,
  output logic [SLOT_W-1:0]                         fill_cmd_slot,
  output logic [AXI_ADDR_W-1:0]                     fill_cmd_addr,
  input  logic                                      fill_done_valid,
  input  logic [SLOT_W-1:0]                         fill_done_slot,
  input  logic                                      fill_done_error,
  output logic                                      fill_stage_re,
  output logic [5:0]                                fill_stage_addr,    // {slot, entry}
  input  logic [ENTRY_W-1:0]                        fill_stage_rdata,
  input  logic                                      axi_link_down,

  // CONFIGURATION AND STATUS
  input  logic [NUM_PIPES-1:0][SPILL_BASE_W-1:0]    cfg_spill_base,
  input  logic [FREE_COUNT_W-1:0]                   cfg_spill_low,
  input  logic [FREE_COUNT_W-1:0]                   cfg_spill_high,
  output logic [FREE_COUNT_W-1:0]                   free_count,
  output logic                                      ev_overflow,
  output logic                                      ev_wrong_pipe,
  output logic                                      ev_spill_error,
  output logic                                      ev_fill_error,
  output logic                                      ev_spill_done,
  output logic                                      ev_fill_done
);

endmodule
