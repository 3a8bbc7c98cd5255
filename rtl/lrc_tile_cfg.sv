// Tile registers behind the configuration port, with read data two cycles after the request.
module lrc_tile_cfg
  import lrc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,            // the tile port
  input  logic            rst_q,            // the registered reset

  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic [31:0]     cfg_rdata,
  output logic            cfg_rvalid,
  output logic [3:0]      cfg_event,

  // CONTROLS
  output logic            link_enable,
  output logic            commit,
  output logic            btest_start,
  output logic            list_write,
  output logic [7:0][7:0] tx_list,
  output logic [7:0][7:0] rx_list,

  // STATUS
  input  logic [1:0]      link_state,
  input  logic            step_busy,
  input  logic            at_target,
  input  logic            stop_sent,
  input  logic            partner_stop,
  input  logic            btest_running,
  input  logic            btest_done,
  input  logic            btest_untested,
  input  logic [3:0]      last_step,
  input  logic [1:0]      last_result,
  input  logic            crc_error,
  input  logic            step_done,
  input  logic            step_failed,
  input  logic            link_lost,
  input  logic            lane_error_event,
  input  logic [511:0]    rx_sel_live,
  input  logic [543:0]    tx_sel_live,

  // LANE COUNTERS
  output logic [7:0]      count_select,
  output logic            count_clear,
  input  logic [7:0]      count_value
);

  localparam logic [7:0] ADDR_CTRL    = 8'h90;
  localparam logic [7:0] ADDR_STATUS  = 8'h91;
  localparam logic [7:0] ADDR_COMMIT  = 8'h92;
  localparam logic [7:0] ADDR_CRC_ERR = 8'h93;
  localparam logic [7:0] ADDR_BTEST   = 8'h94;
  localparam logic [7:0] ADDR_EVENT   = 8'h95;
  localparam logic [7:0] ADDR_TX_LIST = 8'hA0;
  localparam logic [7:0] ADDR_RX_LIST = 8'hA8;
  localparam logic [7:0] ADDR_TX_SEL  = 8'hC0;
  localparam logic [7:0] ADDR_RX_SEL  = 8'hD8;

  // REQUEST REGISTER
  // Each request is registered at the edge that samples it and acts at the next edge, so that no
  // port path reaches the register decode or the read multiplexers.
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [7:0]  request_data;

  // The request flag takes the port reset itself, so that a request in the first cycle after reset
  // is taken. It acts one edge later, when the registered reset has also risen.
  always_ff @(posedge clk) begin
    request_valid <= rst_n && cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_data  <= cfg_wdata[7:0];
    end
  end

  // DECODE
  logic write;
  logic read;
  logic lane_address;

  assign write        = request_valid && request_write;
  assign read         = request_valid && !request_write;
  assign lane_address = (request_addr < 8'(LANES));

  assign count_select = request_addr;
  assign count_clear  = write && lane_address;
  assign commit       = write && (request_addr == ADDR_COMMIT) && request_data[0];
  assign btest_start  = write && (request_addr == ADDR_BTEST) && request_data[0];
  assign list_write   = write && (request_addr[7:4] == 4'hA);

  // REGISTERS
  logic [15:0] crc_count;
  logic [3:0]  event_bits;
  logic [3:0]  event_set;

  assign event_set = {lane_error_event, step_failed || link_lost, step_done, crc_error};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_enable <= 1'b0;
      crc_count   <= '0;
      event_bits  <= '0;
      for (int e = 0; e < MAX_FAILED; e++) begin
        tx_list[e] <= BOND_NONE;
        rx_list[e] <= BOND_NONE;
      end
    end else begin
      if (write && request_addr == ADDR_CTRL) begin
        link_enable <= request_data[0];
      end

      // A clear and an error in the same cycle leave a count of 1.
      if (write && request_addr == ADDR_CRC_ERR) begin
        crc_count <= 16'(crc_error);
      end else if (crc_error && crc_count != 16'hFFFF) begin
        crc_count <= crc_count + 16'd1;
      end

      // An event in the cycle of its clear stays set.
      if (write && request_addr == ADDR_EVENT) begin
        event_bits <= (event_bits & ~request_data[3:0]) | event_set;
      end else begin
        event_bits <= event_bits | event_set;
      end

      if (write && request_addr[7:3] == ADDR_TX_LIST[7:3]) begin
        tx_list[request_addr[2:0]] <= request_data[7:0];
      end
      if (write && request_addr[7:3] == ADDR_RX_LIST[7:3]) begin
        rx_list[request_addr[2:0]] <= request_data[7:0];
      end
    end
  end

  assign cfg_event = event_bits;

  // READ DATA
  // The value is registered at the edge after the request. The lane block registers its counter
  // at the same edge, and the output picks one of the two.
  logic [31:0] value;
  logic [4:0]  tx_word_index;
  logic [3:0]  rx_word_index;

  assign tx_word_index = 5'(request_addr - ADDR_TX_SEL);
  assign rx_word_index = 4'(request_addr - ADDR_RX_SEL);

  always_comb begin
    value = '0;
    if (request_addr >= ADDR_TX_SEL && request_addr <= ADDR_TX_SEL + 8'd16) begin
      value = tx_sel_live[32*tx_word_index +: 32];
    end else if (request_addr >= ADDR_RX_SEL && request_addr <= ADDR_RX_SEL + 8'd15) begin
      value = rx_sel_live[32*rx_word_index +: 32];
    end else begin
      unique case (request_addr)
        ADDR_CTRL:    value[0]     = link_enable;
        ADDR_STATUS:  value[13:0]  = {last_result, last_step, btest_done, btest_running, partner_stop,
                                      stop_sent, at_target, step_busy, link_state};
        ADDR_CRC_ERR: value[15:0]  = crc_count;
        ADDR_BTEST:   value[2:0]   = {btest_untested, btest_done, btest_running};
        ADDR_EVENT:   value[3:0]   = event_bits;
        default: begin
          if (request_addr[7:3] == ADDR_TX_LIST[7:3]) begin
            value[7:0] = tx_list[request_addr[2:0]];
          end else if (request_addr[7:3] == ADDR_RX_LIST[7:3]) begin
            value[7:0] = rx_list[request_addr[2:0]];
          end
        end
      endcase
    end
  end

  logic        lane_read;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_rvalid <= 1'b0;
      lane_read  <= 1'b0;
      read_value <= '0;
    end else begin
      cfg_rvalid <= read && rst_n;
      if (read) begin
        lane_read  <= lane_address;
        read_value <= value;
      end
    end
  end

  assign cfg_rdata = lane_read ? {24'h0, count_value} : read_value;

endmodule
