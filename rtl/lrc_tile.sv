// Channel tile of the lane-repair controller: one bond channel in each direction.
module lrc_tile
  import lrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_clk_a,
  input  logic                      scan_clk_b,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out,

  output logic [SLOT_BITS-1:0]      bond_tx,
  input  logic [SLOT_BITS-1:0]      bond_rx,

  input  logic                      fab_wr_valid,
  output logic                      fab_wr_ready,
  input  logic [PAYLOAD_BITS-1:0]   fab_wr_data,
  input  logic [CMD_BITS-1:0]       fab_wr_cmd,
  output logic                      fab_rd_valid,
  input  logic                      fab_rd_ready,
  output logic [PAYLOAD_BITS-1:0]   fab_rd_data,
  output logic [CMD_BITS-1:0]       fab_rd_cmd,

  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_rvalid,
  output logic [3:0]                cfg_event
);

  // CLOCKS AND RESET
  logic clk_a;
  logic clk_b;
  logic rst_q;

  lrc_clock_mux u_clk_mux_a (
    .clk_func (clk),
    .clk_test (scan_clk_a),
    .select   (test_mode),
    .clk_out  (clk_a)
  );

  lrc_clock_mux u_clk_mux_b (
    .clk_func (clk),
    .clk_test (scan_clk_b),
    .select   (test_mode),
    .clk_out  (clk_b)
  );

  always_ff @(posedge clk_b) begin
    rst_q <= rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // LANE BLOCK
  logic [15:0]          rx_flit_slot;
  logic                 rx_sel_write;
  logic [6:0]           rx_sel_position;
  logic [3:0]           rx_sel_value;
  logic                 rx_sel_identity;
  logic [511:0]         rx_sel_live;
  logic [FLIT_BITS-1:0] rx_flit;
  logic [2:0]           rx_lag;
  logic                 rx_lag_clear;
  logic                 cmp_enable;
  logic [7:0]           cmp_old_bond;
  logic [7:0]           cmp_new_bond;
  logic                 freeze_arm;
  logic [6:0]           freeze_position;
  logic [3:0]           freeze_select;
  logic                 cmp_mismatch;
  logic                 holdoff;
  logic                 new_bond_clean;
  logic [2:0]           check_mode;
  logic [1:0]           btest_expect;
  logic                 train_seen;
  logic                 train_late_seen;
  logic [7:0]           count_select;
  logic [7:0]           count_value;
  logic                 count_clear;
  logic                 lane_error_event;
  logic [15:0]          rx_word;
  logic [FLIT_BITS-1:0] tx_flit;
  logic                 tx_sel_write;
  logic [7:0]           tx_sel_bond;
  logic [3:0]           tx_sel_value;
  logic                 tx_sel_identity;
  logic [543:0]         tx_sel_live;
  logic [2:0]           tx_mode;
  logic [1:0]           tx_pattern;
  logic [15:0]          tx_word;

  lrc_tile_lanes u_lanes (
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .rst_n            (rst_q),
    .bond_rx          (bond_rx),
    .bond_tx          (bond_tx),
    .rx_flit_slot     (rx_flit_slot),
    .rx_sel_write     (rx_sel_write),
    .rx_sel_position  (rx_sel_position),
    .rx_sel_value     (rx_sel_value),
    .rx_sel_identity  (rx_sel_identity),
    .rx_sel_live      (rx_sel_live),
    .rx_flit          (rx_flit),
    .rx_lag           (rx_lag),
    .rx_lag_clear     (rx_lag_clear),
    .cmp_enable       (cmp_enable),
    .cmp_old_bond     (cmp_old_bond),
    .cmp_new_bond     (cmp_new_bond),
    .freeze_arm       (freeze_arm),
    .freeze_position  (freeze_position),
    .freeze_select    (freeze_select),
    .cmp_mismatch     (cmp_mismatch),
    .holdoff          (holdoff),
    .new_bond_clean   (new_bond_clean),
    .check_mode       (check_mode),
    .btest_expect     (btest_expect),
    .train_seen       (train_seen),
    .train_late_seen  (train_late_seen),
    .count_select     (count_select),
    .count_value      (count_value),
    .count_clear      (count_clear),
    .lane_error_event (lane_error_event),
    .rx_word          (rx_word),
    .tx_flit          (tx_flit),
    .tx_sel_write     (tx_sel_write),
    .tx_sel_bond      (tx_sel_bond),
    .tx_sel_value     (tx_sel_value),
    .tx_sel_identity  (tx_sel_identity),
    .tx_sel_live      (tx_sel_live),
    .tx_mode          (tx_mode),
    .tx_pattern       (tx_pattern),
    .tx_word          (tx_word)
  );

  // RECEIVE DECODE
  logic                   r4_valid;
  logic                   r4_data;
  logic                   r4_control;
  logic                   r4_bad;
  logic [BODY_BITS-1:0]   r4_body;
  logic [RECORD_BODY-1:0] r4_record;
  logic [SLOT_INDEX_BITS-1:0] r4_slot;
  logic [SLOT_INDEX_BITS-1:0] r3_slot;
  logic                   r4_lag_clear;

  lrc_tile_rx_decode u_rx_decode (
    .clk          (clk_a),
    .rst_n        (rst_q),
    .rx_flit      (rx_flit),
    .rx_flit_slot (rx_flit_slot),
    .holdoff      (holdoff),
    .rx_lag       (rx_lag),
    .r4_valid     (r4_valid),
    .r4_data      (r4_data),
    .r4_control   (r4_control),
    .r4_bad       (r4_bad),
    .r4_body      (r4_body),
    .r4_record    (r4_record),
    .r4_slot      (r4_slot),
    .r3_slot      (r3_slot),
    .r4_lag_clear (r4_lag_clear)
  );

  // RECEIVE FIFO
  logic                 rx_deliver;
  logic                 flush;
  logic [4:0]           fifo_count;
  logic [BODY_BITS-1:0] fab_rd_body;

  lrc_tile_rx_fifo u_rx_fifo (
    .clk          (clk_b),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .flush        (flush),
    .in_valid     (rx_deliver),
    .in_body      (r4_body),
    .count        (fifo_count),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_body  (fab_rd_body)
  );

  assign fab_rd_data = fab_rd_body[PAYLOAD_BITS-1:0];
  assign fab_rd_cmd  = fab_rd_body[BODY_BITS-1:PAYLOAD_BITS];

  // TRANSMIT PATH
  logic                   write_enable;
  logic                   data_ready;
  logic                   choose_data;
  logic                   choose_flow;
  logic [RECORD_BODY-1:0] tx_record;
  logic                   stop_now;
  logic [3:0]             state_step;
  logic [1:0]             state_result;

  lrc_tile_tx_path u_tx_path (
    .clk          (clk_b),
    .rst_n        (rst_q),
    .flush        (flush),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_body  ({fab_wr_cmd, fab_wr_data}),
    .write_enable (write_enable),
    .data_ready   (data_ready),
    .choose_data  (choose_data),
    .choose_flow  (choose_flow),
    .record       (tx_record),
    .stop_now     (stop_now),
    .state_step   (state_step),
    .state_result (state_result),
    .state_lag    (rx_lag != 3'd0),
    .tx_flit      (tx_flit)
  );

  // CONFIGURATION
  logic            link_enable;
  logic            commit;
  logic            btest_start;
  logic            list_write;
  logic [7:0][7:0] tx_list;
  logic [7:0][7:0] rx_list;
  logic [1:0]      link_state;
  logic            step_busy;
  logic            at_target;
  logic            stop_sent;
  logic            partner_stop;
  logic            btest_running;
  logic            btest_done;
  logic            btest_untested;
  logic [3:0]      last_step;
  logic [1:0]      last_result;
  logic            crc_error;
  logic            step_done;
  logic            step_failed;
  logic            link_lost;

  lrc_tile_cfg u_cfg (
    .clk              (clk_b),
    .rst_n            (rst_n),
    .rst_q            (rst_q),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_event        (cfg_event),
    .link_enable      (link_enable),
    .commit           (commit),
    .btest_start      (btest_start),
    .list_write       (list_write),
    .tx_list          (tx_list),
    .rx_list          (rx_list),
    .link_state       (link_state),
    .step_busy        (step_busy),
    .at_target        (at_target),
    .stop_sent        (stop_sent),
    .partner_stop     (partner_stop),
    .btest_running    (btest_running),
    .btest_done       (btest_done),
    .btest_untested   (btest_untested),
    .last_step        (last_step),
    .last_result      (last_result),
    .crc_error        (crc_error),
    .step_done        (step_done),
    .step_failed      (step_failed),
    .link_lost        (link_lost),
    .lane_error_event (lane_error_event),
    .rx_sel_live      (rx_sel_live),
    .tx_sel_live      (tx_sel_live),
    .count_select     (count_select),
    .count_clear      (count_clear),
    .count_value      (count_value)
  );

  // LINK CONTROL
  logic                   rx_control;
  logic                   live_seen;
  logic                   train_reset;
  logic                   retrain;
  logic                   jump_start;
  logic                   jump_done;
  logic                   remap_hold;
  logic                   step_request;
  logic [RECORD_BODY-1:0] step_record;
  logic                   step_sent;
  logic                   answer_request;
  logic                   idle_run_request;
  logic [7:0][7:0]        map_tx_list;
  logic [7:0][7:0]        map_rx_list;
  logic                   remap_commit;

  lrc_tile_link u_link (
    .clk              (clk_b),
    .rst_n            (rst_q),
    .link_enable      (link_enable),
    .btest_start      (btest_start),
    .list_write       (list_write),
    .commit           (commit),
    .tx_list          (tx_list),
    .rx_list          (rx_list),
    .map_tx_list      (map_tx_list),
    .map_rx_list      (map_rx_list),
    .remap_commit     (remap_commit),
    .link_state       (link_state),
    .stop_sent        (stop_sent),
    .partner_stop     (partner_stop),
    .btest_running    (btest_running),
    .btest_done       (btest_done),
    .btest_untested   (btest_untested),
    .link_lost        (link_lost),
    .r4_valid         (r4_valid),
    .r4_data          (r4_data),
    .r4_control       (r4_control),
    .r4_bad           (r4_bad),
    .r4_record        (r4_record),
    .r4_slot          (r4_slot),
    .r3_slot          (r3_slot),
    .r4_lag_clear     (r4_lag_clear),
    .rx_flit_slot     (rx_flit_slot[5:0]),
    .rx_lag           (rx_lag),
    .holdoff          (holdoff),
    .train_seen       (train_seen),
    .train_late_seen  (train_late_seen),
    .rx_word          (rx_word),
    .fifo_count       (fifo_count),
    .rx_deliver       (rx_deliver),
    .rx_control       (rx_control),
    .crc_error        (crc_error),
    .flush            (flush),
    .rx_lag_clear     (rx_lag_clear),
    .check_mode       (check_mode),
    .btest_expect     (btest_expect),
    .data_ready       (data_ready),
    .write_enable     (write_enable),
    .choose_data      (choose_data),
    .choose_flow      (choose_flow),
    .tx_record        (tx_record),
    .stop_now         (stop_now),
    .tx_mode          (tx_mode),
    .tx_pattern       (tx_pattern),
    .tx_word          (tx_word),
    .live_seen        (live_seen),
    .train_reset      (train_reset),
    .retrain          (retrain),
    .jump_start       (jump_start),
    .jump_done        (jump_done),
    .remap_hold       (remap_hold),
    .step_busy        (step_busy),
    .step_request     (step_request),
    .step_record      (step_record),
    .step_sent        (step_sent),
    .answer_request   (answer_request),
    .state_step       (state_step),
    .state_result     (state_result),
    .idle_run_request (idle_run_request)
  );

  // REMAP CONTROLLER
  lrc_tile_remap u_remap (
    .clk              (clk_b),
    .rst_n            (rst_q),
    .live             (live_seen),
    .train_reset      (train_reset),
    .jump_start       (jump_start),
    .jump_done        (jump_done),
    .hold             (remap_hold),
    .step_busy        (step_busy),
    .retrain          (retrain),
    .commit           (remap_commit),
    .list_write       (list_write),
    .tx_list          (map_tx_list),
    .rx_list          (map_rx_list),
    .at_target        (at_target),
    .last_step        (last_step),
    .last_result      (last_result),
    .step_done        (step_done),
    .step_failed      (step_failed),
    .rx_control       (rx_control),
    .rx_record        (r4_record),
    .rx_slot          (r4_slot[5:0]),
    .rx_flit_slot     (rx_flit_slot[5:0]),
    .rx_lag           (rx_lag),
    .step_request     (step_request),
    .step_record      (step_record),
    .step_sent        (step_sent),
    .answer_request   (answer_request),
    .state_step       (state_step),
    .state_result     (state_result),
    .idle_run_request (idle_run_request),
    .rx_sel_write     (rx_sel_write),
    .rx_sel_position  (rx_sel_position),
    .rx_sel_value     (rx_sel_value),
    .rx_sel_identity  (rx_sel_identity),
    .rx_sel_live      (rx_sel_live),
    .cmp_enable       (cmp_enable),
    .cmp_old_bond     (cmp_old_bond),
    .cmp_new_bond     (cmp_new_bond),
    .freeze_arm       (freeze_arm),
    .freeze_position  (freeze_position),
    .freeze_select    (freeze_select),
    .cmp_mismatch     (cmp_mismatch),
    .holdoff          (holdoff),
    .new_bond_clean   (new_bond_clean),
    .tx_sel_write     (tx_sel_write),
    .tx_sel_bond      (tx_sel_bond),
    .tx_sel_value     (tx_sel_value),
    .tx_sel_identity  (tx_sel_identity),
    .tx_sel_live      (tx_sel_live)
  );

endmodule
