// Sanidine-LRC top: eight channel tiles with their bond PHYs, the fabric spine and the control column.
module sanidine_lrc
  import lrc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               apb_clk,
  input  logic                               apb_rst_n,
  input  logic                               test_clk,

  // TEST
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic [SCAN_PORTS-1:0]              scan_in,
  output logic [SCAN_PORTS-1:0]              scan_out,

  // APB
  input  logic [15:0]                        apb_paddr,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,
  output logic                               irq,

  // FABRIC WRITE STREAM
  input  logic [CHANNELS-1:0]                fab_wr_valid,
  output logic [CHANNELS-1:0]                fab_wr_ready,
  input  logic [CHANNELS*PAYLOAD_BITS-1:0]   fab_wr_data,
  input  logic [CHANNELS*CMD_BITS-1:0]       fab_wr_cmd,

  // FABRIC READ STREAM
  output logic [CHANNELS-1:0]                fab_rd_valid,
  input  logic [CHANNELS-1:0]                fab_rd_ready,
  output logic [CHANNELS*PAYLOAD_BITS-1:0]   fab_rd_data,
  output logic [CHANNELS*CMD_BITS-1:0]       fab_rd_cmd
);

  // TEST CLOCKS
  logic [3:0] scan_ph;

  lrc_top_phase_gen u_phase_gen (
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_ph   (scan_ph)
  );

  // CLOCK GROUPS
  // Group 0 holds the control column, and group g the skid buffers and configuration pipes of
  // channels 2g and 2g+1. The APB flops join phase 0 in test modes.
  logic [3:0] group_clk;
  logic       apb_clk_int;

  lrc_clock_mux u_grp0_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_ph[0]),
    .select   (test_mode),
    .clk_out  (group_clk[0])
  );

  lrc_clock_mux u_grp1_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_ph[1]),
    .select   (test_mode),
    .clk_out  (group_clk[1])
  );

  lrc_clock_mux u_grp2_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_ph[2]),
    .select   (test_mode),
    .clk_out  (group_clk[2])
  );

  lrc_clock_mux u_grp3_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_ph[3]),
    .select   (test_mode),
    .clk_out  (group_clk[3])
  );

  lrc_clock_mux u_apb_clk_mux (
    .clk_func (apb_clk),
    .clk_test (scan_ph[0]),
    .select   (test_mode),
    .clk_out  (apb_clk_int)
  );

  // RESETS
  logic core_rst_n_sync;
  logic apb_rst_n_sync;

  lrc_reset_sync u_core_reset_sync (
    .clk        (group_clk[0]),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  lrc_reset_sync u_apb_reset_sync (
    .clk        (apb_clk_int),
    .rst_n      (apb_rst_n),
    .rst_n_sync (apb_rst_n_sync)
  );

  // The repair-map table keeps its lists through a core reset alone, and is cleared only while
  // both resets are asserted, as at power-on.
  logic apb_rst_n_core;
  logic table_rst_n;

  lrc_reset_sync u_table_reset_sync (
    .clk        (group_clk[0]),
    .rst_n      (apb_rst_n),
    .rst_n_sync (apb_rst_n_core)
  );

  assign table_rst_n = core_rst_n_sync || apb_rst_n_core;

  // APB SLAVE AND CROSSING
  logic        issue;
  logic        handshake_idle;
  logic [31:0] handshake_rdata;
  logic        handshake_err;
  logic        request;
  logic [11:0] request_addr;
  logic [7:0]  request_ports;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        irq_core;

  lrc_top_apb_slave u_apb_slave (
    .clk             (apb_clk_int),
    .rst_n           (apb_rst_n_sync),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr[15:2]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_rst_n      (core_rst_n_sync),
    .irq_core        (irq_core),
    .irq             (irq),
    .issue           (issue),
    .handshake_idle  (handshake_idle),
    .handshake_rdata (handshake_rdata),
    .handshake_err   (handshake_err)
  );

  lrc_top_apb_bridge u_apb_bridge (
    .scan_en         (scan_en),
    .apb_clk         (apb_clk_int),
    .apb_rst_n       (apb_rst_n_sync),
    .issue           (issue),
    .apb_paddr       (apb_paddr[13:2]),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .handshake_idle  (handshake_idle),
    .handshake_rdata (handshake_rdata),
    .handshake_err   (handshake_err),
    .core_clk        (group_clk[0]),
    .core_rst_n      (core_rst_n_sync),
    .request         (request),
    .request_addr    (request_addr),
    .request_ports   (request_ports),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_rdata  (response_rdata)
  );

  // CONFIGURATION MASTER
  logic [CHANNELS-1:0]       cfg_valid;
  logic [CHANNELS-1:0]       cfg_write;
  logic [CHANNELS-1:0][7:0]  cfg_addr;
  logic [CHANNELS-1:0][31:0] cfg_wdata;
  logic [CHANNELS-1:0][31:0] cfg_rdata;
  logic [CHANNELS-1:0]       cfg_rvalid;
  logic [CHANNELS-1:0][3:0]  cfg_event;

  lrc_top_cfg_master u_cfg_master (
    .clk            (group_clk[0]),
    .rst_n          (core_rst_n_sync),
    .table_rst_n    (table_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_addr   (request_addr),
    .request_ports  (request_ports),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_rdata (response_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_event      (cfg_event),
    .irq_core       (irq_core)
  );

  // TOP SCAN CHAINS
  // Chains 128 to 135 are stitched after placement, so their outputs are tied here.
  assign scan_out[SCAN_PORTS-1:CHANNELS*TILE_CHAINS] = '0;

  // CHANNELS
  // Tile t sits in row t/4 and column t%4, and p = (row + column) mod 2 picks its phases:
  // group A on scan_ph(p), group B on scan_ph(p+2), and its PHY on scan_ph(p) in test modes.
  // The tile and its skid buffers take the core reset through the channel's configuration pipe,
  // so that no reset or configuration wire crosses the die in one cycle.
  logic [CHANNELS-1:0]                 tile_wr_valid;
  logic [CHANNELS-1:0]                 tile_wr_ready;
  logic [CHANNELS-1:0][BODY_BITS-1:0]  tile_wr_body;   // {cmd, data}
  logic [CHANNELS-1:0]                 tile_rd_valid;
  logic [CHANNELS-1:0]                 tile_rd_ready;
  logic [CHANNELS-1:0][BODY_BITS-1:0]  tile_rd_body;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]  bond_tx;
  logic [CHANNELS-1:0][SLOT_BITS-1:0]  bond_rx;
  logic [CHANNELS-1:0]                 phy_clk;
  logic [CHANNELS-1:0]                 tile_rst_n;
  logic [CHANNELS-1:0]                 tile_cfg_valid;
  logic [CHANNELS-1:0]                 tile_cfg_write;
  logic [CHANNELS-1:0][7:0]            tile_cfg_addr;
  logic [CHANNELS-1:0][31:0]           tile_cfg_wdata;
  logic [CHANNELS-1:0][31:0]           tile_cfg_rdata;
  logic [CHANNELS-1:0]                 tile_cfg_rvalid;
  logic [CHANNELS-1:0][3:0]            tile_cfg_event;

  // CHANNEL 0
  lrc_top_cfg_pipe u_cfg_pipe0 (
    .clk         (group_clk[0]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_event   (cfg_event[0]),
    .tile_rst_n  (tile_rst_n[0]),
    .tile_valid  (tile_cfg_valid[0]),
    .tile_write  (tile_cfg_write[0]),
    .tile_addr   (tile_cfg_addr[0]),
    .tile_wdata  (tile_cfg_wdata[0]),
    .tile_rdata  (tile_cfg_rdata[0]),
    .tile_rvalid (tile_cfg_rvalid[0]),
    .tile_event  (tile_cfg_event[0])
  );

  lrc_top_skid u_skid_wr0 (
    .clk       (group_clk[0]),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[0]),
    .in_ready  (fab_wr_ready[0]),
    .in_data   ({fab_wr_cmd[15:0], fab_wr_data[223:0]}),
    .out_valid (tile_wr_valid[0]),
    .out_ready (tile_wr_ready[0]),
    .out_data  (tile_wr_body[0])
  );

  lrc_top_skid u_skid_rd0 (
    .clk       (group_clk[0]),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[0]),
    .in_ready  (tile_rd_ready[0]),
    .in_data   (tile_rd_body[0]),
    .out_valid (fab_rd_valid[0]),
    .out_ready (fab_rd_ready[0]),
    .out_data  ({fab_rd_cmd[15:0], fab_rd_data[223:0]})
  );

  lrc_tile u_tile0 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[0]),
    .scan_clk_a   (scan_ph[0]),
    .scan_clk_b   (scan_ph[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0]),
    .bond_tx      (bond_tx[0]),
    .bond_rx      (bond_rx[0]),
    .fab_wr_valid (tile_wr_valid[0]),
    .fab_wr_ready (tile_wr_ready[0]),
    .fab_wr_data  (tile_wr_body[0][223:0]),
    .fab_wr_cmd   (tile_wr_body[0][239:224]),
    .fab_rd_valid (tile_rd_valid[0]),
    .fab_rd_ready (tile_rd_ready[0]),
    .fab_rd_data  (tile_rd_body[0][223:0]),
    .fab_rd_cmd   (tile_rd_body[0][239:224]),
    .cfg_valid    (tile_cfg_valid[0]),
    .cfg_write    (tile_cfg_write[0]),
    .cfg_addr     (tile_cfg_addr[0]),
    .cfg_wdata    (tile_cfg_wdata[0]),
    .cfg_rdata    (tile_cfg_rdata[0]),
    .cfg_rvalid   (tile_cfg_rvalid[0]),
    .cfg_event    (tile_cfg_event[0])
  );

  lrc_clock_mux u_phy_clk_mux0 (
    .clk_func (core_clk),
    .clk_test (scan_ph[0]),
    .select   (test_mode),
    .clk_out  (phy_clk[0])
  );

  bond_phy u_phy0 (
    .clk     (phy_clk[0]),
    .tx_data (bond_tx[0]),
    .rx_data (bond_rx[0])
  );

  // CHANNEL 1
  lrc_top_cfg_pipe u_cfg_pipe1 (
    .clk         (group_clk[0]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_event   (cfg_event[1]),
    .tile_rst_n  (tile_rst_n[1]),
    .tile_valid  (tile_cfg_valid[1]),
    .tile_write  (tile_cfg_write[1]),
    .tile_addr   (tile_cfg_addr[1]),
    .tile_wdata  (tile_cfg_wdata[1]),
    .tile_rdata  (tile_cfg_rdata[1]),
    .tile_rvalid (tile_cfg_rvalid[1]),
    .tile_event  (tile_cfg_event[1])
  );

  lrc_top_skid u_skid_wr1 (
    .clk       (group_clk[0]),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[1]),
    .in_ready  (fab_wr_ready[1]),
    .in_data   ({fab_wr_cmd[31:16], fab_wr_data[447:224]}),
    .out_valid (tile_wr_valid[1]),
    .out_ready (tile_wr_ready[1]),
    .out_data  (tile_wr_body[1])
  );

  lrc_top_skid u_skid_rd1 (
    .clk       (group_clk[0]),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[1]),
    .in_ready  (tile_rd_ready[1]),
    .in_data   (tile_rd_body[1]),
    .out_valid (fab_rd_valid[1]),
    .out_ready (fab_rd_ready[1]),
    .out_data  ({fab_rd_cmd[31:16], fab_rd_data[447:224]})
  );

  lrc_tile u_tile1 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[1]),
    .scan_clk_a   (scan_ph[1]),
    .scan_clk_b   (scan_ph[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16]),
    .bond_tx      (bond_tx[1]),
    .bond_rx      (bond_rx[1]),
    .fab_wr_valid (tile_wr_valid[1]),
    .fab_wr_ready (tile_wr_ready[1]),
    .fab_wr_data  (tile_wr_body[1][223:0]),
    .fab_wr_cmd   (tile_wr_body[1][239:224]),
    .fab_rd_valid (tile_rd_valid[1]),
    .fab_rd_ready (tile_rd_ready[1]),
    .fab_rd_data  (tile_rd_body[1][223:0]),
    .fab_rd_cmd   (tile_rd_body[1][239:224]),
    .cfg_valid    (tile_cfg_valid[1]),
    .cfg_write    (tile_cfg_write[1]),
    .cfg_addr     (tile_cfg_addr[1]),
    .cfg_wdata    (tile_cfg_wdata[1]),
    .cfg_rdata    (tile_cfg_rdata[1]),
    .cfg_rvalid   (tile_cfg_rvalid[1]),
    .cfg_event    (tile_cfg_event[1])
  );

  lrc_clock_mux u_phy_clk_mux1 (
    .clk_func (core_clk),
    .clk_test (scan_ph[1]),
    .select   (test_mode),
    .clk_out  (phy_clk[1])
  );

  bond_phy u_phy1 (
    .clk     (phy_clk[1]),
    .tx_data (bond_tx[1]),
    .rx_data (bond_rx[1])
  );

  // CHANNEL 2
  lrc_top_cfg_pipe u_cfg_pipe2 (
    .clk         (group_clk[1]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_event   (cfg_event[2]),
    .tile_rst_n  (tile_rst_n[2]),
    .tile_valid  (tile_cfg_valid[2]),
    .tile_write  (tile_cfg_write[2]),
    .tile_addr   (tile_cfg_addr[2]),
    .tile_wdata  (tile_cfg_wdata[2]),
    .tile_rdata  (tile_cfg_rdata[2]),
    .tile_rvalid (tile_cfg_rvalid[2]),
    .tile_event  (tile_cfg_event[2])
  );

  lrc_top_skid u_skid_wr2 (
    .clk       (group_clk[1]),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[2]),
    .in_ready  (fab_wr_ready[2]),
    .in_data   ({fab_wr_cmd[47:32], fab_wr_data[671:448]}),
    .out_valid (tile_wr_valid[2]),
    .out_ready (tile_wr_ready[2]),
    .out_data  (tile_wr_body[2])
  );

  lrc_top_skid u_skid_rd2 (
    .clk       (group_clk[1]),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[2]),
    .in_ready  (tile_rd_ready[2]),
    .in_data   (tile_rd_body[2]),
    .out_valid (fab_rd_valid[2]),
    .out_ready (fab_rd_ready[2]),
    .out_data  ({fab_rd_cmd[47:32], fab_rd_data[671:448]})
  );

  lrc_tile u_tile2 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[2]),
    .scan_clk_a   (scan_ph[0]),
    .scan_clk_b   (scan_ph[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32]),
    .bond_tx      (bond_tx[2]),
    .bond_rx      (bond_rx[2]),
    .fab_wr_valid (tile_wr_valid[2]),
    .fab_wr_ready (tile_wr_ready[2]),
    .fab_wr_data  (tile_wr_body[2][223:0]),
    .fab_wr_cmd   (tile_wr_body[2][239:224]),
    .fab_rd_valid (tile_rd_valid[2]),
    .fab_rd_ready (tile_rd_ready[2]),
    .fab_rd_data  (tile_rd_body[2][223:0]),
    .fab_rd_cmd   (tile_rd_body[2][239:224]),
    .cfg_valid    (tile_cfg_valid[2]),
    .cfg_write    (tile_cfg_write[2]),
    .cfg_addr     (tile_cfg_addr[2]),
    .cfg_wdata    (tile_cfg_wdata[2]),
    .cfg_rdata    (tile_cfg_rdata[2]),
    .cfg_rvalid   (tile_cfg_rvalid[2]),
    .cfg_event    (tile_cfg_event[2])
  );

  lrc_clock_mux u_phy_clk_mux2 (
    .clk_func (core_clk),
    .clk_test (scan_ph[0]),
    .select   (test_mode),
    .clk_out  (phy_clk[2])
  );

  bond_phy u_phy2 (
    .clk     (phy_clk[2]),
    .tx_data (bond_tx[2]),
    .rx_data (bond_rx[2])
  );

  // CHANNEL 3
  lrc_top_cfg_pipe u_cfg_pipe3 (
    .clk         (group_clk[1]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_event   (cfg_event[3]),
    .tile_rst_n  (tile_rst_n[3]),
    .tile_valid  (tile_cfg_valid[3]),
    .tile_write  (tile_cfg_write[3]),
    .tile_addr   (tile_cfg_addr[3]),
    .tile_wdata  (tile_cfg_wdata[3]),
    .tile_rdata  (tile_cfg_rdata[3]),
    .tile_rvalid (tile_cfg_rvalid[3]),
    .tile_event  (tile_cfg_event[3])
  );

  lrc_top_skid u_skid_wr3 (
    .clk       (group_clk[1]),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[3]),
    .in_ready  (fab_wr_ready[3]),
    .in_data   ({fab_wr_cmd[63:48], fab_wr_data[895:672]}),
    .out_valid (tile_wr_valid[3]),
    .out_ready (tile_wr_ready[3]),
    .out_data  (tile_wr_body[3])
  );

  lrc_top_skid u_skid_rd3 (
    .clk       (group_clk[1]),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[3]),
    .in_ready  (tile_rd_ready[3]),
    .in_data   (tile_rd_body[3]),
    .out_valid (fab_rd_valid[3]),
    .out_ready (fab_rd_ready[3]),
    .out_data  ({fab_rd_cmd[63:48], fab_rd_data[895:672]})
  );

  lrc_tile u_tile3 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[3]),
    .scan_clk_a   (scan_ph[1]),
    .scan_clk_b   (scan_ph[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48]),
    .bond_tx      (bond_tx[3]),
    .bond_rx      (bond_rx[3]),
    .fab_wr_valid (tile_wr_valid[3]),
    .fab_wr_ready (tile_wr_ready[3]),
    .fab_wr_data  (tile_wr_body[3][223:0]),
    .fab_wr_cmd   (tile_wr_body[3][239:224]),
    .fab_rd_valid (tile_rd_valid[3]),
    .fab_rd_ready (tile_rd_ready[3]),
    .fab_rd_data  (tile_rd_body[3][223:0]),
    .fab_rd_cmd   (tile_rd_body[3][239:224]),
    .cfg_valid    (tile_cfg_valid[3]),
    .cfg_write    (tile_cfg_write[3]),
    .cfg_addr     (tile_cfg_addr[3]),
    .cfg_wdata    (tile_cfg_wdata[3]),
    .cfg_rdata    (tile_cfg_rdata[3]),
    .cfg_rvalid   (tile_cfg_rvalid[3]),
    .cfg_event    (tile_cfg_event[3])
  );

  lrc_clock_mux u_phy_clk_mux3 (
    .clk_func (core_clk),
    .clk_test (scan_ph[1]),
    .select   (test_mode),
    .clk_out  (phy_clk[3])
  );

  bond_phy u_phy3 (
    .clk     (phy_clk[3]),
    .tx_data (bond_tx[3]),
    .rx_data (bond_rx[3])
  );

  // CHANNEL 4
  lrc_top_cfg_pipe u_cfg_pipe4 (
    .clk         (group_clk[2]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write[4]),
    .cfg_addr    (cfg_addr[4]),
    .cfg_wdata   (cfg_wdata[4]),
    .cfg_rdata   (cfg_rdata[4]),
    .cfg_rvalid  (cfg_rvalid[4]),
    .cfg_event   (cfg_event[4]),
    .tile_rst_n  (tile_rst_n[4]),
    .tile_valid  (tile_cfg_valid[4]),
    .tile_write  (tile_cfg_write[4]),
    .tile_addr   (tile_cfg_addr[4]),
    .tile_wdata  (tile_cfg_wdata[4]),
    .tile_rdata  (tile_cfg_rdata[4]),
    .tile_rvalid (tile_cfg_rvalid[4]),
    .tile_event  (tile_cfg_event[4])
  );

  lrc_top_skid u_skid_wr4 (
    .clk       (group_clk[2]),
    .rst_n     (tile_rst_n[4]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[4]),
    .in_ready  (fab_wr_ready[4]),
    .in_data   ({fab_wr_cmd[79:64], fab_wr_data[1119:896]}),
    .out_valid (tile_wr_valid[4]),
    .out_ready (tile_wr_ready[4]),
    .out_data  (tile_wr_body[4])
  );

  lrc_top_skid u_skid_rd4 (
    .clk       (group_clk[2]),
    .rst_n     (tile_rst_n[4]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[4]),
    .in_ready  (tile_rd_ready[4]),
    .in_data   (tile_rd_body[4]),
    .out_valid (fab_rd_valid[4]),
    .out_ready (fab_rd_ready[4]),
    .out_data  ({fab_rd_cmd[79:64], fab_rd_data[1119:896]})
  );

  lrc_tile u_tile4 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[4]),
    .scan_clk_a   (scan_ph[1]),
    .scan_clk_b   (scan_ph[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[79:64]),
    .scan_out     (scan_out[79:64]),
    .bond_tx      (bond_tx[4]),
    .bond_rx      (bond_rx[4]),
    .fab_wr_valid (tile_wr_valid[4]),
    .fab_wr_ready (tile_wr_ready[4]),
    .fab_wr_data  (tile_wr_body[4][223:0]),
    .fab_wr_cmd   (tile_wr_body[4][239:224]),
    .fab_rd_valid (tile_rd_valid[4]),
    .fab_rd_ready (tile_rd_ready[4]),
    .fab_rd_data  (tile_rd_body[4][223:0]),
    .fab_rd_cmd   (tile_rd_body[4][239:224]),
    .cfg_valid    (tile_cfg_valid[4]),
    .cfg_write    (tile_cfg_write[4]),
    .cfg_addr     (tile_cfg_addr[4]),
    .cfg_wdata    (tile_cfg_wdata[4]),
    .cfg_rdata    (tile_cfg_rdata[4]),
    .cfg_rvalid   (tile_cfg_rvalid[4]),
    .cfg_event    (tile_cfg_event[4])
  );

  lrc_clock_mux u_phy_clk_mux4 (
    .clk_func (core_clk),
    .clk_test (scan_ph[1]),
    .select   (test_mode),
    .clk_out  (phy_clk[4])
  );

  bond_phy u_phy4 (
    .clk     (phy_clk[4]),
    .tx_data (bond_tx[4]),
    .rx_data (bond_rx[4])
  );

  // CHANNEL 5
  lrc_top_cfg_pipe u_cfg_pipe5 (
    .clk         (group_clk[2]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write[5]),
    .cfg_addr    (cfg_addr[5]),
    .cfg_wdata   (cfg_wdata[5]),
    .cfg_rdata   (cfg_rdata[5]),
    .cfg_rvalid  (cfg_rvalid[5]),
    .cfg_event   (cfg_event[5]),
    .tile_rst_n  (tile_rst_n[5]),
    .tile_valid  (tile_cfg_valid[5]),
    .tile_write  (tile_cfg_write[5]),
    .tile_addr   (tile_cfg_addr[5]),
    .tile_wdata  (tile_cfg_wdata[5]),
    .tile_rdata  (tile_cfg_rdata[5]),
    .tile_rvalid (tile_cfg_rvalid[5]),
    .tile_event  (tile_cfg_event[5])
  );

  lrc_top_skid u_skid_wr5 (
    .clk       (group_clk[2]),
    .rst_n     (tile_rst_n[5]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[5]),
    .in_ready  (fab_wr_ready[5]),
    .in_data   ({fab_wr_cmd[95:80], fab_wr_data[1343:1120]}),
    .out_valid (tile_wr_valid[5]),
    .out_ready (tile_wr_ready[5]),
    .out_data  (tile_wr_body[5])
  );

  lrc_top_skid u_skid_rd5 (
    .clk       (group_clk[2]),
    .rst_n     (tile_rst_n[5]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[5]),
    .in_ready  (tile_rd_ready[5]),
    .in_data   (tile_rd_body[5]),
    .out_valid (fab_rd_valid[5]),
    .out_ready (fab_rd_ready[5]),
    .out_data  ({fab_rd_cmd[95:80], fab_rd_data[1343:1120]})
  );

  lrc_tile u_tile5 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[5]),
    .scan_clk_a   (scan_ph[0]),
    .scan_clk_b   (scan_ph[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[95:80]),
    .scan_out     (scan_out[95:80]),
    .bond_tx      (bond_tx[5]),
    .bond_rx      (bond_rx[5]),
    .fab_wr_valid (tile_wr_valid[5]),
    .fab_wr_ready (tile_wr_ready[5]),
    .fab_wr_data  (tile_wr_body[5][223:0]),
    .fab_wr_cmd   (tile_wr_body[5][239:224]),
    .fab_rd_valid (tile_rd_valid[5]),
    .fab_rd_ready (tile_rd_ready[5]),
    .fab_rd_data  (tile_rd_body[5][223:0]),
    .fab_rd_cmd   (tile_rd_body[5][239:224]),
    .cfg_valid    (tile_cfg_valid[5]),
    .cfg_write    (tile_cfg_write[5]),
    .cfg_addr     (tile_cfg_addr[5]),
    .cfg_wdata    (tile_cfg_wdata[5]),
    .cfg_rdata    (tile_cfg_rdata[5]),
    .cfg_rvalid   (tile_cfg_rvalid[5]),
    .cfg_event    (tile_cfg_event[5])
  );

  lrc_clock_mux u_phy_clk_mux5 (
    .clk_func (core_clk),
    .clk_test (scan_ph[0]),
    .select   (test_mode),
    .clk_out  (phy_clk[5])
  );

  bond_phy u_phy5 (
    .clk     (phy_clk[5]),
    .tx_data (bond_tx[5]),
    .rx_data (bond_rx[5])
  );

  // CHANNEL 6
  lrc_top_cfg_pipe u_cfg_pipe6 (
    .clk         (group_clk[3]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write[6]),
    .cfg_addr    (cfg_addr[6]),
    .cfg_wdata   (cfg_wdata[6]),
    .cfg_rdata   (cfg_rdata[6]),
    .cfg_rvalid  (cfg_rvalid[6]),
    .cfg_event   (cfg_event[6]),
    .tile_rst_n  (tile_rst_n[6]),
    .tile_valid  (tile_cfg_valid[6]),
    .tile_write  (tile_cfg_write[6]),
    .tile_addr   (tile_cfg_addr[6]),
    .tile_wdata  (tile_cfg_wdata[6]),
    .tile_rdata  (tile_cfg_rdata[6]),
    .tile_rvalid (tile_cfg_rvalid[6]),
    .tile_event  (tile_cfg_event[6])
  );

  lrc_top_skid u_skid_wr6 (
    .clk       (group_clk[3]),
    .rst_n     (tile_rst_n[6]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[6]),
    .in_ready  (fab_wr_ready[6]),
    .in_data   ({fab_wr_cmd[111:96], fab_wr_data[1567:1344]}),
    .out_valid (tile_wr_valid[6]),
    .out_ready (tile_wr_ready[6]),
    .out_data  (tile_wr_body[6])
  );

  lrc_top_skid u_skid_rd6 (
    .clk       (group_clk[3]),
    .rst_n     (tile_rst_n[6]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[6]),
    .in_ready  (tile_rd_ready[6]),
    .in_data   (tile_rd_body[6]),
    .out_valid (fab_rd_valid[6]),
    .out_ready (fab_rd_ready[6]),
    .out_data  ({fab_rd_cmd[111:96], fab_rd_data[1567:1344]})
  );

  lrc_tile u_tile6 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[6]),
    .scan_clk_a   (scan_ph[1]),
    .scan_clk_b   (scan_ph[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[111:96]),
    .scan_out     (scan_out[111:96]),
    .bond_tx      (bond_tx[6]),
    .bond_rx      (bond_rx[6]),
    .fab_wr_valid (tile_wr_valid[6]),
    .fab_wr_ready (tile_wr_ready[6]),
    .fab_wr_data  (tile_wr_body[6][223:0]),
    .fab_wr_cmd   (tile_wr_body[6][239:224]),
    .fab_rd_valid (tile_rd_valid[6]),
    .fab_rd_ready (tile_rd_ready[6]),
    .fab_rd_data  (tile_rd_body[6][223:0]),
    .fab_rd_cmd   (tile_rd_body[6][239:224]),
    .cfg_valid    (tile_cfg_valid[6]),
    .cfg_write    (tile_cfg_write[6]),
    .cfg_addr     (tile_cfg_addr[6]),
    .cfg_wdata    (tile_cfg_wdata[6]),
    .cfg_rdata    (tile_cfg_rdata[6]),
    .cfg_rvalid   (tile_cfg_rvalid[6]),
    .cfg_event    (tile_cfg_event[6])
  );

  lrc_clock_mux u_phy_clk_mux6 (
    .clk_func (core_clk),
    .clk_test (scan_ph[1]),
    .select   (test_mode),
    .clk_out  (phy_clk[6])
  );

  bond_phy u_phy6 (
    .clk     (phy_clk[6]),
    .tx_data (bond_tx[6]),
    .rx_data (bond_rx[6])
  );

  // CHANNEL 7
  lrc_top_cfg_pipe u_cfg_pipe7 (
    .clk         (group_clk[3]),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_sync),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write[7]),
    .cfg_addr    (cfg_addr[7]),
    .cfg_wdata   (cfg_wdata[7]),
    .cfg_rdata   (cfg_rdata[7]),
    .cfg_rvalid  (cfg_rvalid[7]),
    .cfg_event   (cfg_event[7]),
    .tile_rst_n  (tile_rst_n[7]),
    .tile_valid  (tile_cfg_valid[7]),
    .tile_write  (tile_cfg_write[7]),
    .tile_addr   (tile_cfg_addr[7]),
    .tile_wdata  (tile_cfg_wdata[7]),
    .tile_rdata  (tile_cfg_rdata[7]),
    .tile_rvalid (tile_cfg_rvalid[7]),
    .tile_event  (tile_cfg_event[7])
  );

  lrc_top_skid u_skid_wr7 (
    .clk       (group_clk[3]),
    .rst_n     (tile_rst_n[7]),
    .scan_en   (scan_en),
    .in_valid  (fab_wr_valid[7]),
    .in_ready  (fab_wr_ready[7]),
    .in_data   ({fab_wr_cmd[127:112], fab_wr_data[1791:1568]}),
    .out_valid (tile_wr_valid[7]),
    .out_ready (tile_wr_ready[7]),
    .out_data  (tile_wr_body[7])
  );

  lrc_top_skid u_skid_rd7 (
    .clk       (group_clk[3]),
    .rst_n     (tile_rst_n[7]),
    .scan_en   (scan_en),
    .in_valid  (tile_rd_valid[7]),
    .in_ready  (tile_rd_ready[7]),
    .in_data   (tile_rd_body[7]),
    .out_valid (fab_rd_valid[7]),
    .out_ready (fab_rd_ready[7]),
    .out_data  ({fab_rd_cmd[127:112], fab_rd_data[1791:1568]})
  );

  lrc_tile u_tile7 (
    .clk          (core_clk),
    .rst_n        (tile_rst_n[7]),
    .scan_clk_a   (scan_ph[0]),
    .scan_clk_b   (scan_ph[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[127:112]),
    .scan_out     (scan_out[127:112]),
    .bond_tx      (bond_tx[7]),
    .bond_rx      (bond_rx[7]),
    .fab_wr_valid (tile_wr_valid[7]),
    .fab_wr_ready (tile_wr_ready[7]),
    .fab_wr_data  (tile_wr_body[7][223:0]),
    .fab_wr_cmd   (tile_wr_body[7][239:224]),
    .fab_rd_valid (tile_rd_valid[7]),
    .fab_rd_ready (tile_rd_ready[7]),
    .fab_rd_data  (tile_rd_body[7][223:0]),
    .fab_rd_cmd   (tile_rd_body[7][239:224]),
    .cfg_valid    (tile_cfg_valid[7]),
    .cfg_write    (tile_cfg_write[7]),
    .cfg_addr     (tile_cfg_addr[7]),
    .cfg_wdata    (tile_cfg_wdata[7]),
    .cfg_rdata    (tile_cfg_rdata[7]),
    .cfg_rvalid   (tile_cfg_rvalid[7]),
    .cfg_event    (tile_cfg_event[7])
  );

  lrc_clock_mux u_phy_clk_mux7 (
    .clk_func (core_clk),
    .clk_test (scan_ph[0]),
    .select   (test_mode),
    .clk_out  (phy_clk[7])
  );

  bond_phy u_phy7 (
    .clk     (phy_clk[7]),
    .tx_data (bond_tx[7]),
    .rx_data (bond_rx[7])
  );

endmodule
