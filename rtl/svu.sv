// Ray-stack virtualization unit: top level.
module svu #(
  parameter int NUM_BANKS = 16
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_reg_n,

  // TRAVERSAL PIPES
  input  logic        pipe0_req_valid,
  output logic        pipe0_req_ready,
  input  logic        pipe0_req_pop,
  input  logic [6:0]  pipe0_req_ctx,
  input  logic [63:0] pipe0_req_entry,
  output logic        pipe0_rsp_valid,
  output logic [6:0]  pipe0_rsp_ctx,
  output logic [63:0] pipe0_rsp_entry,
  output logic        pipe0_rsp_empty,
  output logic        pipe0_rsp_error,
  input  logic        pipe0_rsp_credit,

  input  logic        pipe1_req_valid,
  output logic        pipe1_req_ready,
  input  logic        pipe1_req_pop,
  input  logic [6:0]  pipe1_req_ctx,
  input  logic [63:0] pipe1_req_entry,
  output logic        pipe1_rsp_valid,
  output logic [6:0]  pipe1_rsp_ctx,
  output logic [63:0] pipe1_rsp_entry,
  output logic        pipe1_rsp_empty,
  output logic        pipe1_rsp_error,
  input  logic        pipe1_rsp_credit,

  input  logic        pipe2_req_valid,
  output logic        pipe2_req_ready,
  input  logic        pipe2_req_pop,
  input  logic [6:0]  pipe2_req_ctx,
  input  logic [63:0] pipe2_req_entry,
  output logic        pipe2_rsp_valid,
  output logic [6:0]  pipe2_rsp_ctx,
  output logic [63:0] pipe2_rsp_entry,
  output logic        pipe2_rsp_empty,
  output logic        pipe2_rsp_error,
  input  logic        pipe2_rsp_credit,

  input  logic        pipe3_req_valid,
  output logic        pipe3_req_ready,
  input  logic        pipe3_req_pop,
  input  logic [6:0]  pipe3_req_ctx,
  input  logic [63:0] pipe3_req_entry,
  output logic        pipe3_rsp_valid,
  output logic [6:0]  pipe3_rsp_ctx,
  output logic [63:0] pipe3_rsp_entry,
  output logic        pipe3_rsp_empty,
  output logic        pipe3_rsp_error,
  input  logic        pipe3_rsp_credit,

  // AXI4 MASTER
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [2:0]  axi_awid,
  output logic [47:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [127:0]axi_wdata,
  output logic        axi_wlast,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [2:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [2:0]  axi_arid,
  output logic [47:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [2:0]  axi_rid,
  input  logic [127:0]axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
