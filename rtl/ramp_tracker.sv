// Double-buffered ramp profile with valid bits, smoothing across chirps and port arbitration.
module ramp_tracker
  import egs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          ramp_start_fine,
  input  logic [8:0]                    ramp_segments,
  input  logic                          segment_done,
  input  logic [7:0]                    segment_index,
  input  logic                          segment_buffer,
  input  logic                          segment_fitted,
  input  logic [2:0]                    segment_smooth,
  input  logic                          fit_valid,
  input  logic signed [SLOPE_WIDTH-1:0] fit_slope,
  output logic                          front_select,
  output logic [8:0]                    front_count,
  input  logic                          slope_read_valid,
  input  logic [7:0]                    slope_read_entry,
  output logic                          slope_read_done,
  output logic                          slope_read_entry_valid,
  output logic signed [SLOPE_WIDTH-1:0] slope_read_data,
  output logic                          first_slope_written,
  output logic                          first_slope_buffer,
  output logic signed [SLOPE_WIDTH-1:0] first_slope,
  input  logic                          profile_read_valid,
  input  logic                          profile_read_buffer,
  input  logic [7:0]                    profile_read_entry,
  output logic                          profile_read_done,
  output logic [SLOPE_WIDTH-1:0]        profile_read_data,
  output logic [15:0]                   fit_dropped
);

  localparam int DIFFERENCE_WIDTH = SLOPE_WIDTH + 1;

  // SEGMENT UPDATE
  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    WAIT_FIT,
    DIFFERENCE,
    SHIFT,
    SUM,
    WRITE
  } update_state_t;

  update_state_t                         state;
  logic [7:0]                            pending_index;
  logic                                  pending_buffer;
  logic                                  pending_fitted;
  logic                                  pending_usable;
  logic [2:0]                            pending_smooth;
  logic                                  pending_stale;
  logic                                  have_fit;
  logic signed [SLOPE_WIDTH-1:0]         old_slope;
  logic signed [DIFFERENCE_WIDTH-1:0]    difference;
  logic                                  round_up;
  logic [SLOPE_WIDTH:0]                  smoothed;
  logic [SLOPE_WIDTH-1:0]                write_data;
  logic                                  front_usable;
  logic [1:0]                            tracker_request;
  logic [1:0]                            tracker_grant;
  logic [1:0]                            tracker_read_return;
  logic signed [SLOPE_WIDTH-1:0]         returned_data;

  // VALID BITS AND COUNTS
  logic [1:0][SEGMENTS-1:0] entry_valid;
  logic [8:0]          count [2];
  logic [1:0]          valid_set;

  always_ff @(posedge clk) begin
    if (rst)
      front_select <= 1'b0;
    else if (ramp_start_fine)
      front_select <= !front_select;
  end

  // At the swap the old back buffer becomes the front and takes the ended ramp's segment count,
  // and the old front becomes the back with every entry invalid.
  // The valid bits change only at a swap or a write, so each buffer's bits sit behind a gate
  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    logic valid_clear;
    logic valid_clk;

    assign valid_clear = ramp_start_fine && front_select == b[0];

    clock_gate u_valid_gate (
      .clk       (clk),
      .enable    (valid_clear | valid_set[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (rst || valid_clear)
        entry_valid[b] <= '0;
      else
        entry_valid[b][pending_index] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst)
        count[b] <= '0;
      else if (ramp_start_fine && front_select != b[0])
        count[b] <= ramp_segments;
    end
  end

  assign front_count = count[front_select];

  // The front buffer of the segment's own ramp is the one it does not write
  assign front_usable = ({1'b0, segment_index} < count[!segment_buffer]) &&
    (segment_buffer ? entry_valid[0][segment_index] : entry_valid[1][segment_index]);

  // Rounding to nearest adds the bit below the cut as a carry in: round(d / 2^a) = (d >>> a) + d[a-1]
  assign smoothed = {old_slope, 1'b1} + {difference[SLOPE_WIDTH-1:0], round_up};

  always_comb begin
    tracker_request = 2'b00;
    if (state == READ)
      tracker_request[!pending_buffer] = 1'b1;
    if (state == WRITE && !pending_stale)
      tracker_request[pending_buffer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (segment_done && state == IDLE) begin
      pending_index <= segment_index;
      pending_buffer <= segment_buffer;
      pending_fitted <= segment_fitted;
      pending_usable <= front_usable;
      pending_smooth <= segment_smooth;
    end
  end

  // A segment's buffer is cleared again at the second ramp start after its own ramp, when it turns
  // from front back to the back buffer. A write still pending then is dropped whole (memory, valid
  // bit and first slope), so that a cleared entry stays invalid.
  always_ff @(posedge clk) begin
    if (rst)
      pending_stale <= 1'b0;
    else if (segment_done && state == IDLE)
      pending_stale <= ramp_start_fine && front_select == segment_buffer;
    else if (ramp_start_fine && front_select == pending_buffer)
      pending_stale <= 1'b1;
  end

  // The fit result stays on fit_slope until the next segment, which is at least 32 cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      have_fit <= 1'b0;
    end else begin
      if (fit_valid && state != WAIT_FIT)
        have_fit <= 1'b1;
      unique case (state)
        IDLE: begin
          have_fit <= 1'b0;
          if (segment_done) begin
            if (front_usable)
              state <= READ;
            else if (segment_fitted)
              state <= WAIT_FIT;
          end
        end
        READ: begin
          if (tracker_grant[!pending_buffer])
            state <= READ_WAIT;
        end
        READ_WAIT: begin
          if (tracker_read_return[!pending_buffer]) begin
            if (pending_fitted)
              state <= WAIT_FIT;
            else
              state <= WRITE;
          end
        end
        WAIT_FIT: begin
          if (fit_valid || have_fit) begin
            have_fit <= 1'b0;
            if (pending_usable)
              state <= DIFFERENCE;
            else
              state <= WRITE;
          end
        end
        DIFFERENCE: state <= SHIFT;
        SHIFT: state <= SUM;
        SUM: state <= WRITE;
        WRITE: begin
          if (tracker_grant[pending_buffer] || pending_stale)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_WAIT && tracker_read_return[!pending_buffer]) begin
      old_slope <= returned_data;
      write_data <= returned_data;
    end
    if (state == WAIT_FIT && !pending_usable)
      write_data <= fit_slope;
    if (state == DIFFERENCE)
      difference <= DIFFERENCE_WIDTH'(fit_slope) - DIFFERENCE_WIDTH'(old_slope);
    if (state == SHIFT) begin
      difference <= difference >>> pending_smooth;
      round_up <= (pending_smooth != 3'd0) && difference[$clog2(DIFFERENCE_WIDTH)'(pending_smooth - 3'd1)];
    end
    if (state == SUM)
      write_data <= SLOPE_WIDTH'(smoothed >> 1);
  end

  assign valid_set = tracker_grant & {2{state == WRITE}};

  // FIRST SEGMENT SLOPE
  always_ff @(posedge clk) begin
    if (rst) begin
      first_slope_written <= 1'b0;
      first_slope_buffer <= 1'b0;
      first_slope <= '0;
    end else begin
      first_slope_written <= (valid_set != 2'b00) && pending_index == 8'd0;
      if ((valid_set != 2'b00) && pending_index == 8'd0) begin
        first_slope_buffer <= pending_buffer;
        first_slope <= write_data;
      end
    end
  end

  // DROPPED SEGMENTS
  always_ff @(posedge clk) begin
    if (rst)
      fit_dropped <= '0;
    else if (segment_done && !segment_fitted && fit_dropped != '1)
      fit_dropped <= fit_dropped + 1'b1;
  end

  // READ-BACK REQUEST
  logic       readback_pending;
  logic       readback_buffer;
  logic [7:0] readback_entry;
  logic [1:0] readback_request;
  logic [1:0] readback_grant;

  always_ff @(posedge clk) begin
    if (rst)
      readback_pending <= 1'b0;
    else if (profile_read_valid)
      readback_pending <= 1'b1;
    else if (readback_grant != 2'b00)
      readback_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (profile_read_valid) begin
      readback_buffer <= profile_read_buffer;
      readback_entry <= profile_read_entry;
    end
  end

  always_comb begin
    readback_request = 2'b00;
    readback_request[readback_buffer] = readback_pending;
  end

  // PORT ARBITRATION
  // Per memory, the sequencer goes first, then the tracker, then the read-back.
  logic [1:0]             sequencer_request;
  logic [1:0]             ram_enable;
  logic [1:0]             ram_write;
  logic [7:0]             ram_address [2];
  logic [SLOPE_WIDTH-1:0] ram_read [2];

  always_comb begin
    sequencer_request = 2'b00;
    sequencer_request[front_select] = slope_read_valid;
  end

  assign tracker_grant = tracker_request & ~sequencer_request;
  assign readback_grant = readback_request & ~sequencer_request & ~tracker_request;
  assign ram_enable = sequencer_request | tracker_request | readback_request;
  assign ram_write = tracker_grant & {2{state == WRITE}};

  for (genvar b = 0; b < 2; b++) begin : g_address
    always_comb begin
      if (sequencer_request[b])
        ram_address[b] = slope_read_entry;
      else if (tracker_request[b])
        ram_address[b] = pending_index;
      else
        ram_address[b] = readback_entry;
    end
  end

  // PROFILE MEMORIES
  // Each memory is clocked only in the cycles it is accessed, since its clock pin draws power on
  // every edge whatever ce_in is
  logic [1:0] ram_clk;

  for (genvar b = 0; b < 2; b++) begin : g_ram_gate
    clock_gate #(.STRONG(1'b1)) u_ram_gate (
      .clk       (clk),
      .enable    (ram_enable[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (ram_clk[b])
    );
  end

  profile_ram u_profile_ram0 (
    .rd_out  (ram_read[0]),
    .addr_in (ram_address[0]),
    .we_in   (ram_write[0]),
    .wd_in   (write_data),
    .clk     (ram_clk[0]),
    .ce_in   (ram_enable[0])
  );

  profile_ram u_profile_ram1 (
    .rd_out  (ram_read[1]),
    .addr_in (ram_address[1]),
    .we_in   (ram_write[1]),
    .wd_in   (write_data),
    .clk     (ram_clk[1]),
    .ce_in   (ram_enable[1])
  );

  // READ RETURN
  // Memory output is registered before any logic. The owner of each read travels with it.
  logic [1:0]             sequencer_read_issued;
  logic [1:0]             tracker_read_issued;
  logic [1:0]             readback_read_issued;
  logic [1:0]             sequencer_read_return;
  logic [1:0]             readback_read_return;
  logic                   sequencer_valid_issued;
  logic [1:0][SLOPE_WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer_read_issued <= '0;
      tracker_read_issued <= '0;
      readback_read_issued <= '0;
      sequencer_read_return <= '0;
      tracker_read_return <= '0;
      readback_read_return <= '0;
    end else begin
      sequencer_read_issued <= sequencer_request;
      tracker_read_issued <= tracker_grant & {2{state == READ}};
      readback_read_issued <= readback_grant;
      sequencer_read_return <= sequencer_read_issued;
      tracker_read_return <= tracker_read_issued;
      readback_read_return <= readback_read_issued;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read_data
    logic read_clk;

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (sequencer_read_issued[b] | tracker_read_issued[b] | readback_read_issued[b]),
      .reset     (rst),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data[b] <= ram_read[b];
    end
  end

  always_ff @(posedge clk) begin
    if (slope_read_valid)
      sequencer_valid_issued <= front_select ? entry_valid[1][slope_read_entry] : entry_valid[0][slope_read_entry];
    if (sequencer_read_issued != 2'b00)
      slope_read_entry_valid <= sequencer_valid_issued;
  end

  assign returned_data = read_data[!pending_buffer];
  assign slope_read_done = sequencer_read_return != 2'b00;
  assign slope_read_data = sequencer_read_return[1] ? read_data[1] : read_data[0];
  assign profile_read_done = readback_read_return != 2'b00;
  assign profile_read_data = readback_read_return[1] ? read_data[1] : read_data[0];

endmodule
