// Self-checking bench that plays a generated case through egs_top.
module egs_tb;

  import egs_pkg::*;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_TONE_CHECKS = 256;
  localparam int MAX_WINDOW = 256;
  localparam int REPORTED_MISMATCHES = 20;
  localparam int TONE_PHASE_CHECK = 1;
  localparam int TONE_FREQUENCY_CHECK = 2;
  localparam real PI = 3.14159265358979;

  // CLOCKS
  real period_ns;
  logic clk_core;
  logic hclk;

  initial begin
    period_ns = 1.0417;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("bench: clk_core period %0.4f ns", period_ns);
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // hclk runs at 250 MHz from an offset that no multiple of the core period meets. With
  // +hclk_locked=1 each half period is four of clk_core's own half-period delays, so that both
  // round alike and every transfer meets clk_core in the same phase.
  initial begin
    int locked;
    locked = 0;
    void'($value$plusargs("hclk_locked=%d", locked));
    hclk = 1'b0;
    #1.37;
    if (locked != 0)
      $display("bench: hclk period four core periods");
    forever begin
      if (locked != 0)
        repeat (4) #(period_ns / 2.0);
      else
        #2.0;
      hclk = ~hclk;
    end
  end

  // TEST MODE
  // +scan_mode=1 holds scan_mode high with scan_en low, as in capture, so that every reset
  // bypasses its synchronizer. The case's checks hold unchanged.
  logic scan_mode;

  initial begin
    int level;
    level = 0;
    void'($value$plusargs("scan_mode=%d", level));
    scan_mode = level != 0;
    if (scan_mode)
      $display("bench: scan_mode high, scan_en low");
  end

  // DESIGN
  logic rst_core_n;
  logic hresetn;
  logic [RX_WIDTH-1:0] rx_i;
  logic [RX_WIDTH-1:0] rx_q;
  logic rx_valid;
  logic [TX_WIDTH-1:0] tx_i;
  logic [TX_WIDTH-1:0] tx_q;
  logic tx_valid;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [4:0] scan_out;

  egs_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .rx_valid  (rx_valid),
    .tx_i      (tx_i),
    .tx_q      (tx_q),
    .tx_valid  (tx_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_mode (scan_mode),
    .scan_in   (5'b0),
    .scan_out  (scan_out)
  );

  // BUS MASTER
  int sample;
  logic configured;
  logic finished;
  int bus_errors;

  ahb_master master (
    .clk_core  (clk_core),
    .hclk      (hclk),
    .sample    (sample),
    .rst_core_n(rst_core_n),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .configured(configured),
    .finished  (finished),
    .errors    (bus_errors)
  );

  // CASE FILES
  logic [31:0] info [0:15];
  logic [31:0] stimulus [0:MAX_SAMPLES-1];
  logic [31:0] expected [0:MAX_SAMPLES-1];
  logic [31:0] alternate [0:MAX_WINDOW-1];
  logic [31:0] tone_checks [0:MAX_TONE_CHECKS*5-1];
  real tone_phase [0:MAX_SAMPLES-1];
  string test_name;
  int samples;
  int tone_count;
  int window_start;
  int window_length;
  logic report_figures;

  // TRACE
  // +trace_first=N +trace_last=M print tx of those samples for offline comparison with the model.
  int trace_first;
  int trace_last;

  initial begin
    trace_first = 0;
    trace_last = -1;
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $readmemh({"tests/cases/", test_name, "/info.hex"}, info);
    samples = int'(info[0]);
    tone_count = int'(info[2]);
    window_start = int'(info[3]);
    window_length = int'(info[4]);
    report_figures = info[5][0];
    if (samples <= 0 || samples > MAX_SAMPLES || tone_count > MAX_TONE_CHECKS || window_length > MAX_WINDOW) begin
      $display("BENCH FAIL case %s does not fit the bench (%0d samples)", test_name, samples);
      $finish;

    // The expected streams depend on the fixed latencies, so a changed package needs new cases.
    end else if (int'(info[6]) != SWITCH_LATENCY || int'(info[7]) != RX_TO_TX_LATENCY || int'(info[8]) != TOP_SWITCH_LATENCY
                 || int'(info[9]) != FRACTION_LATENCY) begin
      $display("BENCH FAIL case %s was made for latencies %0d, %0d, %0d, %0d, the package has %0d, %0d, %0d, %0d: run python3 model/generate_cases.py",
               test_name, info[6], info[7], info[8], info[9], SWITCH_LATENCY, RX_TO_TX_LATENCY, TOP_SWITCH_LATENCY, FRACTION_LATENCY);
      $finish;

    end else begin
      $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus, 0, samples - 1);
      $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected, 0, samples - 1);
      if (window_length > 0)
        $readmemh({"tests/cases/", test_name, "/alternate.hex"}, alternate, 0, window_length - 1);
      if (tone_count > 0)
        $readmemh({"tests/cases/", test_name, "/tones.hex"}, tone_checks, 0, tone_count * 5 - 1);
      $display("bench: case %s, %0d samples, %0d bus operations", test_name, samples, info[1]);
    end
  end

  // STIMULUS AND CHECKS
  // Inputs change at the falling edge of clk_core. The cycle of sample n is the one whose rising
  // edge ends it, and tx is read at the falling edge that follows the rising edge it changed on.
  logic streaming;
  int start_wait;
  int mismatches;
  int errors;
  int first_rx_valid;
  int first_tx_valid;
  int last_tx_valid;
  int tx_valid_count;
  int divergence;
  int reset_low_cycles;
  int core_cycles;
  realtime traffic_start;
  realtime traffic_end;

  initial begin
    sample = -1;
    streaming = 1'b0;
    start_wait = 0;
    mismatches = 0;
    errors = 0;
    first_rx_valid = -1;
    first_tx_valid = -1;
    last_tx_valid = -1;
    tx_valid_count = 0;
    divergence = -1;
    traffic_start = 0.0;
    traffic_end = 0.0;
    reset_low_cycles = 0;
    core_cycles = 0;
    rx_i = '0;
    rx_q = '0;
    rx_valid = 1'b0;
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (streaming)
      sample <= sample + 1;
    if (!rst_core_n)
      reset_low_cycles <= reset_low_cycles + 1;
    else
      reset_low_cycles <= 0;
  end

  task automatic error(string message);
    errors = errors + 1;
    if (errors <= REPORTED_MISMATCHES)
      $display("ERROR tx: %s", message);
  endtask

  function automatic real wrap(real cycles);
    return cycles - $floor(cycles + 0.5);
  endfunction

  always @(negedge clk_core) begin
    logic [31:0] want;
    logic [28:0] got;
    int n;
    real re;
    real im;

    // START OF THE STREAM
    if (!streaming && configured) begin
      start_wait = start_wait + 1;
      if (start_wait == 16)
        streaming = 1'b1;
    end

    if (streaming && sample >= 0) begin

      // RESET OUTPUT
      // One rising edge reaches the reset synchronizer and a second the output registers.
      if (reset_low_cycles >= 2 && (tx_valid || tx_i != '0 || tx_q != '0))
        error($sformatf("cycle %0d: tx %h %h valid %b while rst_core_n is low", sample, tx_i, tx_q, tx_valid));

      // COMPARE
      got = {tx_valid, tx_q, tx_i};
      n = sample - RX_TO_TX_LATENCY;
      if (n >= 0 && n < samples)
        want = expected[n];
      else
        want = 32'h0;
      if (!want[31] && got != want[28:0]) begin
        mismatches = mismatches + 1;
        if (mismatches <= REPORTED_MISMATCHES)
          $display("ERROR tx: sample %0d (cycle %0d): expected valid %b i %0d q %0d, got valid %b i %0d q %0d", n, sample,
                   want[28], $signed(want[13:0]), $signed(want[27:14]), tx_valid, $signed(tx_i), $signed(tx_q));
      end
      if (!tx_valid && (tx_i != '0 || tx_q != '0))
        error($sformatf("cycle %0d: tx %h %h while tx_valid is low", sample, tx_i, tx_q));

      if (n >= trace_first && n <= trace_last)
        $display("TRACE %0d %0d %0d %0d", n, tx_valid, $signed(tx_i), $signed(tx_q));

      // RAMP START WINDOW
      if (window_length > 0 && divergence < 0 && n >= window_start && n < window_start + window_length
          && got != alternate[n - window_start][28:0])
        divergence = n - window_start;

      // TONE PHASE
      // conj(tx) x rx is |rx|^2 times the tone, so its angle is the summed oscillator phase.
      if (n >= 0 && n < samples) begin
        re = real'($signed(tx_i)) * real'($signed(stimulus[n][11:0])) + real'($signed(tx_q)) * real'($signed(stimulus[n][23:12]));
        im = real'($signed(tx_i)) * real'($signed(stimulus[n][23:12])) - real'($signed(tx_q)) * real'($signed(stimulus[n][11:0]));
        tone_phase[n] = $atan2(im, re) / (2.0 * PI);
      end

      // THROUGHPUT AND LATENCY
      if (tx_valid) begin
        if (first_tx_valid < 0)
          first_tx_valid = sample;
        last_tx_valid = sample;
        tx_valid_count = tx_valid_count + 1;
        traffic_end = $realtime;
      end

      // DRIVE
      if (sample < samples) begin
        rx_i = stimulus[sample][11:0];
        rx_q = stimulus[sample][23:12];
        rx_valid = stimulus[sample][24];
        if (rx_valid && first_rx_valid < 0) begin
          first_rx_valid = sample;
          traffic_start = $realtime;
        end
      end else begin
        rx_i = '0;
        rx_q = '0;
        rx_valid = 1'b0;
      end

      if (sample >= samples + RX_TO_TX_LATENCY + 4 && finished)
        conclude();
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (core_cycles > samples + 40000) begin
      $display("ERROR watchdog: %0d clk_core cycles, stream at sample %0d, bus %s", core_cycles, sample,
               finished ? "finished" : "still busy");
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // TONE CHECKS
  task automatic check_tones();
    int kind;
    int first;
    int second;
    real want;
    real tolerance;
    real measured;
    for (int index = 0; index < tone_count; index++) begin
      kind = int'(tone_checks[index * 5]);
      first = int'(tone_checks[index * 5 + 1]);
      second = int'(tone_checks[index * 5 + 2]);
      want = real'($signed(tone_checks[index * 5 + 3])) / 4294967296.0;
      tolerance = real'(tone_checks[index * 5 + 4]) / 4294967296.0;
      if (kind == TONE_PHASE_CHECK) begin
        measured = wrap(tone_phase[second] - tone_phase[first]);
        $display("bench: tone phase from sample %0d to %0d: %0.5f cycle, expected %0.5f", first, second, measured, wrap(want));
      end else begin
        measured = 0.0;
        for (int step = first; step < first + second - 1; step++)
          measured = measured + wrap(tone_phase[step + 1] - tone_phase[step]);
        measured = measured / real'(second - 1);
        $display("bench: tone frequency over samples %0d to %0d: %0.6f cycle per sample, expected %0.6f", first,
                 first + second - 1, measured, want);
      end
      if (wrap(measured - want) > tolerance || wrap(measured - want) < -tolerance)
        error($sformatf("tone check %0d (kind %0d at sample %0d): measured %0.6f, expected %0.6f +/- %0.6f", index, kind,
                        first, measured, want, tolerance));
    end
  endtask

  // VERDICT
  task automatic conclude();
    check_tones();
    if (report_figures) begin
      if (first_rx_valid < 0 || first_tx_valid < 0)
        error("no valid sample reached tx");
      else begin
        $display("FIGURE rx_to_tx_cycles %0d", first_tx_valid - first_rx_valid);
        $display("FIGURE samples_per_cycle %0.4f", real'(tx_valid_count) / real'(last_tx_valid - first_tx_valid + 1));
        $display("FIGURE traffic_start_ns %0.0f", traffic_start);
        $display("FIGURE traffic_end_ns %0.0f", traffic_end);
      end
    end
    if (window_length > 0) begin
      if (divergence < 0)
        error($sformatf("tx never left the stream without the ramp start at sample %0d", window_start));
      else
        $display("FIGURE ramp_to_increment_cycles %0d", divergence);
    end
    $display("bench: %0d tx mismatches, %0d other errors, %0d bus errors", mismatches, errors, bus_errors);
    if (mismatches == 0 && errors == 0 && bus_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
