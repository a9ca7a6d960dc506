// Phase increment of one target, round(slope x delay / 2^12) + doppler, in three stages.
module increment_multiplier
  import egs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          launch,
  input  logic                          launch_chirp,
  input  logic                          launch_fraction,
  input  logic signed [SLOPE_WIDTH-1:0] slope,
  input  logic [DELAY_WIDTH-1:0]        delay,
  input  logic [PHASE_WIDTH-1:0]        doppler,
  output logic                          result_valid,
  output logic                          result_chirp,
  output logic                          result_fraction,
  output logic [PHASE_WIDTH-1:0]        result
);

  // Bits 43:12 of the rounded sum are the increment, modular in 32 bits
  localparam int WIDTH = PHASE_WIDTH + 12;
  localparam int ROWS = DELAY_WIDTH + 2;

  // STAGE 1: OPERANDS
  logic                          valid_1;
  logic                          chirp_1;
  logic                          fraction_1;
  logic signed [SLOPE_WIDTH-1:0] slope_1;
  logic [DELAY_WIDTH-1:0]        delay_1;
  logic [PHASE_WIDTH-1:0]        doppler_1;

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= launch;
  end

  // Each stage's data registers load only with a job, which comes a few times a chirp
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (launch),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    chirp_1 <= launch_chirp;
    fraction_1 <= launch_fraction;
    slope_1 <= slope;
    delay_1 <= delay;
    doppler_1 <= doppler;
  end

  // STAGE 2: PARTIAL PRODUCTS TO CARRY-SAVE FORM
  // Each row carries its sign bit inverted instead of a sign extension, which adds 2^31 to the row.
  // The constant row takes those offsets back together with the rounding term.
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(2048) - WIDTH'(((64'd1 << DELAY_WIDTH) - 1) << (SLOPE_WIDTH - 1));

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;

  for (genvar bit_index = 0; bit_index < DELAY_WIDTH; bit_index++) begin : g_row
    logic [SLOPE_WIDTH-1:0] row;

    assign row = {~(delay_1[bit_index] & slope_1[SLOPE_WIDTH-1]), delay_1[bit_index] ? slope_1[SLOPE_WIDTH-2:0] : '0};
    assign rows[bit_index] = WIDTH'(row) << bit_index;
  end

  assign rows[DELAY_WIDTH] = {doppler_1, 12'd0};
  assign rows[DELAY_WIDTH+1] = CONSTANT;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic             valid_2;
  logic             chirp_2;
  logic             fraction_2;
  logic [WIDTH-1:0] sum_2;
  logic [WIDTH-1:0] carry_2;

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (valid_1),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    chirp_2 <= chirp_1;
    fraction_2 <= fraction_1;
    sum_2 <= tree_sum;
    carry_2 <= tree_carry;
  end

  // STAGE 3: CARRY-PROPAGATE ADD
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = sum_2 + carry_2;

  assign result_valid = valid_2;
  assign result_chirp = chirp_2;
  assign result_fraction = fraction_2;
  assign result = total[WIDTH-1:12];

endmodule
