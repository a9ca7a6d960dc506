// Ramp start detection on the coarse frequency, with start fraction, dwell count and ramp statistics.
module ramp_detector
  import egs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic signed [COARSE_WIDTH-1:0]     coarse_frequency,
  input  logic                               coarse_valid,
  input  logic signed [FREQUENCY_WIDTH-1:0]  early_frequency,
  input  logic                               early_valid,
  input  logic [COARSE_WIDTH-1:0]            detect_threshold,
  input  logic [DWELL_WIDTH-1:0]             min_dwell,
  input  logic [3:0]                         segment_shift,
  input  logic [2:0]                         smooth_shift,
  output logic                               ramp_start,
  output logic                               ramp_start_fine,
  output logic [FRACTION_WIDTH-1:0]          start_fraction,
  output logic                               start_fraction_valid,
  output logic [3:0]                         ramp_shift,
  output logic [2:0]                         ramp_smooth,
  output logic                               ramp_seen,
  output logic [31:0]                        ramp_count,
  output logic [23:0]                        ramp_period
);

  localparam int PERIOD_WIDTH = 24;
  localparam int FINE_DELAY = CORDIC_ITERATIONS - COARSE_ITERATIONS - 1;
  localparam int EARLY_DELAY = FRACTION_ITERATIONS - COARSE_ITERATIONS - 1;
  localparam logic [3:0] SHORTEST_SHIFT = 4'd5;
  localparam logic [2:0] RESET_SMOOTH = 3'd2;

  // FREQUENCY FALL
  logic signed [COARSE_WIDTH-1:0] previous_frequency;
  logic                           previous_valid;
  logic signed [COARSE_WIDTH:0]   fall;
  logic                           steep_fall;

  always_ff @(posedge clk) begin
    previous_frequency <= coarse_frequency;
  end

  always_ff @(posedge clk) begin
    if (rst)
      previous_valid <= 1'b0;
    else
      previous_valid <= coarse_valid;
  end

  assign fall = (COARSE_WIDTH+1)'(previous_frequency) - (COARSE_WIDTH+1)'(coarse_frequency);
  assign steep_fall = !fall[COARSE_WIDTH] && (fall[COARSE_WIDTH-1:0] > detect_threshold);

  // DWELL AND START
  // One counter serves as the dwell count and the period measure. It saturates at 2^24 - 1,
  // which compares against the 20-bit minimum exactly as a count saturating at 2^20 - 1 would.
  logic [PERIOD_WIDTH-1:0] samples_since_start;
  logic                    dwell_met;
  logic                    start_now;

  assign dwell_met = samples_since_start >= PERIOD_WIDTH'(min_dwell);
  assign start_now = coarse_valid && previous_valid && steep_fall && dwell_met;

  always_ff @(posedge clk) begin
    if (rst)
      samples_since_start <= '1;
    else if (start_now)
      samples_since_start <= PERIOD_WIDTH'(1);
    else if (samples_since_start != '1)
      samples_since_start <= samples_since_start + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ramp_start <= 1'b0;
    else
      ramp_start <= start_now;
  end

  // RAMP SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_shift <= SHORTEST_SHIFT;
      ramp_smooth <= RESET_SMOOTH;
    end else if (start_now) begin
      ramp_shift <= segment_shift;
      ramp_smooth <= smooth_shift;
    end
  end

  // RAMP STATISTICS
  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_seen <= 1'b0;
      ramp_count <= '0;
      ramp_period <= '0;
    end else if (start_now) begin
      ramp_seen <= 1'b1;
      ramp_count <= ramp_count + 1'b1;
      if (ramp_seen)
        ramp_period <= samples_since_start;
    end
  end

  // START ALIGNED WITH THE FINE FREQUENCY
  logic [FINE_DELAY-1:0] start_delay;

  always_ff @(posedge clk) begin
    if (rst)
      start_delay <= '0;
    else
      start_delay <= {start_delay[FINE_DELAY-2:0], ramp_start};
  end

  assign ramp_start_fine = start_delay[FINE_DELAY-1];

  // START FRACTION
  // With e the early estimates around the start sample m, N = 2 e[m-2] - e[m-1] - e[m] and
  // D = e[m-2] - e[m+1], and the fraction is floor(256 N / D), limited to 511. The four
  // estimates stand in the delay line when the start mark has come down to EARLY_DELAY.
  localparam int NUMERATOR_WIDTH = FREQUENCY_WIDTH + 2;
  localparam int DENOMINATOR_WIDTH = FREQUENCY_WIDTH + 1;
  localparam int REMAINDER_WIDTH = FREQUENCY_WIDTH + 2;
  localparam int QUOTIENT_WIDTH = FRACTION_WIDTH + 1;
  localparam int DIVIDE_CYCLES = QUOTIENT_WIDTH / 2;

  logic signed [FREQUENCY_WIDTH-1:0]   early_1;
  logic signed [FREQUENCY_WIDTH-1:0]   early_2;
  logic signed [FREQUENCY_WIDTH-1:0]   early_3;
  logic [2:0]                          early_valid_delay;
  logic signed [NUMERATOR_WIDTH-1:0]   numerator;
  logic signed [DENOMINATOR_WIDTH-1:0] denominator;
  logic                                capture;

  always_ff @(posedge clk) begin
    early_1 <= early_frequency;
    early_2 <= early_1;
    early_3 <= early_2;
  end

  always_ff @(posedge clk) begin
    if (rst)
      early_valid_delay <= '0;
    else
      early_valid_delay <= {early_valid_delay[1:0], early_valid};
  end

  assign numerator = (NUMERATOR_WIDTH'(early_3) <<< 1) - NUMERATOR_WIDTH'(early_2) - NUMERATOR_WIDTH'(early_1);
  assign denominator = DENOMINATOR_WIDTH'(early_3) - DENOMINATOR_WIDTH'(early_frequency);
  assign capture = start_delay[EARLY_DELAY];

  // DIVIDER
  // Ten restoring steps against 4 D, two per cycle, give floor(256 N / D) in the low nine
  // quotient bits, and the top bit is set when the quotient reaches 512. A negative N, a D
  // that is not positive or an invalid estimate gives 0.
  logic [REMAINDER_WIDTH-1:0]           remainder;
  logic signed [DENOMINATOR_WIDTH-1:0]  divisor;
  logic [QUOTIENT_WIDTH-3:0]            quotient;
  logic                                 usable;
  logic [2:0]                           divide_count;
  logic [REMAINDER_WIDTH-1:0]           remainder_half;
  logic [REMAINDER_WIDTH-1:0]           remainder_next;
  logic                                 quotient_high;
  logic                                 quotient_low;
  logic [QUOTIENT_WIDTH-1:0]            quotient_next;
  logic                                 divisor_positive;

  function automatic logic [REMAINDER_WIDTH:0] divide_step(
    input logic [REMAINDER_WIDTH-1:0] partial,
    input logic [FREQUENCY_WIDTH-1:0] divide_by
  );
    logic [REMAINDER_WIDTH+1:0] difference;
    difference = {1'b0, partial, 1'b0} - {2'b00, divide_by, 2'b00};
    if (difference[REMAINDER_WIDTH+1])
      return {1'b0, partial[REMAINDER_WIDTH-2:0], 1'b0};
    return {1'b1, difference[REMAINDER_WIDTH-1:0]};
  endfunction

  assign {quotient_high, remainder_half} = divide_step(remainder, divisor[FREQUENCY_WIDTH-1:0]);
  assign {quotient_low, remainder_next} = divide_step(remainder_half, divisor[FREQUENCY_WIDTH-1:0]);
  assign quotient_next = {quotient, quotient_high, quotient_low};
  assign divisor_positive = !divisor[DENOMINATOR_WIDTH-1] && divisor != '0;

  always_ff @(posedge clk) begin
    if (capture) begin
      remainder <= REMAINDER_WIDTH'(numerator);
      divisor <= denominator;
      usable <= early_valid && (&early_valid_delay) && !numerator[NUMERATOR_WIDTH-1];
    end else begin
      remainder <= remainder_next;
    end
    quotient <= quotient_next[QUOTIENT_WIDTH-3:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      divide_count <= '0;
    else if (capture)
      divide_count <= 3'(DIVIDE_CYCLES);
    else if (divide_count != '0)
      divide_count <= divide_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_fraction_valid <= 1'b0;
    else
      start_fraction_valid <= !capture && divide_count == 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!capture && divide_count == 3'd1) begin
      if (!usable || !divisor_positive)
        start_fraction <= '0;
      else if (quotient_next[QUOTIENT_WIDTH-1])
        start_fraction <= '1;
      else
        start_fraction <= quotient_next[FRACTION_WIDTH-1:0];
    end
  end

endmodule
