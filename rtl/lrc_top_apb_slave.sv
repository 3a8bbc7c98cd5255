// APB3 slave on apb_clk: protocol, address decode and the registers answered in the APB domain.
module lrc_top_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,     // released core reset, core domain
  input  logic        irq_core,       // interrupt level, core domain
  output logic        irq,

  output logic        issue,          // start of a handshake into the core domain
  input  logic        handshake_idle,
  input  logic [31:0] handshake_rdata,
  input  logic        handshake_err
);

  localparam logic [31:0] ID_VALUE = 32'h4C52_4301;

  // CROSSINGS INTO APB_CLK
  logic core_ready;

  lrc_sync u_core_ready_sync (
    .clk      (clk),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  lrc_sync u_irq_sync (
    .clk      (clk),
    .data_in  (irq_core),
    .data_out (irq)
  );

  // ADDRESS DECODE
  logic [7:0] tile_reg;
  logic       tile_reg_named;
  logic       hit_id;
  logic       hit_status;
  logic       hit_top;
  logic       hit_map;
  logic       hit_tile;
  logic       hit_core;

  assign tile_reg = apb_paddr[9:2];

  assign tile_reg_named = (tile_reg <= 8'h87)
                       || (tile_reg >= 8'h90 && tile_reg <= 8'h95)
                       || (tile_reg >= 8'hA0 && tile_reg <= 8'hAF)
                       || (tile_reg >= 8'hC0 && tile_reg <= 8'hD0)
                       || (tile_reg >= 8'hD8 && tile_reg <= 8'hE7);

  assign hit_id     = (apb_paddr[15:2] == 14'd0);
  assign hit_status = (apb_paddr[15:2] == 14'd1);
  assign hit_top    = (apb_paddr[15:5] == 11'd0) && (apb_paddr[4:3] != 2'b00);
  assign hit_map    = (apb_paddr[15:10] == 6'd0) && (apb_paddr[9] != apb_paddr[8]);
  assign hit_tile   = (apb_paddr[15:14] == 2'b00) && (apb_paddr[13] != apb_paddr[12]) && tile_reg_named;
  assign hit_core   = hit_top || hit_map || hit_tile;

  // ACCESS CONTROL
  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    ISSUE_WAIT = 2'd1,
    ACK_WAIT   = 2'd2
  } state_t;

  state_t      state;
  logic        pready_q;
  logic        setup;
  logic        respond;
  logic        respond_err;
  logic [31:0] respond_data;

  // The reset synchronizer holds this slave in reset through the first setup phase after
  // apb_rst_n rises. An access phase that finds the slave idle and answers nothing is that
  // missed access, so it is started one cycle late and completes with one wait state.
  assign setup = apb_psel && (!apb_penable || !pready_q) && (state == IDLE);

  always_comb begin
    issue        = 1'b0;
    respond      = 1'b0;
    respond_err  = 1'b0;
    respond_data = 32'd0;
    case (state)
      IDLE: begin
        if (setup) begin
          if (hit_id) begin
            respond      = 1'b1;
            respond_data = apb_pwrite ? 32'd0 : ID_VALUE;
          end else if (hit_status) begin
            respond      = 1'b1;
            respond_data = apb_pwrite ? 32'd0 : {31'd0, core_ready};
          end else if (!hit_core || !core_ready) begin
            respond      = 1'b1;
            respond_err  = 1'b1;
          end else begin
            issue        = handshake_idle;
          end
        end
      end
      ISSUE_WAIT: begin
        if (!core_ready) begin
          respond      = 1'b1;
          respond_err  = 1'b1;
        end else begin
          issue        = handshake_idle;
        end
      end
      ACK_WAIT: begin
        if (!core_ready) begin
          respond      = 1'b1;
          respond_err  = 1'b1;
        end else if (handshake_idle) begin
          respond      = 1'b1;
          respond_err  = handshake_err;
          respond_data = handshake_err ? 32'd0 : handshake_rdata;
        end
      end
      default: begin
        respond      = 1'b1;
        respond_err  = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (respond) begin
      state <= IDLE;
    end else if (issue) begin
      state <= ACK_WAIT;
    end else if (setup) begin
      state <= ISSUE_WAIT;
    end
  end

  // RESPONSE REGISTERS
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        prdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= respond;
      pslverr_q <= respond && respond_err;
    end
  end

  lrc_clock_gate u_prdata_gate (
    .clk         (clk),
    .enable      (respond || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!rst_n) begin
      prdata_q <= 32'd0;
    end else begin
      prdata_q <= respond_data;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
