// Self-checking bench of the partition's clock gates, driven at its pins and counting gated clock edges.

// EDGE COUNTS
// The probe is bound into the gate cells, so it finds them in the RTL and in a flattened netlist alike
package gate_edges;

  int count [string];

  // The gate's path below the partition, from the probe's own path in either form
  function automatic string gate_path(string probe_path);
    string plain;
    string character;
    int start;
    int stop;
    plain = "";
    for (int index = 0; index < probe_path.len(); index++) begin
      character = probe_path.substr(index, index);
      if (character != "\\" && character != " ")
        plain = {plain, character};
    end

    start = 0;
    for (int index = 0; index + 4 <= plain.len(); index++)
      if (plain.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    stop = plain.len();
    for (int index = start; index < plain.len(); index++)
      if (plain.substr(index, index + 2) == ".g_") begin
        stop = index;
        break;
      end
    return plain.substr(start, stop - 1);
  endfunction

endpackage

module gate_edge_probe (
  input wire gated_clk
);

  string path;

  initial begin
    path = gate_edges::gate_path($sformatf("%m"));
    gate_edges::count[path] = 0;
  end

  always @(posedge gated_clk) begin
    gate_edges::count[path] = gate_edges::count[path] + 1;
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_edge_probe u_edge_probe (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_R gate_edge_probe u_edge_probe (.gated_clk(GCLK));

module partition_gate_tb;

  import egs_pkg::*;

  localparam int CYCLE_LIMIT = 3000;
  localparam int RESPONSE_LIMIT = 64;
  localparam int REPORTED_ERRORS = 30;
  localparam int FRACTION_ARRIVAL = 14;  // chirp_start to the fraction slope at the pins
  localparam int SETTLE = 16;            // the interface's margin from a slope or a table write to its use
  localparam int QUIET = 48;

  // CLOCK
  real period_ns;
  logic clk_core;

  initial begin
    period_ns = 1.0417;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // DESIGN
  logic                                 rst_n;
  logic [SLOPE_WIDTH-1:0]               seg_slope;
  logic                                 seg_slope_valid;
  logic                                 seg_first;
  logic                                 seg_fraction;
  logic                                 seg_boundary;
  logic                                 chirp_start;
  logic [7:0]                           chirp_index;
  logic [TARGETS_PER_PARTITION-1:0]     chirp_enable;
  logic                                 table_valid;
  logic                                 table_write;
  logic [TARGET_INDEX_WIDTH-1:0]        table_target;
  logic [TABLE_ADDRESS_WIDTH-1:0]       table_address;
  logic [31:0]                          table_wdata;
  logic                                 table_ready;
  logic                                 table_error;
  logic [31:0]                          table_rdata;
  logic [PARTITION_SUM_WIDTH-1:0]       sum_i;
  logic [PARTITION_SUM_WIDTH-1:0]       sum_q;
  logic [3:0]                           scan_out;

  egs_partition dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .seg_slope       (seg_slope),
    .seg_slope_valid (seg_slope_valid),
    .seg_first       (seg_first),
    .seg_fraction    (seg_fraction),
    .seg_boundary    (seg_boundary),
    .chirp_start     (chirp_start),
    .chirp_index     (chirp_index),
    .chirp_enable    (chirp_enable),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_target    (table_target),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_ready     (table_ready),
    .table_error     (table_error),
    .table_rdata     (table_rdata),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out)
  );

  // GATES
  // Instance paths below the partition, named after the banks of the specification's gate table
  localparam int TARGET_GATES = 11;

  typedef enum int {
    MEMORY,
    READ_REGISTER,
    NEXT_ENTRY,
    CURRENT_ENTRY,
    CHIRP_ENTRY,
    NEXT_CHIRP,
    NEXT_SEGMENT,
    OFFSET,
    OPERANDS,
    PARTIALS,
    OSCILLATOR
  } target_gate_t;

  function automatic string target_gate(int target, target_gate_t gate);
    string bank;
    case (gate)
      MEMORY:        bank = "u_memory_gate";
      READ_REGISTER: bank = "u_read_gate";
      NEXT_ENTRY:    bank = "u_next_entry_gate";
      CURRENT_ENTRY: bank = "u_current_entry_gate";
      CHIRP_ENTRY:   bank = "u_chirp_entry_gate";
      NEXT_CHIRP:    bank = "u_next_chirp_gate";
      NEXT_SEGMENT:  bank = "u_next_segment_gate";
      OFFSET:        bank = "u_offset_gate";
      OPERANDS:      bank = "u_increment_multiplier.u_operand_gate";
      PARTIALS:      bank = "u_increment_multiplier.u_partial_gate";
      default:       bank = "u_oscillator_gate";
    endcase
    return $sformatf("g_target[%0d].u_target_channel.%s", target, bank);
  endfunction

  localparam string REQUEST_GATE = "u_table_port.u_request_gate";
  localparam string STAGE_GATE = "u_table_port.u_stage_gate";

  string gates [$];

  initial begin
    for (int target = 0; target < TARGETS_PER_PARTITION; target++)
      for (int gate = 0; gate < TARGET_GATES; gate++)
        gates.push_back(target_gate(target, target_gate_t'(gate)));
    gates.push_back(REQUEST_GATE);
    gates.push_back(STAGE_GATE);
  end

  // OBSERVATION
  // Inputs change at the falling edge, so cycle c is the clock period around falling edge c
  int cycle;
  int errors;
  logic outputs_known;
  logic request_open;
  logic response_seen;
  logic response_error;

  task automatic error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic step();
    @(negedge clk_core);
    cycle++;
    if (table_ready) begin
      if (!request_open && outputs_known)
        error("table_ready high with no request open");
      request_open = 1'b0;
      response_seen = 1'b1;
      response_error = table_error;
    end
    seg_slope_valid = 1'b0;
    seg_first = 1'b0;
    seg_fraction = 1'b0;
    seg_boundary = 1'b0;
    chirp_start = 1'b0;
    table_valid = 1'b0;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  // Edge counts of every gate, read between clock edges
  typedef int census_t [string];

  function automatic census_t census();
    census_t counts;
    foreach (gates[index]) begin
      if (gate_edges::count.exists(gates[index]))
        counts[gates[index]] = gate_edges::count[gates[index]];
      else
        counts[gates[index]] = -1;
    end
    return counts;
  endfunction

  function automatic int edges(census_t later, census_t earlier, string gate);
    return later[gate] - earlier[gate];
  endfunction

  // LOADS CALLED FOR AT THE PINS
  // Counted per target from the specification's rules: a memory is clocked only for a fetch of
  // the next entry, a table read or a committed high-word write, and the read register loads
  // once after each of them. The next entry loads with each fetch and each committed write to the
  // fetched entry, the current entry with each chirp start. A multiplier job re-forms
  // inc_next_chirp when the first-segment slope or the next entry changes, inc_next_segment when
  // the boundary slope or the chirp's entry changes, and the start offset once per fraction slope.
  int accesses [TARGETS_PER_PARTITION];
  int entry_loads [TARGETS_PER_PARTITION];
  int chirp_jobs_least [TARGETS_PER_PARTITION];
  int chirp_jobs_most [TARGETS_PER_PARTITION];
  int segment_jobs_least;
  int segment_jobs_most;
  int fraction_jobs;
  int chirp_starts;
  int requests;
  int low_writes;
  logic [TARGETS_PER_PARTITION-1:0] played;
  logic [7:0] fetched_entry;
  logic stage_valid;
  int stage_target;
  int stage_entry;

  census_t reset_edges;
  census_t baseline;

  // A fetch of the next entry lands in every target
  task automatic expect_fetch(logic [7:0] entry);
    for (int target = 0; target < TARGETS_PER_PARTITION; target++) begin
      accesses[target]++;
      entry_loads[target]++;
      chirp_jobs_least[target]++;
      chirp_jobs_most[target]++;
    end
    fetched_entry = entry;
  endtask

  // The reset clears both slopes and the stage, and the next entry is fetched from entry 0
  task automatic expect_reset();
    for (int target = 0; target < TARGETS_PER_PARTITION; target++)
      chirp_jobs_most[target]++;
    segment_jobs_most++;
    stage_valid = 1'b0;
    expect_fetch(8'd0);
  endtask

  // STIMULUS
  // rst_n low for low_cycles cycles. The partition registers rst_n at its pin, so its reset
  // covers the clock edges that end the next low_cycles cycles, and each gate must pass every
  // one of them (DR-04).
  task automatic reset_pulse(int low_cycles, logic check, string what);
    census_t opening;
    census_t closing;
    int count;
    rst_n = 1'b0;
    step();
    opening = census();
    idle(low_cycles - 1);
    rst_n = 1'b1;
    step();
    closing = census();
    foreach (gates[index]) begin
      count = edges(closing, opening, gates[index]);
      if (!reset_edges.exists(gates[index]))
        reset_edges[gates[index]] = 0;
      reset_edges[gates[index]] += count;
      if (check && count != low_cycles)
        error($sformatf("%s passed %0d edges in a reset of %0d cycles (%s), where the gate passes every edge while the reset is asserted (specification, Clock gating, Reset; DR-04)",
                        gates[index], count, low_cycles, what));
    end
    expect_reset();
  endtask

  task automatic table_access(logic write, int target, int entry, logic high, logic [31:0] data, logic want_error);
    int waited;
    table_valid = 1'b1;
    table_write = write;
    table_target = TARGET_INDEX_WIDTH'(target);
    table_address = {8'(entry), high};
    table_wdata = data;
    request_open = 1'b1;
    response_seen = 1'b0;
    requests++;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!response_seen && waited < RESPONSE_LIMIT);
    if (!response_seen)
      error($sformatf("table request to %0d.%0d: no table_ready within %0d cycles", target, entry, RESPONSE_LIMIT));
    else if (response_error != want_error)
      error($sformatf("table request to %0d.%0d: table_error %b, expected %b", target, entry, response_error, want_error));
    request_open = 1'b0;
  endtask

  task automatic read_word(int target, int entry, logic high);
    accesses[target]++;
    table_access(1'b0, target, entry, high, '0, 1'b0);
  endtask

  task automatic write_low(int target, int entry, logic [31:0] data);
    low_writes++;
    stage_valid = 1'b1;
    stage_target = target;
    stage_entry = entry;
    table_access(1'b1, target, entry, 1'b0, data, 1'b0);
  endtask

  // A high word commits only with its staged low word, and a commit to the fetched next entry
  // updates the fetched copy
  task automatic write_high(int target, int entry, logic [31:0] data);
    logic commits;
    commits = stage_valid && stage_target == target && stage_entry == entry;
    if (commits) begin
      accesses[target]++;
      stage_valid = 1'b0;
      if (8'(entry) == fetched_entry) begin
        entry_loads[target]++;
        chirp_jobs_least[target]++;
        chirp_jobs_most[target]++;
      end
    end
    table_access(1'b1, target, entry, 1'b1, data, !commits);
  endtask

  task automatic write_entry(int target, int entry, logic [31:0] low, logic [31:0] high);
    write_low(target, entry, low);
    write_high(target, entry, high);
  endtask

  task automatic broadcast_first(logic [SLOPE_WIDTH-1:0] slope);
    seg_slope_valid = 1'b1;
    seg_first = 1'b1;
    seg_slope = slope;
    for (int target = 0; target < TARGETS_PER_PARTITION; target++) begin
      chirp_jobs_least[target]++;
      chirp_jobs_most[target]++;
    end
    step();
  endtask

  task automatic broadcast_boundary(logic [SLOPE_WIDTH-1:0] slope);
    seg_slope_valid = 1'b1;
    seg_slope = slope;
    segment_jobs_least++;
    segment_jobs_most++;
    step();
  endtask

  task automatic broadcast_fraction(logic [SLOPE_WIDTH-1:0] slope);
    seg_slope_valid = 1'b1;
    seg_fraction = 1'b1;
    seg_slope = slope;
    fraction_jobs++;
    step();
  endtask

  // A chirp start loads the current entry, clears the first-segment slope and fetches the entry
  // after chirp_index. Its fraction slope follows 14 cycles on, and one boundary slope and
  // strobe follow with the interface's 16-cycle margin.
  task automatic play_chirp(logic [7:0] index, logic [TARGETS_PER_PARTITION-1:0] enables,
                            logic [SLOPE_WIDTH-1:0] fraction, logic [SLOPE_WIDTH-1:0] boundary);
    int start;
    start = cycle;
    chirp_start = 1'b1;
    chirp_index = index;
    chirp_enable = enables;
    chirp_starts++;
    played |= enables;
    segment_jobs_least++;
    segment_jobs_most++;
    for (int target = 0; target < TARGETS_PER_PARTITION; target++)
      chirp_jobs_most[target]++;
    expect_fetch(index + 8'd1);
    step();
    idle(start + FRACTION_ARRIVAL - cycle);
    broadcast_fraction(fraction);
    idle(start + FRACTION_ARRIVAL + 10 - cycle);
    broadcast_boundary(boundary);
    idle(SETTLE + 8);
    seg_boundary = 1'b1;
    step();
    idle(SETTLE);
  endtask

  // CHECKS
  // With nothing called for at the pins for 16 cycles, no bank is specified to load, and only
  // an active target's oscillator runs, once every sample.
  task automatic quiet_window(logic [TARGETS_PER_PARTITION-1:0] active, string what);
    census_t opening;
    census_t closing;
    int count;
    int want;
    opening = census();
    idle(QUIET);
    closing = census();
    foreach (gates[index]) begin
      count = edges(closing, opening, gates[index]);
      want = 0;
      for (int target = 0; target < TARGETS_PER_PARTITION; target++)
        if (active[target] && gates[index] == target_gate(target, OSCILLATOR))
          want = QUIET;
      if (count != want)
        error($sformatf("%s clocked %0d times in %0d cycles with no load called for, expected %0d, %s (specification, Clock gating: a bank loads only with its enable; Accumulators: an inactive target's clock is gated)",
                        gates[index], count, QUIET, want, what));
    end
  endtask

  task automatic check_exact(census_t now, string gate, int want, string rule);
    int count;
    count = edges(now, baseline, gate) - reset_edges[gate];
    if (count != want)
      error($sformatf("%s clocked %0d times outside reset, expected %0d (%s)", gate, count, want, rule));
  endtask

  task automatic check_range(census_t now, string gate, int least, int most, string rule);
    int count;
    count = edges(now, baseline, gate) - reset_edges[gate];
    if (count < least || count > most)
      error($sformatf("%s clocked %0d times outside reset, expected %0d to %0d (%s)", gate, count, least, most, rule));
  endtask

  task automatic check_loads();
    census_t now;
    int operand_loads;
    int result_loads;
    int chirp_result_loads;
    now = census();
    for (int target = 0; target < TARGETS_PER_PARTITION; target++) begin
      check_exact(now, target_gate(target, MEMORY), accesses[target],
                  "specification, Clock gating: a trajectory memory is clocked only for a fetch, a table read or a committed write");
      check_exact(now, target_gate(target, READ_REGISTER), accesses[target],
                  "specification, Clock gating, First access: the read register opens in the cycle after each access");
      check_exact(now, target_gate(target, NEXT_ENTRY), entry_loads[target],
                  "specification, Clock gating: the next entry loads with a fetch or a committed write to the fetched entry");
      check_exact(now, target_gate(target, CURRENT_ENTRY), chirp_starts,
                  "specification, Clock gating: the current entry loads with each chirp start");
      check_exact(now, target_gate(target, OFFSET), 2 * fraction_jobs,
                  "specification, Clock gating: the offset register loads with the fraction result and with the offset sample");
      check_range(now, target_gate(target, NEXT_CHIRP), chirp_jobs_least[target], chirp_jobs_most[target],
                  "specification, Increments: inc_next_chirp is formed again only when the first-segment slope or the next entry changes");
      check_range(now, target_gate(target, NEXT_SEGMENT), segment_jobs_least, segment_jobs_most,
                  "specification, Increments: inc_next_segment is formed again only when the boundary slope or the chirp's entry changes");
      chirp_result_loads = edges(now, baseline, target_gate(target, NEXT_CHIRP)) - reset_edges[target_gate(target, NEXT_CHIRP)];
      check_exact(now, target_gate(target, CHIRP_ENTRY), chirp_result_loads,
                  "specification, Increments: the chirp entry loads with inc_next_chirp, from the entry the job was formed from");
      if (!played[target])
        check_exact(now, target_gate(target, OSCILLATOR), 0, "specification, Accumulators: a target that never played keeps its clock gated");

      // Each job loads its operands once and its partial products once, and ends in one result
      operand_loads = edges(now, baseline, target_gate(target, OPERANDS)) - reset_edges[target_gate(target, OPERANDS)];
      result_loads = edges(now, baseline, target_gate(target, NEXT_CHIRP)) - reset_edges[target_gate(target, NEXT_CHIRP)]
                     + edges(now, baseline, target_gate(target, NEXT_SEGMENT)) - reset_edges[target_gate(target, NEXT_SEGMENT)]
                     + fraction_jobs;
      check_exact(now, target_gate(target, OPERANDS), result_loads,
                  "specification, Clock gating: the multiplier's operands load once for each job, and each job gives one result");
      check_exact(now, target_gate(target, PARTIALS), operand_loads,
                  "specification, Clock gating: the partial products load in the cycle after each operand load");
    end
    check_exact(now, REQUEST_GATE, requests, "interface, Partition ports: the held request loads once for each one-cycle table request");
    check_exact(now, STAGE_GATE, low_writes, "interface, Trajectory tables: the stage loads once for each low-word write");
  endtask

  // TESTS
  // Tables, broadcasts and two chirps, with every gated bank's edges counted against the loads
  // that the pins call for
  task automatic gate_loads_test();
    for (int entry = 0; entry < 3; entry++)
      for (int target = 0; target < TARGETS_PER_PARTITION; target++)
        write_entry(target, entry, 32'h0100_0000 * (target + 1) + entry, 32'h4000_0200 + 32'h10 * target + entry);
    read_word(3, 1, 1'b0);
    read_word(0, 2, 1'b1);
    write_high(1, 2, 32'h1234_5678);
    idle(SETTLE);
    quiet_window('0, "after the table loads");

    broadcast_first(32'h0003_2000);
    idle(SETTLE);
    play_chirp(8'd0, 4'b0011, 32'h0000_0300, 32'h0004_1000);

    // Entry 1 is the fetched next entry, entry 0 plays now
    write_entry(0, 1, 32'h0777_0000, 32'h5000_0123);
    write_entry(2, 0, 32'h0666_0000, 32'h5000_0456);
    read_word(1, 0, 1'b0);
    idle(SETTLE);
    broadcast_first(32'h0002_8000);
    idle(SETTLE);
    quiet_window(4'b0011, "in chirp 0");

    play_chirp(8'd1, 4'b0001, 32'h0000_0280, 32'h0003_f000);
    quiet_window(4'b0001, "in chirp 1, target 1 dropped");

    reset_pulse(2, 1'b1, "in chirp 1 after the loads have settled");
    idle(SETTLE);
    quiet_window('0, "after the reset");

    check_loads();
  endtask

  // Resets of one and four cycles with every enable low, then resets that meet a fraction
  // slope in mid-chirp, a boundary slope and a table request
  task automatic gate_reset_test();
    for (int target = 0; target < TARGETS_PER_PARTITION; target++)
      write_entry(target, 1, 32'h0100_0000 * (target + 1), 32'h4000_0300 + target);
    idle(SETTLE);

    reset_pulse(1, 1'b1, "one cycle, every enable low");
    idle(SETTLE);
    quiet_window('0, "after the one-cycle reset");
    reset_pulse(4, 1'b1, "four cycles, every enable low");
    idle(SETTLE);
    quiet_window('0, "after the four-cycle reset");

    broadcast_first(32'h0003_2000);
    idle(SETTLE);
    chirp_start = 1'b1;
    chirp_index = 8'd0;
    chirp_enable = '1;
    step();
    idle(FRACTION_ARRIVAL - 1);
    broadcast_fraction(32'h0000_0300);
    reset_pulse(1, 1'b1, "one cycle in mid-chirp, every target active, the cycle after the fraction slope");
    idle(SETTLE);
    quiet_window('0, "after the reset in mid-chirp");

    broadcast_boundary(32'h0004_1000);
    reset_pulse(1, 1'b1, "one cycle, the cycle after a boundary slope");
    idle(SETTLE);
    quiet_window('0, "after the reset that met a boundary slope");

    table_valid = 1'b1;
    table_write = 1'b0;
    table_target = 2'd2;
    table_address = {8'd1, 1'b0};
    request_open = 1'b1;
    step();
    reset_pulse(3, 1'b1, "three cycles, the cycle after a table read request");
    request_open = 1'b0;
    idle(SETTLE);
    quiet_window('0, "after the reset that met a table request");
  endtask

  // RUN
  initial begin
    string test_name;
    test_name = "gate_loads";
    void'($value$plusargs("test=%s", test_name));

    cycle = 0;
    errors = 0;
    outputs_known = 1'b0;
    request_open = 1'b0;
    response_seen = 1'b0;
    rst_n = 1'b0;
    seg_slope = '0;
    chirp_index = '0;
    chirp_enable = '0;
    table_write = 1'b0;
    table_target = '0;
    table_address = '0;
    table_wdata = '0;
    foreach (accesses[target]) begin
      accesses[target] = 0;
      entry_loads[target] = 0;
      chirp_jobs_least[target] = 0;
      chirp_jobs_most[target] = 0;
    end
    segment_jobs_least = 0;
    segment_jobs_most = 0;
    fraction_jobs = 0;
    chirp_starts = 0;
    requests = 0;
    low_writes = 0;
    played = '0;
    stage_valid = 1'b0;
    step();

    // Counting starts when the power-on reset ends, since the gates' latches start unknown
    reset_pulse(4, 1'b0, "power-on");
    outputs_known = 1'b1;
    baseline = census();
    foreach (gates[index]) begin
      reset_edges[gates[index]] = 0;
      if (baseline[gates[index]] < 0)
        error($sformatf("no probe in gate %s", gates[index]));
    end

    if (test_name == "gate_loads")
      gate_loads_test();
    else if (test_name == "gate_reset")
      gate_reset_test();
    else
      error($sformatf("unknown test %s", test_name));

    $display("bench: %s, %0d gates, %0d cycles, %0d errors", test_name, gates.size(), cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
