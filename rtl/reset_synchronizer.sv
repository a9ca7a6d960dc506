// Reset synchronizer with asynchronous assertion and two-stage synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,    // raw, asynchronous
  input  logic scan_mode,
  output logic reset       // active high
);

  logic [1:0] stage;

  // These are the only flops with an asynchronous clear, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  // Scan mode hands the raw reset straight to the domain
  assign reset = scan_mode ? !reset_n : stage[1];

endmodule
