// Control registers, status read-back and the table and profile accesses of the bus.
module register_file
  import egs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // ACCESS
  input  logic              access_valid,
  input  logic              access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       access_address,   // word aligned
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  // CONFIGURATION
  output logic [15:0]       target_enable,
  output logic [7:0]        detect_threshold,
  output logic [19:0]       min_dwell,
  output logic [3:0]        segment_shift,
  output logic [2:0]        smooth_shift,

  // STATUS
  input  logic [7:0]        status_chirp_index,
  input  logic [8:0]        status_front_count,
  input  logic              status_front_select,
  input  logic              status_ramp_seen,
  input  logic [23:0]       status_ramp_period,
  input  logic [31:0]       status_ramp_count,
  input  logic [15:0]       status_fit_dropped,

  // PROFILE READ-BACK
  output logic              profile_read_valid,
  output logic              profile_read_buffer,
  output logic [7:0]        profile_read_entry,
  input  logic              profile_read_done,
  input  logic [31:0]       profile_read_data,

  // TRAJECTORY TABLES
  output logic [3:0]        table_valid,
  output logic              table_write,
  output logic [1:0]        table_target,
  output logic [8:0]        table_address,
  output logic [31:0]       table_wdata,
  input  logic [3:0]        table_ready,
  input  logic [3:0]        table_error,
  input  logic [3:0][31:0]  table_rdata
);

  // CLOCK GATE
  logic gated_clk;
  logic table_waiting;
  logic profile_waiting;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access_valid || table_waiting || profile_waiting || access_done),
    .reset     (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // DECODE
  // The bus side refuses unmapped addresses, so three bits select the region.
  logic table_access;
  logic profile_access;
  logic register_access;
  logic [3:0] register_index;
  logic [1:0] partition;

  assign table_access = access_address[15];
  assign profile_access = !access_address[15] && access_address[12];
  assign register_access = !table_access && !profile_access;
  assign register_index = access_address[5:2];
  assign partition = access_address[14:13];

  // Request fields come straight from the access flops, which hold until the access is done
  assign table_write = access_write;
  assign table_target = access_address[12:11];
  assign table_address = access_address[10:2];
  assign table_wdata = access_wdata;
  assign profile_read_buffer = access_address[10];
  assign profile_read_entry = access_address[9:2];

  // REGISTERS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      target_enable <= '0;
      detect_threshold <= 8'h40;
      min_dwell <= 20'd1024;
      segment_shift <= 4'd5;
      smooth_shift <= 3'd2;
    end else if (access_valid && access_write && register_access) begin
      case (register_index)
        4'd1: target_enable <= access_wdata[15:0];
        4'd2: detect_threshold <= access_wdata[7:0];
        4'd3: min_dwell <= access_wdata[19:0];
        4'd4: begin
          segment_shift <= access_wdata[3:0];
          smooth_shift <= access_wdata[10:8];
        end
        default: ;
      endcase
    end
  end

  // READ MULTIPLEXER
  logic [31:0] register_value;

  always_comb begin
    case (register_index)
      4'd0: register_value = ID_VALUE;
      4'd1: register_value = {16'd0, target_enable};
      4'd2: register_value = {24'd0, detect_threshold};
      4'd3: register_value = {12'd0, min_dwell};
      4'd4: register_value = {21'd0, smooth_shift, 4'd0, segment_shift};
      4'd5: register_value = {6'd0, status_ramp_seen, status_front_select, 7'd0, status_front_count, status_chirp_index};
      4'd6: register_value = {8'd0, status_ramp_period};
      4'd7: register_value = status_ramp_count;
      4'd8: register_value = {16'd0, status_fit_dropped};
      default: register_value = '0;
    endcase
  end

  // ACCESS SEQUENCE
  logic table_response;
  logic profile_response;

  assign table_response = table_waiting && table_ready[partition];
  assign profile_response = profile_waiting && profile_read_done;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_valid <= '0;
      table_waiting <= 1'b0;
      profile_read_valid <= 1'b0;
      profile_waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      table_valid <= '0;
      profile_read_valid <= 1'b0;
      access_done <= (access_valid && register_access) || table_response || profile_response;
      if (access_valid && table_access) begin
        table_valid[partition] <= 1'b1;
        table_waiting <= 1'b1;
      end else if (table_response) begin
        table_waiting <= 1'b0;
      end
      if (access_valid && profile_access) begin
        profile_read_valid <= 1'b1;
        profile_waiting <= 1'b1;
      end else if (profile_response) begin
        profile_waiting <= 1'b0;
      end
    end
  end

  // RESPONSE
  always_ff @(posedge gated_clk) begin
    if (access_valid && register_access) begin
      access_rdata <= register_value;
      access_error <= 1'b0;
    end else if (table_response) begin
      access_rdata <= table_rdata[partition];
      access_error <= table_error[partition];
    end else if (profile_response) begin
      access_rdata <= profile_read_data;
      access_error <= 1'b0;
    end
  end

endmodule
