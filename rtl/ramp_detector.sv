// Ramp start detection on the coarse frequency, with dwell count and ramp statistics.
module ramp_detector
  import egs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic signed [COARSE_WIDTH-1:0] coarse_frequency,
  input  logic                           coarse_valid,
  input  logic [COARSE_WIDTH-1:0]        detect_threshold,
  input  logic [DWELL_WIDTH-1:0]         min_dwell,
  input  logic [3:0]                     segment_shift,
  input  logic [2:0]                     smooth_shift,
  output logic                           ramp_start,
  output logic                           ramp_start_fine,
  output logic [3:0]                     ramp_shift,
  output logic [2:0]                     ramp_smooth,
  output logic                           ramp_seen,
  output logic [31:0]                    ramp_count,
  output logic [23:0]                    ramp_period
);

  localparam int PERIOD_WIDTH = 24;
  localparam int FINE_DELAY = CORDIC_ITERATIONS - COARSE_ITERATIONS - 1;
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

endmodule
