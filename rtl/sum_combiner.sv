// Sum of the four partitions' tone outputs.
module sum_combiner
  import egs_pkg::*;
(
  input  logic                                             clk,
  input  logic signed [PARTITIONS-1:0][PARTITION_SUM_WIDTH-1:0] partition_sum_i,
  input  logic signed [PARTITIONS-1:0][PARTITION_SUM_WIDTH-1:0] partition_sum_q,
  output logic signed [TOP_SUM_WIDTH-1:0]                  combined_i,   // C
  output logic signed [TOP_SUM_WIDTH-1:0]                  combined_q    // S
);

  logic signed [TOP_SUM_WIDTH-1:0] total_i;
  logic signed [TOP_SUM_WIDTH-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int index = 0; index < PARTITIONS; index++) begin
      total_i = total_i + TOP_SUM_WIDTH'($signed(partition_sum_i[index]));
      total_q = total_q + TOP_SUM_WIDTH'($signed(partition_sum_q[index]));
    end
  end

  always_ff @(posedge clk) begin
    combined_i <= total_i;
    combined_q <= total_q;
  end

endmodule
