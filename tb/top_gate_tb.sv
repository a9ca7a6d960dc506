// Self-checking bench of the top's clock gates, driven at the top's pins and counting gated clock edges.

// EDGE COUNTS
// The probe is bound into every gate cell, partitions included, so it finds them in the RTL and in
// a flattened netlist alike
package top_gate_edges;

  int count [string];

  // The gate's path below the top, from the probe's own path in either form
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

    // The wrapper's cell sits in g_standard or g_strong, and the top's own gates sit in other
    // generate blocks as well, so the path ends at the wrapper's block
    stop = plain.len();
    for (int index = start; index + 10 <= plain.len(); index++)
      if (plain.substr(index, index + 9) == ".g_strong." || (index + 12 <= plain.len() && plain.substr(index, index + 11) == ".g_standard.")) begin
        stop = index;
        break;
      end
    return plain.substr(start, stop - 1);
  endfunction

endpackage

module top_gate_edge_probe (
  input wire gated_clk
);

  string path;

  initial begin
    path = top_gate_edges::gate_path($sformatf("%m"));
    top_gate_edges::count[path] = 0;
  end

  always @(posedge gated_clk) begin
    top_gate_edges::count[path] = top_gate_edges::count[path] + 1;
  end

endmodule

bind ICGx1_ASAP7_75t_R top_gate_edge_probe u_edge_probe (.gated_clk(GCLK));
bind ICGx8DC_ASAP7_75t_R top_gate_edge_probe u_edge_probe (.gated_clk(GCLK));

module top_gate_tb;

  import egs_pkg::*;

  localparam int CYCLE_LIMIT = 20000;
  localparam int BUS_LIMIT = 200;
  localparam int REPORTED_ERRORS = 30;
  localparam int SETTLE = 48;            // past the handshake's 31-cycle hold and the partitions' first fetch
  localparam int QUIET = 48;
  localparam int LEAD = 120;             // rising lead-in before a train's first declared start
  localparam real LOW = -0.18;           // cycle per sample at a ramp's first sample
  localparam real SPAN = 0.36;           // rise over a ramp, also the fall at each start
  localparam real AMPLITUDE = 1500.0;
  localparam real PI = 3.14159265358979;

  // CLOCKS
  real period_ns;
  logic clk_core;
  logic hclk;

  initial begin
    period_ns = 1.0417;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // DESIGN
  logic                       rst_core_n;
  logic                       hresetn;
  logic signed [RX_WIDTH-1:0] rx_i;
  logic signed [RX_WIDTH-1:0] rx_q;
  logic                       rx_valid;
  logic signed [TX_WIDTH-1:0] tx_i;
  logic signed [TX_WIDTH-1:0] tx_q;
  logic                       tx_valid;
  logic                       hsel;
  logic [15:0]                haddr;
  logic [1:0]                 htrans;
  logic                       hwrite;
  logic [2:0]                 hsize;
  logic [31:0]                hwdata;
  logic [31:0]                hrdata;
  logic                       hreadyout;
  logic                       hresp;
  logic [4:0]                 scan_out;

  egs_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .rx_valid   (rx_valid),
    .tx_i       (tx_i),
    .tx_q       (tx_q),
    .tx_valid   (tx_valid),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  // GATES
  // The top's own gates, named after the instances of the specification's gate table
  localparam string FITTER_GATE = "u_slope_fitter.u_clock_gate";
  localparam string REGISTER_GATE = "u_register_file.u_clock_gate";

  function automatic string valid_gate(int buffer);
    return $sformatf("u_ramp_tracker.g_buffer_state[%0d].u_valid_gate", buffer);
  endfunction

  function automatic string memory_gate(int buffer);
    return $sformatf("u_ramp_tracker.g_ram_gate[%0d].u_ram_gate", buffer);
  endfunction

  function automatic string read_gate(int buffer);
    return $sformatf("u_ramp_tracker.g_read_data[%0d].u_read_gate", buffer);
  endfunction

  // The partitions' gates are counted at the partition's own pins by partition_gate_tb. Here they
  // are held only to no edge where the top's pins call for no partition load, and to the reset,
  // so they are taken as found below u_partition0 to u_partition3. Verilator shortens the longer
  // flattened names with a hash, so only the oscillator gates are looked up by name.
  localparam int PARTITION_GATES = PARTITIONS * (TARGETS_PER_PARTITION * 11 + 2);  // eleven a target, two in the table port

  function automatic string oscillator_gate(int target);
    return $sformatf("u_partition%0d.g_target[%0d].u_target_channel.u_oscillator_gate", target / TARGETS_PER_PARTITION,
                     target % TARGETS_PER_PARTITION);
  endfunction

  string top_gates [$];
  string partition_gates [$];

  initial begin
    top_gates.push_back(FITTER_GATE);
    top_gates.push_back(REGISTER_GATE);
    for (int buffer = 0; buffer < 2; buffer++) begin
      top_gates.push_back(valid_gate(buffer));
      top_gates.push_back(memory_gate(buffer));
      top_gates.push_back(read_gate(buffer));
    end
  end

  // OBSERVATION
  // Inputs change at the falling edge of clk_core, and cycle c is the period around falling edge c
  int cycle;
  int errors;
  event cycle_started;

  task automatic error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic idle(int count);
    repeat (count) @(cycle_started);
  endtask

  task automatic wait_until(int target_cycle);
    while (cycle < target_cycle)
      @(cycle_started);
  endtask

  function automatic logic listed(string gate, string gates [$]);
    foreach (gates[index])
      if (gates[index] == gate)
        return 1'b1;
    return 1'b0;
  endfunction

  // Edge counts of every gate, read between clock edges
  typedef int census_t [string];

  function automatic census_t census();
    census_t counts;
    foreach (top_gates[index])
      counts[top_gates[index]] = top_gate_edges::count.exists(top_gates[index]) ? top_gate_edges::count[top_gates[index]] : -1;
    foreach (partition_gates[index])
      counts[partition_gates[index]] = top_gate_edges::count.exists(partition_gates[index]) ? top_gate_edges::count[partition_gates[index]] : -1;
    return counts;
  endfunction

  function automatic int edges(census_t later, census_t earlier, string gate);
    return later[gate] - earlier[gate];
  endfunction

  // RECEIVE STIMULUS
  // A train is a rising lead-in followed by ramps of constant slope, each starting with a fall of
  // SPAN, so every ramp after the lead-in is a declared start at its first sample. rx_valid drops
  // at a ramp's gap sample, and after the train.
  typedef struct {
    int   length;  // samples to the next start, or the samples played of the last ramp
    int   shift;   // SEGMENT.shift in force at its start
    int   gap;     // sample with rx_valid low, -1 for none
    logic open;    // the last ramp, which no start ends
  } ramp_t;

  ramp_t train [$];
  int    starts [$];      // cycles of the declared starts at the rx pins
  logic  playing;
  logic  lead_in;
  int    position;
  int    ramp;
  real   phase;
  real   frequency;
  logic  rx_stop;

  initial begin
    cycle = 0;
    playing = 1'b0;
    lead_in = 1'b0;
    position = 0;
    ramp = 0;
    phase = 0.0;
    frequency = 0.0;
    rx_stop = 1'b0;
    rx_i = '0;
    rx_q = '0;
    rx_valid = 1'b0;
  end

  always @(negedge clk_core) begin
    int length;
    logic live;
    cycle++;
    if (rx_stop) begin
      playing = 1'b0;
      rx_stop = 1'b0;
    end

    if (playing) begin
      length = lead_in ? LEAD : train[ramp].length;
      if (!lead_in && position == 0)
        starts.push_back(cycle);
      frequency = LOW + SPAN * real'(position) / real'(length);
      phase = phase + frequency;
      phase = phase - $floor(phase);
      live = lead_in || position != train[ramp].gap;
      rx_valid = live;
      rx_i = live ? RX_WIDTH'($rtoi($floor(AMPLITUDE * $cos(2.0 * PI * phase) + 0.5))) : '0;
      rx_q = live ? RX_WIDTH'($rtoi($floor(AMPLITUDE * $sin(2.0 * PI * phase) + 0.5))) : '0;
      position++;
      if (position == length) begin
        position = 0;
        if (lead_in)
          lead_in = 1'b0;
        else if (ramp + 1 < train.size())
          ramp++;
        else
          playing = 1'b0;
      end
    end else begin
      rx_valid = 1'b0;
      rx_i = '0;
      rx_q = '0;
    end

    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
    ->cycle_started;
  end

  // The train starts in the next cycle
  task automatic play(ramp_t ramps [$]);
    train = ramps;
    starts.delete();
    ramp = 0;
    position = 0;
    lead_in = 1'b1;
    playing = 1'b1;
  endtask

  task automatic wait_start(int index, int offset);
    while (starts.size() <= index)
      @(cycle_started);
    wait_until(starts[index] + offset);
  endtask

  // BUS
  // One transfer at a time, driven at the falling edge of hclk, with hready tied to hreadyout
  int   bus_waits;
  int   bus_cycles;     // clk_core cycles from the address phase to the response
  logic bus_busy;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    bus_waits = 0;
    bus_cycles = 0;
    bus_busy = 1'b0;
  end

  task automatic bus_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata, output logic failed);
    int accepted;
    bus_waits = 0;
    bus_busy = 1'b1;
    @(negedge hclk);
    if (!hreadyout)
      error($sformatf("hreadyout low with no transfer before the access to %h", address));
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    accepted = cycle;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    bus_waits = 0;
    while (!hreadyout && bus_waits < BUS_LIMIT) begin
      @(negedge hclk);
      bus_waits++;
    end
    if (!hreadyout)
      error($sformatf("access to %h: no response within %0d hclk cycles", address, BUS_LIMIT));
    rdata = hrdata;
    failed = hresp;
    @(negedge hclk);
    hwdata = '0;
    bus_cycles = cycle - accepted + 1;
    bus_busy = 1'b0;
  endtask

  // LOADS CALLED FOR AT THE PINS
  // Counted per profile buffer from the specification's rules. A profile memory is clocked only
  // for an access, which is a sequencer read of a boundary slope, a tracker read of F[j], a
  // tracker write of B[j] or a read-back, and its read register loads once after each read. The
  // valid bits load at the swap that clears them and at each write. The register file is clocked
  // for each access that reaches clk_core and for its response, and the fitter from a ramp start
  // until the fit of that ramp's last complete segment.
  int sequencer_reads [2];
  int tracker_reads [2];
  int tracker_writes [2];
  int readbacks [2];
  int clears [2];
  int register_accesses;
  int memory_accesses;
  int memory_cycles;
  int fitter_least;
  int fitter_most;
  int dropped;
  int ramp_count;
  logic [TARGETS-1:0] enables;
  logic [TARGETS-1:0] active;

  census_t reset_edges;
  census_t baseline;

  // Every sample of segment j's fit window, samples jN + 1 to (j + 1)N, has a valid estimate.
  // An estimate needs the sample and the one before it.
  function automatic logic window_valid(ramp_t ramp_played, int segment, int size);
    for (int sample = segment * size + 1; sample <= (segment + 1) * size; sample++) begin
      if (ramp_played.open && sample >= ramp_played.length)
        return 1'b0;
      if (sample == ramp_played.gap || sample - 1 == ramp_played.gap)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A train after reset, whose first ramp reads buffer 1 and writes buffer 0. At each start the
  // buffer that the ramp writes is cleared. For boundaries j = 1 to count(F) - 1 the sequencer
  // reads F[j], 11 cycles (k = 5) or 21 cycles after the start or after boundary j - 1, if the
  // ramp lasts that long. Each complete segment reads F[j] if it is usable and writes B[j] if it
  // is fitted or F[j] is usable. The last ramp is counted to segment 255.
  task automatic expect_train(ramp_t ramps [$]);
    int front_count;
    logic [SEGMENTS-1:0] front_valid;
    logic [SEGMENTS-1:0] back_valid;
    int front;
    int back;
    int size;
    int complete;
    int read_position;
    logic fitted;
    logic usable;
    front_count = 0;
    front_valid = '0;
    for (int index = 0; index < ramps.size(); index++) begin
      front = (index + 1) % 2;
      back = index % 2;
      size = 1 << ramps[index].shift;
      read_position = ramps[index].shift == 5 ? 11 : 21;
      complete = ramps[index].open ? SEGMENTS : ((ramps[index].length - 1) / size < SEGMENTS ? (ramps[index].length - 1) / size : SEGMENTS);
      clears[back]++;
      ramp_count++;
      for (int segment = 0; segment < SEGMENTS && segment + 1 < front_count; segment++)
        if (ramps[index].open || segment * size + read_position < ramps[index].length)
          sequencer_reads[front]++;
      back_valid = '0;
      for (int segment = 0; segment < complete; segment++) begin
        fitted = window_valid(ramps[index], segment, size);
        usable = segment < front_count && front_valid[segment];
        if (usable)
          tracker_reads[front]++;
        if (fitted || usable) begin
          tracker_writes[back]++;
          back_valid[segment] = 1'b1;
        end
        if (!fitted)
          dropped++;
      end
      front_count = complete;
      front_valid = back_valid;
    end
  endtask

  // The fitter runs from the first start through segment 255 of the last ramp, plus the start
  // cycle, and at most nine cycles of fit and the cycle that ends it
  task automatic expect_fitter(int first_start, int last_start, int last_shift);
    fitter_least += last_start - first_start + SEGMENTS * (1 << last_shift) + 1;
    fitter_most += last_start - first_start + SEGMENTS * (1 << last_shift) + 11;
  endtask

  // BUS OPERATIONS
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] TARGET_ENABLE = 16'h0004;
  localparam logic [15:0] MIN_DWELL = 16'h000C;
  localparam logic [15:0] SEGMENT = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0014;
  localparam logic [15:0] RAMP_COUNT = 16'h001C;
  localparam logic [15:0] FIT_DROPPED = 16'h0020;

  task automatic register_write(logic [15:0] offset, logic [31:0] data);
    logic [31:0] rdata;
    logic failed;
    bus_access(1'b1, offset, data, rdata, failed);
    register_accesses++;
    if (failed)
      error($sformatf("register write %h to %h ended with ERROR", data, offset));
    if (offset == TARGET_ENABLE)
      enables = data[TARGETS-1:0];
  endtask

  task automatic register_read(logic [15:0] offset, output logic [31:0] data);
    logic failed;
    bus_access(1'b0, offset, '0, data, failed);
    register_accesses++;
    if (failed)
      error($sformatf("register read of %h ended with ERROR", offset));
  endtask

  // The bus side ends these with ERROR, so nothing reaches clk_core
  task automatic refused_access(logic write, logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    logic failed;
    bus_access(write, address, data, rdata, failed);
    if (!failed)
      error($sformatf("%s at %h ended with OKAY, expected ERROR", what, address));
  endtask

  task automatic table_access(logic write, int target, int entry, logic high, logic [31:0] data, logic want_error);
    logic [31:0] rdata;
    logic failed;
    bus_access(write, 16'h8000 + 16'(target * 16'h800) + 16'(entry * 8) + (high ? 16'd4 : 16'd0), data, rdata, failed);
    memory_accesses++;
    memory_cycles += bus_cycles;
    if (failed != want_error)
      error($sformatf("table access to %0d.%0d ended with hresp %b, expected %b", target, entry, failed, want_error));
  endtask

  task automatic profile_read(int buffer, int entry);
    logic [31:0] rdata;
    logic failed;
    bus_access(1'b0, 16'h1000 + 16'(buffer * 16'h400) + 16'(entry * 4), '0, rdata, failed);
    memory_accesses++;
    memory_cycles += bus_cycles;
    readbacks[buffer]++;
    if (failed)
      error($sformatf("profile read of %0d.%0d ended with ERROR", buffer, entry));
  endtask

  // CHECKS
  // With nothing called for at the pins, no gate pulses except the oscillator of an active
  // target, once every sample
  task automatic quiet_window(string what);
    census_t opening;
    census_t closing;
    int count;
    int want;
    opening = census();
    idle(QUIET);
    closing = census();
    foreach (top_gates[index]) begin
      count = edges(closing, opening, top_gates[index]);
      if (count != 0)
        error($sformatf("%s clocked %0d times in %0d cycles with no load called for, %s (specification, Clock gating: a bank loads only with its enable)",
                        top_gates[index], count, QUIET, what));
    end
    foreach (partition_gates[index]) begin
      count = edges(closing, opening, partition_gates[index]);
      want = 0;
      for (int target = 0; target < TARGETS; target++)
        if (active[target] && partition_gates[index] == oscillator_gate(target))
          want = QUIET;
      if (count != want)
        error($sformatf("%s clocked %0d times in %0d cycles with no partition load called for, expected %0d, %s (specification, Clock gating; Accumulators: an inactive target's clock is gated)",
                        partition_gates[index], count, QUIET, want, what));
    end
  endtask

  // rst_core_n low for low_cycles cycles. The synchronized reset is released two edges after
  // rst_core_n rises, so every top gate must pass exactly low_cycles + 2 edges. The partitions
  // register the reset twice, so theirs covers as many edges two cycles later, and the two edges
  // before it depend on the enables, which are low in an idle reset (DR-04).
  task automatic reset_pulse(int low_cycles, logic quiet, string what);
    census_t opening;
    census_t top_closing;
    census_t partition_closing;
    int count;
    rst_core_n = 1'b0;
    rx_stop = 1'b1;
    opening = census();
    idle(low_cycles);
    rst_core_n = 1'b1;
    idle(2);
    top_closing = census();
    idle(2);
    partition_closing = census();
    foreach (top_gates[index]) begin
      count = edges(top_closing, opening, top_gates[index]);
      reset_edges[top_gates[index]] += count;
      if (count != low_cycles + 2)
        error($sformatf("%s passed %0d edges in a reset of %0d edges (%s), where the gate passes every edge while the reset is asserted (specification, Clock gating, Reset; DR-04)",
                        top_gates[index], count, low_cycles + 2, what));
    end
    foreach (partition_gates[index]) begin
      count = edges(partition_closing, opening, partition_gates[index]);
      if (count < low_cycles + 2 || count > low_cycles + 4 || (quiet && count != low_cycles + 2))
        error($sformatf("%s passed %0d edges in the %0d cycles from rst_core_n falling, expected %0d%s (%s; specification, Clock gating, Reset; DR-04)",
                        partition_gates[index], count, low_cycles + 4, low_cycles + 2, quiet ? "" : $sformatf(" to %0d", low_cycles + 4), what));
    end
    active = '0;
    enables = '0;
  endtask

  task automatic check_exact(census_t now, string gate, int want, string rule);
    int count;
    count = edges(now, baseline, gate) - reset_edges[gate];
    $display("bench: %s clocked %0d times outside reset, expected %0d", gate, count, want);
    if (count != want)
      error($sformatf("%s clocked %0d times outside reset, expected %0d (%s)", gate, count, want, rule));
  endtask

  task automatic check_range(census_t now, string gate, int least, int most, string rule);
    int count;
    count = edges(now, baseline, gate) - reset_edges[gate];
    $display("bench: %s clocked %0d times outside reset, expected %0d to %0d", gate, count, least, most);
    if (count < least || count > most)
      error($sformatf("%s clocked %0d times outside reset, expected %0d to %0d (%s)", gate, count, least, most, rule));
  endtask

  task automatic check_loads();
    census_t now;
    now = census();
    for (int buffer = 0; buffer < 2; buffer++) begin
      check_exact(now, memory_gate(buffer), sequencer_reads[buffer] + tracker_reads[buffer] + tracker_writes[buffer] + readbacks[buffer],
                  $sformatf("specification, Clock gating: profile memory %0d is clocked only for %0d sequencer reads, %0d tracker reads, %0d tracker writes and %0d read-backs",
                            buffer, sequencer_reads[buffer], tracker_reads[buffer], tracker_writes[buffer], readbacks[buffer]));
      check_exact(now, read_gate(buffer), sequencer_reads[buffer] + tracker_reads[buffer] + readbacks[buffer],
                  "specification, Clock gating: the profile read register loads once after each read");
      check_exact(now, valid_gate(buffer), clears[buffer] + tracker_writes[buffer],
                  $sformatf("specification, Ramp profile and tracking: the valid bits change only at %0d swaps and %0d writes", clears[buffer], tracker_writes[buffer]));
    end
    check_range(now, REGISTER_GATE, 2 * register_accesses + 3 * memory_accesses, 2 * register_accesses + memory_cycles,
                $sformatf("%0d register accesses of two edges, %0d table and profile accesses of three edges or more, each within its data phase",
                          register_accesses, memory_accesses));
    check_range(now, FITTER_GATE, fitter_least, fitter_most,
                "the fitter is clocked from a ramp start until the fit of its last complete segment");
  endtask

  // One register read that reaches clk_core opens the register file's gate for exactly the access
  // and its response, and no other top gate
  task automatic check_register_read(string what);
    census_t opening;
    census_t closing;
    logic [31:0] data;
    int count;
    opening = census();
    register_read(ID, data);
    if (data != ID_VALUE)
      error($sformatf("ID read %h, expected %h, %s", data, ID_VALUE, what));
    @(cycle_started);
    closing = census();
    foreach (top_gates[index]) begin
      count = edges(closing, opening, top_gates[index]);
      if (count != (top_gates[index] == REGISTER_GATE ? 2 : 0))
        error($sformatf("%s clocked %0d times for one register read, expected %0d, %s (specification, Clock gating)",
                        top_gates[index], count, top_gates[index] == REGISTER_GATE ? 2 : 0, what));
    end
  endtask

  // TESTS
  // Register, table and profile accesses, then a train of six ramps with gaps, a change of
  // segment length and read-backs in traffic, counted to the end of its last ramp
  task automatic gate_loads_test();
    ramp_t ramps [$];
    logic [31:0] data;

    quiet_window("after the power-on reset");

    register_write(MIN_DWELL, 32'd100);
    register_write(SEGMENT, 32'h105);
    register_write(TARGET_ENABLE, 32'h0081);
    register_read(ID, data);
    refused_access(1'b1, ID, 32'h1, "write to ID");
    refused_access(1'b1, SEGMENT, 32'h104, "SEGMENT.shift of 4");
    table_access(1'b1, 0, 1, 1'b0, 32'h0000_1000, 1'b0);
    table_access(1'b1, 0, 1, 1'b1, 32'h4000_0040, 1'b0);
    table_access(1'b0, 0, 1, 1'b1, '0, 1'b0);
    table_access(1'b1, 7, 2, 1'b1, 32'h4000_0080, 1'b1);
    profile_read(0, 3);
    profile_read(1, 0);
    idle(SETTLE);
    quiet_window("after the setup accesses");

    // Segment 2 of ramp 3 has a gap where F[2] is usable, segment 5 of ramp 5 one where F[5] is
    // not, ramp 4 has 64-sample segments, and ramp 6 stops after 150 samples
    ramps.push_back('{length: 230, shift: 5, gap: -1, open: 1'b0});
    ramps.push_back('{length: 200, shift: 5, gap: -1, open: 1'b0});
    ramps.push_back('{length: 300, shift: 5, gap: 80, open: 1'b0});
    ramps.push_back('{length: 260, shift: 6, gap: -1, open: 1'b0});
    ramps.push_back('{length: 200, shift: 5, gap: 176, open: 1'b0});
    ramps.push_back('{length: 150, shift: 5, gap: -1, open: 1'b1});
    expect_train(ramps);
    play(ramps);
    idle(20);
    quiet_window("in the lead-in, with rx valid and no ramp start");

    wait_start(0, 0);
    active = enables;
    wait_start(1, 20);
    begin
      census_t opening;
      census_t closing;
      opening = census();
      idle(QUIET);
      closing = census();
      if (edges(closing, opening, FITTER_GATE) != QUIET)
        error($sformatf("%s clocked %0d times in %0d cycles of ramp 2, expected every cycle", FITTER_GATE, edges(closing, opening, FITTER_GATE), QUIET));
    end
    register_read(STATUS, data);
    profile_read(1, 2);

    wait_start(2, 40);
    register_write(SEGMENT, 32'h106);
    if (starts.size() > 3)
      error("the SEGMENT write for ramp 4 completed after its start");
    wait_start(3, 40);
    register_write(SEGMENT, 32'h105);
    refused_access(1'b1, SEGMENT, 32'h10B, "SEGMENT.shift of 11");
    if (starts.size() > 4)
      error("the SEGMENT write for ramp 5 completed after its start");
    wait_start(4, 30);
    profile_read(0, 1);
    profile_read(1, 1);

    // The targets enabled at the starts play on after the train
    wait_start(5, 0);
    expect_fitter(starts[0], starts[5], 5);
    wait_until(starts[5] + SEGMENTS * 32 + 64);
    quiet_window("after segment 255 of the last ramp");

    register_read(RAMP_COUNT, data);
    if (data != 32'(ramp_count))
      error($sformatf("RAMP_COUNT %0d, expected %0d: the train was not detected as played", data, ramp_count));
    register_read(FIT_DROPPED, data);
    if (data != 32'(dropped))
      error($sformatf("FIT_DROPPED %0d, expected %0d: the train was not fitted as played", data, dropped));
    profile_read(0, 0);
    profile_read(1, 4);
    idle(SETTLE);
    quiet_window("after the read-backs");

    @(cycle_started);
    reset_pulse(2, 1'b0, "after the train, two cycles");
    idle(SETTLE);
    quiet_window("after the reset");

    check_loads();
  endtask

  // Resets of one and four cycles with every enable low, then resets in mid-ramp and during a
  // profile read, a table read and a register write, each followed by a quiet window and a
  // register read
  task automatic gate_reset_test();
    ramp_t ramps [$];
    logic [31:0] rdata;
    logic failed;

    @(cycle_started);
    reset_pulse(1, 1'b1, "one cycle, every enable low");
    idle(SETTLE);
    quiet_window("after the one-cycle reset");
    check_register_read("the first access after the one-cycle reset");

    @(cycle_started);
    reset_pulse(4, 1'b1, "four cycles, every enable low");
    idle(SETTLE);
    quiet_window("after the four-cycle reset");
    check_register_read("the first access after the four-cycle reset");

    register_write(MIN_DWELL, 32'd100);
    register_write(TARGET_ENABLE, 32'h0081);
    ramps.push_back('{length: 230, shift: 5, gap: -1, open: 1'b0});
    ramps.push_back('{length: 200, shift: 5, gap: -1, open: 1'b0});
    ramps.push_back('{length: 200, shift: 5, gap: -1, open: 1'b1});
    play(ramps);
    wait_start(1, 100);
    reset_pulse(1, 1'b0, "one cycle in ramp 2, with fits and profile accesses running and two targets active");
    idle(SETTLE);
    quiet_window("after the reset in mid-ramp");
    check_register_read("the first access after the reset in mid-ramp");

    fork
      bus_access(1'b0, 16'h1400, '0, rdata, failed);
    join_none
    wait (bus_busy && bus_waits >= 2);
    @(cycle_started);
    reset_pulse(3, 1'b0, "three cycles, during a profile read");
    wait (!bus_busy);
    idle(SETTLE);
    quiet_window("after the reset during a profile read");
    check_register_read("the first access after the reset during a profile read");

    fork
      bus_access(1'b0, 16'h9808, '0, rdata, failed);
    join_none
    wait (bus_busy && bus_waits >= 4);
    @(cycle_started);
    reset_pulse(2, 1'b0, "two cycles, during a table read");
    wait (!bus_busy);
    idle(SETTLE);
    quiet_window("after the reset during a table read");
    check_register_read("the first access after the reset during a table read");

    fork
      bus_access(1'b1, TARGET_ENABLE, 32'hFFFF, rdata, failed);
    join_none
    wait (bus_busy && bus_waits >= 3);
    @(cycle_started);
    reset_pulse(1, 1'b0, "one cycle, during a register write");
    wait (!bus_busy);
    idle(SETTLE);
    quiet_window("after the reset during a register write");
    check_register_read("the first access after the reset during a register write");
  endtask

  // RUN
  initial begin
    string test_name;
    test_name = "gate_loads";
    void'($value$plusargs("test=%s", test_name));

    errors = 0;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      sequencer_reads[buffer] = 0;
      tracker_reads[buffer] = 0;
      tracker_writes[buffer] = 0;
      readbacks[buffer] = 0;
      clears[buffer] = 0;
    end
    register_accesses = 0;
    memory_accesses = 0;
    memory_cycles = 0;
    fitter_least = 0;
    fitter_most = 0;
    dropped = 0;
    ramp_count = 0;
    enables = '0;
    active = '0;

    // Counting starts when the power-on reset ends, since the gates' latches start unknown
    idle(8);
    rst_core_n = 1'b1;
    idle(4);
    @(negedge hclk);
    hresetn = 1'b1;
    idle(SETTLE);
    foreach (top_gate_edges::count[path])
      if (path.substr(0, 10) == "u_partition")
        partition_gates.push_back(path);
      else if (!listed(path, top_gates))
        error($sformatf("gate %s is in no list of this bench", path));
    if (partition_gates.size() != PARTITION_GATES)
      error($sformatf("%0d gates found in the partitions, expected %0d", partition_gates.size(), PARTITION_GATES));
    for (int target = 0; target < TARGETS; target++)
      if (!listed(oscillator_gate(target), partition_gates))
        error($sformatf("no probe in gate %s", oscillator_gate(target)));
    baseline = census();
    foreach (top_gates[index]) begin
      reset_edges[top_gates[index]] = 0;
      if (baseline[top_gates[index]] < 0)
        error($sformatf("no probe in gate %s", top_gates[index]));
    end

    if (test_name == "gate_loads")
      gate_loads_test();
    else if (test_name == "gate_reset")
      gate_reset_test();
    else
      error($sformatf("unknown test %s", test_name));

    $display("bench: %s, %0d top gates, %0d partition gates, %0d cycles, %0d errors", test_name, top_gates.size(),
             partition_gates.size(), cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
