// Transmit crossbar: 136 bond selects, lane patterns by mode and the bond_tx register.
module lrc_tile_tx_xbar
  import lrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [FLIT_BITS-1:0]       flit,             // T3
  input  logic                       select_write,
  input  logic [7:0]                 select_bond,
  input  logic [3:0]                 select_value,
  input  logic                       select_identity,
  input  logic [2:0]                 mode,
  input  logic [1:0]                 background,       // bond-test pattern
  input  logic [15:0]                word,
  input  logic [SLOT_BITS-1:0]       prbs,             // lane generators, train inversion applied
  output logic [LANES*SEL_BITS-1:0]  select_live,
  output logic                       train_invert,
  output logic [SLOT_BITS-1:0]       bond_tx           // T4
);

  logic [1:0] train_slot;
  logic       late_before;
  logic       late_start;

  // TRAIN SLOT COUNT
  // The first form complements odd slots and the second slots 2 and 3 of every four. Each form's
  // count starts at 0 in its first slot, which goes out uncomplemented.
  assign late_start = (mode == TX_TRAIN_LATE) && !late_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_slot  <= '0;
      late_before <= 1'b0;
    end else begin
      if (mode != TX_TRAIN && mode != TX_TRAIN_LATE) begin
        train_slot <= '0;
      end else if (late_start) begin
        train_slot <= 2'd1;
      end else begin
        train_slot <= train_slot + 2'd1;
      end
      late_before <= (mode == TX_TRAIN_LATE);
    end
  end

  assign train_invert = ((mode == TX_TRAIN) && train_slot[0])
                     || ((mode == TX_TRAIN_LATE) && !late_start && train_slot[1]);

  for (genvar j = 0; j < LANES; j++) begin : g_bond
    localparam logic [3:0] IDENTITY = (j < DATA_LANES) ? 4'd0 : SEL_IDLE;

    logic       written;
    logic       load;
    logic [3:0] select;
    logic       carries;
    logic [1:0] carried;
    logic [1:0] pattern;
    logic [1:0] lane_next;

    assign written = select_write && (select_bond == 8'(j));
    assign load    = !rst_n || select_identity || written;

    // SELECT REGISTER

    always_ff @(posedge clk) begin
      if (load) begin
        if (!rst_n || select_identity) begin
          select <= IDENTITY;
        end else begin
          select <= select_value;
        end
      end
    end

    assign select_live[4*j +: 4] = select;

    // NINE-WAY MUX
    // A select that names no position, out of range at either end, leaves the bond idle.
    always_comb begin
      carries = 1'b0;
      carried = '0;
      for (int s = 0; s <= MAX_SHIFT; s++) begin
        if (j - s >= 0 && j - s < DATA_LANES) begin
          carries |= select == 4'(s);
          carried |= flit[2*(j-s) +: 2] & {2{select == 4'(s)}};
        end
      end
    end

    // MODES
    assign pattern = prbs[2*j +: 2];

    always_comb begin
      case (mode)
        TX_NORMAL: lane_next = carries ? carried : pattern;
        TX_WORD:   lane_next = {word[8 + j%8], word[j%8]};
        TX_BTEST:  lane_next = background[1] ? pattern : {2{background[0]}};
        default:   lane_next = pattern;
      endcase
    end

    always_ff @(posedge clk) begin
      bond_tx[2*j +: 2] <= lane_next;
    end
  end

endmodule
