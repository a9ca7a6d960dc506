// Access to the partition's trajectory memories: next-entry fetches and table requests.
module table_port
  import egs_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                scan_en,
  input  logic                                                request_valid,
  input  logic                                                request_write,
  input  logic [TARGET_INDEX_WIDTH-1:0]                       request_target,
  input  logic [TABLE_ADDRESS_WIDTH-1:0]                      request_address,
  input  logic [31:0]                                         request_data,
  input  logic                                                chirp_start,
  input  logic [7:0]                                          chirp_index,
  input  logic [TARGETS_PER_PARTITION-1:0][ENTRY_WIDTH-1:0]   read_data,
  output logic                                                fetch_issue,
  output logic [7:0]                                          fetch_address,
  output logic                                                fetch_land,
  output logic [TARGETS_PER_PARTITION-1:0]                    memory_issue,
  output logic                                                memory_write,
  output logic [7:0]                                          memory_entry,
  output logic [ENTRY_WIDTH-1:0]                              memory_write_data,
  output logic [TARGETS_PER_PARTITION-1:0]                    write_through,
  output logic                                                table_ready,
  output logic                                                table_error,
  output logic [31:0]                                         table_rdata
);

  // Issue to landing: address register, memory, read register
  localparam int FLIGHT_STAGES = 3;

  // NEXT-ENTRY FETCH
  // Every target fetches the same entry: entry 0 in the first cycle after reset, and the
  // entry after chirp_index at each chirp start.
  logic                     reset_delayed;
  logic [FLIGHT_STAGES-1:0] fetch_flight;
  logic [7:0]               fetch_flight_address [FLIGHT_STAGES];
  logic [7:0]               fetched_entry;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
  end

  assign fetch_issue = chirp_start | (reset_delayed & ~rst);
  assign fetch_address = chirp_start ? chirp_index + 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (rst)
      fetch_flight <= '0;
    else
      fetch_flight <= {fetch_flight[FLIGHT_STAGES-2:0], fetch_issue};
  end

  always_ff @(posedge clk) begin
    fetch_flight_address[0] <= fetch_address;
    for (int stage = 1; stage < FLIGHT_STAGES; stage++) begin
      fetch_flight_address[stage] <= fetch_flight_address[stage-1];
    end
  end

  assign fetch_land = fetch_flight[FLIGHT_STAGES-1];

  always_ff @(posedge clk) begin
    if (rst)
      fetched_entry <= '0;
    else if (fetch_land)
      fetched_entry <= fetch_flight_address[FLIGHT_STAGES-1];
  end

  // HELD REQUEST
  logic                           request_clk;
  logic                           held_write;
  logic [TARGET_INDEX_WIDTH-1:0]  held_target;
  logic [TABLE_ADDRESS_WIDTH-1:0] held_address;
  logic [31:0]                    held_data;

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_write <= request_write;
    held_target <= request_target;
    held_address <= request_address;
    held_data <= request_data;
  end

  // DECODE
  logic pending;
  logic target_exists;
  logic stage_valid;
  logic stage_match;
  logic low_write;
  logic high_write;
  logic needs_memory;
  logic issue;
  logic answer;
  logic stage_load;
  logic [TARGET_INDEX_WIDTH-1:0] stage_target;
  logic [7:0]                    stage_entry;
  logic [31:0]                   stage_data;

  assign low_write = held_write & ~held_address[0];
  assign high_write = held_write & held_address[0];
  assign stage_match = stage_valid && stage_target == held_target && stage_entry == held_address[8:1];

  // A local target beyond the partition's count can only occur with fewer than four targets
  assign target_exists = 32'(held_target) < TARGETS_PER_PARTITION;
  assign needs_memory = target_exists & (~held_write | (high_write & stage_match));

  // The fetch has the memory first
  assign issue = pending & needs_memory & ~fetch_issue;
  assign answer = pending & ~needs_memory;
  assign stage_load = pending & low_write & target_exists;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (request_valid)
      pending <= 1'b1;
    else if (issue || answer)
      pending <= 1'b0;
  end

  // LOW-WORD STAGE
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_target <= held_target;
    stage_entry <= held_address[8:1];
    stage_data <= held_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else if (stage_load)
      stage_valid <= 1'b1;
    else if (issue && held_write)
      stage_valid <= 1'b0;
  end

  // MEMORY ACCESS
  for (genvar target = 0; target < TARGETS_PER_PARTITION; target++) begin : g_issue
    assign memory_issue[target] = issue && held_target == target;
  end

  assign memory_write = held_write;
  assign memory_entry = held_address[8:1];
  assign memory_write_data = {held_data, stage_data};

  // LANDING
  // A write updates the fetched copy when a read issued in its cycle would land, so every
  // fetch and write lands in memory order and a fetch that read before the write cannot undo it.
  logic [FLIGHT_STAGES-1:0] flight;
  logic                     land;

  always_ff @(posedge clk) begin
    if (rst)
      flight <= '0;
    else
      flight <= {flight[FLIGHT_STAGES-2:0], issue};
  end

  assign land = flight[FLIGHT_STAGES-1];

  for (genvar target = 0; target < TARGETS_PER_PARTITION; target++) begin : g_write_through
    assign write_through[target] = land && held_write && held_target == target && held_address[8:1] == fetched_entry;
  end

  // RESPONSE
  logic [ENTRY_WIDTH-1:0] read_entry;

  assign read_entry = read_data[held_target];

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ready <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_ready <= answer | land;
      table_error <= answer & (high_write | ~target_exists);
    end
  end

  always_ff @(posedge clk) begin
    if (land && !held_write)
      table_rdata <= held_address[0] ? read_entry[63:32] : read_entry[31:0];
  end

endmodule
