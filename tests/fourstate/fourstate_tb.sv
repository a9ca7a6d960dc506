`timescale 1ns/1ps

module fourstate_tb;

  import egs_pkg::*;

  localparam real CORE_PERIOD = 1.0417;
  localparam real BUS_PERIOD = 4.0;
  localparam int RESET_CORE_CYCLES = 6;
  localparam int RESET_BUS_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CORE_RESET_SYNC_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int RAMP_SAMPLES = 160;
  localparam int GAP_START = 250;
  localparam int GAP_LENGTH = 8;
  localparam int BUS_TIMEOUT = 200;
  localparam int REPORTED = 20;
  localparam logic [19:0] TEST_MIN_DWELL = 20'd128;
  localparam real AMPLITUDE = 1500.0;
  localparam real PI = 3.14159265358979;

  // CLOCKS
  logic clk_core;
  logic hclk;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // The hclk offset keeps its edges clear of the clk_core edges
  initial begin
    hclk = 1'b0;
    #1.37;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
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
  logic                       hready;
  logic [31:0]                hrdata;
  logic                       hreadyout;
  logic                       hresp;
  logic [4:0]                 scan_out;

  // The only slave drives hready
  assign hready = hreadyout;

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
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  // PARTITION PORTS
  logic [PARTITIONS-1:0]                          table_ready;
  logic [PARTITIONS-1:0]                          table_error;
  logic [PARTITIONS-1:0][PARTITION_SUM_WIDTH-1:0] sum_i;
  logic [PARTITIONS-1:0][PARTITION_SUM_WIDTH-1:0] sum_q;

  assign table_ready[0] = dut.u_partition0.table_ready;
  assign table_ready[1] = dut.u_partition1.table_ready;
  assign table_ready[2] = dut.u_partition2.table_ready;
  assign table_ready[3] = dut.u_partition3.table_ready;
  assign table_error[0] = dut.u_partition0.table_error;
  assign table_error[1] = dut.u_partition1.table_error;
  assign table_error[2] = dut.u_partition2.table_error;
  assign table_error[3] = dut.u_partition3.table_error;
  assign sum_i[0] = dut.u_partition0.sum_i;
  assign sum_i[1] = dut.u_partition1.sum_i;
  assign sum_i[2] = dut.u_partition2.sum_i;
  assign sum_i[3] = dut.u_partition3.sum_i;
  assign sum_q[0] = dut.u_partition0.sum_q;
  assign sum_q[1] = dut.u_partition1.sum_q;
  assign sum_q[2] = dut.u_partition2.sum_q;
  assign sum_q[3] = dut.u_partition3.sum_q;

  // FAILURE REPORT
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORTED)
      $display("fourstate: %0.3f ns %s", $realtime, message);
  endtask

  // CHECKS
  // Outputs are read at the falling edge, half a cycle after the rising edge that set them.
  logic core_checking = 1'b0;
  logic bus_checking = 1'b0;
  int core_checks = 0;
  int bus_checks = 0;

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      if ($isunknown(tx_valid))
        fail($sformatf("tx_valid is %b", tx_valid));
      if ($isunknown(tx_i))
        fail($sformatf("tx_i is %b", tx_i));
      if ($isunknown(tx_q))
        fail($sformatf("tx_q is %b", tx_q));
      if (tx_valid === 1'b0 && (tx_i !== '0 || tx_q !== '0))
        fail($sformatf("tx is %0d, %0d with tx_valid low", tx_i, tx_q));
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if ($isunknown(table_ready[partition]))
          fail($sformatf("u_partition%0d.table_ready is %b", partition, table_ready[partition]));
        if ($isunknown(table_error[partition]))
          fail($sformatf("u_partition%0d.table_error is %b", partition, table_error[partition]));

        // TARGET_ENABLE stays 0, so no target is ever active
        if (sum_i[partition] !== '0)
          fail($sformatf("u_partition%0d.sum_i is %b with no target active", partition, sum_i[partition]));
        if (sum_q[partition] !== '0)
          fail($sformatf("u_partition%0d.sum_q is %b with no target active", partition, sum_q[partition]));
      end
    end
  end

  // ACTIVITY
  int chirp_starts = 0;
  int tx_valid_cycles = 0;

  always @(negedge clk_core) begin
    if (core_checking && dut.u_partition0.chirp_start === 1'b1)
      chirp_starts = chirp_starts + 1;
    if (core_checking && tx_valid === 1'b1)
      tx_valid_cycles = tx_valid_cycles + 1;
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_checks = bus_checks + 1;
      if ($isunknown(hreadyout))
        fail($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp))
        fail($sformatf("hresp is %b", hresp));
    end
  end

  // BUS ACCESS
  // Inputs change at the falling edge of hclk, and a response is taken at the falling edge
  // before the rising edge that ends the data phase.
  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int wait_cycles;

    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    wait_cycles = 0;
    while (hreadyout !== 1'b1 && wait_cycles < BUS_TIMEOUT) begin
      @(negedge hclk);
      wait_cycles = wait_cycles + 1;
    end

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1 && wait_cycles < BUS_TIMEOUT) begin
      @(negedge hclk);
      wait_cycles = wait_cycles + 1;
    end

    rdata = hrdata;
    error = hresp;
    if (wait_cycles >= BUS_TIMEOUT)
      fail($sformatf("bus access to 0x%04h timed out", address));
  endtask

  task automatic read_id;
    logic [31:0] rdata;
    logic        error;

    bus_access(1'b0, 16'h0000, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== ID_VALUE)
      fail($sformatf("ID read gave 0x%08h, hresp %b", rdata, error));
    else
      $display("fourstate: %0.3f ns ID read 0x%08h", $realtime, rdata);
  endtask

  task automatic write_min_dwell;
    logic [31:0] rdata;
    logic        error;

    bus_access(1'b1, 16'h000C, 32'(TEST_MIN_DWELL), rdata, error);
    if (error !== 1'b0)
      fail($sformatf("MIN_DWELL write gave hresp %b", error));
  endtask

  // RECEIVED CHIRP
  // A sawtooth from -0.2 to +0.2 cycle per sample, so each fall of 0.4 cycle marks a ramp start
  real rx_phase = 0.0;
  int  ramp_position = 0;

  task automatic next_sample(input logic valid);
    real frequency;

    frequency = -0.2 + 0.4 * ramp_position / RAMP_SAMPLES;
    rx_phase = rx_phase + 2.0 * PI * frequency;
    ramp_position = (ramp_position + 1) % RAMP_SAMPLES;
    rx_i = RX_WIDTH'($rtoi(AMPLITUDE * $cos(rx_phase)));
    rx_q = RX_WIDTH'($rtoi(AMPLITUDE * $sin(rx_phase)));
    rx_valid = valid;
  endtask

  // RESETS
  // Each reset covers a few cycles of its own clock. rst_core_n is released between the clock
  // edges, and hresetn at a falling edge of hclk.
  logic bus_ready = 1'b0;

  initial begin
    rst_core_n = 1'b0;
    repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    #0.31;
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (RESET_BUS_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge hclk);
    bus_checking = 1'b1;
  end

  // Until the release of rst_core_n has passed to hclk, every access ends with ERROR
  initial begin
    wait (rst_core_n === 1'b1 && hresetn === 1'b1);
    repeat (CORE_RESET_SYNC_CYCLES) @(negedge hclk);
    bus_ready = 1'b1;
  end

  // SEQUENCE
  logic configured = 1'b0;
  int   traffic_cycle = -1;

  initial begin
    rx_i = '0;
    rx_q = '0;
    rx_valid = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;

    fork
      // BUS
      begin
        wait (bus_ready);
        read_id();
        write_min_dwell();
        configured = 1'b1;

        // ID again in mid-traffic
        wait (traffic_cycle == TRAFFIC_CYCLES / 2);
        read_id();
      end

      // RECEIVE, IDLE THEN TRAFFIC
      begin
        wait (rst_core_n === 1'b1);
        repeat (IDLE_CYCLES) begin
          @(negedge clk_core);
          next_sample(1'b0);
        end
        wait (configured);
        for (traffic_cycle = 0; traffic_cycle < TRAFFIC_CYCLES; traffic_cycle++) begin
          @(negedge clk_core);
          next_sample(traffic_cycle < GAP_START || traffic_cycle >= GAP_START + GAP_LENGTH);
        end
        @(negedge clk_core);
        rx_valid = 1'b0;
        repeat (RX_TO_TX_LATENCY + SETTLE_CYCLES) @(negedge clk_core);
      end
    join

    // RESULT
    // The traffic must have reached the partitions and the tx pins
    if (chirp_starts == 0)
      fail("no chirp_start reached the partitions");
    if (tx_valid_cycles == 0)
      fail("tx_valid never rose");

    if (errors == 0 && core_checks > 0 && bus_checks > 0)
      $display("fourstate: PASS, %0d clk_core and %0d hclk cycles checked, %0d chirp starts, %0d valid tx samples",
               core_checks, bus_checks, chirp_starts, tx_valid_cycles);
    else
      $fatal(1, "fourstate: FAIL, %0d errors in %0d clk_core and %0d hclk cycles checked",
             errors, core_checks, bus_checks);
    $finish;
  end

endmodule
