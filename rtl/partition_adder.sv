// Sums the scaled cosine and sine of the partition's active targets.
module partition_adder
  import egs_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic [TARGETS_PER_PARTITION-1:0]                    tone_valid,
  input  logic [TARGETS_PER_PARTITION-1:0][SCALED_WIDTH-1:0]  cosine_scaled,
  input  logic [TARGETS_PER_PARTITION-1:0][SCALED_WIDTH-1:0]  sine_scaled,
  output logic signed [PARTITION_SUM_WIDTH-1:0]               sum_i,
  output logic signed [PARTITION_SUM_WIDTH-1:0]               sum_q
);

  // MASKED INPUTS
  // An inactive target's channel clock is gated, so its last scaled value is held and must be dropped here
  logic [TARGETS_PER_PARTITION-1:0][SCALED_WIDTH-1:0] cosine_masked;
  logic [TARGETS_PER_PARTITION-1:0][SCALED_WIDTH-1:0] sine_masked;

  always_ff @(posedge clk) begin
    for (int target = 0; target < TARGETS_PER_PARTITION; target++) begin
      if (rst || !tone_valid[target]) begin
        cosine_masked[target] <= '0;
        sine_masked[target] <= '0;
      end else begin
        cosine_masked[target] <= cosine_scaled[target];
        sine_masked[target] <= sine_scaled[target];
      end
    end
  end

  // SUM
  logic signed [PARTITION_SUM_WIDTH-1:0] cosine_total;
  logic signed [PARTITION_SUM_WIDTH-1:0] sine_total;

  always_comb begin
    cosine_total = '0;
    sine_total = '0;
    for (int target = 0; target < TARGETS_PER_PARTITION; target++) begin
      cosine_total = cosine_total + PARTITION_SUM_WIDTH'($signed(cosine_masked[target]));
      sine_total = sine_total + PARTITION_SUM_WIDTH'($signed(sine_masked[target]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= cosine_total;
      sum_q <= sine_total;
    end
  end

endmodule
