// One vectoring iteration of the frequency CORDIC.
module cordic_iteration
  import egs_pkg::*;
#(
  parameter int                     SHIFT = 0,
  parameter logic [ANGLE_WIDTH-1:0] ANGLE = '0
) (
  input  logic                           clk,
  input  logic signed [CORDIC_WIDTH-1:0] x_in,
  input  logic signed [CORDIC_WIDTH-1:0] y_in,
  input  logic        [ANGLE_WIDTH-1:0]  z_in,
  output logic signed [CORDIC_WIDTH-1:0] x_out,
  output logic signed [CORDIC_WIDTH-1:0] y_out,
  output logic        [ANGLE_WIDTH-1:0]  z_out
);

  // A conditional add or subtract maps to a slow adder pair at SS, so each is one adder whose
  // second operand is inverted and whose carry in is set for a subtraction.
  logic                        below;
  logic [CORDIC_WIDTH:0]       x_total;
  logic [CORDIC_WIDTH:0]       y_total;
  logic [CORDIC_WIDTH-1:0]     y_shifted;
  logic [CORDIC_WIDTH-1:0]     x_shifted;

  assign below = y_in[CORDIC_WIDTH-1];
  assign y_shifted = y_in >>> SHIFT;
  assign x_shifted = x_in >>> SHIFT;
  assign x_total = {x_in, 1'b1} + {y_shifted ^ {CORDIC_WIDTH{below}}, below};
  assign y_total = {y_in, 1'b1} + {x_shifted ^ {CORDIC_WIDTH{!below}}, !below};

  always_ff @(posedge clk) begin
    x_out <= CORDIC_WIDTH'(x_total >> 1);
    y_out <= CORDIC_WIDTH'(y_total >> 1);
    z_out <= z_in + (below ? -ANGLE : ANGLE);
  end

endmodule
