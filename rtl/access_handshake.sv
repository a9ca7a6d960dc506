// Request and acknowledge crossing of one bus access between hclk and clk_core.
module access_handshake (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,        // raw, asynchronous
  input  logic        scan_mode,
  input  logic        request_start,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        core_reset,        // clk_core logic in reset, as seen from hclk
  output logic        acknowledged,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // CLK_CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // HANDSHAKE RESET, HCLK SIDE
  logic core_reset_early;
  logic bus_handshake_reset;

  reset_synchronizer u_core_reset_release (
    .clk       (hclk),
    .reset_n   (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_early)
  );

  synchronizer #(.STAGES(2)) u_core_reset (
    .clk      (hclk),
    .data_in  (core_reset_early),
    .data_out (core_reset)
  );

  assign bus_handshake_reset = core_reset || !hresetn;

  // REQUEST TOGGLE AND ACKNOWLEDGE
  logic request;
  logic acknowledge;
  logic acknowledge_resolved;
  logic acknowledge_synced;

  synchronizer #(.STAGES(2)) u_acknowledge (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_resolved)
  );

  // After either reset the hclk side waits until both halves of the handshake agree before it
  // toggles the request or trusts the acknowledge. The clk_core side's handshake reset clears its
  // acknowledge within three clk_core cycles of the reset edge, and the cleared acknowledge takes
  // three more hclk edges to reach acknowledge_synced, so with clk_core the faster clock a stale
  // acknowledge has left acknowledge_synced before settle_count ends. An access that starts
  // meanwhile waits in pending, which costs only wait states.
  logic [2:0] settle_count;
  logic       settled;
  logic       pending;

  always_ff @(posedge hclk) begin
    if (bus_handshake_reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = &settle_count;

  always_ff @(posedge hclk) begin
    if (bus_handshake_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
      acknowledge_synced <= 1'b0;
    end else begin
      request <= request ^ (settled && (request_start || pending));
      pending <= !settled && (request_start || pending);
      acknowledge_synced <= acknowledge_resolved;
    end
  end

  assign acknowledged = settled && !pending && acknowledge_synced == request;

  // Read data and error are clk_core flops that hold still from before the acknowledge toggle
  assign response_rdata = access_rdata;
  assign response_error = access_error;

  // HANDSHAKE RESET, CLK_CORE SIDE
  // The copy of hresetn for clk_core starts at an hclk flop, so that the crossing is bounded from a
  // register rather than from the pin, whose AHB input delay alone fills the crossing bound.
  logic bus_reset_request_n;
  logic bus_reset_early;

  always_ff @(posedge hclk) begin
    bus_reset_request_n <= hresetn;
  end

  logic bus_reset;
  logic [4:0] release_count;
  logic released;
  logic core_handshake_reset;

  reset_synchronizer u_bus_reset_release (
    .clk       (clk),
    .reset_n   (bus_reset_request_n),
    .scan_mode (scan_mode),
    .reset     (bus_reset_early)
  );

  synchronizer #(.STAGES(2)) u_bus_reset (
    .clk      (clk),
    .data_in  (bus_reset_early),
    .data_out (bus_reset)
  );

  // Hold the clk_core side in reset for 31 cycles after rst releases. A short rst_core_n pulse
  // would otherwise release this side while hclk still shows the old request level, and the
  // last access would run again. 31 cycles cover the four hclk edges for hclk periods up to 7 ns.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 5'd1;
    end
  end

  assign released = &release_count;
  assign core_handshake_reset = rst || bus_reset || !released;

  // REQUEST DETECTION
  logic request_resolved;
  logic request_synced;
  logic seen;
  logic busy;
  logic start;

  synchronizer #(.STAGES(2)) u_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_resolved)
  );

  // An access still running when the handshake resets completes without an acknowledge,
  // because seen is cleared and the acknowledge only copies seen. Busy holds off the next one.
  assign start = request_synced != seen && !busy && !core_handshake_reset;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      request_synced <= 1'b0;
      seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_synced <= request_resolved;
      if (start) begin
        seen <= request_synced;
      end
      if (access_done) begin
        acknowledge <= seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge clk) begin
    access_valid <= start;
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

endmodule
