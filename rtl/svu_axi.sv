// AXI4 master for spill and fill bursts, with the staging macros and the crossings to the core clock.
module svu_axi
  import svu_pkg::*;
(
  // Link levels and port valids clear asynchronously, the channel logic synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     clk_core,
  input  logic                     core_reset,
  input  logic                     clk_axi,
  input  logic                     axi_reset,
  /* verilator lint_on SYNCASYNCNET */

  // SPILL STAGING AND WRITE BURSTS, CLK_CORE
  input  logic                     spill_stage_we,
  input  logic [5:0]               spill_stage_addr,
  input  logic [ENTRY_W-1:0]       spill_stage_wdata,
  input  logic                     spill_cmd_valid,
  output logic                     spill_cmd_ready,
  input  logic [SLOT_W-1:0]        spill_cmd_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]    spill_cmd_addr,     // bits 5:0 are zero, bursts are 64-byte aligned
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     spill_done_valid,
  output logic [SLOT_W-1:0]        spill_done_slot,
  output logic                     spill_done_error,

  // FILL READ BURSTS AND STAGING, CLK_CORE
  input  logic                     fill_cmd_valid,
  output logic                     fill_cmd_ready,
  input  logic [SLOT_W-1:0]        fill_cmd_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]    fill_cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     fill_done_valid,
  output logic [SLOT_W-1:0]        fill_done_slot,
  output logic                     fill_done_error,
  input  logic                     fill_stage_re,
  input  logic [5:0]               fill_stage_addr,
  output logic [ENTRY_W-1:0]       fill_stage_rdata,
  output logic                     axi_link_down,

  // AXI4 MASTER, CLK_AXI
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [AXI_ID_W-1:0]      axi_awid,
  output logic [AXI_ADDR_W-1:0]    axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [AXI_DATA_W-1:0]    axi_wdata,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [AXI_ID_W-1:0]      axi_bid,
  input  logic [1:0]               axi_bresp,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ID_W-1:0]      axi_arid,
  output logic [AXI_ADDR_W-1:0]    axi_araddr,
  output logic [7:0]               axi_arlen,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_W-1:0]      axi_rid,
  input  logic [AXI_DATA_W-1:0]    axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast
);

  localparam int LINE_W = AXI_ADDR_W - 6;         // 64-byte line address
  localparam int CMD_W = SLOT_W + LINE_W;
  localparam int DONE_W = SLOT_W + 1;
  localparam int PENDING_W = SLOT_W + 1;          // 0 to 8 bursts

  // LINK STATE
  // Each side learns of the other's reset only through these levels, and
  // ignores the crossing pointers while the level says the other side is down.
  logic core_up;          // clk_core
  logic core_up_seen;     // clk_axi
  logic axi_up;           // clk_axi
  logic link_up_seen;     // clk_core
  logic discard;          // clk_axi, finishing bursts issued before a core reset

  always_ff @(posedge clk_core or posedge core_reset) begin
    if (core_reset) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  svu_sync u_core_up_sync (
    .clk (clk_axi),
    .d   (core_up),
    .q   (core_up_seen)
  );

  always_ff @(posedge clk_axi or posedge axi_reset) begin
    if (axi_reset) begin
      axi_up <= 1'b0;
    end else begin
      axi_up <= core_up_seen && !discard;
    end
  end

  svu_sync u_axi_up_sync (
    .clk (clk_core),
    .d   (axi_up),
    .q   (link_up_seen)
  );

  always_ff @(posedge clk_core) begin
    axi_link_down <= !link_up_seen;
  end

  // COMMAND CROSSINGS
  logic              spill_cmd_available;
  logic              spill_cmd_take;
  logic [CMD_W-1:0]  spill_cmd_head;
  logic              fill_cmd_available;
  logic              fill_cmd_take;
  logic [CMD_W-1:0]  fill_cmd_head;

  svu_cdc_fifo #(.WIDTH(CMD_W), .DEPTH_W(2)) u_spill_cmd_fifo (
    .write_clk   (clk_core),
    .write_reset (core_reset),
    .write_flush (!link_up_seen),
    .push        (spill_cmd_valid && spill_cmd_ready),
    .push_data   ({spill_cmd_slot, spill_cmd_addr[AXI_ADDR_W-1:6]}),
    .write_ready (spill_cmd_ready),
    .read_clk    (clk_axi),
    .read_reset  (axi_reset),
    .read_flush  (!core_up_seen),
    .pop         (spill_cmd_take),
    .read_valid  (spill_cmd_available),
    .read_data   (spill_cmd_head)
  );

  svu_cdc_fifo #(.WIDTH(CMD_W), .DEPTH_W(2)) u_fill_cmd_fifo (
    .write_clk   (clk_core),
    .write_reset (core_reset),
    .write_flush (!link_up_seen),
    .push        (fill_cmd_valid && fill_cmd_ready),
    .push_data   ({fill_cmd_slot, fill_cmd_addr[AXI_ADDR_W-1:6]}),
    .write_ready (fill_cmd_ready),
    .read_clk    (clk_axi),
    .read_reset  (axi_reset),
    .read_flush  (!core_up_seen),
    .pop         (fill_cmd_take),
    .read_valid  (fill_cmd_available),
    .read_data   (fill_cmd_head)
  );

  // SPILL STAGING
  logic              spill_read;
  logic [5:0]        spill_read_addr;
  logic [ENTRY_W-1:0] spill_read_data;

  svu_ram_stage u_spill_stage (
    .rclk  (clk_axi),
    .ren   (spill_read),
    .raddr (spill_read_addr),
    .rdata (spill_read_data),
    .wclk  (clk_core),
    .wen   (spill_stage_we),
    .waddr (spill_stage_addr),
    .wdata (spill_stage_wdata)
  );

  // WRITE ADDRESS CHANNEL
  // Each port valid and ready closes at once in a reset, so the channel logic
  // reads a copy of it that clears at an edge like the rest of that logic.
  logic [PENDING_W-1:0] spill_pending;
  logic                 write_active;     // a burst's beats are being sent
  logic [SLOT_W-1:0]    write_slot;
  logic                 write_burst_end;
  logic                 write_response;
  logic                 write_address_valid;

  assign spill_cmd_take = spill_cmd_available && !write_address_valid && !write_active && !discard;

  always_ff @(posedge clk_axi or posedge axi_reset) begin
    if (axi_reset) begin
      axi_awvalid <= 1'b0;
    end else if (spill_cmd_take) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_address_valid <= 1'b0;
    end else if (spill_cmd_take) begin
      write_address_valid <= 1'b1;
    end else if (axi_awready) begin
      write_address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (spill_cmd_take) begin
      axi_awid <= spill_cmd_head[CMD_W-1 -: SLOT_W];
      axi_awaddr[AXI_ADDR_W-1:6] <= spill_cmd_head[LINE_W-1:0];
    end
  end

  assign axi_awaddr[5:0] = 6'b0;
  assign axi_awlen = 8'd3;

  // WRITE DATA CHANNEL
  // Two staging reads form one beat. While the beat waits for the channel,
  // the odd entry is read again each cycle so that the macro output is never
  // relied on to hold. A beat is loaded only into an empty output register,
  // which keeps WREADY off the wide enables and still gives a beat every two
  // cycles, as fast as the staging reads.
  typedef enum logic [1:0] {
    READ_EVEN,
    READ_ODD,
    LOAD_BEAT
  } write_phase_t;

  write_phase_t         write_phase;
  logic [1:0]           write_beat;
  logic [ENTRY_W-1:0]   even_entry;
  logic                 beat_load;
  logic                 write_beat_valid;

  assign beat_load = write_active && (write_phase == LOAD_BEAT) && !write_beat_valid;
  assign write_burst_end = beat_load && (write_beat == 2'd3);

  always_comb begin
    spill_read = write_active;
    spill_read_addr = {write_slot, write_beat, 1'b0};
    if (write_phase == READ_ODD) begin
      spill_read_addr = {write_slot, write_beat, 1'b1};
    end else if (write_phase == LOAD_BEAT) begin
      if (!beat_load) begin
        spill_read_addr = {write_slot, write_beat, 1'b1};
      end else begin
        spill_read = write_active && !write_burst_end;
        spill_read_addr = {write_slot, write_beat + 2'd1, 1'b0};
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_active <= 1'b0;
      write_phase <= READ_EVEN;
      write_beat <= '0;
    end else if (spill_cmd_take) begin
      write_active <= 1'b1;
      write_phase <= READ_EVEN;
      write_beat <= '0;
    end else if (write_active) begin
      case (write_phase)
        READ_EVEN: write_phase <= READ_ODD;
        READ_ODD:  write_phase <= LOAD_BEAT;
        default: begin
          if (beat_load) begin
            write_phase <= READ_ODD;
            write_beat <= write_beat + 2'd1;
            if (write_burst_end) begin
              write_active <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_axi) begin
    if (spill_cmd_take) begin
      write_slot <= spill_cmd_head[CMD_W-1 -: SLOT_W];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_phase == READ_ODD) begin
      even_entry <= spill_read_data;
    end
  end

  always_ff @(posedge clk_axi or posedge axi_reset) begin
    if (axi_reset) begin
      axi_wvalid <= 1'b0;
    end else if (beat_load) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_beat_valid <= 1'b0;
    end else if (beat_load) begin
      write_beat_valid <= 1'b1;
    end else if (axi_wready) begin
      write_beat_valid <= 1'b0;
    end
  end

  // The empty output register follows the staging output, so that the
  // load decision reaches only the valid flop and the phase.
  always_ff @(posedge clk_axi) begin
    if (!write_beat_valid) begin
      axi_wdata <= {spill_read_data, even_entry};
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      axi_wlast <= 1'b0;
    end else if (!write_beat_valid) begin
      axi_wlast <= (write_beat == 2'd3);
    end
  end

  // WRITE RESPONSE CHANNEL
  // Responses are registered at the port and counted a cycle later
  logic              response_taken;
  logic [SLOT_W-1:0] response_id;
  logic              response_error;

  always_ff @(posedge clk_axi or posedge axi_reset) begin
    if (axi_reset) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk_axi) begin
    response_id <= axi_bid;
    response_error <= (axi_bresp != 2'b00);
  end

  assign write_response = response_taken;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      spill_pending <= '0;
    end else begin
      spill_pending <= spill_pending + PENDING_W'(spill_cmd_take) - PENDING_W'(write_response);
    end
  end

  // READ ADDRESS CHANNEL
  logic [PENDING_W-1:0] fill_pending;
  logic                 fill_complete;
  logic                 read_address_valid;

  assign fill_cmd_take = fill_cmd_available && !read_address_valid && !discard;

  always_ff @(posedge clk_axi or posedge axi_reset) begin
    if (axi_reset) begin
      axi_arvalid <= 1'b0;
    end else if (fill_cmd_take) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_address_valid <= 1'b0;
    end else if (fill_cmd_take) begin
      read_address_valid <= 1'b1;
    end else if (axi_arready) begin
      read_address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (fill_cmd_take) begin
      axi_arid <= fill_cmd_head[CMD_W-1 -: SLOT_W];
      axi_araddr[AXI_ADDR_W-1:6] <= fill_cmd_head[LINE_W-1:0];
    end
  end

  assign axi_araddr[5:0] = 6'b0;

  assign axi_arlen = 8'd3;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      fill_pending <= '0;
    end else begin
      fill_pending <= fill_pending + PENDING_W'(fill_cmd_take) - PENDING_W'(fill_complete);
    end
  end

  // READ DATA CHANNEL
  // The beat register loads whenever RREADY is high, so that RVALID reaches
  // only the phase and ready flops. A taken beat is then written to the fill
  // staging macro, one entry a cycle. Beats of different bursts may
  // interleave, so the beat count and the error are kept per staging slot.
  typedef enum logic [1:0] {
    HOLD_EMPTY,
    WRITE_LOW,
    WRITE_HIGH
  } read_phase_t;

  read_phase_t                     read_phase;
  read_phase_t                     read_phase_next;
  logic                            read_beat_ready;
  logic                            beat_accept;
  logic [SLOT_W-1:0]               held_id;
  logic [AXI_DATA_W-1:0]           held_data;
  logic                            held_error;
  logic                            held_last;
  logic [STAGE_SLOTS-1:0][1:0]     slot_beat;
  logic [STAGE_SLOTS-1:0]          slot_error;
  logic                            fill_write;
  logic [5:0]                      fill_write_addr;
  logic [ENTRY_W-1:0]              fill_write_data;

  assign beat_accept = axi_rvalid && read_beat_ready;

  always_comb begin
    if (beat_accept) begin
      read_phase_next = WRITE_LOW;
    end else if (read_phase == WRITE_LOW) begin
      read_phase_next = WRITE_HIGH;
    end else begin
      read_phase_next = HOLD_EMPTY;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_phase <= HOLD_EMPTY;
    end else begin
      read_phase <= read_phase_next;
    end
  end

  always_ff @(posedge clk_axi or posedge axi_reset) begin
    if (axi_reset) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= (read_phase_next != WRITE_LOW);
    end
  end

  // The held beat names the staging slot of the next writes, so its enable
  // is this copy of axi_rready, which changes only at an edge.
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_beat_ready <= 1'b0;
    end else begin
      read_beat_ready <= (read_phase_next != WRITE_LOW);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_beat_ready) begin
      held_id <= axi_rid;
      held_data <= axi_rdata;
      held_error <= (axi_rresp != 2'b00);
      held_last <= axi_rlast;
    end
  end

  assign fill_complete = (read_phase == WRITE_HIGH) && held_last;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      slot_beat <= '0;
      slot_error <= '0;
    end else if (read_phase == WRITE_HIGH) begin
      slot_beat[held_id] <= held_last ? 2'd0 : slot_beat[held_id] + 2'd1;
      slot_error[held_id] <= held_last ? 1'b0 : slot_error[held_id] | held_error;
    end
  end

  // Results of bursts issued before a core reset are not written
  assign fill_write = (read_phase != HOLD_EMPTY) && !discard;
  assign fill_write_addr = {held_id, slot_beat[held_id], read_phase == WRITE_HIGH};
  assign fill_write_data = (read_phase == WRITE_HIGH) ? held_data[AXI_DATA_W-1:ENTRY_W] : held_data[ENTRY_W-1:0];

  svu_ram_stage u_fill_stage (
    .rclk  (clk_core),
    .ren   (fill_stage_re),
    .raddr (fill_stage_addr),
    .rdata (fill_stage_rdata),
    .wclk  (clk_axi),
    .wen   (fill_write),
    .waddr (fill_write_addr),
    .wdata (fill_write_data)
  );

  // CORE RESET DRAIN
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      discard <= 1'b0;
    end else if (!core_up_seen) begin
      discard <= 1'b1;
    end else if (spill_pending == '0 && fill_pending == '0) begin
      discard <= 1'b0;
    end
  end

  // COMPLETION CROSSINGS
  // Eight entries hold every burst that can be outstanding, so a completion
  // is never held back.
  logic              spill_done_available;
  logic [DONE_W-1:0] spill_done_head;
  logic              fill_done_available;
  logic [DONE_W-1:0] fill_done_head;

  svu_cdc_fifo #(.WIDTH(DONE_W), .DEPTH_W(SLOT_W), .RETURN_READ(1'b0)) u_spill_done_fifo (
    .write_clk   (clk_axi),
    .write_reset (axi_reset),
    .write_flush (!core_up_seen),
    .push        (write_response && !discard),
    .push_data   ({response_id, response_error}),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk    (clk_core),
    .read_reset  (core_reset),
    .read_flush  (!link_up_seen),
    .pop         (spill_done_available),
    .read_valid  (spill_done_available),
    .read_data   (spill_done_head)
  );

  svu_cdc_fifo #(.WIDTH(DONE_W), .DEPTH_W(SLOT_W), .RETURN_READ(1'b0)) u_fill_done_fifo (
    .write_clk   (clk_axi),
    .write_reset (axi_reset),
    .write_flush (!core_up_seen),
    .push        (fill_complete && !discard),
    .push_data   ({held_id, slot_error[held_id] | held_error}),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk    (clk_core),
    .read_reset  (core_reset),
    .read_flush  (!link_up_seen),
    .pop         (fill_done_available),
    .read_valid  (fill_done_available),
    .read_data   (fill_done_head)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      spill_done_valid <= 1'b0;
      fill_done_valid <= 1'b0;
    end else begin
      spill_done_valid <= spill_done_available;
      fill_done_valid <= fill_done_available;
    end
  end

  // Loaded only from entries whose pointer has crossed
  always_ff @(posedge clk_core) begin
    if (spill_done_available) begin
      spill_done_slot <= spill_done_head[DONE_W-1:1];
      spill_done_error <= spill_done_head[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill_done_available) begin
      fill_done_slot <= fill_done_head[DONE_W-1:1];
      fill_done_error <= fill_done_head[0];
    end
  end

endmodule
