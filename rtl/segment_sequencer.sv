// Chirp start, segment boundaries and slope broadcast to the partitions.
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
  output logic signed [SLOPE_WIDTH-1:0] seg_slope,
  output logic                          seg_slope_valid,
  output logic                          seg_first,
  output logic                          seg_boundary,
  output logic                          chirp_start,
  output logic [7:0]                    chirp_index,
  output logic [TARGETS-1:0]            chirp_enable
);

  localparam int POSITION_WIDTH = 10;

  // The tracker swaps the front buffer nine samples after the start, so the first read of a
  // ramp is decided at sample 11 and issued at sample 12. The slope still reaches the
  // partitions 18 cycles before the boundary with the shortest segment.
  localparam logic [POSITION_WIDTH-1:0] READ_POSITION = 10'd11;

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
  logic boundary_now;

  assign boundary_now = counting && current_position == '0 && current_segment != '0 && current_segment < front_count;

  always_ff @(posedge clk) begin
    if (rst)
      slope_read_valid <= 1'b0;
    else
      slope_read_valid <= counting && current_position == READ_POSITION && next_segment < front_count;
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

  // SLOPE BROADCAST
  // A first-segment slope is sent only while its own chirp runs. One written after the next
  // start would be taken for the chirp after that, so it is dropped.
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst)
      first_pending <= 1'b0;
    else if (ramp_start)
      first_pending <= 1'b0;
    else if (first_slope_written && first_slope_buffer == ramp_buffer)
      first_pending <= 1'b1;
    else if (!slope_read_done)
      first_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_slope_valid <= 1'b0;
      seg_first <= 1'b0;
    end else begin
      seg_slope_valid <= slope_read_done || (first_pending && !ramp_start);
      seg_first <= !slope_read_done && first_pending && !ramp_start;
    end
  end

  always_ff @(posedge clk) begin
    if (slope_read_done) begin
      if (slope_read_entry_valid)
        seg_slope <= slope_read_data;
      else
        seg_slope <= '0;
    end else if (first_pending) begin
      seg_slope <= first_slope;
    end
  end

endmodule
