// Scales a target's sine and cosine by its RCS amplitude.
module rcs_scaler
  import egs_pkg::*;
(
  input  logic                           clk,
  input  logic signed [SINE_WIDTH-1:0]   sine,
  input  logic signed [SINE_WIDTH-1:0]   cosine,
  input  logic [RCS_WIDTH-1:0]           rcs,
  output logic signed [SCALED_WIDTH-1:0] sine_scaled,
  output logic signed [SCALED_WIDTH-1:0] cosine_scaled
);

  // Bits 31:12 of the rounded product are the scaled value
  localparam int WIDTH = SCALED_WIDTH + 12;
  localparam int ROWS = RCS_WIDTH + 1;

  // STAGE 1: PARTIAL PRODUCTS TO CARRY-SAVE FORM
  // Each row carries its sign bit inverted instead of a sign extension, which adds 2^16 to the row.
  // The constant row takes those offsets back together with the rounding term.
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(2048) - WIDTH'(((64'd1 << RCS_WIDTH) - 1) << (SINE_WIDTH - 1));

  logic [ROWS-1:0][WIDTH-1:0] sine_rows;
  logic [ROWS-1:0][WIDTH-1:0] cosine_rows;
  logic [WIDTH-1:0]           sine_tree_sum;
  logic [WIDTH-1:0]           sine_tree_carry;
  logic [WIDTH-1:0]           cosine_tree_sum;
  logic [WIDTH-1:0]           cosine_tree_carry;

  for (genvar bit_index = 0; bit_index < RCS_WIDTH; bit_index++) begin : g_row
    logic                  select;
    logic [SINE_WIDTH-1:0] sine_row;
    logic [SINE_WIDTH-1:0] cosine_row;

    assign select = rcs[bit_index];
    assign sine_row = {~(select & sine[SINE_WIDTH-1]), select ? sine[SINE_WIDTH-2:0] : '0};
    assign cosine_row = {~(select & cosine[SINE_WIDTH-1]), select ? cosine[SINE_WIDTH-2:0] : '0};
    assign sine_rows[bit_index] = WIDTH'(sine_row) << bit_index;
    assign cosine_rows[bit_index] = WIDTH'(cosine_row) << bit_index;
  end

  assign sine_rows[RCS_WIDTH] = CONSTANT;
  assign cosine_rows[RCS_WIDTH] = CONSTANT;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_sine_tree (
    .rows  (sine_rows),
    .sum   (sine_tree_sum),
    .carry (sine_tree_carry)
  );

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_cosine_tree (
    .rows  (cosine_rows),
    .sum   (cosine_tree_sum),
    .carry (cosine_tree_carry)
  );

  logic [WIDTH-1:0] sine_sum_1;
  logic [WIDTH-1:0] sine_carry_1;
  logic [WIDTH-1:0] cosine_sum_1;
  logic [WIDTH-1:0] cosine_carry_1;

  always_ff @(posedge clk) begin
    sine_sum_1 <= sine_tree_sum;
    sine_carry_1 <= sine_tree_carry;
    cosine_sum_1 <= cosine_tree_sum;
    cosine_carry_1 <= cosine_tree_carry;
  end

  // STAGE 2: CARRY-PROPAGATE ADD
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] sine_total;
  logic [WIDTH-1:0] cosine_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sine_total = sine_sum_1 + sine_carry_1;
  assign cosine_total = cosine_sum_1 + cosine_carry_1;

  always_ff @(posedge clk) begin
    sine_scaled <= sine_total[WIDTH-1:12];
    cosine_scaled <= cosine_total[WIDTH-1:12];
  end

endmodule
