// Ray-stack virtualization unit: top level.
module svu #(
  parameter int NUM_BANKS = 12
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

  import svu_pkg::*;

  // RESET SYNCHRONIZERS
  logic core_reset;
  logic axi_reset;
  logic reg_reset;

  svu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  svu_reset_sync u_axi_reset_sync (
    .clk       (clk_axi),
    .rst_n     (rst_axi_n),
    .scan_mode (scan_mode),
    .reset     (axi_reset)
  );

  svu_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .reset     (reg_reset)
  );

  // The bank side takes the core reset from a register, so that a reset
  // asserted near an edge changes no grant or bank clock gate inside a cycle.
  logic bank_reset;

  always_ff @(posedge clk_core) begin
    bank_reset <= core_reset;
  end

  // PIPE PORTS
  logic [NUM_PIPES-1:0]              pipe_req_valid;
  logic [NUM_PIPES-1:0]              pipe_req_ready;
  logic [NUM_PIPES-1:0]              pipe_req_pop;
  logic [NUM_PIPES-1:0][CTX_W-1:0]   pipe_req_ctx;
  logic [NUM_PIPES-1:0][ENTRY_W-1:0] pipe_req_entry;
  logic [NUM_PIPES-1:0]              pipe_rsp_valid;
  logic [NUM_PIPES-1:0][CTX_W-1:0]   pipe_rsp_ctx;
  logic [NUM_PIPES-1:0][ENTRY_W-1:0] pipe_rsp_entry;
  logic [NUM_PIPES-1:0]              pipe_rsp_empty;
  logic [NUM_PIPES-1:0]              pipe_rsp_error;
  logic [NUM_PIPES-1:0]              pipe_rsp_credit;

  assign pipe_req_valid = {pipe3_req_valid, pipe2_req_valid, pipe1_req_valid, pipe0_req_valid};
  assign pipe_req_pop = {pipe3_req_pop, pipe2_req_pop, pipe1_req_pop, pipe0_req_pop};
  assign pipe_req_ctx = {pipe3_req_ctx, pipe2_req_ctx, pipe1_req_ctx, pipe0_req_ctx};
  assign pipe_req_entry = {pipe3_req_entry, pipe2_req_entry, pipe1_req_entry, pipe0_req_entry};
  assign pipe_rsp_credit = {pipe3_rsp_credit, pipe2_rsp_credit, pipe1_rsp_credit, pipe0_rsp_credit};

  assign {pipe3_req_ready, pipe2_req_ready, pipe1_req_ready, pipe0_req_ready} = pipe_req_ready;
  assign {pipe3_rsp_valid, pipe2_rsp_valid, pipe1_rsp_valid, pipe0_rsp_valid} = pipe_rsp_valid;
  assign {pipe3_rsp_ctx, pipe2_rsp_ctx, pipe1_rsp_ctx, pipe0_rsp_ctx} = pipe_rsp_ctx;
  assign {pipe3_rsp_entry, pipe2_rsp_entry, pipe1_rsp_entry, pipe0_rsp_entry} = pipe_rsp_entry;
  assign {pipe3_rsp_empty, pipe2_rsp_empty, pipe1_rsp_empty, pipe0_rsp_empty} = pipe_rsp_empty;
  assign {pipe3_rsp_error, pipe2_rsp_error, pipe1_rsp_error, pipe0_rsp_error} = pipe_rsp_error;

  // BANK REQUESTS
  logic [NUM_REQUESTERS-1:0]                breq_valid;
  logic [NUM_REQUESTERS-1:0][BANK_W-1:0]    breq_bank;
  logic [NUM_REQUESTERS-1:0]                breq_write;
  logic [NUM_REQUESTERS-1:0][ROW_W-1:0]     breq_row;
  logic [NUM_REQUESTERS-1:0][ENTRY_W-1:0]   breq_data;
  logic [NUM_REQUESTERS-1:0]                breq_grant;
  logic [NUM_REQUESTERS-1:0]                brsp_valid;
  logic [NUM_REQUESTERS-1:0][ENTRY_W-1:0]   brsp_data;

  // SPILL AND FILL
  logic                   spill_stage_we;
  logic [5:0]             spill_stage_addr;
  logic [ENTRY_W-1:0]     spill_stage_wdata;
  logic                   spill_cmd_valid;
  logic                   spill_cmd_ready;
  logic [SLOT_W-1:0]      spill_cmd_slot;
  logic [AXI_ADDR_W-1:0]  spill_cmd_addr;
  logic                   spill_done_valid;
  logic [SLOT_W-1:0]      spill_done_slot;
  logic                   spill_done_error;
  logic                   fill_cmd_valid;
  logic                   fill_cmd_ready;
  logic [SLOT_W-1:0]      fill_cmd_slot;
  logic [AXI_ADDR_W-1:0]  fill_cmd_addr;
  logic                   fill_done_valid;
  logic [SLOT_W-1:0]      fill_done_slot;
  logic                   fill_done_error;
  logic                   fill_stage_re;
  logic [5:0]             fill_stage_addr;
  logic [ENTRY_W-1:0]     fill_stage_rdata;
  logic                   axi_link_down;

  // CONFIGURATION AND STATUS
  logic [NUM_PIPES-1:0][SPILL_BASE_W-1:0] cfg_spill_base;
  logic [FREE_COUNT_W-1:0]                cfg_spill_low;
  logic [FREE_COUNT_W-1:0]                cfg_spill_high;
  logic [FREE_COUNT_W-1:0]                free_count;
  logic                                   ev_overflow;
  logic                                   ev_wrong_pipe;
  logic                                   ev_spill_error;
  logic                                   ev_fill_error;
  logic                                   ev_spill_done;
  logic                                   ev_fill_done;

  // CONTROL
  svu_ctrl #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ctrl (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .pipe_req_valid    (pipe_req_valid),
    .pipe_req_ready    (pipe_req_ready),
    .pipe_req_pop      (pipe_req_pop),
    .pipe_req_ctx      (pipe_req_ctx),
    .pipe_req_entry    (pipe_req_entry),
    .pipe_rsp_valid    (pipe_rsp_valid),
    .pipe_rsp_ctx      (pipe_rsp_ctx),
    .pipe_rsp_entry    (pipe_rsp_entry),
    .pipe_rsp_empty    (pipe_rsp_empty),
    .pipe_rsp_error    (pipe_rsp_error),
    .pipe_rsp_credit   (pipe_rsp_credit),
    .breq_valid        (breq_valid),
    .breq_bank         (breq_bank),
    .breq_write        (breq_write),
    .breq_row          (breq_row),
    .breq_data         (breq_data),
    .breq_grant        (breq_grant),
    .brsp_valid        (brsp_valid),
    .brsp_data         (brsp_data),
    .spill_stage_we    (spill_stage_we),
    .spill_stage_addr  (spill_stage_addr),
    .spill_stage_wdata (spill_stage_wdata),
    .spill_cmd_valid   (spill_cmd_valid),
    .spill_cmd_ready   (spill_cmd_ready),
    .spill_cmd_slot    (spill_cmd_slot),
    .spill_cmd_addr    (spill_cmd_addr),
    .spill_done_valid  (spill_done_valid),
    .spill_done_slot   (spill_done_slot),
    .spill_done_error  (spill_done_error),
    .fill_cmd_valid    (fill_cmd_valid),
    .fill_cmd_ready    (fill_cmd_ready),
    .fill_cmd_slot     (fill_cmd_slot),
    .fill_cmd_addr     (fill_cmd_addr),
    .fill_done_valid   (fill_done_valid),
    .fill_done_slot    (fill_done_slot),
    .fill_done_error   (fill_done_error),
    .fill_stage_re     (fill_stage_re),
    .fill_stage_addr   (fill_stage_addr),
    .fill_stage_rdata  (fill_stage_rdata),
    .axi_link_down     (axi_link_down),
    .cfg_spill_base    (cfg_spill_base),
    .cfg_spill_low     (cfg_spill_low),
    .cfg_spill_high    (cfg_spill_high),
    .free_count        (free_count),
    .ev_overflow       (ev_overflow),
    .ev_wrong_pipe     (ev_wrong_pipe),
    .ev_spill_error    (ev_spill_error),
    .ev_fill_error     (ev_fill_error),
    .ev_spill_done     (ev_spill_done),
    .ev_fill_done      (ev_fill_done)
  );

  // BANK ARBITRATION AND CROSSBAR
  logic [NUM_BANKS-1:0][NUM_REQUESTERS-1:0] bank_grant;
  logic [NUM_BANKS-1:0]                     bank_take;
  logic [NUM_BANKS-1:0]                     bank_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0]          bank_row;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]        bank_data;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]        bank_rdata;

  svu_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_arbiter (
    .clk        (clk_core),
    .reset      (bank_reset),
    .breq_valid (breq_valid),
    .breq_bank  (breq_bank),
    .breq_grant (breq_grant),
    .bank_grant (bank_grant)
  );

  svu_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk        (clk_core),
    .reset      (bank_reset),
    .breq_bank  (breq_bank),
    .breq_write (breq_write),
    .breq_row   (breq_row),
    .breq_data  (breq_data),
    .breq_grant (breq_grant),
    .bank_grant (bank_grant),
    .bank_take  (bank_take),
    .bank_write (bank_write),
    .bank_row   (bank_row),
    .bank_data  (bank_data),
    .bank_rdata (bank_rdata),
    .brsp_valid (brsp_valid),
    .brsp_data  (brsp_data)
  );

  // PAGE BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    svu_bank u_bank (
      .clk     (clk_core),
      .reset   (bank_reset),
      .scan_en (scan_en),
      .take    (bank_take[b]),
      .write   (bank_write[b]),
      .row     (bank_row[b]),
      .data    (bank_data[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // AXI MASTER
  svu_axi u_axi (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .clk_axi           (clk_axi),
    .axi_reset         (axi_reset),
    .spill_stage_we    (spill_stage_we),
    .spill_stage_addr  (spill_stage_addr),
    .spill_stage_wdata (spill_stage_wdata),
    .spill_cmd_valid   (spill_cmd_valid),
    .spill_cmd_ready   (spill_cmd_ready),
    .spill_cmd_slot    (spill_cmd_slot),
    .spill_cmd_addr    (spill_cmd_addr),
    .spill_done_valid  (spill_done_valid),
    .spill_done_slot   (spill_done_slot),
    .spill_done_error  (spill_done_error),
    .fill_cmd_valid    (fill_cmd_valid),
    .fill_cmd_ready    (fill_cmd_ready),
    .fill_cmd_slot     (fill_cmd_slot),
    .fill_cmd_addr     (fill_cmd_addr),
    .fill_done_valid   (fill_done_valid),
    .fill_done_slot    (fill_done_slot),
    .fill_done_error   (fill_done_error),
    .fill_stage_re     (fill_stage_re),
    .fill_stage_addr   (fill_stage_addr),
    .fill_stage_rdata  (fill_stage_rdata),
    .axi_link_down     (axi_link_down),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  // REGISTERS
  svu_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .rst_core_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cfg_spill_base (cfg_spill_base),
    .cfg_spill_low  (cfg_spill_low),
    .cfg_spill_high (cfg_spill_high),
    .free_count     (free_count),
    .ev_overflow    (ev_overflow),
    .ev_wrong_pipe  (ev_wrong_pipe),
    .ev_spill_error (ev_spill_error),
    .ev_fill_error  (ev_fill_error),
    .ev_spill_done  (ev_spill_done),
    .ev_fill_done   (ev_fill_done)
  );

  // SCAN
  // The chains are stitched after synthesis, which connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
