// Configuration master of the core domain: top registers, table, commit, poller and the tile ports.
module lrc_top_cfg_master (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               table_rst_n,    // power-on: both resets asserted
  input  logic                               scan_en,

  // APB ACCESS FROM THE BRIDGE
  input  logic                               request,
  input  logic [11:0]                        request_addr,   // byte address bits 13:2
  input  logic [lrc_pkg::CHANNELS-1:0]       request_ports,  // tile ports of the access
  input  logic                               request_write,
  input  logic [31:0]                        request_wdata,
  output logic                               response,
  output logic [31:0]                        response_rdata,

  // TILE CONFIGURATION PORTS
  output logic [lrc_pkg::CHANNELS-1:0]       cfg_valid,
  output logic [lrc_pkg::CHANNELS-1:0]       cfg_write,
  output logic [lrc_pkg::CHANNELS-1:0][7:0]  cfg_addr,
  output logic [lrc_pkg::CHANNELS-1:0][31:0] cfg_wdata,
  input  logic [lrc_pkg::CHANNELS-1:0][31:0] cfg_rdata,
  input  logic [lrc_pkg::CHANNELS-1:0]       cfg_rvalid,
  input  logic [lrc_pkg::CHANNELS-1:0][3:0]  cfg_event,

  output logic                               irq_core
);

  import lrc_pkg::*;
  import lrc_addr_pkg::*;

  localparam logic [7:0] TILE_BTEST = 8'h94;

  localparam logic [2:0] REG_IRQ_STATUS  = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE  = 3'd3;
  localparam logic [2:0] REG_THRESHOLD   = 3'd4;
  localparam logic [2:0] REG_COMMIT      = 3'd6;
  localparam logic [2:0] REG_POLL_CTRL   = 3'd7;

  // ACCESS DECODE
  logic       is_tile;
  logic       is_map;
  logic       is_top;
  logic [2:0] map_channel;
  logic [3:0] map_entry;
  logic [2:0] top_reg;
  logic       top_write;
  logic       tile_read;

  assign is_tile      = is_tile_access(request_addr);
  assign is_map       = is_map_access(request_addr);
  assign is_top       = !is_tile && !is_map;
  assign map_channel  = {request_addr[7], request_addr[5:4]};
  assign map_entry    = request_addr[3:0];
  assign top_reg      = request_addr[2:0];
  assign top_write    = request && is_top && request_write;
  assign tile_read    = request && is_tile && !request_write;

  // TOP REGISTERS
  logic [7:0]  threshold;
  logic        poll_enable;
  logic [15:0] irq_status;
  logic [15:0] irq_enable;
  logic        threshold_clk;

  lrc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (!rst_n || (top_write && top_reg == REG_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= 8'hFF;
    end else begin
      threshold <= request_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_enable <= 1'b0;
    end else if (top_write && top_reg == REG_POLL_CTRL) begin
      poll_enable <= request_wdata[0];
    end
  end


  // REPAIR-MAP TABLE
  logic [CHANNELS-1:0]      map_read;
  logic [CHANNELS-1:0][3:0] table_entry;
  logic [CHANNELS-1:0][7:0] table_data;
  logic [CHANNELS-1:0][3:0] commit_entry;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_table_port
    assign map_read[c]    = request && is_map && !request_write && (map_channel == 3'(c));
    assign table_entry[c] = map_read[c] ? map_entry : commit_entry[c];
  end

  lrc_top_map_table u_map_table (
    .clk           (clk),
    .rst_n         (table_rst_n),
    .scan_en       (scan_en),
    .write         (request && is_map && request_write),
    .write_channel (map_channel),
    .write_entry   (map_entry),
    .write_data    (request_wdata[7:0]),
    .read_entry    (table_entry),
    .read_data     (table_data)
  );

  // PORT ARBITRATION
  // Each tile port takes one request a cycle: an APB access first, then the commit sequence,
  // then the poller. A commit also waits while an APB read of its channel holds the table port.
  logic [CHANNELS-1:0]      apb_port;
  logic [CHANNELS-1:0]      commit_hold;
  logic [CHANNELS-1:0]      commit_busy;
  logic [CHANNELS-1:0]      commit_write;
  logic [CHANNELS-1:0][7:0] commit_addr;
  logic [CHANNELS-1:0][7:0] commit_data;
  logic [CHANNELS-1:0]      poll_free;
  logic [CHANNELS-1:0]      poll_read;
  logic [CHANNELS-1:0][7:0] poll_addr;
  logic [CHANNELS-1:0][7:0] cfg_count;
  logic [CHANNELS-1:0]      count_hit;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_arbiter
    assign apb_port[c]    = request && request_ports[c];
    assign commit_hold[c] = apb_port[c] || map_read[c];
    assign poll_free[c]   = !apb_port[c] && !commit_busy[c];
    assign cfg_count[c]   = cfg_rdata[c][7:0];
  end

  lrc_top_commit u_commit (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (top_write && top_reg == REG_COMMIT),
    .start_mask (request_wdata[CHANNELS-1:0]),
    .hold       (commit_hold),
    .read_entry (commit_entry),
    .read_data  (table_data),
    .busy       (commit_busy),
    .write      (commit_write),
    .write_addr (commit_addr),
    .write_data (commit_data)
  );

  lrc_top_poller u_poller (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (poll_enable),
    .threshold  (threshold),
    .free       (poll_free),
    .read       (poll_read),
    .read_addr  (poll_addr),
    .cfg_rvalid (cfg_rvalid),
    .cfg_count  (cfg_count),
    .hit        (count_hit)
  );

  // INTERRUPT
  lrc_top_irq u_irq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .count_hit    (count_hit),
    .cfg_event    (cfg_event),
    .status_clear (top_write && top_reg == REG_IRQ_STATUS),
    .enable_write (top_write && top_reg == REG_IRQ_ENABLE),
    .write_data   (request_wdata[15:0]),
    .status       (irq_status),
    .enable       (irq_enable),
    .irq_core     (irq_core)
  );

  // TILE REQUEST REGISTERS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_port
    logic        next_valid;
    logic        next_write;
    logic [7:0]  next_addr;
    logic [31:0] next_wdata;
    logic [7:0]  addr_q;
    logic [31:0] wdata_q;
    logic        addr_clk;
    logic        wdata_clk;

    always_comb begin
      next_valid = apb_port[c] || commit_write[c] || poll_read[c];
      next_write = apb_port[c] ? request_write : commit_write[c];
      // An APB access on a port is a tile access or a bond-test start
      if (apb_port[c]) begin
        next_addr = is_tile ? request_addr[7:0] : TILE_BTEST;
      end else if (commit_write[c]) begin
        next_addr = commit_addr[c];
      end else begin
        next_addr = poll_addr[c];
      end
      if (apb_port[c]) begin
        next_wdata = is_tile ? request_wdata : 32'd1;
      end else begin
        next_wdata = {24'd0, commit_data[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[c] <= 1'b0;
        cfg_write[c] <= 1'b0;
      end else begin
        cfg_valid[c] <= next_valid;
        cfg_write[c] <= next_valid && next_write;
      end
    end

    lrc_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (next_valid),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= next_addr;
    end

    lrc_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (next_valid && next_write),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= next_wdata;
    end

    assign cfg_addr[c]  = addr_q;
    assign cfg_wdata[c] = wdata_q;
  end

  // APB RESPONSE
  // Tile reads answer when the read data returns through the configuration pipeline,
  // CFG_RESPONSE_DELAY cycles after the access arrives. Every other access answers in the cycle
  // that it arrives.
  logic [CFG_RESPONSE_DELAY-1:0] tile_read_flight;
  logic [31:0]                   top_rdata;
  logic [31:0]                   tile_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_read_flight <= '0;
    end else begin
      tile_read_flight <= {tile_read_flight[CFG_RESPONSE_DELAY-2:0], tile_read};
    end
  end

  always_comb begin
    case (top_reg)
      REG_IRQ_STATUS: top_rdata = {16'd0, irq_status};
      REG_IRQ_ENABLE: top_rdata = {16'd0, irq_enable};
      REG_THRESHOLD:  top_rdata = {24'd0, threshold};
      REG_POLL_CTRL:  top_rdata = {31'd0, poll_enable};
      default:        top_rdata = 32'd0;
    endcase
  end

  // The ports of a tile read hold the one channel read until the next access.
  always_comb begin
    tile_rdata = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      tile_rdata |= cfg_rdata[c] & {32{cfg_rvalid[c] && request_ports[c]}};
    end
  end

  always_comb begin
    if (tile_read_flight[CFG_RESPONSE_DELAY-1]) begin
      response_rdata = tile_rdata;
    end else if (request_write) begin
      response_rdata = 32'd0;
    end else if (is_map) begin
      response_rdata = {24'd0, table_data[map_channel]};
    end else begin
      response_rdata = is_top ? top_rdata : 32'd0;
    end
  end

  assign response = tile_read_flight[CFG_RESPONSE_DELAY-1] || (request && !tile_read);

endmodule
