// Integrated clock gate with the domain reset forced into the enable.
module clock_gate #(
  parameter bit STRONG = 1'b0  // drives a memory's clock pin alone
) (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Gated flops with a synchronous reset must see edges while the reset is asserted
  if (STRONG) begin : g_strong
    // The tree builder never buffers a memory's gate (flow/lib/cts_prepare.tcl), and ICGx1 gave the
    // memory's 25 fF clock pin over 400 ps of slew at SS
    ICGx8DC_ASAP7_75t_R u_gate (
      .CLK  (clk),
      .ENA  (enable | reset),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : g_standard
    ICGx1_ASAP7_75t_R u_gate (
      .CLK  (clk),
      .ENA  (enable | reset),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end

endmodule
