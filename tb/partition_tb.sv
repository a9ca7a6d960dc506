// Self-checking bench of egs_partition alone, driven at its pins across its reset.
module partition_tb;

  import egs_pkg::*;

  localparam int MAX_SAMPLES = 256;
  localparam int INFO_WORDS = 64;
  localparam int RESPONSE_LIMIT = 64;
  localparam int CYCLE_LIMIT = 4000;
  localparam int REPORTED_ERRORS = 20;
  localparam int FRACTION_ARRIVAL = 14;  // chirp_start to the fraction slope at the pins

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

  // CASE FILES
  logic [31:0] info [0:INFO_WORDS-1];
  logic [2*PARTITION_SUM_WIDTH-1:0] sums [0:MAX_SAMPLES-1];
  int samples;
  logic signed [SLOPE_WIDTH-1:0] first_slope;
  logic signed [SLOPE_WIDTH-1:0] boundary_slope;
  int boundary_slope_cycle;
  int boundary_cycle;
  logic signed [SLOPE_WIDTH-1:0] fraction_slope;
  int rewrites;

  initial begin
    $readmemh("tests/cases/partition_reset/info.hex", info);
    samples = int'(info[3]);
    first_slope = info[4];
    boundary_slope = info[5];
    boundary_slope_cycle = int'(info[6]);
    boundary_cycle = int'(info[7]);
    fraction_slope = info[8];
    rewrites = int'(info[9]);
    if (int'(info[0]) != PARTITION_SWITCH_LATENCY || int'(info[1]) != PARTITION_TONE_LATENCY
        || int'(info[2]) != FRACTION_LATENCY || samples <= 0 || samples > MAX_SAMPLES) begin
      $display("BENCH FAIL the case was made for other latencies or does not fit: run python3 model/generate_partition_cases.py");
      $finish;
    end
    $readmemh("tests/cases/partition_reset/sums.hex", sums, 0, samples - 1);
  end

  function automatic logic [31:0] loaded_low(int target);
    return info[10 + 2 * target];
  endfunction

  function automatic logic [31:0] loaded_high(int target);
    return info[11 + 2 * target];
  endfunction

  // OBSERVATION
  // Inputs change at the falling edge, and outputs are read at the same falling edge before
  // the inputs of that cycle are driven, so cycle c means the clock period around falling edge c.
  int cycle;
  int reset_rise;
  int errors;
  logic outputs_known;
  int tone_cycle;
  int checked_samples;
  logic request_open;
  logic response_seen;
  logic response_error;
  logic [31:0] response_data;

  task automatic error(string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // table_ready is the one-cycle response to a request, one request at a time, so it is
  // high only while a request is open. Sums are zero while no target is active, and carry
  // the model's tones from the first accumulator sample of the chirp.
  task automatic observe();
    logic [2*PARTITION_SUM_WIDTH-1:0] want;
    int index;
    if (table_ready) begin
      if (!request_open && outputs_known)
        error(cycle < reset_rise ? "table_ready high with no request open, rst_n low"
                                 : $sformatf("table_ready high with no request open, %0d cycles after rst_n rose", cycle - reset_rise));
      request_open = 1'b0;
      response_seen = 1'b1;
      response_error = table_error;
      response_data = table_rdata;
    end

    if (outputs_known) begin
      want = '0;
      index = cycle - tone_cycle;
      if (tone_cycle >= 0 && index >= 0 && index < samples) begin
        want = sums[index];
        checked_samples++;
      end
      if (tone_cycle < 0 || index < samples) begin
        if ({sum_q, sum_i} != want)
          error($sformatf("sample %0d of the chirp: sum_i %0d sum_q %0d, expected %0d %0d", index, $signed(sum_i),
                          $signed(sum_q), $signed(want[PARTITION_SUM_WIDTH-1:0]), $signed(want[2*PARTITION_SUM_WIDTH-1:PARTITION_SUM_WIDTH])));
      end
    end
  endtask

  task automatic step();
    @(negedge clk_core);
    cycle++;
    observe();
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

  // STIMULUS
  task automatic reset_pulse(int low_cycles);
    rst_n = 1'b0;
    reset_rise = cycle + low_cycles;
    idle(low_cycles);
    rst_n = 1'b1;
  endtask

  // One request in the current cycle, then wait for its response.
  task automatic table_access(logic write, int target, int entry, logic high, logic [31:0] data,
                              logic want_error, logic check_data, logic [31:0] want_data, string what);
    int waited;
    table_valid = 1'b1;
    table_write = write;
    table_target = TARGET_INDEX_WIDTH'(target);
    table_address = {8'(entry), high};
    table_wdata = data;
    request_open = 1'b1;
    response_seen = 1'b0;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!response_seen && waited < RESPONSE_LIMIT);
    if (!response_seen)
      error($sformatf("%s: no table_ready within %0d cycles", what, RESPONSE_LIMIT));
    else if (response_error != want_error)
      error($sformatf("%s: table_error %b, expected %b", what, response_error, want_error));
    else if (check_data && response_data != want_data)
      error($sformatf("%s: read %h, expected %h", what, response_data, want_data));
    request_open = 1'b0;
  endtask

  task automatic write_entry(int target, int entry, logic [31:0] low, logic [31:0] high);
    table_access(1'b1, target, entry, 1'b0, low, 1'b0, 1'b0, '0, $sformatf("low write %0d.%0d", target, entry));
    table_access(1'b1, target, entry, 1'b1, high, 1'b0, 1'b0, '0, $sformatf("high write %0d.%0d", target, entry));
  endtask

  task automatic read_word(int target, int entry, logic high, logic [31:0] want, string what);
    table_access(1'b0, target, entry, high, '0, 1'b0, 1'b1, want, what);
  endtask

  // TESTS
  // Entries written before a reset are read back in the first cycle after it, and a low word
  // staged before it no longer matches its high word.
  task automatic table_reset_test();
    for (int target = 0; target < TARGETS_PER_PARTITION; target++)
      write_entry(target, 5, loaded_low(target), loaded_high(target));
    for (int target = 0; target < TARGETS_PER_PARTITION; target++) begin
      read_word(target, 5, 1'b0, loaded_low(target), $sformatf("read low %0d.5", target));
      read_word(target, 5, 1'b1, loaded_high(target), $sformatf("read high %0d.5", target));
    end

    write_entry(1, 6, loaded_low(2), loaded_high(2));
    table_access(1'b1, 1, 6, 1'b0, loaded_low(3), 1'b0, 1'b0, '0, "staged low 1.6");
    idle(3);

    reset_pulse(3);
    read_word(0, 5, 1'b0, loaded_low(0), "read low 0.5 in the first cycle after reset");
    table_access(1'b1, 1, 6, 1'b1, loaded_high(3), 1'b1, 1'b0, '0, "high 1.6 staged before reset");
    read_word(1, 6, 1'b0, loaded_low(2), "read low 1.6 after reset");
    read_word(1, 6, 1'b1, loaded_high(2), "read high 1.6 after reset");
    write_entry(1, 6, loaded_low(3), loaded_high(3));
    read_word(1, 6, 1'b1, loaded_high(3), "read high 1.6 rewritten");
    idle(8);

    reset_pulse(1);
    idle(8);
  endtask

  // The first chirp after a reset plays entry 0 as it stands in memory, with the
  // first-segment slope that the reset leaves, whatever was broadcast before it.
  task automatic chirp_reset_test(int spacing);
    int chirp_cycle;
    for (int target = 0; target < TARGETS_PER_PARTITION; target++)
      write_entry(target, 0, loaded_low(target), loaded_high(target));
    idle(4);

    seg_slope_valid = 1'b1;
    seg_first = 1'b1;
    seg_slope = first_slope;
    step();
    for (int index = 0; index < rewrites; index++)
      write_entry(int'(info[18 + 3 * index]), 0, info[19 + 3 * index], info[20 + 3 * index]);
    idle(20);

    reset_pulse(1);
    idle(spacing);
    chirp_cycle = cycle;
    tone_cycle = chirp_cycle + PARTITION_SWITCH_LATENCY + PARTITION_TONE_LATENCY;
    chirp_start = 1'b1;
    chirp_index = 8'd0;
    chirp_enable = '1;
    while (cycle < tone_cycle + samples) begin
      step();
      if (cycle == chirp_cycle + FRACTION_ARRIVAL) begin
        seg_slope_valid = 1'b1;
        seg_fraction = 1'b1;
        seg_slope = fraction_slope;
      end
      if (cycle == chirp_cycle + boundary_slope_cycle) begin
        seg_slope_valid = 1'b1;
        seg_slope = boundary_slope;
      end
      if (cycle == chirp_cycle + boundary_cycle)
        seg_boundary = 1'b1;
    end
    idle(4);
  endtask

  // RUN
  initial begin
    string test_name;
    int spacing;
    test_name = "table_reset";
    spacing = 12;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("spacing=%d", spacing));

    cycle = 0;
    reset_rise = 0;
    errors = 0;
    outputs_known = 1'b0;
    tone_cycle = -1;
    checked_samples = 0;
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
    step();

    // Outputs are judged only once the power-on reset has acted
    reset_pulse(4);
    outputs_known = 1'b1;
    idle(4);

    if (test_name == "table_reset")
      table_reset_test();
    else if (test_name == "chirp_reset") begin
      $display("bench: chirp_start %0d cycles after rst_n rises", spacing);
      chirp_reset_test(spacing);
      if (checked_samples != samples)
        error($sformatf("%0d of %0d chirp samples checked", checked_samples, samples));
    end else
      error($sformatf("unknown test %s", test_name));

    $display("bench: %s, %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
