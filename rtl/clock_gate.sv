// Integrated clock gate with the domain reset forced into the enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Gated flops with a synchronous reset must see edges while the reset is asserted
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
