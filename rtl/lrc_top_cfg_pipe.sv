// Register stages that carry one tile's configuration port and released reset across the die.
module lrc_top_cfg_pipe (
  input  logic        clk,
  input  logic        scan_en,

  // CONTROL COLUMN SIDE
  input  logic        rst_n,           // released core reset
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,
  output logic [3:0]  cfg_event,

  // TILE SIDE
  output logic        tile_rst_n,      // also for the channel's skid buffers
  output logic        tile_valid,
  output logic        tile_write,
  output logic [7:0]  tile_addr,
  output logic [31:0] tile_wdata,
  input  logic [31:0] tile_rdata,
  input  logic        tile_rvalid,
  input  logic [3:0]  tile_event
);

  import lrc_pkg::*;

  // Index 0 of the request lines and the reset line is the control column side, index 0 of the
  // response lines the tile side.
  logic [CFG_PIPE_STAGES:0]       reset_line;
  logic [CFG_PIPE_STAGES:0]       valid_line;
  logic [CFG_PIPE_STAGES:0]       write_line;
  logic [CFG_PIPE_STAGES:0][7:0]  addr_line;
  logic [CFG_PIPE_STAGES:0][31:0] wdata_line;
  logic [CFG_PIPE_STAGES:0]       rvalid_line;
  logic [CFG_PIPE_STAGES:0][31:0] rdata_line;
  logic [CFG_PIPE_STAGES:0][3:0]  event_line;

  assign reset_line[0]  = rst_n;
  assign valid_line[0]  = cfg_valid;
  assign write_line[0]  = cfg_write;
  assign addr_line[0]   = cfg_addr;
  assign wdata_line[0]  = cfg_wdata;
  assign rvalid_line[0] = tile_rvalid;
  assign rdata_line[0]  = tile_rdata;
  assign event_line[0]  = tile_event;

  for (genvar s = 1; s <= CFG_PIPE_STAGES; s++) begin : g_hop
    logic        reset_q;
    logic        valid_q;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [31:0] wdata_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic [3:0]  event_q;
    logic        addr_clk;
    logic        wdata_clk;
    logic        rdata_clk;

    // CONTROL BITS
    // These flops have no reset. The core reset lasts far longer than the pipeline, and the
    // control column holds cfg_valid low and the tile holds cfg_rvalid low meanwhile, so every
    // stage is flushed before either end leaves reset.
    always_ff @(posedge clk) begin
      reset_q  <= reset_line[s-1];
      valid_q  <= valid_line[s-1];
      write_q  <= write_line[s-1];
      rvalid_q <= rvalid_line[s-1];
      event_q  <= event_line[s-1];
    end

    // REQUEST WORDS
    lrc_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (valid_line[s-1]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= addr_line[s-1];
    end

    lrc_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write_line[s-1]),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= wdata_line[s-1];
    end

    // READ DATA
    lrc_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (rvalid_line[s-1]),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata_q <= rdata_line[s-1];
    end

    assign reset_line[s]  = reset_q;
    assign valid_line[s]  = valid_q;
    assign write_line[s]  = write_q;
    assign addr_line[s]   = addr_q;
    assign wdata_line[s]  = wdata_q;
    assign rvalid_line[s] = rvalid_q;
    assign rdata_line[s]  = rdata_q;
    assign event_line[s]  = event_q;
  end

  assign tile_rst_n = reset_line[CFG_PIPE_STAGES];
  assign tile_valid = valid_line[CFG_PIPE_STAGES];
  assign tile_write = write_line[CFG_PIPE_STAGES];
  assign tile_addr  = addr_line[CFG_PIPE_STAGES];
  assign tile_wdata = wdata_line[CFG_PIPE_STAGES];
  assign cfg_rvalid = rvalid_line[CFG_PIPE_STAGES];
  assign cfg_rdata  = rdata_line[CFG_PIPE_STAGES];
  assign cfg_event  = event_line[CFG_PIPE_STAGES];

endmodule
