// Instantaneous frequency from the phase step between successive samples.
module frequency_estimator
  import egs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic signed [RX_WIDTH-1:0]        sample_i,
  input  logic signed [RX_WIDTH-1:0]        sample_q,
  input  logic                              sample_valid,
  output logic signed [COARSE_WIDTH-1:0]    coarse_frequency,
  output logic                              coarse_valid,
  output logic signed [FREQUENCY_WIDTH-1:0] early_frequency,
  output logic                              early_valid,
  output logic signed [FREQUENCY_WIDTH-1:0] frequency,
  output logic                              frequency_valid
);

  localparam int FULL_STAGES = CORDIC_ITERATIONS - 2;

  // Angle of each iteration, 2^-20 cycle
  function automatic logic [ANGLE_WIDTH-1:0] angle(input int iteration);
    unique case (iteration)
      0: return 20'd131072;
      1: return 20'd77376;
      2: return 20'd40884;
      3: return 20'd20753;
      4: return 20'd10417;
      5: return 20'd5213;
      6: return 20'd2607;
      7: return 20'd1304;
      8: return 20'd652;
      9: return 20'd326;
      10: return 20'd163;
      11: return 20'd81;
      12: return 20'd41;
      default: return 20'd20;
    endcase
  endfunction

  localparam logic [ANGLE_WIDTH-1:0] HALF_CYCLE = 20'h80000;

  // PREVIOUS SAMPLE
  // Three times and minus the previous sample are registered with it, so that every product
  // digit below is a plain selection.
  localparam int MULTIPLE_WIDTH = RX_WIDTH + 2;

  logic signed [RX_WIDTH-1:0]       previous_i;
  logic signed [RX_WIDTH-1:0]       previous_q;
  logic signed [MULTIPLE_WIDTH-1:0] previous_i_triple;
  logic signed [MULTIPLE_WIDTH-1:0] previous_q_triple;
  logic signed [MULTIPLE_WIDTH-1:0] previous_i_negative;
  logic signed [MULTIPLE_WIDTH-1:0] previous_q_negative;
  logic                             previous_valid;

  always_ff @(posedge clk) begin
    previous_i <= sample_i;
    previous_q <= sample_q;
    previous_i_triple <= (MULTIPLE_WIDTH'(sample_i) <<< 1) + MULTIPLE_WIDTH'(sample_i);
    previous_q_triple <= (MULTIPLE_WIDTH'(sample_q) <<< 1) + MULTIPLE_WIDTH'(sample_q);
    previous_i_negative <= -MULTIPLE_WIDTH'(sample_i);
    previous_q_negative <= -MULTIPLE_WIDTH'(sample_q);
  end

  always_ff @(posedge clk) begin
    if (rst)
      previous_valid <= 1'b0;
    else
      previous_valid <= sample_valid;
  end

  // PARTIAL PRODUCTS
  // The current sample is split into three 4-bit chunks, the top one signed, and each chunk into
  // two radix-4 digits. A chunk product is the previous sample times the chunk: two selected
  // multiples and one add. The 12 x 12 products take three cycles: chunk products, chunk sums
  // and the total.
  localparam int CHUNKS = 3;
  localparam int CHUNK_WIDTH = RX_WIDTH / CHUNKS;
  localparam int CHUNK_PRODUCT_WIDTH = RX_WIDTH + CHUNK_WIDTH;

  // Multiple of the previous sample for an unsigned digit 0 to 3
  function automatic logic signed [CHUNK_PRODUCT_WIDTH-1:0] unsigned_multiple(
    input logic signed [RX_WIDTH-1:0]       value,
    input logic signed [MULTIPLE_WIDTH-1:0] triple,
    input logic [1:0]                       digit
  );
    unique case (digit)
      2'd0: return '0;
      2'd1: return CHUNK_PRODUCT_WIDTH'(value);
      2'd2: return CHUNK_PRODUCT_WIDTH'(value) <<< 1;
      default: return CHUNK_PRODUCT_WIDTH'(triple);
    endcase
  endfunction

  // Multiple of the previous sample for a signed digit -2 to 1
  function automatic logic signed [CHUNK_PRODUCT_WIDTH-1:0] signed_multiple(
    input logic signed [RX_WIDTH-1:0]       value,
    input logic signed [MULTIPLE_WIDTH-1:0] negative,
    input logic [1:0]                       digit
  );
    unique case (digit)
      2'd0: return '0;
      2'd1: return CHUNK_PRODUCT_WIDTH'(value);
      2'd2: return CHUNK_PRODUCT_WIDTH'(negative) <<< 1;
      default: return CHUNK_PRODUCT_WIDTH'(negative);
    endcase
  endfunction

  logic signed [CHUNK_PRODUCT_WIDTH-1:0] product_ii [CHUNKS];
  logic signed [CHUNK_PRODUCT_WIDTH-1:0] product_qq [CHUNKS];
  logic signed [CHUNK_PRODUCT_WIDTH-1:0] product_qi [CHUNKS];
  logic signed [CHUNK_PRODUCT_WIDTH-1:0] product_iq [CHUNKS];
  logic                                  product_valid;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic [1:0]                            i_low;
    logic [1:0]                            i_high;
    logic [1:0]                            q_low;
    logic [1:0]                            q_high;
    logic signed [CHUNK_PRODUCT_WIDTH-1:0] ii_high;
    logic signed [CHUNK_PRODUCT_WIDTH-1:0] qq_high;
    logic signed [CHUNK_PRODUCT_WIDTH-1:0] qi_high;
    logic signed [CHUNK_PRODUCT_WIDTH-1:0] iq_high;

    assign i_low = sample_i[c*CHUNK_WIDTH +: 2];
    assign i_high = sample_i[c*CHUNK_WIDTH+2 +: 2];
    assign q_low = sample_q[c*CHUNK_WIDTH +: 2];
    assign q_high = sample_q[c*CHUNK_WIDTH+2 +: 2];

    if (c == CHUNKS - 1) begin : g_signed
      assign ii_high = signed_multiple(previous_i, previous_i_negative, i_high);
      assign qq_high = signed_multiple(previous_q, previous_q_negative, q_high);
      assign qi_high = signed_multiple(previous_i, previous_i_negative, q_high);
      assign iq_high = signed_multiple(previous_q, previous_q_negative, i_high);
    end else begin : g_unsigned
      assign ii_high = unsigned_multiple(previous_i, previous_i_triple, i_high);
      assign qq_high = unsigned_multiple(previous_q, previous_q_triple, q_high);
      assign qi_high = unsigned_multiple(previous_i, previous_i_triple, q_high);
      assign iq_high = unsigned_multiple(previous_q, previous_q_triple, i_high);
    end

    always_ff @(posedge clk) begin
      product_ii[c] <= unsigned_multiple(previous_i, previous_i_triple, i_low) + (ii_high <<< 2);
      product_qq[c] <= unsigned_multiple(previous_q, previous_q_triple, q_low) + (qq_high <<< 2);
      product_qi[c] <= unsigned_multiple(previous_i, previous_i_triple, q_low) + (qi_high <<< 2);
      product_iq[c] <= unsigned_multiple(previous_q, previous_q_triple, i_low) + (iq_high <<< 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= sample_valid && previous_valid;
  end

  // CHUNK SUMS
  logic signed [CHUNK_PRODUCT_WIDTH:0] real_chunk [CHUNKS];
  logic signed [CHUNK_PRODUCT_WIDTH:0] imaginary_chunk [CHUNKS];
  logic                                chunk_valid;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk_sum
    always_ff @(posedge clk) begin
      real_chunk[c] <= (CHUNK_PRODUCT_WIDTH+1)'(product_ii[c]) + (CHUNK_PRODUCT_WIDTH+1)'(product_qq[c]);
      imaginary_chunk[c] <= (CHUNK_PRODUCT_WIDTH+1)'(product_qi[c]) - (CHUNK_PRODUCT_WIDTH+1)'(product_iq[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= product_valid;
  end

  // CONJUGATE PRODUCT
  logic signed [PRODUCT_WIDTH-1:0] real_part;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_part;
  logic                            conjugate_valid;

  always_ff @(posedge clk) begin
    real_part <= (PRODUCT_WIDTH'(real_chunk[2]) <<< (2*CHUNK_WIDTH))
               + (PRODUCT_WIDTH'(real_chunk[1]) <<< CHUNK_WIDTH)
               + PRODUCT_WIDTH'(real_chunk[0]);
    imaginary_part <= (PRODUCT_WIDTH'(imaginary_chunk[2]) <<< (2*CHUNK_WIDTH))
                    + (PRODUCT_WIDTH'(imaginary_chunk[1]) <<< CHUNK_WIDTH)
                    + PRODUCT_WIDTH'(imaginary_chunk[0]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      conjugate_valid <= 1'b0;
    else
      conjugate_valid <= chunk_valid;
  end

  // CORDIC STAGES
  // As in cordic_iteration, a conditional add or subtract is one adder with a carry in.
  function automatic logic signed [CORDIC_WIDTH-1:0] add_or_subtract(
    input logic signed [CORDIC_WIDTH-1:0] left,
    input logic signed [CORDIC_WIDTH-1:0] right,
    input logic                           subtract
  );
    logic [CORDIC_WIDTH:0] total;
    total = {left, 1'b1} + {right ^ {CORDIC_WIDTH{subtract}}, subtract};
    return CORDIC_WIDTH'(total >> 1);
  endfunction

  logic signed [CORDIC_WIDTH-1:0] x_stage [FULL_STAGES+1];
  logic signed [CORDIC_WIDTH-1:0] y_stage [FULL_STAGES+1];
  // verilator lint_off UNUSEDSIGNAL
  logic        [ANGLE_WIDTH-1:0]  z_stage [CORDIC_ITERATIONS+1];
  // verilator lint_on UNUSEDSIGNAL
  logic                           valid_stage [CORDIC_ITERATIONS+1];
  logic                           left_half;

  // Pre-rotation into the right half plane
  assign left_half = real_part[PRODUCT_WIDTH-1];

  always_ff @(posedge clk) begin
    x_stage[0] <= add_or_subtract('0, CORDIC_WIDTH'(real_part), left_half);
    y_stage[0] <= add_or_subtract('0, CORDIC_WIDTH'(imaginary_part), left_half);
    z_stage[0] <= left_half ? HALF_CYCLE : '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_stage[0] <= 1'b0;
    else
      valid_stage[0] <= conjugate_valid;
  end

  for (genvar i = 0; i < FULL_STAGES; i++) begin : g_iteration
    cordic_iteration #(
      .SHIFT (i),
      .ANGLE (angle(i))
    ) u_iteration (
      .clk   (clk),
      .x_in  (x_stage[i]),
      .y_in  (y_stage[i]),
      .z_in  (z_stage[i]),
      .x_out (x_stage[i+1]),
      .y_out (y_stage[i+1]),
      .z_out (z_stage[i+1])
    );
  end

  // The last two iterations keep only what the angle needs
  logic                           below_last;
  logic signed [CORDIC_WIDTH-1:0] y_last;
  logic                           last_rotation_down;

  assign below_last = y_stage[FULL_STAGES][CORDIC_WIDTH-1];
  assign y_last = add_or_subtract(y_stage[FULL_STAGES], x_stage[FULL_STAGES] >>> FULL_STAGES, !below_last);

  always_ff @(posedge clk) begin
    last_rotation_down <= !y_last[CORDIC_WIDTH-1];
    z_stage[FULL_STAGES+1] <= z_stage[FULL_STAGES] + (below_last ? -angle(FULL_STAGES) : angle(FULL_STAGES));
  end

  always_ff @(posedge clk) begin
    z_stage[CORDIC_ITERATIONS] <= z_stage[FULL_STAGES+1] + (last_rotation_down ? angle(CORDIC_ITERATIONS-1) : -angle(CORDIC_ITERATIONS-1));
  end

  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_valid
    always_ff @(posedge clk) begin
      if (rst)
        valid_stage[i+1] <= 1'b0;
      else
        valid_stage[i+1] <= valid_stage[i];
    end
  end

  // OUTPUTS
  assign coarse_frequency = z_stage[COARSE_ITERATIONS][ANGLE_WIDTH-1 -: COARSE_WIDTH];
  assign coarse_valid = valid_stage[COARSE_ITERATIONS];
  assign early_frequency = z_stage[FRACTION_ITERATIONS][ANGLE_WIDTH-1 -: FREQUENCY_WIDTH];
  assign early_valid = valid_stage[FRACTION_ITERATIONS];
  assign frequency = z_stage[CORDIC_ITERATIONS][ANGLE_WIDTH-1 -: FREQUENCY_WIDTH];
  assign frequency_valid = valid_stage[CORDIC_ITERATIONS];

endmodule
