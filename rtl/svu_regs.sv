// Configuration and status registers behind the four-phase register port.
module svu_regs
  import svu_pkg::*;
#(
  parameter int NUM_BANKS = 16
) (
  input  logic                                    clk_core,
  input  logic                                    reset,          // core, synchronized
  input  logic                                    clk_reg,
  input  logic                                    reg_reset,      // register port, synchronized
  input  logic                                    rst_core_n,
  input  logic                                    scan_mode,

  // REGISTER PORT
  input  logic                                    reg_req,
  input  logic                                    reg_write,
  input  logic [REG_ADDR_W-1:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0]                   reg_wdata,      // bits 31:27 belong to no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                    reg_ack,
  output logic [REG_DATA_W-1:0]                   reg_rdata,

  // CONFIGURATION AND STATUS
  output logic [NUM_PIPES-1:0][SPILL_BASE_W-1:0]  cfg_spill_base,
  output logic [FREE_COUNT_W-1:0]                 cfg_spill_low,
  output logic [FREE_COUNT_W-1:0]                 cfg_spill_high,
  input  logic [FREE_COUNT_W-1:0]                 free_count,
  input  logic                                    ev_overflow,
  input  logic                                    ev_wrong_pipe,
  input  logic                                    ev_spill_error,
  input  logic                                    ev_fill_error,
  input  logic                                    ev_spill_done,
  input  logic                                    ev_fill_done
);

  localparam int PAGES = NUM_BANKS * BANK_PAGES;
  localparam logic [FREE_COUNT_W-1:0] HIGH_LIMIT = FREE_COUNT_W'(PAGES - NUM_PIPES * PREFETCH_PAGES);

  // REGISTER MAP
  localparam logic [REG_ADDR_W-1:0] ADDR_SPILL_LOW = 6'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_SPILL_HIGH = 6'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 6'h06;
  localparam logic [REG_ADDR_W-1:0] ADDR_FREE_PAGES = 6'h07;
  localparam logic [REG_ADDR_W-1:0] ADDR_SPILL_COUNT = 6'h08;
  localparam logic [REG_ADDR_W-1:0] ADDR_FILL_COUNT = 6'h09;
  localparam logic [REG_ADDR_W-1:0] ADDR_CONFIG = 6'h0A;

  // PORT REGISTERS, CLK_REG
  logic                  port_req;
  logic                  port_write;
  logic [REG_ADDR_W-1:0] port_addr;
  logic [SPILL_BASE_W-1:0] port_wdata;   // no register has wider fields
  logic                  reset_level;     // register port reset, registered before it crosses
  logic                  ack_seen;
  logic                  core_held;
  logic                  core_held_q;
  logic                  ack_q;           // follows ack_seen while the core is out of reset
  logic                  ack_before_hold;
  logic                  ack_level;       // clk_core

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      port_req <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_req <= reg_req;
      port_write <= reg_write;
    end
  end

  always_ff @(posedge clk_reg) begin
    port_addr <= reg_addr;
    port_wdata <= reg_wdata[SPILL_BASE_W-1:0];
    reset_level <= reg_reset;
  end

  // ACKNOWLEDGE
  // The acknowledge holds while the core is in reset, so that no change
  // reaches the port until the core has left reset. The synchronizer asserts
  // the hold at any moment, so it is registered once more, and from the edge
  // at which the registered hold rises the port shows the value from before
  // that edge. An acknowledge that arrives at that edge waits for the release.
  svu_reset_sync u_core_held_sync (
    .clk       (clk_reg),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_held)
  );

  always_ff @(posedge clk_reg) begin
    core_held_q <= core_held;
  end

  svu_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      ack_q <= 1'b0;
      ack_before_hold <= 1'b0;
    end else if (!core_held_q) begin
      ack_q <= ack_seen;
      ack_before_hold <= ack_q;
    end
  end

  assign reg_ack = core_held_q ? ack_before_hold : ack_q;

  // HANDSHAKE, CLK_CORE
  logic request_seen;
  logic port_reset_seen;
  logic core_reset_q;
  logic access;
  logic access_done;

  svu_sync u_req_sync (
    .clk (clk_core),
    .d   (port_req),
    .q   (request_seen)
  );

  svu_sync u_port_reset_sync (
    .clk (clk_core),
    .d   (reset_level),
    .q   (port_reset_seen)
  );

  // The handshake state is left alone by a core reset, so that the port
  // finishes a handshake that the reset interrupted. The access and the
  // handshake see the reset through a register, so that an access at the
  // edge where the reset asserts loads the read data whole or not at all.
  always_ff @(posedge clk_core) begin
    core_reset_q <= reset;
  end

  assign access = request_seen && !access_done && !ack_level && !core_reset_q && !port_reset_seen;

  always_ff @(posedge clk_core) begin
    if (port_reset_seen) begin
      access_done <= 1'b0;
      ack_level <= 1'b0;
    end else if (!core_reset_q) begin
      access_done <= access;
      if (access_done) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // REGISTERS
  logic                          write_access;
  logic [FREE_COUNT_W-1:0]       written_level;
  logic [FREE_COUNT_W-1:0]       clamped_high;
  logic [3:0]                    status;
  logic [3:0]                    status_events;
  logic [REG_DATA_W-1:0]         spill_count;
  logic [REG_DATA_W-1:0]         fill_count;

  assign write_access = access && port_write;
  assign written_level = port_wdata[FREE_COUNT_W-1:0];
  assign clamped_high = (written_level > HIGH_LIMIT) ? HIGH_LIMIT : written_level;

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_base
    always_ff @(posedge clk_core) begin
      if (reset) begin
        cfg_spill_base[p] <= '0;
      end else if (write_access && port_addr == REG_ADDR_W'(p)) begin
        cfg_spill_base[p] <= port_wdata[SPILL_BASE_W-1:0];
      end
    end
  end

  // SPILL_HIGH also lowers SPILL_LOW when it falls below it
  always_ff @(posedge clk_core) begin
    if (reset) begin
      cfg_spill_low <= FREE_COUNT_W'(32);
      cfg_spill_high <= FREE_COUNT_W'(64);
    end else if (write_access && port_addr == ADDR_SPILL_LOW) begin
      cfg_spill_low <= (written_level > cfg_spill_high) ? cfg_spill_high : written_level;
    end else if (write_access && port_addr == ADDR_SPILL_HIGH) begin
      cfg_spill_high <= clamped_high;
      if (cfg_spill_low > clamped_high) begin
        cfg_spill_low <= clamped_high;
      end
    end
  end

  // An event in the cycle of a clearing write stays set
  assign status_events = {ev_fill_error, ev_spill_error, ev_wrong_pipe, ev_overflow};

  always_ff @(posedge clk_core) begin
    if (reset) begin
      status <= '0;
    end else if (write_access && port_addr == ADDR_STATUS) begin
      status <= (status & ~port_wdata[3:0]) | status_events;
    end else begin
      status <= status | status_events;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      spill_count <= '0;
    end else if (ev_spill_done) begin
      spill_count <= spill_count + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      fill_count <= '0;
    end else if (ev_fill_done) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  // READ DATA
  logic [REG_DATA_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (port_addr)
      6'h00, 6'h01, 6'h02, 6'h03: read_value = REG_DATA_W'(cfg_spill_base[port_addr[1:0]]);
      ADDR_SPILL_LOW:   read_value = REG_DATA_W'(cfg_spill_low);
      ADDR_SPILL_HIGH:  read_value = REG_DATA_W'(cfg_spill_high);
      ADDR_STATUS:      read_value = REG_DATA_W'(status);
      ADDR_FREE_PAGES:  read_value = REG_DATA_W'(free_count);
      ADDR_SPILL_COUNT: read_value = spill_count;
      ADDR_FILL_COUNT:  read_value = fill_count;
      ADDR_CONFIG:      read_value = REG_DATA_W'({6'b0, 10'(PAGES), 11'b0, 5'(NUM_BANKS)});
      default:          read_value = '0;
    endcase
  end

  // Loaded one cycle before the acknowledge level rises and held while it is high
  always_ff @(posedge clk_core) begin
    if (port_reset_seen) begin
      reg_rdata <= '0;
    end else if (access && !port_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
