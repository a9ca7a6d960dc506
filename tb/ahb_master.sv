// AHB-Lite master that plays a run's script of bus transfers and resets.
module ahb_master (
  input  logic        clk_core,
  input  logic        hclk,
  input  int          sample,          // stream sample index, -1 before the stream
  output logic        rst_core_n,
  output logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output logic        configured,      // every setup operation has completed
  output logic        finished,        // every operation has completed
  output int          errors
);

  // OPERATIONS
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_EITHER = 3;
  localparam int OP_IDLE = 4;
  localparam int OP_BUSY = 5;
  localparam int OP_UNSELECTED = 6;
  localparam int OP_NOT_READY = 7;
  localparam int OP_CORE_RESET = 8;
  localparam int OP_CORE_RELEASE = 9;
  localparam int OP_BUS_RESET = 10;
  localparam int OP_BUS_RELEASE = 11;
  localparam int OP_CORE_PULSE = 12;     // rst_core_n low for parameter samples

  // FLAGS
  localparam int FLAG_ERROR = 8;         // response must be a two-cycle ERROR
  localparam int FLAG_PIPELINED = 9;     // address phase during the previous data phase
  localparam int FLAG_SEQUENTIAL = 10;   // htrans SEQ instead of NONSEQ
  localparam int FLAG_CORE_DURING = 16;  // assert rst_core_n in the data phase
  localparam int FLAG_BUS_DURING = 17;   // assert hresetn in the data phase
  localparam int FLAG_AFTER_RESET = 18;  // address phase in the first cycle after the last reset release
  localparam int FLAG_WAITS = 20;        // a legal access: at least one wait state
  localparam int FLAG_ZERO_WAIT = 21;
  localparam int FLAG_SETUP = 22;        // before the stream starts

  localparam int MAX_OPERATIONS = 4096;
  localparam int WORDS = 8;
  localparam int TIMEOUT_CYCLES = 400;
  localparam logic [31:0] FILLER = 32'hA5C3_96E1;

  logic [31:0] script [0:MAX_OPERATIONS * WORDS - 1];
  logic [31:0] info [0:15];
  int operations;
  logic verbose;
  int begun_at [0:MAX_OPERATIONS-1];

  string test_name;

  initial begin
    verbose = $test$plusargs("bus_log");
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $readmemh({"tests/cases/", test_name, "/info.hex"}, info);
    operations = int'(info[1]);
    if (operations > MAX_OPERATIONS) begin
      $display("BENCH FAIL script of %0d operations is longer than %0d", operations, MAX_OPERATIONS);
      $finish;
    end
    if (operations > 0)
      $readmemh({"tests/cases/", test_name, "/script.hex"}, script, 0, operations * WORDS - 1);
  end

  function automatic logic [31:0] field(int index, int word);
    return script[index * WORDS + word];
  endfunction

  function automatic int opcode(int index);
    return int'(field(index, 2) & 32'hFF);
  endfunction

  function automatic logic flag(int index, int bit_index);
    return field(index, 2)[bit_index];
  endfunction

  function automatic bit is_transfer(int index);
    int code;
    code = opcode(index);
    return code == OP_WRITE || code == OP_READ || code == OP_READ_EITHER || code == OP_IDLE || code == OP_BUSY;
  endfunction

  // BUS STATE
  int next_operation;         // first operation not yet started
  int address_operation;      // operation whose address phase is on the bus, held while hready is low
  int data_operation;         // operation in its data phase
  int wait_count;
  int cycles_in_data;
  logic error_first;
  logic reset_triggered;
  int release_stamp;          // hclk negedges since the last release
  int hclk_count;
  int core_reset_at;          // sample of a pending rst_core_n change, -1 when none
  int core_release_at;        // sample that ends a pending rst_core_n pulse, -1 when none
  logic core_reset_level;
  logic force_not_ready;
  logic started;

  assign hready = force_not_ready ? 1'b0 : hreadyout;

  initial begin
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = FILLER[15:0];
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = FILLER;
    force_not_ready = 1'b0;
    configured = 1'b0;
    finished = 1'b0;
    errors = 0;
    next_operation = 0;
    address_operation = -1;
    data_operation = -1;
    wait_count = 0;
    cycles_in_data = 0;
    error_first = 1'b0;
    reset_triggered = 1'b0;
    release_stamp = 1000;
    hclk_count = 0;
    core_reset_at = -1;
    core_release_at = -1;
    core_reset_level = 1'b1;
    started = 1'b0;
  end

  task automatic fail(string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR ahb: %s (sample %0d, time %0t)", message, sample, $time);
  endtask

  // CORE RESET AT AN EXACT SAMPLE
  // The power-on reset releases rst_core_n first, so that the first transfer after hresetn rises
  // reaches a running clk_core side.
  always @(negedge clk_core) begin
    if (!started && !rst_core_n && hclk_count >= 10)
      rst_core_n = 1'b1;
    if (core_reset_at >= 0 && sample >= core_reset_at) begin
      if (sample != core_reset_at)
        fail($sformatf("rst_core_n change for sample %0d came late", core_reset_at));
      rst_core_n = core_reset_level;
      if (core_reset_level)
        release_stamp = 0;
      core_reset_at = -1;
    end
    if (core_release_at >= 0 && core_reset_at < 0 && sample >= core_release_at) begin
      if (sample != core_release_at)
        fail($sformatf("rst_core_n release for sample %0d came late", core_release_at));
      rst_core_n = 1'b1;
      release_stamp = 0;
      core_release_at = -1;
    end
  end

  function automatic bit start_due(int index);
    int code;
    code = opcode(index);
    if (flag(index, FLAG_AFTER_RESET))
      return release_stamp >= 1;
    if (flag(index, FLAG_SETUP))
      return 1'b1;
    if (code == OP_CORE_RESET || code == OP_CORE_RELEASE || code == OP_CORE_PULSE)
      return sample >= int'(field(index, 0)) - 12;
    return sample >= int'(field(index, 0));
  endfunction

  task automatic drive_address(int index);
    int code;
    code = opcode(index);
    hsel = 1'b1;
    haddr = field(index, 3)[15:0];
    hwrite = code == OP_WRITE || code == OP_IDLE || code == OP_BUSY || code == OP_UNSELECTED || code == OP_NOT_READY;
    hsize = field(index, 2)[14:12];
    if (code == OP_IDLE)
      htrans = 2'b00;
    else if (code == OP_BUSY)
      htrans = 2'b01;
    else if (flag(index, FLAG_SEQUENTIAL))
      htrans = 2'b11;
    else
      htrans = 2'b10;
    if (code == OP_UNSELECTED)
      hsel = 1'b0;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = FILLER[15:0];
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic finish_transfer(int index, logic response, logic [31:0] data);
    int code;
    logic [31:0] mask;
    code = opcode(index);
    mask = field(index, 5);
    if (verbose)
      $display("BUS %0d code %0d address %h response %0d data %h waits %0d from sample %0d to %0d", index, code,
               field(index, 3), response, data, wait_count, begun_at[index], sample);
    if (sample > int'(field(index, 1)))
      fail($sformatf("operation %0d finished at sample %0d, after its deadline %0d", index, sample, field(index, 1)));
    if (flag(index, FLAG_ERROR)) begin
      if (!response)
        fail($sformatf("operation %0d (address %h) got OKAY, expected ERROR", index, field(index, 3)));
      else if (!error_first)
        fail($sformatf("operation %0d ERROR without its first cycle", index));
      return;
    end
    if (response) begin
      fail($sformatf("operation %0d (address %h) got ERROR, expected OKAY", index, field(index, 3)));
      return;
    end
    if (flag(index, FLAG_WAITS) && wait_count == 0)
      fail($sformatf("operation %0d completed with no wait state", index));
    if (flag(index, FLAG_ZERO_WAIT) && wait_count != 0)
      fail($sformatf("operation %0d took %0d wait states, expected none", index, wait_count));
    if (code == OP_READ && (data & mask) != (field(index, 4) & mask))
      fail($sformatf("operation %0d read %h at %h, expected %h (mask %h)", index, data, field(index, 3), field(index, 4), mask));
    if (code == OP_READ_EITHER && (data & mask) != (field(index, 4) & mask) && (data & mask) != (field(index, 6) & mask))
      fail($sformatf("operation %0d read %h at %h, expected %h or %h", index, data, field(index, 3), field(index, 4), field(index, 6)));
  endtask

  // BUS SEQUENCER
  // Everything is driven at the falling edge of hclk and so is sampled at the next rising edge,
  // together with the hreadyout that is seen here.
  always @(negedge hclk) begin
    logic ready;
    int current;
    int code;
    ready = hreadyout;
    hclk_count = hclk_count + 1;
    if (release_stamp < 1000)
      release_stamp = release_stamp + 1;

    // POWER-ON RELEASE OF THE BUS
    if (!started && rst_core_n && hclk_count >= 30) begin
      hresetn = 1'b1;
      release_stamp = 0;
      started = 1'b1;
    end else if (started && hresetn) begin

      // DATA PHASE
      current = data_operation;
      hwdata = FILLER;
      if (current >= 0) begin
        if (opcode(current) == OP_WRITE)
          hwdata = field(current, 4);
        if (!ready) begin
          if (error_first)
            fail($sformatf("operation %0d: first ERROR cycle lasts more than one cycle", current));
          wait_count = wait_count + 1;
          if (hresp)
            error_first = 1'b1;
          if (wait_count > TIMEOUT_CYCLES) begin
            fail($sformatf("operation %0d hangs with hreadyout low", current));
            $display("BENCH FAIL bus hangs");
            $finish;
          end
          if (!reset_triggered && wait_count == int'(field(current, 7))) begin
            if (flag(current, FLAG_CORE_DURING)) begin
              rst_core_n = 1'b0;
              reset_triggered = 1'b1;
            end
            if (flag(current, FLAG_BUS_DURING)) begin
              hresetn = 1'b0;
              reset_triggered = 1'b1;
            end
          end
        end else begin
          if ((flag(current, FLAG_CORE_DURING) || flag(current, FLAG_BUS_DURING)) && !reset_triggered)
            fail($sformatf("operation %0d completed before its reset could be asserted", current));
          if (error_first && !hresp)
            fail($sformatf("operation %0d: ERROR first cycle followed by OKAY", current));
          finish_transfer(current, hresp, hrdata);
          data_operation = -1;
        end
      end else if (!force_not_ready && (!ready || hresp)) begin
        fail($sformatf("slave shows hreadyout %0b hresp %0b with no transfer in its data phase", ready, hresp));
      end

      if (!hresetn) begin

        // BUS RESET DURING THE DATA PHASE
        data_operation = -1;
        address_operation = -1;
        drive_idle();
        hwdata = FILLER;

      end else begin

        // ADDRESS PHASE
        // An address phase that was not taken stays on the bus unchanged.
        force_not_ready = 1'b0;
        if (address_operation < 0) begin
          drive_idle();
          if (next_operation < operations && core_reset_at < 0 && core_release_at < 0 && start_due(next_operation)) begin
            code = opcode(next_operation);
            if (flag(next_operation, FLAG_AFTER_RESET) && release_stamp == 2)
              fail($sformatf("operation %0d missed the first cycle after the reset release", next_operation));
            if (is_transfer(next_operation)) begin
              if (current < 0 || flag(next_operation, FLAG_PIPELINED)) begin
                address_operation = next_operation;
                next_operation = next_operation + 1;
                begun_at[address_operation] = sample;
                drive_address(address_operation);
              end
            end else if (current < 0) begin
              case (code)
                OP_UNSELECTED: begin
                  drive_address(next_operation);
                end
                OP_NOT_READY: begin
                  drive_address(next_operation);
                  force_not_ready = 1'b1;
                end
                OP_CORE_RESET: begin
                  core_reset_at = int'(field(next_operation, 0));
                  core_reset_level = 1'b0;
                end
                OP_CORE_RELEASE: begin
                  core_reset_at = int'(field(next_operation, 0));
                  core_reset_level = 1'b1;
                end
                OP_CORE_PULSE: begin
                  core_reset_at = int'(field(next_operation, 0));
                  core_reset_level = 1'b0;
                  core_release_at = int'(field(next_operation, 0)) + int'(field(next_operation, 7));
                end
                OP_BUS_RESET: begin
                  hresetn = 1'b0;
                end
                default: begin
                  fail($sformatf("operation %0d has code %0d, not allowed here", next_operation, code));
                end
              endcase
              next_operation = next_operation + 1;
            end
          end
        end

        // ACCEPTANCE AT THE NEXT RISING EDGE
        if (address_operation >= 0 && ready) begin
          data_operation = address_operation;
          address_operation = -1;
          wait_count = 0;
          error_first = 1'b0;
          reset_triggered = 1'b0;
        end
      end

    end else if (started) begin

      // BUS IN RESET
      drive_idle();
      hwdata = FILLER;
      data_operation = -1;
      address_operation = -1;
      if (next_operation < operations && core_reset_at < 0 && start_due(next_operation)) begin
        code = opcode(next_operation);
        if (code == OP_BUS_RELEASE) begin
          hresetn = 1'b1;
          release_stamp = 0;
          next_operation = next_operation + 1;
        end else if (code == OP_CORE_RESET || code == OP_CORE_RELEASE) begin
          core_reset_at = int'(field(next_operation, 0));
          core_reset_level = code == OP_CORE_RELEASE;
          next_operation = next_operation + 1;
        end else begin
          fail($sformatf("operation %0d has code %0d while hresetn is low", next_operation, code));
          next_operation = next_operation + 1;
        end
      end
    end

    // PROGRESS
    if (started && !configured && hresetn && address_operation < 0 && data_operation < 0
        && (next_operation >= operations || !flag(next_operation, FLAG_SETUP)))
      configured = 1'b1;
    if (started && next_operation >= operations && address_operation < 0 && data_operation < 0 && core_reset_at < 0
        && core_release_at < 0)
      finished = 1'b1;
  end

endmodule
