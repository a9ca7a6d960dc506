// Mixer of the delayed rx sample with the conjugate of the combined tone, rounded and saturated.
module echo_mixer
  import egs_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic signed [RX_WIDTH-1:0]      rx_i,          // captured sample
  input  logic signed [RX_WIDTH-1:0]      rx_q,
  input  logic                            rx_valid,
  input  logic signed [TOP_SUM_WIDTH-1:0] combined_i,    // C
  input  logic signed [TOP_SUM_WIDTH-1:0] combined_q,    // S
  output logic signed [TX_WIDTH-1:0]      tx_i,
  output logic signed [TX_WIDTH-1:0]      tx_q,
  output logic                            tx_valid
);

  // The captured sample is one cycle past the rx pins and the combined sum one cycle past the
  // partition pins, so the sample waits exactly the partition's tone latency.
  localparam int SAMPLE_DELAY = PARTITION_TONE_LATENCY;
  localparam int PIECES = 3;
  localparam int PIECE_WIDTH = TOP_SUM_WIDTH / PIECES;
  localparam int PIECE_PRODUCT_WIDTH = RX_WIDTH + PIECE_WIDTH;
  localparam int TOTAL_WIDTH = RX_WIDTH + TOP_SUM_WIDTH + 1;
  localparam int SHIFT = 17;
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH - SHIFT;
  localparam int CARRY_WIDTH = 4;
  localparam int LOWER_WIDTH = SHIFT + CARRY_WIDTH;
  localparam logic signed [ROUNDED_WIDTH-1:0] TX_MAX = ROUNDED_WIDTH'((1 << (TX_WIDTH - 1)) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] TX_MIN = -ROUNDED_WIDTH'(1 << (TX_WIDTH - 1));

  // SAMPLE DELAY
  logic [SAMPLE_DELAY-1:0][RX_WIDTH-1:0] delayed_i;
  logic [SAMPLE_DELAY-1:0][RX_WIDTH-1:0] delayed_q;
  logic [SAMPLE_DELAY-1:0]               delayed_valid;
  logic signed [RX_WIDTH-1:0]            sample_i;
  logic signed [RX_WIDTH-1:0]            sample_q;

  always_ff @(posedge clk) begin
    delayed_i <= {delayed_i[SAMPLE_DELAY-2:0], rx_i};
    delayed_q <= {delayed_q[SAMPLE_DELAY-2:0], rx_q};
  end

  assign sample_i = delayed_i[SAMPLE_DELAY-1];
  assign sample_q = delayed_q[SAMPLE_DELAY-1];

  // PRODUCTS
  // Each 12x24 product is cut into three 12x8 products, the lower two pieces of the tone taken
  // as unsigned, so that one cycle holds a short multiplier.
  logic signed [PIECES-1:0][PIECE_PRODUCT_WIDTH-1:0] i_cosine;
  logic signed [PIECES-1:0][PIECE_PRODUCT_WIDTH-1:0] q_sine;
  logic signed [PIECES-1:0][PIECE_PRODUCT_WIDTH-1:0] q_cosine;
  logic signed [PIECES-1:0][PIECE_PRODUCT_WIDTH-1:0] i_sine;

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    logic signed [PIECE_WIDTH:0] cosine_piece;
    logic signed [PIECE_WIDTH:0] sine_piece;

    if (piece == PIECES - 1) begin : g_signed
      assign cosine_piece = {combined_i[TOP_SUM_WIDTH-1], combined_i[TOP_SUM_WIDTH-1 -: PIECE_WIDTH]};
      assign sine_piece = {combined_q[TOP_SUM_WIDTH-1], combined_q[TOP_SUM_WIDTH-1 -: PIECE_WIDTH]};
    end else begin : g_unsigned
      assign cosine_piece = {1'b0, combined_i[piece*PIECE_WIDTH +: PIECE_WIDTH]};
      assign sine_piece = {1'b0, combined_q[piece*PIECE_WIDTH +: PIECE_WIDTH]};
    end

    always_ff @(posedge clk) begin
      i_cosine[piece] <= PIECE_PRODUCT_WIDTH'(sample_i) * PIECE_PRODUCT_WIDTH'(cosine_piece);
      q_sine[piece] <= PIECE_PRODUCT_WIDTH'(sample_q) * PIECE_PRODUCT_WIDTH'(sine_piece);
      q_cosine[piece] <= PIECE_PRODUCT_WIDTH'(sample_q) * PIECE_PRODUCT_WIDTH'(cosine_piece);
      i_sine[piece] <= PIECE_PRODUCT_WIDTH'(sample_i) * PIECE_PRODUCT_WIDTH'(sine_piece);
    end
  end

  // SUMS AND ROUNDING
  // The sum is cut at the rounding point. The bits below it, with the rounding half, give only a
  // signed carry (-3 to 6) that the next stage adds to the bits above it.
  logic [LOWER_WIDTH-1:0]                lower_i;
  logic [LOWER_WIDTH-1:0]                lower_q;
  logic signed [ROUNDED_WIDTH-1:0]       upper_i;
  logic signed [ROUNDED_WIDTH-1:0]       upper_q;
  logic [CARRY_WIDTH-1:0]                carry_i;
  logic [CARRY_WIDTH-1:0]                carry_q;
  logic signed [ROUNDED_WIDTH-1:0]       partial_i;
  logic signed [ROUNDED_WIDTH-1:0]       partial_q;
  logic                                  product_valid;
  logic                                  partial_valid;

  logic signed [TOTAL_WIDTH-1:0] weighted_i_cosine;
  logic signed [TOTAL_WIDTH-1:0] weighted_q_sine;
  logic signed [TOTAL_WIDTH-1:0] weighted_q_cosine;
  logic signed [TOTAL_WIDTH-1:0] weighted_i_sine;

  always_comb begin
    lower_i = LOWER_WIDTH'(1) << (SHIFT - 1);
    lower_q = LOWER_WIDTH'(1) << (SHIFT - 1);
    upper_i = '0;
    upper_q = '0;
    for (int piece = 0; piece < PIECES; piece++) begin
      weighted_i_cosine = TOTAL_WIDTH'($signed(i_cosine[piece])) <<< (piece * PIECE_WIDTH);
      weighted_q_sine = TOTAL_WIDTH'($signed(q_sine[piece])) <<< (piece * PIECE_WIDTH);
      weighted_q_cosine = TOTAL_WIDTH'($signed(q_cosine[piece])) <<< (piece * PIECE_WIDTH);
      weighted_i_sine = TOTAL_WIDTH'($signed(i_sine[piece])) <<< (piece * PIECE_WIDTH);
      lower_i = lower_i + LOWER_WIDTH'(weighted_i_cosine[SHIFT-1:0]);
      lower_i = lower_i + LOWER_WIDTH'(weighted_q_sine[SHIFT-1:0]);
      lower_q = lower_q + LOWER_WIDTH'(weighted_q_cosine[SHIFT-1:0]);
      lower_q = lower_q - LOWER_WIDTH'(weighted_i_sine[SHIFT-1:0]);
      upper_i = upper_i + weighted_i_cosine[TOTAL_WIDTH-1:SHIFT];
      upper_i = upper_i + weighted_q_sine[TOTAL_WIDTH-1:SHIFT];
      upper_q = upper_q + weighted_q_cosine[TOTAL_WIDTH-1:SHIFT];
      upper_q = upper_q - weighted_i_sine[TOTAL_WIDTH-1:SHIFT];
    end
  end

  always_ff @(posedge clk) begin
    carry_i <= lower_i[SHIFT +: CARRY_WIDTH];
    carry_q <= lower_q[SHIFT +: CARRY_WIDTH];
    partial_i <= upper_i;
    partial_q <= upper_q;
  end

  // SATURATION
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;
  logic signed [TX_WIDTH-1:0]      saturated_i;
  logic signed [TX_WIDTH-1:0]      saturated_q;

  assign rounded_i = partial_i + ROUNDED_WIDTH'($signed(carry_i));
  assign rounded_q = partial_q + ROUNDED_WIDTH'($signed(carry_q));

  always_comb begin
    if (rounded_i > TX_MAX) begin
      saturated_i = TX_MAX[TX_WIDTH-1:0];
    end else if (rounded_i < TX_MIN) begin
      saturated_i = TX_MIN[TX_WIDTH-1:0];
    end else begin
      saturated_i = rounded_i[TX_WIDTH-1:0];
    end
    if (rounded_q > TX_MAX) begin
      saturated_q = TX_MAX[TX_WIDTH-1:0];
    end else if (rounded_q < TX_MIN) begin
      saturated_q = TX_MIN[TX_WIDTH-1:0];
    end else begin
      saturated_q = rounded_q[TX_WIDTH-1:0];
    end
  end

  // VALID AND OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid <= '0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      delayed_valid <= {delayed_valid[SAMPLE_DELAY-2:0], rx_valid};
      product_valid <= delayed_valid[SAMPLE_DELAY-1];
      partial_valid <= product_valid;
      tx_valid <= partial_valid;
    end
  end

  // A short reset leaves old samples in the delay line, so tx is forced to zero while invalid
  always_ff @(posedge clk) begin
    if (rst || !partial_valid) begin
      tx_i <= '0;
      tx_q <= '0;
    end else begin
      tx_i <= saturated_i;
      tx_q <= saturated_q;
    end
  end

endmodule
