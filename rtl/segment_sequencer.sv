// Chirp start, segment boundaries, start offset slope and slope broadcast to the partitions.
module segment_sequencer
  import egs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          ramp_start,
  input  logic [3:0]                    ramp_shift,
  input  logic [TARGETS-1:0]            target_enable,
  input  logic [8:0]                    front_count,
  output logic                          slope_read_valid,
  output logic [7:0]                    slope_read_entry,
  input  logic                          slope_read_done,
  input  logic                          slope_read_entry_valid,
  input  logic signed [SLOPE_WIDTH-1:0] slope_read_data,
  input  logic                          first_slope_written,
  input  logic                          first_slope_buffer,
  input  logic signed [SLOPE_WIDTH-1:0] first_slope,
  input  logic [FRACTION_WIDTH-1:0]     start_fraction,
  input  logic                          start_fraction_valid,
  output logic signed [SLOPE_WIDTH-1:0] seg_slope,
  output logic                          seg_slope_valid,
  output logic                          seg_first,
  output logic                          seg_fraction,
  output logic                          seg_boundary,
  output logic                          chirp_start,
  output logic [7:0]                    chirp_index,
  output logic [TARGETS-1:0]            chirp_enable
);

  localparam int POSITION_WIDTH = 10;

  // The read for boundary j is issued 12 cycles after boundary j - 1 (after the start for
  // j = 1), behind the buffer swap at cycle 9. With k above 5 it waits until cycle 22, because
  // the tracker writes the last fit of a two-segment ramp, which is F[1], up to 21 cycles
  // after the next start. With k = 5 the slope must leave earlier, so a ramp of 2N + 1 to
  // 2N + 10 samples before such a ramp is outside the allowed range.
  localparam logic [3:0]                SHORTEST_SHIFT = 4'd5;
  localparam logic [POSITION_WIDTH-1:0] SHORT_READ_POSITION = 10'd11;
  localparam logic [POSITION_WIDTH-1:0] LONG_READ_POSITION = 10'd21;

  // SAMPLE COUNT
  logic                      running;
  logic [POSITION_WIDTH-1:0] position;
  logic [8:0]                segment;
  logic [POSITION_WIDTH-1:0] segment_mask;
  logic [POSITION_WIDTH-1:0] current_position;
  logic [8:0]                current_segment;
  logic [8:0]                next_segment;
  logic                      counting;
  logic                      last_sample;

  assign segment_mask = POSITION_WIDTH'((11'd1 << ramp_shift) - 11'd1);
  assign current_position = ramp_start ? '0 : position;
  assign current_segment = ramp_start ? '0 : segment;
  assign next_segment = current_segment + 1'b1;
  assign counting = ramp_start || running;
  assign last_sample = (current_position == segment_mask);

  // Counting stops after segment 255, past the last possible boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= '0;
      segment <= '0;
    end else if (counting) begin
      running <= !(last_sample && current_segment == 9'd255);
      if (last_sample) begin
        position <= '0;
        segment <= next_segment;
      end else begin
        position <= current_position + 1'b1;
        segment <= current_segment;
      end
    end
  end

  // BOUNDARIES AND SLOPE READS
  logic                      boundary_now;
  logic [POSITION_WIDTH-1:0] read_position;

  assign boundary_now = counting && current_position == '0 && current_segment != '0 && current_segment < front_count;
  assign read_position = (ramp_shift == SHORTEST_SHIFT) ? SHORT_READ_POSITION : LONG_READ_POSITION;

  always_ff @(posedge clk) begin
    if (rst)
      slope_read_valid <= 1'b0;
    else
      slope_read_valid <= counting && current_position == read_position && next_segment < front_count;
  end

  always_ff @(posedge clk) begin
    slope_read_entry <= next_segment[7:0];
  end

  // CHIRP START
  logic ramp_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      chirp_start <= 1'b0;
      chirp_index <= 8'd255;
      seg_boundary <= 1'b0;
      ramp_buffer <= 1'b1;
    end else begin
      chirp_start <= ramp_start;
      seg_boundary <= boundary_now;
      if (ramp_start) begin
        chirp_index <= chirp_index + 1'b1;
        ramp_buffer <= !ramp_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      chirp_enable <= '0;
    else
      chirp_enable <= target_enable;
  end

  // FIRST SLOPE AS THE PARTITIONS HOLD IT
  // Each partition takes a seg_first slope and clears it at chirp_start, and that value gives
  // the chirp's first increment. This copy follows the same broadcasts.
  logic signed [SLOPE_WIDTH-1:0] partition_first_slope;
  logic signed [SLOPE_WIDTH-1:0] chirp_first_slope;

  always_ff @(posedge clk) begin
    if (rst)
      partition_first_slope <= '0;
    else if (seg_slope_valid && seg_first)
      partition_first_slope <= seg_slope;
    else if (chirp_start)
      partition_first_slope <= '0;
  end

  always_ff @(posedge clk) begin
    if (chirp_start)
      chirp_first_slope <= partition_first_slope;
  end

  // FRACTION SLOPE
  // P = round(first slope x fraction / 2^8), saturated to the slope format, in two stages
  localparam int FRACTION_PRODUCT_WIDTH = SLOPE_WIDTH + FRACTION_WIDTH;
  localparam int FRACTION_ROUNDED_WIDTH = FRACTION_PRODUCT_WIDTH - 8;

  logic [FRACTION_WIDTH:0][FRACTION_PRODUCT_WIDTH-1:0] product_rows;
  logic [FRACTION_PRODUCT_WIDTH-1:0]                   tree_sum;
  logic [FRACTION_PRODUCT_WIDTH-1:0]                   tree_carry;
  logic                                                product_valid;
  logic [FRACTION_PRODUCT_WIDTH-1:0]                   product_sum;
  logic [FRACTION_PRODUCT_WIDTH-1:0]                   product_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FRACTION_PRODUCT_WIDTH-1:0]                   product_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                                fraction_ready;
  logic signed [FRACTION_ROUNDED_WIDTH-1:0]            rounded;
  logic                                                rounded_high;
  logic                                                rounded_low;
  logic signed [SLOPE_WIDTH-1:0]                       fraction_slope;

  for (genvar bit_index = 0; bit_index < FRACTION_WIDTH; bit_index++) begin : g_product_row
    assign product_rows[bit_index] = start_fraction[bit_index] ? FRACTION_PRODUCT_WIDTH'(chirp_first_slope) << bit_index : '0;
  end

  assign product_rows[FRACTION_WIDTH] = FRACTION_PRODUCT_WIDTH'(128);

  carry_save_tree #(
    .ROWS  (FRACTION_WIDTH + 1),
    .WIDTH (FRACTION_PRODUCT_WIDTH)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      fraction_ready <= 1'b0;
    end else begin
      product_valid <= start_fraction_valid;
      fraction_ready <= product_valid;
    end
  end

  assign product_total = product_sum + product_carry;

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    rounded <= product_total[FRACTION_PRODUCT_WIDTH-1:8];
  end

  assign rounded_high = rounded[FRACTION_ROUNDED_WIDTH-1];
  assign rounded_low = rounded[SLOPE_WIDTH-1];

  always_comb begin
    if (rounded_high == rounded_low)
      fraction_slope = rounded[SLOPE_WIDTH-1:0];
    else if (rounded_high)
      fraction_slope = {1'b1, {(SLOPE_WIDTH-1){1'b0}}};
    else
      fraction_slope = {1'b0, {(SLOPE_WIDTH-1){1'b1}}};
  end

  // SLOPE BROADCAST
  // The fraction slope leaves a fixed number of cycles after the start. A boundary slope read
  // that returns in that cycle is held for one cycle, and a first-segment slope waits for a
  // free cycle. A first-segment slope is sent only while its own chirp runs. One written after
  // the next start would be taken for the chirp after that, so it is dropped.
  logic                          first_pending;
  logic                          read_delayed;
  logic signed [SLOPE_WIDTH-1:0] read_slope;
  logic signed [SLOPE_WIDTH-1:0] delayed_slope;
  logic                          read_ready;

  assign read_slope = slope_read_entry_valid ? slope_read_data : '0;
  assign read_ready = slope_read_done || read_delayed;

  always_ff @(posedge clk) begin
    if (rst)
      read_delayed <= 1'b0;
    else
      read_delayed <= slope_read_done && fraction_ready;
  end

  always_ff @(posedge clk) begin
    if (slope_read_done)
      delayed_slope <= read_slope;
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_pending <= 1'b0;
    else if (ramp_start)
      first_pending <= 1'b0;
    else if (first_slope_written && first_slope_buffer == ramp_buffer)
      first_pending <= 1'b1;
    else if (!fraction_ready && !read_ready)
      first_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_slope_valid <= 1'b0;
      seg_first <= 1'b0;
      seg_fraction <= 1'b0;
    end else begin
      seg_slope_valid <= fraction_ready || read_ready || (first_pending && !ramp_start);
      seg_first <= !fraction_ready && !read_ready && first_pending && !ramp_start;
      seg_fraction <= fraction_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fraction_ready)
      seg_slope <= fraction_slope;
    else if (read_delayed)
      seg_slope <= delayed_slope;
    else if (slope_read_done)
      seg_slope <= read_slope;
    else if (first_pending)
      seg_slope <= first_slope;
  end

endmodule
