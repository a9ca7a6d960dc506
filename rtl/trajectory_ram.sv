// Trajectory memory of one target, 256 entries of 64 bits.
module trajectory_ram
  import egs_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:0]             address,
  input  logic [ENTRY_WIDTH-1:0] write_data,
  output logic [ENTRY_WIDTH-1:0] read_data
);

  fakeram_256x64 u_memory (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
