// Top of the echo synthesizer: front end, profile, broadcast, bus and four partitions.
module egs_top
  import egs_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic signed [RX_WIDTH-1:0] rx_i,
  input  logic signed [RX_WIDTH-1:0] rx_q,
  input  logic                       rx_valid,
  output logic signed [TX_WIDTH-1:0] tx_i,
  output logic signed [TX_WIDTH-1:0] tx_q,
  output logic                       tx_valid,
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       hsel,
  input  logic [15:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]                 scan_out
);

  // CORE RESET
  logic rst;
  logic partition_reset_n;

  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (rst)
  );

  // The partitions register this again at their pins
  always_ff @(posedge clk_core) begin
    partition_reset_n <= !rst;
  end

  // RECEIVE
  logic signed [RX_WIDTH-1:0] rx_i_captured;
  logic signed [RX_WIDTH-1:0] rx_q_captured;
  logic                       rx_valid_captured;

  rx_capture u_rx_capture (
    .clk               (clk_core),
    .rst               (rst),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .rx_valid          (rx_valid),
    .rx_i_captured     (rx_i_captured),
    .rx_q_captured     (rx_q_captured),
    .rx_valid_captured (rx_valid_captured)
  );

  // FREQUENCY AND RAMP START
  logic signed [COARSE_WIDTH-1:0]    coarse_frequency;
  logic                              coarse_valid;
  logic signed [FREQUENCY_WIDTH-1:0] early_frequency;
  logic                              early_valid;
  logic signed [FREQUENCY_WIDTH-1:0] frequency;
  logic                              frequency_valid;
  logic [15:0]                       target_enable;
  logic [7:0]                        detect_threshold;
  logic [DWELL_WIDTH-1:0]            min_dwell;
  logic [3:0]                        segment_shift;
  logic [2:0]                        smooth_shift;
  logic                              ramp_start;
  logic                              ramp_start_fine;
  logic [FRACTION_WIDTH-1:0]         start_fraction;
  logic                              start_fraction_valid;
  logic [3:0]                        ramp_shift;
  logic [2:0]                        ramp_smooth;
  logic                              ramp_seen;
  logic [31:0]                       ramp_count;
  logic [23:0]                       ramp_period;

  frequency_estimator u_frequency_estimator (
    .clk              (clk_core),
    .rst              (rst),
    .sample_i         (rx_i_captured),
    .sample_q         (rx_q_captured),
    .sample_valid     (rx_valid_captured),
    .coarse_frequency (coarse_frequency),
    .coarse_valid     (coarse_valid),
    .early_frequency  (early_frequency),
    .early_valid      (early_valid),
    .frequency        (frequency),
    .frequency_valid  (frequency_valid)
  );

  ramp_detector u_ramp_detector (
    .clk                  (clk_core),
    .rst                  (rst),
    .coarse_frequency     (coarse_frequency),
    .coarse_valid         (coarse_valid),
    .early_frequency      (early_frequency),
    .early_valid          (early_valid),
    .detect_threshold     (detect_threshold),
    .min_dwell            (min_dwell),
    .segment_shift        (segment_shift),
    .smooth_shift         (smooth_shift),
    .ramp_start           (ramp_start),
    .ramp_start_fine      (ramp_start_fine),
    .start_fraction       (start_fraction),
    .start_fraction_valid (start_fraction_valid),
    .ramp_shift           (ramp_shift),
    .ramp_smooth          (ramp_smooth),
    .ramp_seen            (ramp_seen),
    .ramp_count           (ramp_count),
    .ramp_period          (ramp_period)
  );

  // SLOPE FIT AND PROFILE
  logic                          segment_done;
  logic [7:0]                    segment_index;
  logic                          segment_buffer;
  logic                          segment_fitted;
  logic [2:0]                    segment_smooth;
  logic                          fit_valid;
  logic signed [SLOPE_WIDTH-1:0] fit_slope;
  logic [8:0]                    ramp_segments;
  logic                          front_select;
  logic [8:0]                    front_count;
  logic                          slope_read_valid;
  logic [7:0]                    slope_read_entry;
  logic                          slope_read_done;
  logic                          slope_read_entry_valid;
  logic signed [SLOPE_WIDTH-1:0] slope_read_data;
  logic                          first_slope_written;
  logic                          first_slope_buffer;
  logic signed [SLOPE_WIDTH-1:0] first_slope;
  logic                          profile_read_valid;
  logic                          profile_read_buffer;
  logic [7:0]                    profile_read_entry;
  logic                          profile_read_done;
  logic [SLOPE_WIDTH-1:0]        profile_read_data;
  logic [15:0]                   fit_dropped;

  slope_fitter u_slope_fitter (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .frequency       (frequency),
    .frequency_valid (frequency_valid),
    .ramp_start_fine (ramp_start_fine),
    .ramp_shift      (ramp_shift),
    .ramp_smooth     (ramp_smooth),
    .segment_done    (segment_done),
    .segment_index   (segment_index),
    .segment_buffer  (segment_buffer),
    .segment_fitted  (segment_fitted),
    .segment_smooth  (segment_smooth),
    .fit_valid       (fit_valid),
    .fit_slope       (fit_slope),
    .ramp_segments   (ramp_segments)
  );

  ramp_tracker u_ramp_tracker (
    .clk                    (clk_core),
    .rst                    (rst),
    .scan_en                (scan_en),
    .ramp_start_fine        (ramp_start_fine),
    .ramp_segments          (ramp_segments),
    .segment_done           (segment_done),
    .segment_index          (segment_index),
    .segment_buffer         (segment_buffer),
    .segment_fitted         (segment_fitted),
    .segment_smooth         (segment_smooth),
    .fit_valid              (fit_valid),
    .fit_slope              (fit_slope),
    .front_select           (front_select),
    .front_count            (front_count),
    .slope_read_valid       (slope_read_valid),
    .slope_read_entry       (slope_read_entry),
    .slope_read_done        (slope_read_done),
    .slope_read_entry_valid (slope_read_entry_valid),
    .slope_read_data        (slope_read_data),
    .first_slope_written    (first_slope_written),
    .first_slope_buffer     (first_slope_buffer),
    .first_slope            (first_slope),
    .profile_read_valid     (profile_read_valid),
    .profile_read_buffer    (profile_read_buffer),
    .profile_read_entry     (profile_read_entry),
    .profile_read_done      (profile_read_done),
    .profile_read_data      (profile_read_data),
    .fit_dropped            (fit_dropped)
  );

  // BROADCAST
  logic signed [SLOPE_WIDTH-1:0] seg_slope;
  logic                          seg_slope_valid;
  logic                          seg_first;
  logic                          seg_fraction;
  logic                          seg_boundary;
  logic                          chirp_start;
  logic [7:0]                    chirp_index;
  logic [TARGETS-1:0]            chirp_enable;

  segment_sequencer u_segment_sequencer (
    .clk                    (clk_core),
    .rst                    (rst),
    .ramp_start             (ramp_start),
    .ramp_shift             (ramp_shift),
    .target_enable          (target_enable),
    .front_count            (front_count),
    .slope_read_valid       (slope_read_valid),
    .slope_read_entry       (slope_read_entry),
    .slope_read_done        (slope_read_done),
    .slope_read_entry_valid (slope_read_entry_valid),
    .slope_read_data        (slope_read_data),
    .first_slope_written    (first_slope_written),
    .first_slope_buffer     (first_slope_buffer),
    .first_slope            (first_slope),
    .start_fraction         (start_fraction),
    .start_fraction_valid   (start_fraction_valid),
    .seg_slope              (seg_slope),
    .seg_slope_valid        (seg_slope_valid),
    .seg_first              (seg_first),
    .seg_fraction           (seg_fraction),
    .seg_boundary           (seg_boundary),
    .chirp_start            (chirp_start),
    .chirp_index            (chirp_index),
    .chirp_enable           (chirp_enable)
  );

  // BUS
  logic        core_reset;
  logic        request_start;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledged;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .core_reset      (core_reset),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledged    (acknowledged),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  access_handshake u_access_handshake (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .request_start   (request_start),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_reset      (core_reset),
    .acknowledged    (acknowledged),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .clk             (clk_core),
    .rst             (rst),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  // REGISTERS AND TABLE REQUESTS
  logic [PARTITIONS-1:0]                    table_valid;
  logic                                     table_write;
  logic [TARGET_INDEX_WIDTH-1:0]            table_target;
  logic [TABLE_ADDRESS_WIDTH-1:0]           table_address;
  logic [31:0]                              table_wdata;
  logic [PARTITIONS-1:0]                    table_ready;
  logic [PARTITIONS-1:0]                    table_error;
  logic [PARTITIONS-1:0][31:0]              table_rdata;

  register_file u_register_file (
    .clk                 (clk_core),
    .rst                 (rst),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_rdata        (access_rdata),
    .target_enable       (target_enable),
    .detect_threshold    (detect_threshold),
    .min_dwell           (min_dwell),
    .segment_shift       (segment_shift),
    .smooth_shift        (smooth_shift),
    .status_chirp_index  (chirp_index),
    .status_front_count  (front_count),
    .status_front_select (front_select),
    .status_ramp_seen    (ramp_seen),
    .status_ramp_period  (ramp_period),
    .status_ramp_count   (ramp_count),
    .status_fit_dropped  (fit_dropped),
    .profile_read_valid  (profile_read_valid),
    .profile_read_buffer (profile_read_buffer),
    .profile_read_entry  (profile_read_entry),
    .profile_read_done   (profile_read_done),
    .profile_read_data   (profile_read_data),
    .table_valid         (table_valid),
    .table_write         (table_write),
    .table_target        (table_target),
    .table_address       (table_address),
    .table_wdata         (table_wdata),
    .table_ready         (table_ready),
    .table_error         (table_error),
    .table_rdata         (table_rdata)
  );

  // PARTITIONS
  // Chain c runs through chain c of partitions 0 to 3 in series. Scan insertion after synthesis
  // puts the top's own segment in front of each chain and builds chain 4 on hclk.
  logic [PARTITIONS-1:0][PARTITION_SUM_WIDTH-1:0] partition_sum_i;
  logic [PARTITIONS-1:0][PARTITION_SUM_WIDTH-1:0] partition_sum_q;
  logic [PARTITIONS:0][3:0]                       partition_scan;

  assign partition_scan[0] = scan_in[3:0];

  egs_partition u_partition0 (
    .clk_core        (clk_core),
    .rst_n           (partition_reset_n),
    .seg_slope       (seg_slope),
    .seg_slope_valid (seg_slope_valid),
    .seg_first       (seg_first),
    .seg_fraction    (seg_fraction),
    .seg_boundary    (seg_boundary),
    .chirp_start     (chirp_start),
    .chirp_index     (chirp_index),
    .chirp_enable    (chirp_enable[0 +: TARGETS_PER_PARTITION]),
    .table_valid     (table_valid[0]),
    .table_write     (table_write),
    .table_target    (table_target),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_ready     (table_ready[0]),
    .table_error     (table_error[0]),
    .table_rdata     (table_rdata[0]),
    .sum_i           (partition_sum_i[0]),
    .sum_q           (partition_sum_q[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (partition_scan[0]),
    .scan_out        (partition_scan[1])
  );

  egs_partition u_partition1 (
    .clk_core        (clk_core),
    .rst_n           (partition_reset_n),
    .seg_slope       (seg_slope),
    .seg_slope_valid (seg_slope_valid),
    .seg_first       (seg_first),
    .seg_fraction    (seg_fraction),
    .seg_boundary    (seg_boundary),
    .chirp_start     (chirp_start),
    .chirp_index     (chirp_index),
    .chirp_enable    (chirp_enable[TARGETS_PER_PARTITION +: TARGETS_PER_PARTITION]),
    .table_valid     (table_valid[1]),
    .table_write     (table_write),
    .table_target    (table_target),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_ready     (table_ready[1]),
    .table_error     (table_error[1]),
    .table_rdata     (table_rdata[1]),
    .sum_i           (partition_sum_i[1]),
    .sum_q           (partition_sum_q[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (partition_scan[1]),
    .scan_out        (partition_scan[2])
  );

  egs_partition u_partition2 (
    .clk_core        (clk_core),
    .rst_n           (partition_reset_n),
    .seg_slope       (seg_slope),
    .seg_slope_valid (seg_slope_valid),
    .seg_first       (seg_first),
    .seg_fraction    (seg_fraction),
    .seg_boundary    (seg_boundary),
    .chirp_start     (chirp_start),
    .chirp_index     (chirp_index),
    .chirp_enable    (chirp_enable[2*TARGETS_PER_PARTITION +: TARGETS_PER_PARTITION]),
    .table_valid     (table_valid[2]),
    .table_write     (table_write),
    .table_target    (table_target),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_ready     (table_ready[2]),
    .table_error     (table_error[2]),
    .table_rdata     (table_rdata[2]),
    .sum_i           (partition_sum_i[2]),
    .sum_q           (partition_sum_q[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (partition_scan[2]),
    .scan_out        (partition_scan[3])
  );

  egs_partition u_partition3 (
    .clk_core        (clk_core),
    .rst_n           (partition_reset_n),
    .seg_slope       (seg_slope),
    .seg_slope_valid (seg_slope_valid),
    .seg_first       (seg_first),
    .seg_fraction    (seg_fraction),
    .seg_boundary    (seg_boundary),
    .chirp_start     (chirp_start),
    .chirp_index     (chirp_index),
    .chirp_enable    (chirp_enable[3*TARGETS_PER_PARTITION +: TARGETS_PER_PARTITION]),
    .table_valid     (table_valid[3]),
    .table_write     (table_write),
    .table_target    (table_target),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_ready     (table_ready[3]),
    .table_error     (table_error[3]),
    .table_rdata     (table_rdata[3]),
    .sum_i           (partition_sum_i[3]),
    .sum_q           (partition_sum_q[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (partition_scan[3]),
    .scan_out        (partition_scan[4])
  );

  assign scan_out = {1'b0, partition_scan[PARTITIONS]};

  // TRANSMIT
  logic signed [TOP_SUM_WIDTH-1:0] combined_i;
  logic signed [TOP_SUM_WIDTH-1:0] combined_q;

  sum_combiner u_sum_combiner (
    .clk             (clk_core),
    .partition_sum_i (partition_sum_i),
    .partition_sum_q (partition_sum_q),
    .combined_i      (combined_i),
    .combined_q      (combined_q)
  );

  echo_mixer u_echo_mixer (
    .clk        (clk_core),
    .rst        (rst),
    .rx_i       (rx_i_captured),
    .rx_q       (rx_q_captured),
    .rx_valid   (rx_valid_captured),
    .combined_i (combined_i),
    .combined_q (combined_q),
    .tx_i       (tx_i),
    .tx_q       (tx_q),
    .tx_valid   (tx_valid)
  );

endmodule
