// Quarter-wave sine and cosine of a 32-bit phase with first-order correction.
module sine_cosine
  import egs_pkg::*;
(
  input  logic                          clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PHASE_WIDTH-1:0]        phase,     // bits 11:0 are dropped
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [SINE_WIDTH-1:0]  sine,
  output logic signed [SINE_WIDTH-1:0]  cosine
);

  localparam int CORRECTION_SCALE = 6434;                // pi/2 x 2^12
  localparam int CORRECTION_WIDTH = 16;
  localparam int SUM_WIDTH = 40;
  localparam logic [SUM_WIDTH-1:0] HALF = 40'd4194304;   // 2^22

  // STAGE 1: TABLE LOOKUP AND CORRECTION SLOPE
  logic [7:0]               address;
  logic [9:0]               residue;
  logic signed [10:0]       offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0]       offset_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TABLE_WIDTH-1:0]   sine_lookup;
  logic [TABLE_WIDTH-1:0]   cosine_lookup;

  assign address = phase[29:22];
  assign residue = phase[21:12];

  // 2r + 1 - 1024, the residue from the middle of the table step
  assign offset = {~residue[9], residue[8:0], 1'b1};

  assign offset_product = offset * $signed(14'(CORRECTION_SCALE));

  quarter_wave_table u_sine_table (
    .address (address),
    .value   (sine_lookup)
  );

  quarter_wave_table u_cosine_table (
    .address (~address),
    .value   (cosine_lookup)
  );

  logic [1:0]                          quadrant_1;
  logic [TABLE_WIDTH-1:0]              sine_entry_1;
  logic [TABLE_WIDTH-1:0]              cosine_entry_1;
  logic signed [CORRECTION_WIDTH-1:0] slope_1;

  always_ff @(posedge clk) begin
    quadrant_1 <= phase[31:30];
    sine_entry_1 <= sine_lookup;
    cosine_entry_1 <= cosine_lookup;
    slope_1 <= offset_product[23:8];
  end

  // STAGE 2: CORRECTION PRODUCTS TO CARRY-SAVE FORM
  // Each corrected value is one carry-save sum with a row per table bit. A row holds the sign bit
  // of m inverted (sine) or its low bits inverted (cosine, which subtracts), and the constant row
  // cancels the offsets this adds. The cosine rounds with 2^22 - 1, because
  // ca - floor((x + 2^22) / 2^23) equals floor((ca 2^23 - x + 2^22 - 1) / 2^23).
  localparam int ROWS = TABLE_WIDTH + 2;
  localparam logic [SUM_WIDTH-1:0] ROW_OFFSETS = SUM_WIDTH'(((64'd1 << TABLE_WIDTH) - 1) << (CORRECTION_WIDTH - 1));
  localparam logic [SUM_WIDTH-1:0] SINE_CONSTANT = HALF - ROW_OFFSETS;
  localparam logic [SUM_WIDTH-1:0] COSINE_CONSTANT = HALF - SUM_WIDTH'(1) + SUM_WIDTH'((64'd1 << TABLE_WIDTH) - 1) - ROW_OFFSETS;

  logic [ROWS-1:0][SUM_WIDTH-1:0] sine_rows;
  logic [ROWS-1:0][SUM_WIDTH-1:0] cosine_rows;
  logic [SUM_WIDTH-1:0]           sine_tree_sum;
  logic [SUM_WIDTH-1:0]           sine_tree_carry;
  logic [SUM_WIDTH-1:0]           cosine_tree_sum;
  logic [SUM_WIDTH-1:0]           cosine_tree_carry;

  for (genvar bit_index = 0; bit_index < TABLE_WIDTH; bit_index++) begin : g_row
    logic                        sine_select;
    logic                        cosine_select;
    logic [CORRECTION_WIDTH-1:0] sine_row;
    logic [CORRECTION_WIDTH-1:0] cosine_row;

    assign sine_select = cosine_entry_1[bit_index];
    assign cosine_select = sine_entry_1[bit_index];
    assign sine_row = {~(sine_select & slope_1[CORRECTION_WIDTH-1]), sine_select ? slope_1[CORRECTION_WIDTH-2:0] : '0};
    assign cosine_row = {cosine_select & slope_1[CORRECTION_WIDTH-1], ~(cosine_select ? slope_1[CORRECTION_WIDTH-2:0] : '0)};
    assign sine_rows[bit_index] = SUM_WIDTH'(sine_row) << bit_index;
    assign cosine_rows[bit_index] = SUM_WIDTH'(cosine_row) << bit_index;
  end

  assign sine_rows[TABLE_WIDTH] = {2'b00, sine_entry_1, 23'd0};
  assign sine_rows[TABLE_WIDTH+1] = SINE_CONSTANT;
  assign cosine_rows[TABLE_WIDTH] = {2'b00, cosine_entry_1, 23'd0};
  assign cosine_rows[TABLE_WIDTH+1] = COSINE_CONSTANT;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_sine_tree (
    .rows  (sine_rows),
    .sum   (sine_tree_sum),
    .carry (sine_tree_carry)
  );

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_cosine_tree (
    .rows  (cosine_rows),
    .sum   (cosine_tree_sum),
    .carry (cosine_tree_carry)
  );

  logic [1:0]           quadrant_2;
  logic [SUM_WIDTH-1:0] sine_sum_2;
  logic [SUM_WIDTH-1:0] sine_carry_2;
  logic [SUM_WIDTH-1:0] cosine_sum_2;
  logic [SUM_WIDTH-1:0] cosine_carry_2;

  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    sine_sum_2 <= sine_tree_sum;
    sine_carry_2 <= sine_tree_carry;
    cosine_sum_2 <= cosine_tree_sum;
    cosine_carry_2 <= cosine_tree_carry;
  end

  // STAGE 3: CORRECTED QUARTER-WAVE VALUES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] sine_total;
  logic [SUM_WIDTH-1:0] cosine_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sine_total = sine_sum_2 + sine_carry_2;
  assign cosine_total = cosine_sum_2 + cosine_carry_2;

  logic [1:0]                   quadrant_3;
  logic signed [SINE_WIDTH-1:0] sine_first;
  logic signed [SINE_WIDTH-1:0] cosine_first;

  always_ff @(posedge clk) begin
    quadrant_3 <= quadrant_2;
    sine_first <= sine_total[39:23];
    cosine_first <= cosine_total[39:23];
  end

  // STAGE 4: QUADRANT MAP
  always_ff @(posedge clk) begin
    case (quadrant_3)
      2'd0: begin
        sine <= sine_first;
        cosine <= cosine_first;
      end
      2'd1: begin
        sine <= cosine_first;
        cosine <= -sine_first;
      end
      2'd2: begin
        sine <= -sine_first;
        cosine <= -cosine_first;
      end
      default: begin
        sine <= -cosine_first;
        cosine <= sine_first;
      end
    endcase
  end

endmodule
