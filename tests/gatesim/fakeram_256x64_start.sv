// Start values for every entry and the read register of a fakeram_256x64 model.
module fakeram_256x64_start;

  import "DPI-C" function longint unsigned gatesim_word_start(int width);
  import "DPI-C" function longint unsigned gatesim_output_start(int width);

  // The model is left unchanged, so its contents are written through an upward reference
  initial begin
    for (int entry = 0; entry < 256; entry++)
      fakeram_256x64.memory[entry] = gatesim_word_start(64);
    fakeram_256x64.rd_out = gatesim_output_start(64);
  end

endmodule
