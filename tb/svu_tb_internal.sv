// Assertions on internal state, bound into the units under the unchanged system testbench.

// RESET SYNCHRONIZER
// Every reset is released through two flops. The first stage is cleared while the port is asserted, and the
// synchronized reset is still asserted at the edge after the first stage has risen. The port is not compared with
// the release edge itself, because the bench may release a reset in the same time step as a clock edge.
module svu_reset_sync_checks (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic reset,
  input logic first_stage
);

  int   releases = 0;
  logic first_stage_before = 1'b0;

  always @(posedge clk) begin
    if (!scan_mode && first_stage && !first_stage_before)
      releases++;
    first_stage_before <= first_stage;
  end

  asserted_with_port: assert property (@(posedge clk) disable iff (scan_mode) !rst_n |-> reset)
    else $error("INTERNAL %m: reset port low but the synchronized reset is released");

  first_stage_cleared: assert property (@(posedge clk) disable iff (scan_mode) !rst_n |-> !first_stage)
    else $error("INTERNAL %m: first synchronizer stage high while the reset port is low");

  two_edge_release: assert property (@(posedge clk) disable iff (scan_mode) $rose(first_stage) |-> reset)
    else $error("INTERNAL %m: reset released together with the first synchronizer stage");

  final $display("COVER %m.releases %0d", releases);

endmodule

// PIPE BANK REQUEST REGISTER
// Stage R and its skid register carry bank accesses, and pops that are answered without one. A dropped push
// (wrong pipe or full stack) has neither and must not take either register.
module svu_pipe_checks #(
  parameter int PIPE = 0
) (
  input logic clk,
  input logic reset,
  input logic c_fire,
  input logic c_pop,
  input logic c_bank_access,
  input logic r_main_valid,
  input logic r_main_bank_access,
  input logic r_main_respond,
  input logic r_skid_valid,
  input logic r_skid_bank_access,
  input logic r_skid_respond
);

  int dropped_pushes = 0;

  always @(posedge clk) begin
    if (!reset && c_fire && !c_pop && !c_bank_access)
      dropped_pushes++;
  end

  request_register_used: assert property (@(posedge clk) disable iff (reset)
                                          r_main_valid |-> (r_main_bank_access || r_main_respond))
    else $error("INTERNAL %m: bank request register of pipe %0d holds neither a bank access nor a pop", PIPE);

  skid_register_used: assert property (@(posedge clk) disable iff (reset)
                                       r_skid_valid |-> (r_skid_bank_access || r_skid_respond))
    else $error("INTERNAL %m: skid register of pipe %0d holds neither a bank access nor a pop", PIPE);

  final $display("COVER %m.dropped_pushes %0d", dropped_pushes);

endmodule

// SPILL CANCELLATION
// A spill must be cancelled by every second-page refill that lands with a valid page for its context, from the
// cycle the victim is chosen until its spill slot opens, and afterwards by those for its own ring slot. The engine
// does not know the ring slot before the depth table is read, so it cancels on any slot until then.
module svu_spill_checks #(
  parameter int NUM_PIPES = 4,
  parameter int SLOTS = 8
) (
  input logic                             clk,
  input logic                             reset,

  // refill landings
  input logic [NUM_PIPES-1:0]             land_valid,
  input logic [NUM_PIPES-1:0]             land_refill,
  input logic [NUM_PIPES-1:0]             land_page_valid,
  input logic [NUM_PIPES-1:0][4:0]        land_ctx,
  input logic [NUM_PIPES-1:0][9:0]        land_index,

  // victim choice and slot opening
  input logic                             victim_chosen,
  input logic [6:0]                       victim_ctx,
  input logic                             slot_open,
  input logic [2:0]                       open_slot,
  input logic [6:0]                       open_ctx,

  // spill slots
  input logic [SLOTS-1:0]                 slot_valid,
  input logic [SLOTS-1:0]                 slot_cancelled,
  input logic [SLOTS-1:0][6:0]            slot_ctx,
  input logic [SLOTS-1:0][2:0]            slot_ring
);

  function automatic logic landed(logic [6:0] ctx, logic any_ring, logic [2:0] ring);
    logic seen;
    seen = 1'b0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (land_valid[pipe] && land_refill[pipe] && land_page_valid[pipe] && (int'(ctx[6:5]) == pipe) &&
          (land_ctx[pipe] == ctx[4:0]) && (any_ring || (land_index[pipe][2:0] == ring)))
        seen = 1'b1;
    return seen;
  endfunction

  // CHECKER STATE
  logic             in_setup;
  logic [6:0]       setup_ctx;
  logic             setup_landed;
  logic [SLOTS-1:0] must_cancel;

  int opened_landings [NUM_PIPES][2];       // landings in the opening cycle, contexts 0 to 15 and 16 to 31
  int setup_landings = 0;
  int slot_landings = 0;

  always @(posedge clk) begin
    if (reset) begin
      in_setup <= 1'b0;
      must_cancel <= '0;
    end else begin
      if (victim_chosen) begin
        in_setup <= 1'b1;
        setup_ctx <= victim_ctx;
        setup_landed <= landed(victim_ctx, 1'b1, '0);
      end else if (in_setup) begin
        setup_landed <= setup_landed || landed(setup_ctx, 1'b1, '0);
      end
      if (slot_open)
        in_setup <= 1'b0;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_open && (open_slot == 3'(slot))) begin
          must_cancel[slot] <= setup_landed || landed(open_ctx, 1'b1, '0);
          if (landed(open_ctx, 1'b1, '0)) begin
            opened_landings[open_ctx[6:5]][open_ctx[4]]++;
          end
          if (setup_landed || landed(open_ctx, 1'b1, '0))
            setup_landings++;
        end else if (!slot_valid[slot]) begin
          must_cancel[slot] <= 1'b0;
        end else if (landed(slot_ctx[slot], 1'b0, slot_ring[slot])) begin
          must_cancel[slot] <= 1'b1;
          slot_landings++;
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    spill_cancelled: assert property (@(posedge clk) disable iff (reset)
                                      (slot_valid[slot] && must_cancel[slot]) |-> slot_cancelled[slot])
      else $error("INTERNAL %m: spill of ctx %0d in slot %0d not cancelled after a refill landing of its context",
                  slot_ctx[slot], slot);
  end

  string scope;

  initial scope = $sformatf("%m");

  final begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      for (int half = 0; half < 2; half++)
        $display("COVER %s.opened_landings[%0d][%0d] %0d", scope, pipe, half, opened_landings[pipe][half]);
    $display("COVER %s.setup_landings %0d", scope, setup_landings);
    $display("COVER %s.slot_landings %0d", scope, slot_landings);
  end

endmodule

// CROSSING QUEUE ENDS
// Each end of a queue between clocks clears its pointers at the second edge of its own clock in its own domain's
// reset. The other end is flushed only while it sees the link down, so a write pointer left over from before an AXI
// reset alone would be read as new completions once the link comes back.
module svu_cdc_fifo_checks #(
  parameter int PTR_W = 3
) (
  input logic             write_clk,
  input logic             write_reset,
  input logic [PTR_W-1:0] write_ptr,
  input logic [PTR_W-1:0] write_gray,
  input logic             read_clk,
  input logic             read_reset,
  input logic [PTR_W-1:0] read_ptr
);

  // Resets after the first release only, so that the random start-up pointers are not counted
  int   cleared_write_pointers = 0;
  int   cleared_read_pointers = 0;
  logic write_reset_before = 1'b0;
  logic read_reset_before = 1'b0;
  logic write_released = 1'b0;
  logic read_released = 1'b0;

  always @(posedge write_clk) begin
    if (write_released && write_reset && !write_reset_before && write_ptr != '0)
      cleared_write_pointers++;
    if (write_reset_before && !write_reset)
      write_released <= 1'b1;
    write_reset_before <= write_reset;
  end

  always @(posedge read_clk) begin
    if (read_released && read_reset && !read_reset_before && read_ptr != '0)
      cleared_read_pointers++;
    if (read_reset_before && !read_reset)
      read_released <= 1'b1;
    read_reset_before <= read_reset;
  end

  write_end_cleared: assert property (@(posedge write_clk) $past(write_reset, 2) && $past(write_reset) |->
                                      (write_ptr == '0 && write_gray == '0))
    else $error("INTERNAL %m: write pointer %0d not cleared by the write side's reset", write_ptr);

  read_end_cleared: assert property (@(posedge read_clk) $past(read_reset, 2) && $past(read_reset) |-> read_ptr == '0)
    else $error("INTERNAL %m: read pointer %0d not cleared by the read side's reset", read_ptr);

  final begin
    $display("COVER %m.cleared_write_pointers %0d", cleared_write_pointers);
    $display("COVER %m.cleared_read_pointers %0d", cleared_read_pointers);
  end

endmodule

// COMPLETIONS
// A spill or fill completion that crosses into the core names a staging slot whose burst waits for it. Completions
// taken in the first cycles after the AXI link comes back are counted apart, since a stale pointer shows there.
module svu_completion_checks #(
  parameter int SLOTS = 8
) (
  input logic                     clk,
  input logic                     reset,
  input logic                     link_down,
  input logic                     spill_done_valid,
  input logic [$clog2(SLOTS)-1:0] spill_done_slot,
  input logic [SLOTS-1:0]         spill_waiting,
  input logic                     fill_done_valid,
  input logic [$clog2(SLOTS)-1:0] fill_done_slot,
  input logic [SLOTS-1:0]         fill_waiting
);

  localparam int LINK_WINDOW = 64;        // core cycles after the link comes back

  int spill_completions = 0;
  int fill_completions = 0;
  int completions_after_link_up = 0;
  int since_link_up = LINK_WINDOW;

  always @(posedge clk) begin
    if (reset || link_down) begin
      since_link_up <= 0;
    end else if (since_link_up < LINK_WINDOW) begin
      since_link_up <= since_link_up + 1;
    end
    if (!reset) begin
      spill_completions += int'(spill_done_valid);
      fill_completions += int'(fill_done_valid);
      if (since_link_up < LINK_WINDOW && !link_down)
        completions_after_link_up += int'(spill_done_valid) + int'(fill_done_valid);
    end
  end

  spill_completion_waited: assert property (@(posedge clk) disable iff (reset)
                                            spill_done_valid |-> spill_waiting[spill_done_slot])
    else $error("INTERNAL %m: spill completion for slot %0d, which waits for no write response", spill_done_slot);

  fill_completion_waited: assert property (@(posedge clk) disable iff (reset)
                                           fill_done_valid |-> fill_waiting[fill_done_slot])
    else $error("INTERNAL %m: fill completion for slot %0d, which waits for no read burst", fill_done_slot);

  final begin
    $display("COVER %m.spill_completions %0d", spill_completions);
    $display("COVER %m.fill_completions %0d", fill_completions);
    $display("COVER %m.completions_after_link_up %0d", completions_after_link_up);
  end

endmodule

// REGISTER HANDSHAKE
// The request and the register reset level cross into clk_core through separate synchronizers, which may resolve a
// cycle apart. The unit performs one access while the request is seen, and none while the reset level is still
// seen. Simulation resolves both in the same cycle, so only a bench that delays one of them raises early_requests.
module svu_regs_checks (
  input logic clk,
  input logic request_seen,
  input logic port_reset_seen,
  input logic access
);

  int   early_requests = 0;
  int   accesses = 0;
  logic accessed = 1'b0;

  always @(posedge clk) begin
    if (request_seen && port_reset_seen)
      early_requests++;
    accesses += int'(access);
    if (!request_seen)
      accessed <= 1'b0;
    else if (access)
      accessed <= 1'b1;
  end

  no_access_in_reset: assert property (@(posedge clk) port_reset_seen |-> !access)
    else $error("INTERNAL %m: register access while the register reset is still seen");

  access_once: assert property (@(posedge clk) access |-> !accessed)
    else $error("INTERNAL %m: second register access for one request");

  final begin
    $display("COVER %m.early_requests %0d", early_requests);
    $display("COVER %m.accesses %0d", accesses);
  end

endmodule

// BINDINGS
bind svu_reset_sync svu_reset_sync_checks u_internal_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_mode   (scan_mode),
  .reset       (reset),
  .first_stage (release_stage1)
);

bind svu_pipe svu_pipe_checks #(.PIPE(PIPE)) u_internal_checks (
  .clk                (clk),
  .reset              (reset),
  .c_fire             (c_fire),
  .c_pop              (a_pop),
  .c_bank_access      (c_request.bank_access),
  .r_main_valid       (r_main_valid),
  .r_main_bank_access (r_main.bank_access),
  .r_main_respond     (r_main.respond),
  .r_skid_valid       (r_skid_valid),
  .r_skid_bank_access (r_skid.bank_access),
  .r_skid_respond     (r_skid.respond)
);

bind svu_spill svu_spill_checks u_internal_checks (
  .clk             (clk),
  .reset           (reset),
  .land_valid      (land_valid),
  .land_refill     (land_refill),
  .land_page_valid (land_page_valid),
  .land_ctx        (land_ctx),
  .land_index      (land_index),
  .victim_chosen   (choose && (choice_kind == KIND_SPILL)),
  .victim_ctx      (choice),
  .slot_open       (setup_state == S_SPILL_START),
  .open_slot       (setup_slot),
  .open_ctx        (setup_ctx),
  .slot_valid      ({spill_q[7].valid, spill_q[6].valid, spill_q[5].valid, spill_q[4].valid,
                     spill_q[3].valid, spill_q[2].valid, spill_q[1].valid, spill_q[0].valid}),
  .slot_cancelled  ({spill_q[7].cancelled, spill_q[6].cancelled, spill_q[5].cancelled, spill_q[4].cancelled,
                     spill_q[3].cancelled, spill_q[2].cancelled, spill_q[1].cancelled, spill_q[0].cancelled}),
  .slot_ctx        ({spill_q[7].ctx, spill_q[6].ctx, spill_q[5].ctx, spill_q[4].ctx,
                     spill_q[3].ctx, spill_q[2].ctx, spill_q[1].ctx, spill_q[0].ctx}),
  .slot_ring       ({spill_q[7].depth[2:0], spill_q[6].depth[2:0], spill_q[5].depth[2:0], spill_q[4].depth[2:0],
                     spill_q[3].depth[2:0], spill_q[2].depth[2:0], spill_q[1].depth[2:0], spill_q[0].depth[2:0]})
);

bind svu_cdc_fifo svu_cdc_fifo_checks #(.PTR_W(DEPTH_W + 1)) u_internal_checks (
  .write_clk   (write_clk),
  .write_reset (write_reset),
  .write_ptr   (write_ptr),
  .write_gray  (write_gray),
  .read_clk    (read_clk),
  .read_reset  (read_reset),
  .read_ptr    (read_ptr)
);

bind svu_spill svu_completion_checks u_completion_checks (
  .clk              (clk),
  .reset            (reset),
  .link_down        (axi_link_down),
  .spill_done_valid (spill_done_valid),
  .spill_done_slot  (spill_done_slot),
  .spill_waiting    ({spill_q[7].valid && spill_q[7].phase == SP_WAIT, spill_q[6].valid && spill_q[6].phase == SP_WAIT,
                      spill_q[5].valid && spill_q[5].phase == SP_WAIT, spill_q[4].valid && spill_q[4].phase == SP_WAIT,
                      spill_q[3].valid && spill_q[3].phase == SP_WAIT, spill_q[2].valid && spill_q[2].phase == SP_WAIT,
                      spill_q[1].valid && spill_q[1].phase == SP_WAIT, spill_q[0].valid && spill_q[0].phase == SP_WAIT}),
  .fill_done_valid  (fill_done_valid),
  .fill_done_slot   (fill_done_slot),
  .fill_waiting     ({fill_q[7].valid && fill_q[7].phase == FL_WAIT, fill_q[6].valid && fill_q[6].phase == FL_WAIT,
                      fill_q[5].valid && fill_q[5].phase == FL_WAIT, fill_q[4].valid && fill_q[4].phase == FL_WAIT,
                      fill_q[3].valid && fill_q[3].phase == FL_WAIT, fill_q[2].valid && fill_q[2].phase == FL_WAIT,
                      fill_q[1].valid && fill_q[1].phase == FL_WAIT, fill_q[0].valid && fill_q[0].phase == FL_WAIT})
);

bind svu_regs svu_regs_checks u_internal_checks (
  .clk             (clk_core),
  .request_seen    (request_seen),
  .port_reset_seen (port_reset_seen),
  .access          (access)
);
