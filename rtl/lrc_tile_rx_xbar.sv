// Receive crossbar: 128 position selects and the R2 register.
module lrc_tile_rx_xbar
  import lrc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOT_BITS-1:0]            lagged_slot,
  input  logic                            select_write,
  input  logic [6:0]                      select_position,
  input  logic [3:0]                      select_value,
  input  logic                            select_identity,
  input  logic                            holdoff,
  input  logic [6:0]                      freeze_position,
  input  logic [3:0]                      freeze_select,
  output logic [DATA_LANES*SEL_BITS-1:0]  select_live,
  output logic [FLIT_BITS-1:0]            flit             // R2
);

  for (genvar p = 0; p < DATA_LANES; p++) begin : g_position
    logic          frozen;
    logic          written;
    logic          load;
    logic [3:0]    select;
    logic [3:0]    select_used;
    logic [1:0]    picked;

    assign frozen  = holdoff && (freeze_position == 7'(p));
    assign written = select_write && (select_position == 7'(p));
    assign load    = !rst_n || select_identity || frozen || written;

    // SELECT REGISTER

    always_ff @(posedge clk) begin
      if (load) begin
        if (!rst_n || select_identity) begin
          select <= '0;
        end else if (frozen) begin
          select <= freeze_select;
        end else begin
          select <= select_value;
        end
      end
    end

    assign select_live[4*p +: 4] = select;

    // NINE-WAY MUX
    // The stepping position takes its old select already in the hold-off cycle.
    assign select_used = frozen ? freeze_select : select;

    always_comb begin
      picked = '0;
      for (int s = 0; s <= MAX_SHIFT; s++) begin
        picked |= lagged_slot[2*(p+s) +: 2] & {2{select_used == 4'(s)}};
      end
    end

    always_ff @(posedge clk) begin
      flit[2*p +: 2] <= picked;
    end
  end

endmodule
