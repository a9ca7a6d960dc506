// AHB-Lite slave that holds the bus state and passes each legal access to the handshake.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,         // SEQ and NONSEQ are handled alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // ACCESS TO CLK_CORE
  input  logic        core_reset,
  output logic        request_start,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledged,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // ADDRESS PHASE CHECKS
  logic register_region;
  logic register_mapped;
  logic register_read_only;
  logic profile_region;
  logic mapped;
  logic read_only;
  logic address_error;

  assign register_region = haddr[15:8] == 8'h00;
  assign register_mapped = register_region && haddr[7:2] <= 6'd8;
  assign register_read_only = haddr[7:2] == 6'd0 || haddr[7:2] >= 6'd5;
  assign profile_region = haddr[15:11] == 5'b00010;
  assign mapped = register_mapped || profile_region || haddr[15];
  assign read_only = (register_region && register_read_only) || profile_region;

  assign address_error = hsize != 3'b010
                      || haddr[1:0] != 2'b00
                      || !mapped
                      || (hwrite && read_only)
                      || core_reset;

  // TRANSFER AND LAUNCH
  logic waiting;
  logic accept;
  logic write_data_phase;
  logic segment_write;
  logic shift_error;
  logic launch_read;
  logic launch_write;
  logic [13:0] word_address;

  assign accept = hsel && hready && htrans[1] && hreadyout;
  assign write_data_phase = !hreadyout && !hresp && !waiting;

  // SEGMENT.shift outside 5 to 10 is refused here, while hwdata is on the bus
  assign segment_write = word_address == 14'h0004;
  assign shift_error = segment_write && (hwdata[3:0] < 4'd5 || hwdata[3:0] > 4'd10);

  assign launch_read = accept && !address_error && !hwrite;
  assign launch_write = write_data_phase && !shift_error && !core_reset;
  assign request_start = launch_read || launch_write;
  assign request_address = {word_address, 2'b00};

  // RESPONSE STATE
  // Idle and the last response cycle have hreadyout high, the first ERROR cycle has only hresp
  // high, and both low are the write data phase or, with waiting, the wait for the acknowledge.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
    end else if (hreadyout) begin
      hreadyout <= !accept;
      hresp <= accept && address_error;
      waiting <= launch_read;
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (!waiting) begin
      hresp <= !launch_write;
      waiting <= launch_write;
    end else if (core_reset) begin
      hresp <= 1'b1;
      waiting <= 1'b0;
    end else if (acknowledged) begin
      hreadyout <= !response_error;
      hresp <= response_error;
      waiting <= 1'b0;
    end
  end

  // ACCESS DATA
  always_ff @(posedge hclk) begin
    if (accept) begin
      word_address <= haddr[15:2];
      request_write <= hwrite;
    end
    if (write_data_phase) begin
      request_wdata <= hwdata;
    end
    if (waiting && acknowledged) begin
      hrdata <= response_rdata;
    end
  end

endmodule
