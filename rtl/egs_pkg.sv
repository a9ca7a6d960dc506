// Sizes, word lengths and fixed latencies shared by both levels.
package egs_pkg;

  // SIZES
  localparam int TARGETS_PER_PARTITION = 4;
  localparam int PARTITIONS = 4;
  localparam int TARGETS = TARGETS_PER_PARTITION * PARTITIONS;
  localparam int TARGET_INDEX_WIDTH = $clog2(TARGETS_PER_PARTITION);
  localparam int SEGMENTS = 256;
  localparam int ENTRIES = 256;

  // WORD LENGTHS
  localparam int RX_WIDTH = 12;
  localparam int TX_WIDTH = 14;
  localparam int PRODUCT_WIDTH = 25;
  localparam int CORDIC_WIDTH = 26;
  localparam int ANGLE_WIDTH = 20;
  localparam int CORDIC_ITERATIONS = 14;
  localparam int COARSE_ITERATIONS = 4;
  localparam int FRACTION_ITERATIONS = 10;
  localparam int FREQUENCY_WIDTH = 16;
  localparam int COARSE_WIDTH = 8;
  localparam int SLOPE_WIDTH = 32;
  localparam int PHASE_WIDTH = 32;
  localparam int DELAY_WIDTH = 16;
  localparam int RCS_WIDTH = 16;
  localparam int TABLE_WIDTH = 15;
  localparam int SINE_WIDTH = 17;
  localparam int SCALED_WIDTH = 20;
  localparam int PARTITION_SUM_WIDTH = SCALED_WIDTH + $clog2(TARGETS_PER_PARTITION);
  localparam int TOP_SUM_WIDTH = PARTITION_SUM_WIDTH + $clog2(PARTITIONS);
  localparam int ENTRY_WIDTH = 64;
  localparam int TABLE_ADDRESS_WIDTH = 9;
  localparam int DWELL_WIDTH = 20;
  localparam int FRACTION_WIDTH = 9;

  // FIXED LATENCIES, IN CYCLES
  localparam int PARTITION_SWITCH_LATENCY = 3;  // strobe at partition pins to accumulator sample
  localparam int PARTITION_TONE_LATENCY = 8;    // accumulator sample to sum_i, sum_q
  localparam int TOP_SWITCH_LATENCY = 11;       // ramp start at rx pins to chirp_start at partition pins
  localparam int TOP_TONE_LATENCY = 4;          // partition sum pins to tx pins
  localparam int SWITCH_LATENCY = TOP_SWITCH_LATENCY + PARTITION_SWITCH_LATENCY;
  localparam int FRACTION_LATENCY = 17;         // first accumulator sample to the first with the start offset
  localparam int RX_TO_TX_LATENCY = PARTITION_TONE_LATENCY + TOP_TONE_LATENCY;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4547_5301;

endpackage
