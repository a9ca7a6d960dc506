// Least-squares slope of the fine frequency over each segment of a ramp.
module slope_fitter
  import egs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic signed [FREQUENCY_WIDTH-1:0] frequency,
  input  logic                              frequency_valid,
  input  logic                              ramp_start_fine,
  input  logic [3:0]                        ramp_shift,
  input  logic [2:0]                        ramp_smooth,
  output logic                              segment_done,
  output logic [7:0]                        segment_index,
  output logic                              segment_buffer,
  output logic                              segment_fitted,
  output logic [2:0]                        segment_smooth,
  output logic                              fit_valid,
  output logic signed [SLOPE_WIDTH-1:0]     fit_slope,
  output logic [8:0]                        ramp_segments
);

  localparam int POSITION_WIDTH = 10;
  localparam int SUM_WIDTH = FREQUENCY_WIDTH + POSITION_WIDTH;
  localparam int WEIGHTED_WIDTH = SUM_WIDTH + POSITION_WIDTH;
  localparam int NUMBER_WIDTH = 38;
  localparam int MULTIPLY_WIDTH = 56;
  localparam logic [3:0] SHORTEST_SHIFT = 4'd5;

  // CLOCK GATE
  logic gated_clk;
  logic clock_enable;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // RAMP STATE
  logic [3:0]                shift;
  logic [2:0]                smooth;
  logic                      ramp_buffer;
  logic                      fitting;
  logic [POSITION_WIDTH-1:0] position;
  logic [8:0]                segment;
  logic [POSITION_WIDTH-1:0] segment_mask;
  logic                      counting;
  logic                      first_sample;
  logic                      last_sample;

  // Fit windows begin one sample after the start, because the start sample's estimate usually
  // spans the radar's reset. A window still open at the next start is dropped with its ramp.
  assign segment_mask = POSITION_WIDTH'((11'd1 << shift) - 11'd1);
  assign counting = fitting && !ramp_start_fine;
  assign first_sample = (position == '0);
  assign last_sample = (position == segment_mask);

  // The buffer select toggles at every start, as the tracker's does, so each result names its ramp
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      shift <= SHORTEST_SHIFT;
      smooth <= 3'd0;
      ramp_buffer <= 1'b1;
    end else if (ramp_start_fine) begin
      shift <= ramp_shift;
      smooth <= ramp_smooth;
      ramp_buffer <= !ramp_buffer;
    end
  end

  // Only segments with an index below 256 are fitted
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fitting <= 1'b0;
      position <= '0;
      segment <= '0;
    end else if (ramp_start_fine) begin
      fitting <= 1'b1;
      position <= '0;
      segment <= '0;
    end else if (counting) begin
      fitting <= !(last_sample && segment == 9'd255);
      if (last_sample) begin
        position <= '0;
        segment <= segment + 1'b1;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  assign ramp_segments = segment;

  // RUNNING SUMS
  // sum_first is the running sum P of the frequency, and sum_second collects the earlier values
  // of P, so that at the segment end sum i f_i = N sum_first - (sum_second + sum_first).
  logic signed [SUM_WIDTH-1:0]      sum_first;
  logic signed [WEIGHTED_WIDTH-1:0] sum_second;
  logic                             all_valid;
  logic                             segment_valid;

  assign segment_valid = (first_sample || all_valid) && frequency_valid;

  always_ff @(posedge gated_clk) begin
    if (counting) begin
      if (first_sample) begin
        sum_first <= SUM_WIDTH'(frequency);
        sum_second <= '0;
      end else begin
        sum_first <= sum_first + SUM_WIDTH'(frequency);
        sum_second <= sum_second + WEIGHTED_WIDTH'(sum_first);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      all_valid <= 1'b0;
    else if (counting)
      all_valid <= segment_valid;
  end

  // SEGMENT RESULT
  always_ff @(posedge gated_clk) begin
    if (rst)
      segment_done <= 1'b0;
    else
      segment_done <= counting && last_sample;
  end

  always_ff @(posedge gated_clk) begin
    if (counting && last_sample) begin
      segment_index <= segment[7:0];
      segment_buffer <= ramp_buffer;
      segment_fitted <= segment_valid;
      segment_smooth <= smooth;
    end
  end

  // NUMERATOR
  // num = 2 S1 - (N - 1) S0 = N P - (2 sum_second + P), with P the final running sum. The two
  // terms are registered in the cycle after the segment's last sample, before the running sums
  // restart, and subtracted in the next.
  logic signed [NUMBER_WIDTH-1:0] scaled_sum;
  logic signed [NUMBER_WIDTH-1:0] weighted_sum;
  logic                           partial_ready;
  logic signed [NUMBER_WIDTH-1:0] number;
  logic [3:0]                     fit_shift;
  logic                           number_ready;

  always_ff @(posedge gated_clk) begin
    if (segment_done && segment_fitted) begin
      scaled_sum <= NUMBER_WIDTH'(sum_first) <<< shift;
      weighted_sum <= (NUMBER_WIDTH'(sum_second) <<< 1) + NUMBER_WIDTH'(sum_first);
      fit_shift <= shift;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_ready)
      number <= scaled_sum - weighted_sum;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_ready <= 1'b0;
      number_ready <= 1'b0;
    end else begin
      partial_ready <= segment_done && segment_fitted;
      number_ready <= partial_ready;
    end
  end

  // MULTIPLY BY R[k]
  // R[k] is 2^16 + 2^15 plus at most two more powers of two, so the product is the rounding
  // constant plus four shifted copies of num. Each copy is registered one cycle before it is added.
  logic signed [MULTIPLY_WIDTH-1:0] product;
  logic signed [MULTIPLY_WIDTH-1:0] number_wide;
  logic signed [MULTIPLY_WIDTH-1:0] term;
  logic signed [MULTIPLY_WIDTH-1:0] rounding;
  logic [4:0]                       term_shift;
  logic                             term_used;
  logic [1:0]                       step;
  logic                             adding;
  logic                             loading;
  logic                             product_ready;

  assign number_wide = MULTIPLY_WIDTH'(number);
  assign loading = number_ready || (adding && step != 2'd0);

  always_comb begin
    term_used = 1'b1;
    term_shift = 5'd16;
    unique case (step)
      2'd0: term_shift = 5'd16;
      2'd1: term_shift = 5'd15;
      2'd2: begin
        case (fit_shift)
          4'd5: term_shift = 5'd6;
          4'd6: term_shift = 5'd4;
          4'd7: term_shift = 5'd2;
          4'd8: term_shift = 5'd1;
          default: term_used = 1'b0;
        endcase
      end
      2'd3: begin
        case (fit_shift)
          4'd5: term_shift = 5'd5;
          4'd6: term_shift = 5'd3;
          4'd7: term_shift = 5'd1;
          default: term_used = 1'b0;
        endcase
      end
    endcase
  end

  always_comb begin
    unique case (fit_shift)
      4'd5: rounding = MULTIPLY_WIDTH'(1) <<< 4;
      4'd6: rounding = MULTIPLY_WIDTH'(1) <<< 7;
      4'd7: rounding = MULTIPLY_WIDTH'(1) <<< 10;
      4'd8: rounding = MULTIPLY_WIDTH'(1) <<< 13;
      4'd9: rounding = MULTIPLY_WIDTH'(1) <<< 16;
      default: rounding = MULTIPLY_WIDTH'(1) <<< 19;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (loading)
      term <= term_used ? (number_wide <<< term_shift) : '0;
  end

  always_ff @(posedge gated_clk) begin
    if (number_ready)
      product <= rounding;
    else if (adding)
      product <= product + term;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step <= '0;
      adding <= 1'b0;
      product_ready <= 1'b0;
    end else begin
      adding <= loading;
      product_ready <= adding && step == 2'd0;
      if (loading)
        step <= step + 1'b1;
    end
  end

  // ROUND AND SATURATE
  logic signed [MULTIPLY_WIDTH-1:0] scaled;
  logic                             overflow;

  always_comb begin
    unique case (fit_shift)
      4'd5: scaled = product >>> 5;
      4'd6: scaled = product >>> 8;
      4'd7: scaled = product >>> 11;
      4'd8: scaled = product >>> 14;
      4'd9: scaled = product >>> 17;
      default: scaled = product >>> 20;
    endcase
  end

  assign overflow = (scaled[MULTIPLY_WIDTH-1:SLOPE_WIDTH-1] != '0) && (scaled[MULTIPLY_WIDTH-1:SLOPE_WIDTH-1] != '1);

  always_ff @(posedge gated_clk) begin
    if (product_ready) begin
      if (!overflow)
        fit_slope <= scaled[SLOPE_WIDTH-1:0];
      else if (scaled[MULTIPLY_WIDTH-1])
        fit_slope <= {1'b1, {(SLOPE_WIDTH-1){1'b0}}};
      else
        fit_slope <= {1'b0, {(SLOPE_WIDTH-1){1'b1}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      fit_valid <= 1'b0;
    else
      fit_valid <= product_ready;
  end

  // GATE ENABLE
  // Every pulse flop keeps the clock on for the cycle that clears it.
  assign clock_enable = ramp_start_fine || fitting || segment_done || partial_ready || number_ready || adding || product_ready || fit_valid;

endmodule
