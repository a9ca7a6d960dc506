// Input registers for the received sample at the west edge.
module rx_capture
  import egs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic signed [RX_WIDTH-1:0] rx_i,
  input  logic signed [RX_WIDTH-1:0] rx_q,
  input  logic                       rx_valid,
  output logic signed [RX_WIDTH-1:0] rx_i_captured,
  output logic signed [RX_WIDTH-1:0] rx_q_captured,
  output logic                       rx_valid_captured
);

  // A cycle without rx_valid carries a zero sample
  always_ff @(posedge clk) begin
    if (rst || !rx_valid) begin
      rx_i_captured <= '0;
      rx_q_captured <= '0;
    end else begin
      rx_i_captured <= rx_i;
      rx_q_captured <= rx_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rx_valid_captured <= 1'b0;
    else
      rx_valid_captured <= rx_valid;
  end

endmodule
