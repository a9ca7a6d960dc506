// Every phase code through sine_cosine and a mutated copy, against the model's values.
module sine_cosine_tb;

  import egs_pkg::*;

  localparam int CODES = 1 << 20;
  localparam int STAGES = 4;
  localparam int REPORTED = 10;

  logic clk;
  logic [PHASE_WIDTH-1:0] phase;
  logic signed [SINE_WIDTH-1:0] sine;
  logic signed [SINE_WIDTH-1:0] cosine;
  logic signed [SINE_WIDTH-1:0] mutant_sine;
  logic signed [SINE_WIDTH-1:0] mutant_cosine;
  logic [2*SINE_WIDTH-1:0] expected [CODES];

  sine_cosine u_design (
    .clk    (clk),
    .phase  (phase),
    .sine   (sine),
    .cosine (cosine)
  );

  sine_cosine_mutant u_mutant (
    .clk    (clk),
    .phase  (phase),
    .sine   (mutant_sine),
    .cosine (mutant_cosine)
  );

  // SWEEP
  // Bits 11:0 of the phase are not read, so they take random values. Each code's outputs leave
  // the pipeline four edges after it is applied.
  initial begin
    string file;
    int model_errors;
    int mutant_errors;
    int code;
    int smallest;
    int largest;
    logic [2*SINE_WIDTH-1:0] want;

    if (!$value$plusargs("expected=%s", file)) begin
      $display("sine_cosine: FAIL, no +expected=FILE");
      $finish;
    end
    $readmemh(file, expected);
    model_errors = 0;
    mutant_errors = 0;
    smallest = 1 << 20;
    largest = -(1 << 20);
    clk = 1'b0;
    phase = '0;

    for (int step = 0; step < CODES + STAGES; step++) begin
      if (step < CODES)
        phase = {step[19:0], 12'($urandom)};
      #1 clk = 1'b1;
      #1 clk = 1'b0;

      code = step - (STAGES - 1);
      if (code >= 0 && code < CODES) begin
        want = expected[code];
        if ({sine, cosine} != want) begin
          model_errors++;
          if (model_errors <= REPORTED)
            $display("sine_cosine: code %05h gives sine %0d cosine %0d, the model %0d %0d", code, sine, cosine,
                     $signed(want[2*SINE_WIDTH-1:SINE_WIDTH]), $signed(want[SINE_WIDTH-1:0]));
        end
        if (sine != mutant_sine || cosine != mutant_cosine) begin
          mutant_errors++;
          if (mutant_errors <= REPORTED)
            $display("sine_cosine: code %05h gives sine %0d cosine %0d, the mutant %0d %0d", code, sine, cosine,
                     mutant_sine, mutant_cosine);
        end
      end

      // first-order values of the code two edges back, before the quadrant map
      if (step >= 2 && step < CODES + 2) begin
        smallest = u_design.sine_first < smallest ? int'(u_design.sine_first) : smallest;
        smallest = u_design.cosine_first < smallest ? int'(u_design.cosine_first) : smallest;
        largest = u_design.sine_first > largest ? int'(u_design.sine_first) : largest;
        largest = u_design.cosine_first > largest ? int'(u_design.cosine_first) : largest;
      end
    end

    $display("sine_cosine: %0d codes, first-order values from %0d to %0d", CODES, smallest, largest);
    $display("sine_cosine: %0d differ from the model, %0d differ from the mutant", model_errors, mutant_errors);
    if (model_errors == 0 && mutant_errors == 0)
      $display("sine_cosine: PASS");
    else
      $display("sine_cosine: FAIL");
    $finish;
  end

endmodule
