// Request and acknowledge handshake that carries one APB access at a time into the core domain.
module lrc_top_apb_bridge (
  input  logic        scan_en,

  // APB DOMAIN
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        issue,
  input  logic [13:2] apb_paddr,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic        handshake_idle,
  output logic [31:0] handshake_rdata,
  output logic        handshake_err,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        request,
  output logic [11:0] request_addr,   // byte address bits 13:2
  output logic [7:0]  request_ports,  // tile ports of the access, one per channel
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic [31:0] response_rdata
);

  // APB SIDE

  logic        req_toggle;
  logic        reset_seen;
  logic        ack_toggle;
  logic        ack_sync;
  logic [11:0] addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;
  logic        hold_clk;

  // The request toggle is cleared only in the second cycle of an APB reset. By then the core
  // side has seen the reset through its own synchronizer, so it never takes the falling toggle
  // for a new request and repeats the last access.
  always_ff @(posedge apb_clk) begin
    reset_seen <= !apb_rst_n;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (reset_seen) begin
        req_toggle <= 1'b0;
      end
    end else if (issue) begin
      req_toggle <= !req_toggle;
    end
  end

  lrc_clock_gate u_hold_gate (
    .clk         (apb_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    addr_hold  <= apb_paddr;
    write_hold <= apb_pwrite;
    wdata_hold <= apb_pwdata;
  end

  lrc_sync u_ack_sync (
    .clk      (apb_clk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  assign handshake_idle = (ack_sync == req_toggle);

  // CORE SIDE

  logic        req_sync;
  logic        apb_ready;
  logic        pending;
  logic        request_q;
  logic        accept;
  logic        answer;
  logic        refuse;
  logic [31:0] rdata_hold;
  logic        err_hold;
  logic        capture_clk;
  logic        answer_clk;

  lrc_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (req_toggle),
    .data_out (req_sync)
  );

  lrc_sync u_apb_ready_sync (
    .clk      (core_clk),
    .data_in  (apb_rst_n),
    .data_out (apb_ready)
  );

  assign accept = core_rst_n && apb_ready && (req_sync != ack_toggle) && !pending;
  assign answer = core_rst_n && apb_ready && pending && response;
  assign refuse = !core_rst_n && (req_sync != ack_toggle);

  // A request seen during core reset is answered with an error and never performed. During an
  // APB reset the acknowledge simply follows the request, and the access in progress is dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !apb_ready) begin
      ack_toggle <= req_sync;
      pending    <= 1'b0;
      request_q  <= 1'b0;
    end else begin
      request_q <= accept;
      if (accept) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending    <= 1'b0;
        ack_toggle <= !ack_toggle;
      end
    end
  end

  lrc_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The tile ports are decoded from the held access on its way in, so that the wide port
  // multiplexers of the master start from a register.
  always_ff @(posedge capture_clk) begin
    request_addr  <= addr_hold;
    request_ports <= lrc_addr_pkg::access_ports(addr_hold, write_hold, wdata_hold[7:0]);
    request_write <= write_hold;
    request_wdata <= wdata_hold;
  end

  lrc_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer || refuse),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rdata_hold <= refuse ? 32'd0 : response_rdata;
    err_hold   <= refuse;
  end

  assign request         = request_q;
  assign handshake_rdata = rdata_hold;
  assign handshake_err   = err_hold;

endmodule
