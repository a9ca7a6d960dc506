// One target: trajectory memory and prefetch, increment multiplier, accumulators and tone.
module target_channel
  import egs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic signed [SLOPE_WIDTH-1:0] segment_slope,
  input  logic                          segment_slope_update,
  input  logic signed [SLOPE_WIDTH-1:0] first_slope,
  input  logic                          first_slope_update,
  input  logic signed [SLOPE_WIDTH-1:0] fraction_slope,
  input  logic                          fraction_update,
  input  logic                          chirp_start,
  input  logic                          chirp_enable,
  input  logic                          segment_boundary,
  input  logic                          fetch_issue,
  input  logic [7:0]                    fetch_address,
  input  logic                          fetch_land,
  input  logic                          table_issue,
  input  logic                          table_issue_write,
  input  logic [7:0]                    table_entry,
  input  logic [ENTRY_WIDTH-1:0]        table_write_data,
  input  logic                          write_through,
  output logic [ENTRY_WIDTH-1:0]        read_data,
  output logic                          tone_valid,
  output logic [SCALED_WIDTH-1:0]       cosine_scaled,
  output logic [SCALED_WIDTH-1:0]       sine_scaled
);

  localparam int SINE_COSINE_STAGES = 4;
  localparam int RCS_STAGES = 2;
  localparam int TONE_STAGES = SINE_COSINE_STAGES + RCS_STAGES;

  // STROBES TO THE ACCUMULATORS
  logic chirp_load;
  logic chirp_load_enable;
  logic segment_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      chirp_load <= 1'b0;
      segment_load <= 1'b0;
    end else begin
      chirp_load <= chirp_start;
      segment_load <= segment_boundary;
    end
  end

  always_ff @(posedge clk) begin
    chirp_load_enable <= chirp_enable;
  end

  // TRAJECTORY MEMORY
  logic                   memory_enable;
  logic                   memory_write;
  logic [7:0]             memory_address;
  logic [ENTRY_WIDTH-1:0] memory_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= fetch_issue | table_issue;
      memory_write <= table_issue & table_issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue)
      memory_address <= fetch_address;
    else if (table_issue)
      memory_address <= table_entry;
  end

  // The memory's clock runs only in the cycles it is accessed, since its clock pin draws power on
  // every edge whatever ce_in is
  logic memory_clk;

  clock_gate #(.STRONG(1'b1)) u_memory_gate (
    .clk       (clk),
    .enable    (memory_enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (memory_clk)
  );

  trajectory_ram u_trajectory_ram (
    .clk        (memory_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (table_write_data),
    .read_data  (memory_data)
  );

  // READ REGISTER
  // The memory output changes only after an access, so the read register loads in the cycle after.
  logic memory_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst)
      memory_done <= 1'b0;
    else
      memory_done <= memory_enable;
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (memory_done),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_data;
  end

  // NEXT, CHIRP AND CURRENT ENTRY
  // next_entry is the entry as fetched or written through, chirp_entry the entry that
  // increment_next_chirp was formed from, and current_entry the one being played. A chirp takes
  // chirp_entry and increment_next_chirp together, so its increment, RCS, Doppler and delay come
  // from one entry even when next_entry changed too late for its job to finish.
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [ENTRY_WIDTH-1:0] chirp_entry;
  logic [ENTRY_WIDTH-1:0] current_entry;
  logic                   next_entry_clk;
  logic                   chirp_entry_clk;
  logic                   current_entry_clk;
  logic                   entry_change;
  logic                   next_chirp_load;

  assign entry_change = fetch_land | write_through;

  clock_gate u_next_entry_gate (
    .clk       (clk),
    .enable    (entry_change),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (next_entry_clk)
  );

  always_ff @(posedge next_entry_clk) begin
    next_entry <= fetch_land ? read_data : table_write_data;
  end

  clock_gate u_current_entry_gate (
    .clk       (clk),
    .enable    (chirp_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (current_entry_clk)
  );

  always_ff @(posedge current_entry_clk) begin
    current_entry <= chirp_entry;
  end

  // next_entry still holds the job's operands when its result lands, since any change since the
  // launch makes the job stale and its result is dropped
  clock_gate u_chirp_entry_gate (
    .clk       (clk),
    .enable    (next_chirp_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (chirp_entry_clk)
  );

  always_ff @(posedge chirp_entry_clk) begin
    chirp_entry <= next_entry;
  end

  // INCREMENT JOBS
  // A job is due whenever one of its operands changes. The start offset job launches in the
  // cycle its slope arrives, so that its sample is fixed, and the others wait for it. Then the
  // segment job goes first. Operands are read when the job launches, so the last job launched
  // sees the latest values.
  logic                          segment_due;
  logic                          chirp_due;
  logic                          launch_chirp;
  logic signed [SLOPE_WIDTH-1:0] job_slope;
  logic [DELAY_WIDTH-1:0]        job_delay;
  logic [PHASE_WIDTH-1:0]        job_doppler;
  logic                          result_valid;
  logic                          result_chirp;
  logic                          result_fraction;
  logic [PHASE_WIDTH-1:0]        result;
  logic [PHASE_WIDTH-1:0]        increment_next_segment;
  logic [PHASE_WIDTH-1:0]        increment_next_chirp;
  logic [PHASE_WIDTH-1:0]        increment_offset;
  logic [PHASE_WIDTH-1:0]        increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_due <= 1'b0;
      chirp_due <= 1'b0;
    end else begin
      segment_due <= segment_slope_update | chirp_load | (segment_due & fraction_update);
      chirp_due <= first_slope_update | fetch_land | write_through | (chirp_due & (segment_due | fraction_update));
    end
  end

  // The offset job adds the running increment in place of Doppler, so its result is the
  // increment plus the offset, ready for the one sample that takes both.
  assign launch_chirp = chirp_due & ~segment_due & ~fraction_update;
  assign job_slope = fraction_update ? fraction_slope : (launch_chirp ? first_slope : segment_slope);
  assign job_delay = launch_chirp ? next_entry[47:32] : current_entry[47:32];
  assign job_doppler = fraction_update ? increment : (launch_chirp ? next_entry[31:0] : current_entry[31:0]);

  increment_multiplier u_increment_multiplier (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .launch          (segment_due | chirp_due | fraction_update),
    .launch_chirp    (launch_chirp),
    .launch_fraction (fraction_update),
    .slope           (job_slope),
    .delay           (job_delay),
    .doppler         (job_doppler),
    .result_valid    (result_valid),
    .result_chirp    (result_chirp),
    .result_fraction (result_fraction),
    .result          (result)
  );

  // A chirp job is fresh while next_entry holds the operands it launched with. The two flags
  // follow the multiplier's two register stages, from launch to result.
  logic chirp_fresh_1;
  logic chirp_fresh_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      chirp_fresh_1 <= 1'b0;
      chirp_fresh_2 <= 1'b0;
    end else begin
      chirp_fresh_1 <= launch_chirp & ~entry_change;
      chirp_fresh_2 <= chirp_fresh_1 & ~entry_change;
    end
  end

  // RESULT REGISTERS
  logic next_segment_load;
  logic offset_result_load;
  logic next_chirp_clk;
  logic next_segment_clk;
  logic offset_clk;

  assign next_chirp_load = result_valid & result_chirp & chirp_fresh_2;
  assign next_segment_load = result_valid & ~result_chirp & ~result_fraction;
  assign offset_result_load = result_valid & result_fraction;

  clock_gate u_next_chirp_gate (
    .clk       (clk),
    .enable    (next_chirp_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (next_chirp_clk)
  );

  clock_gate u_next_segment_gate (
    .clk       (clk),
    .enable    (next_segment_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (next_segment_clk)
  );

  always_ff @(posedge next_chirp_clk) begin
    increment_next_chirp <= result;
  end

  always_ff @(posedge next_segment_clk) begin
    increment_next_segment <= result;
  end

  // START OFFSET
  // The increment register swaps with increment_offset for one sample and takes its own value
  // back in the next, so the accumulator adds only a register in every cycle.
  logic offset_load;
  logic offset_restore;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_load <= 1'b0;
      offset_restore <= 1'b0;
    end else begin
      offset_load <= result_valid & result_fraction;
      offset_restore <= offset_load;
    end
  end

  clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_result_load | offset_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    increment_offset <= offset_result_load ? result : increment;
  end

  // OSCILLATOR CLOCK
  // The gate stays open until the last active sample has left the tone pipeline
  logic                   oscillator_clk;
  logic                   active;
  logic [TONE_STAGES-1:0] valid_pipe;
  logic                   oscillator_enable;

  assign oscillator_enable = active | (chirp_load & chirp_load_enable) | (|valid_pipe);

  clock_gate u_oscillator_gate (
    .clk       (clk),
    .enable    (oscillator_enable),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (oscillator_clk)
  );

  // ACCUMULATORS
  logic [PHASE_WIDTH-1:0] phase;
  logic [PHASE_WIDTH-1:0] doppler_phase;
  logic [PHASE_WIDTH-1:0] doppler_sum;
  logic [PHASE_WIDTH-1:0] start_phase;

  assign doppler_sum = doppler_phase + current_entry[31:0];

  // A target that was inactive in the last chirp starts from zero phase
  assign start_phase = active ? doppler_sum : '0;

  always_ff @(posedge oscillator_clk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= '0;
      doppler_phase <= '0;
    end else if (chirp_load) begin
      active <= chirp_load_enable;
      phase <= start_phase;
      doppler_phase <= start_phase;
    end else begin
      phase <= phase + increment;
      doppler_phase <= doppler_sum;
    end
  end

  always_ff @(posedge oscillator_clk) begin
    if (chirp_load)
      increment <= increment_next_chirp;
    else if (segment_load)
      increment <= increment_next_segment;
    else if (offset_load || offset_restore)
      increment <= increment_offset;
  end

  // TONE
  logic [SINE_COSINE_STAGES-1:0] rcs_load_pipe;
  logic [RCS_WIDTH-1:0]          rcs;
  logic signed [SINE_WIDTH-1:0]  sine;
  logic signed [SINE_WIDTH-1:0]  cosine;

  always_ff @(posedge oscillator_clk) begin
    if (rst) begin
      valid_pipe <= '0;
      rcs_load_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[TONE_STAGES-2:0], active};
      rcs_load_pipe <= {rcs_load_pipe[SINE_COSINE_STAGES-2:0], chirp_load};
    end
  end

  // The new RCS is taken when the chirp's first sample leaves sine_cosine
  always_ff @(posedge oscillator_clk) begin
    if (rcs_load_pipe[SINE_COSINE_STAGES-1])
      rcs <= current_entry[63:48];
  end

  sine_cosine u_sine_cosine (
    .clk    (oscillator_clk),
    .phase  (phase),
    .sine   (sine),
    .cosine (cosine)
  );

  rcs_scaler u_rcs_scaler (
    .clk           (oscillator_clk),
    .sine          (sine),
    .cosine        (cosine),
    .rcs           (rcs),
    .sine_scaled   (sine_scaled),
    .cosine_scaled (cosine_scaled)
  );

  assign tone_valid = valid_pipe[TONE_STAGES-1];

endmodule
