`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 10.0;
  localparam int REPORTED = 10;

  // CLOCK
  // The tester drives clk_core and hclk in phase from one source during shift.
  logic clock;

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  // DESIGN
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  egs_top dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .rx_i       ('0),
    .rx_q       ('0),
    .rx_valid   (1'b0),
    .tx_i       (),
    .tx_q       (),
    .tx_valid   (),
    .hclk       (clock),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  egs_partition dut (
    .clk_core        (clock),
    .rst_n           (1'b1),
    .seg_slope       ('0),
    .seg_slope_valid (1'b0),
    .seg_first       (1'b0),
    .seg_fraction    (1'b0),
    .seg_boundary    (1'b0),
    .chirp_start     (1'b0),
    .chirp_index     ('0),
    .chirp_enable    ('0),
    .table_valid     (1'b0),
    .table_write     (1'b0),
    .table_target    ('0),
    .table_address   ('0),
    .table_wdata     ('0),
    .table_ready     (),
    .table_error     (),
    .table_rdata     (),
    .sum_i           (),
    .sum_q           (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // MODEL CHECK
  // scan_flop stands in for every drive of the kit's SDFH, so it is compared with each of them
  // for every value of D, SE and SI.
  logic       check_d;
  logic       check_enable;
  logic       check_input;
  wire  [3:0] kit_qn;
  wire        model_qn;
  int         model_wrong;

  SDFHx1_ASAP7_75t_R kit_x1 (.QN(kit_qn[0]), .D(check_d), .SE(check_enable), .SI(check_input), .CLK(clock));
  SDFHx2_ASAP7_75t_R kit_x2 (.QN(kit_qn[1]), .D(check_d), .SE(check_enable), .SI(check_input), .CLK(clock));
  SDFHx3_ASAP7_75t_R kit_x3 (.QN(kit_qn[2]), .D(check_d), .SE(check_enable), .SI(check_input), .CLK(clock));
  SDFHx4_ASAP7_75t_R kit_x4 (.QN(kit_qn[3]), .D(check_d), .SE(check_enable), .SI(check_input), .CLK(clock));
  scan_flop model (.QN(model_qn), .D(check_d), .SE(check_enable), .SI(check_input), .CLK(clock));

  initial begin
    model_wrong = 0;
    for (int step = 0; step < 32; step++) begin
      {check_d, check_enable, check_input} = step % 8 ^ step / 8;
      @(posedge clock);
      @(negedge clock);
      if (kit_qn !== {4{model_qn}}) begin
        $display("scan: scan_flop gives %b, the kit %b, for D %b, SE %b, SI %b", model_qn, kit_qn, check_d,
                 check_enable, check_input);
        model_wrong++;
      end
    end
  end

  // PATTERN
  // Each chain gets its own 32-bit LFSR sequence. A second copy of the register, started once the
  // chain is full, gives the bit expected at scan_out.
  function automatic logic [31:0] advance(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int          length [CHAINS];
  logic        inverting [CHAINS];
  logic [31:0] source [CHAINS];
  logic [31:0] reference [CHAINS];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          rising [CHAINS];
  int          falling [CHAINS];
  logic        previous [CHAINS];

  int cycles;
  int longest;
  int failures;
  int reported;
  int value;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan: bench FAIL, no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $display("scan: bench FAIL, no inversion given for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value[0];
      if (length[chain] < 1) begin
        $display("scan: bench FAIL, chain %0d has no flops", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      source[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      reference[chain] = source[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      rising[chain] = 0;
      falling[chain] = 0;
      previous[chain] = 1'bx;
    end

    // Fill the longest chain and flush it once
    cycles = 2 * longest + 16;
    reported = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = source[chain][31];
        source[chain] = advance(source[chain]);
      end

      @(posedge clock);
      @(negedge clock);

      // After cycle + 1 edges, scan_out holds the bit driven length cycles earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = reference[chain][31] ^ inverting[chain];
          reference[chain] = advance(reference[chain]);
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            wrong[chain]++;
          if (scan_out[chain] !== expected && reported < REPORTED) begin
            $display("scan: chain %0d, shift %0d, scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
            reported++;
          end
          if (previous[chain] === 1'b0 && scan_out[chain] === 1'b1)
            rising[chain]++;
          if (previous[chain] === 1'b1 && scan_out[chain] === 1'b0)
            falling[chain]++;
          previous[chain] = scan_out[chain];
        end
      end
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown, %0d rising and %0d falling",
               chain, length[chain], inverting[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain],
               unknown[chain], rising[chain], falling[chain]);
      if (wrong[chain] > 0 || unknown[chain] > 0 || rising[chain] == 0 || falling[chain] == 0)
        failures++;
    end
    if (model_wrong > 0)
      $display("scan: scan_flop differs from the kit's SDFH in %0d of 32 steps", model_wrong);
    if (failures > 0 || model_wrong > 0)
      $display("scan: bench FAIL, %0d of %0d chains wrong, %0d shifts", failures, CHAINS, cycles);
    else
      $display("scan: bench PASS, %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
