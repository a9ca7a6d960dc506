// Start values for every entry and the read register of a fakeram7_256x32 model.
module fakeram7_256x32_start;

  import "DPI-C" function longint unsigned gatesim_word_start(int width);
  import "DPI-C" function longint unsigned gatesim_output_start(int width);

  // The model is left unchanged, so its contents are written through an upward reference
  initial begin
    for (int entry = 0; entry < 256; entry++)
      fakeram7_256x32.memory[entry] = 32'(gatesim_word_start(32));
    fakeram7_256x32.rd_out = 32'(gatesim_output_start(32));
  end

endmodule
