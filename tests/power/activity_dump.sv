// Writes the net activity of the whole bench run to a SAIF file for the power estimate.
module activity_dump;
  string file;

  initial begin
    if (!$value$plusargs("power_saif=%s", file))
      $fatal(1, "power: +power_saif=FILE is required");
    $dumpfile(file);
    $dumpvars;
  end
endmodule

bind egs_tb activity_dump u_activity_dump ();
