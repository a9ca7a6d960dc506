// Partition of the echo synthesizer: four targets, their trajectory memories and the partition sum.
module egs_partition
  import egs_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_n,
  input  logic [SLOPE_WIDTH-1:0]               seg_slope,
  input  logic                                 seg_slope_valid,
  input  logic                                 seg_first,
  input  logic                                 seg_fraction,
  input  logic                                 seg_boundary,
  input  logic                                 chirp_start,
  input  logic [7:0]                           chirp_index,
  input  logic [TARGETS_PER_PARTITION-1:0]     chirp_enable,
  input  logic                                 table_valid,
  input  logic                                 table_write,
  input  logic [TARGET_INDEX_WIDTH-1:0]        table_target,
  input  logic [TABLE_ADDRESS_WIDTH-1:0]       table_address,
  input  logic [31:0]                          table_wdata,
  output logic                                 table_ready,
  output logic                                 table_error,
  output logic [31:0]                          table_rdata,
  output logic [PARTITION_SUM_WIDTH-1:0]       sum_i,
  output logic [PARTITION_SUM_WIDTH-1:0]       sum_q,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 scan_mode,
  input  logic [3:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                           scan_out
);

  // INPUT REGISTERS
  logic                               rst;
  logic [SLOPE_WIDTH-1:0]             seg_slope_q;
  logic                               seg_slope_valid_q;
  logic                               seg_first_q;
  logic                               seg_fraction_q;
  logic                               seg_boundary_q;
  logic                               chirp_start_q;
  logic [7:0]                         chirp_index_q;
  logic [TARGETS_PER_PARTITION-1:0]   chirp_enable_q;
  logic                               table_valid_q;
  logic                               table_write_q;
  logic [TARGET_INDEX_WIDTH-1:0]      table_target_q;
  logic [TABLE_ADDRESS_WIDTH-1:0]     table_address_q;
  logic [31:0]                        table_wdata_q;

  // A strobe registered in the same cycle as an asserted reset is dropped by its consumers,
  // which are all held in reset in that cycle.
  always_ff @(posedge clk_core) begin
    rst <= ~rst_n;
    seg_slope_q <= seg_slope;
    seg_slope_valid_q <= seg_slope_valid;
    seg_first_q <= seg_first;
    seg_fraction_q <= seg_fraction;
    seg_boundary_q <= seg_boundary;
    chirp_start_q <= chirp_start;
    chirp_index_q <= chirp_index;
    chirp_enable_q <= chirp_enable;
    table_valid_q <= table_valid;
    table_write_q <= table_write;
    table_target_q <= table_target;
    table_address_q <= table_address;
    table_wdata_q <= table_wdata;
  end

  // BROADCAST SLOPES
  logic                          segment_slope_update;
  logic                          first_slope_update;
  logic                          fraction_update;
  logic signed [SLOPE_WIDTH-1:0] segment_slope;
  logic signed [SLOPE_WIDTH-1:0] first_slope;

  assign segment_slope_update = seg_slope_valid_q & ~seg_first_q & ~seg_fraction_q;

  // The fraction slope is used from the input register, in the cycle it arrives
  assign fraction_update = seg_slope_valid_q & seg_fraction_q;

  // A chirp start clears the first-segment slope for the chirp after it
  assign first_slope_update = (seg_slope_valid_q & seg_first_q) | chirp_start_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      segment_slope <= '0;
      first_slope <= '0;
    end else begin
      if (segment_slope_update)
        segment_slope <= seg_slope_q;
      if (seg_slope_valid_q && seg_first_q)
        first_slope <= seg_slope_q;
      else if (chirp_start_q)
        first_slope <= '0;
    end
  end

  // MEMORY ACCESS
  logic                                               fetch_issue;
  logic [7:0]                                         fetch_address;
  logic                                               fetch_land;
  logic [TARGETS_PER_PARTITION-1:0]                   memory_issue;
  logic                                               memory_write;
  logic [7:0]                                         memory_entry;
  logic [ENTRY_WIDTH-1:0]                             memory_write_data;
  logic [TARGETS_PER_PARTITION-1:0]                   write_through;
  logic [TARGETS_PER_PARTITION-1:0][ENTRY_WIDTH-1:0]  read_data;

  table_port u_table_port (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .request_valid     (table_valid_q),
    .request_write     (table_write_q),
    .request_target    (table_target_q),
    .request_address   (table_address_q),
    .request_data      (table_wdata_q),
    .chirp_start       (chirp_start_q),
    .chirp_index       (chirp_index_q),
    .read_data         (read_data),
    .fetch_issue       (fetch_issue),
    .fetch_address     (fetch_address),
    .fetch_land        (fetch_land),
    .memory_issue      (memory_issue),
    .memory_write      (memory_write),
    .memory_entry      (memory_entry),
    .memory_write_data (memory_write_data),
    .write_through     (write_through),
    .table_ready       (table_ready),
    .table_error       (table_error),
    .table_rdata       (table_rdata)
  );

  // TARGETS
  logic [TARGETS_PER_PARTITION-1:0]                   tone_valid;
  logic [TARGETS_PER_PARTITION-1:0][SCALED_WIDTH-1:0] cosine_scaled;
  logic [TARGETS_PER_PARTITION-1:0][SCALED_WIDTH-1:0] sine_scaled;

  for (genvar target = 0; target < TARGETS_PER_PARTITION; target++) begin : g_target
    target_channel u_target_channel (
      .clk                  (clk_core),
      .rst                  (rst),
      .scan_en              (scan_en),
      .segment_slope        (segment_slope),
      .segment_slope_update (segment_slope_update),
      .first_slope          (first_slope),
      .first_slope_update   (first_slope_update),
      .fraction_slope       (seg_slope_q),
      .fraction_update      (fraction_update),
      .chirp_start          (chirp_start_q),
      .chirp_enable         (chirp_enable_q[target]),
      .segment_boundary     (seg_boundary_q),
      .fetch_issue          (fetch_issue),
      .fetch_address        (fetch_address),
      .fetch_land           (fetch_land),
      .table_issue          (memory_issue[target]),
      .table_issue_write    (memory_write),
      .table_entry          (memory_entry),
      .table_write_data     (memory_write_data),
      .write_through        (write_through[target]),
      .read_data            (read_data[target]),
      .tone_valid           (tone_valid[target]),
      .cosine_scaled        (cosine_scaled[target]),
      .sine_scaled          (sine_scaled[target])
    );
  end

  // PARTITION SUM
  partition_adder u_partition_adder (
    .clk           (clk_core),
    .rst           (rst),
    .tone_valid    (tone_valid),
    .cosine_scaled (cosine_scaled),
    .sine_scaled   (sine_scaled),
    .sum_i         (sum_i),
    .sum_q         (sum_q)
  );

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

endmodule
