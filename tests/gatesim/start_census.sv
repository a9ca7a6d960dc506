// Report of the start values given to the flops, latches and memories before the first clock edge.
module start_census;

  import "DPI-C" function void gatesim_start_report();

  // The counts are complete once the time-zero initial blocks have run
  initial begin
    @(posedge egs_tb.clk_core);
    gatesim_start_report();
  end

endmodule

// HOOKS
bind egs_tb start_census census ();
bind fakeram_256x64 fakeram_256x64_start start ();
bind fakeram7_256x32 fakeram7_256x32_start start ();
