// Shared sizes, codes and schedule positions
package royston_pkg;

  // Data path sizes
  localparam int GROUPS = 8;
  localparam int SAMPLES_PER_ROW = 3;
  localparam int SAMPLE_BITS = 12;
  localparam int GROUP_ROW_BITS = SAMPLES_PER_ROW * SAMPLE_BITS;
  localparam int ROW_BITS = GROUPS * GROUP_ROW_BITS;
  localparam int UNIT_BITS = 32;
  localparam int ROW_UNITS = ROW_BITS / UNIT_BITS;
  localparam int HEADER_BITS = 64;
  localparam int HEADER_UNITS = HEADER_BITS / UNIT_BITS;
  localparam int WORD_BITS = 160;
  localparam int WORD_UNITS = WORD_BITS / UNIT_BITS;
  localparam int WORD_FIFO_DEPTH = 16;

  // Rates, in clk_fec cycles unless named otherwise
  localparam int METAFRAME_CYCLES = 2048;
  localparam int PAIR_CYCLES = 68;
  localparam int PAIR_DATA_WORDS = 64;
  localparam int PAIRS_PER_METAFRAME = 30;

  // Lanes
  localparam int LANES = 5;
  localparam int LANE_WORD_BITS = 32;
  localparam int LANE_HALF_BITS = 16;
  localparam logic [1:0] LANE_MODE_OFF = 2'd0;
  localparam logic [1:0] LANE_MODE_TRAINING = 2'd1;
  localparam logic [1:0] LANE_MODE_METAFRAMES = 2'd2;

  // Slot and metaframe codes
  localparam logic [31:0] FILL_UNIT = 32'h5A5A_5A5A;
  localparam logic [31:0] SYNC_HALF = 32'h78F6_78F6;
  localparam logic [31:0] SKIP_CODEWORDS_HALF = 32'h1E1E_1E1E;
  localparam logic [31:0] SKIP_IDLE_HALF = 32'hE1E1_E1E1;
  localparam logic [5:0] STATE_WORD_TAG = 6'b001010;
  localparam logic [31:0] DIAGNOSTIC_HALF = {6'b011001, 24'd0, 2'b11};
  localparam logic [57:0] SCRAMBLER_SEED_BASE = 58'h3FF_FFFF_FFFF_FF00;
  localparam logic [15:0] HEADER_CRC_POLYNOMIAL = 16'h1021;
  localparam logic [31:0] LANE_CRC_POLYNOMIAL = 32'h1EDC_6F41;
  localparam logic [31:0] LANE_CRC_PRESET = 32'h13F3_AE74;
  localparam logic [31:0] IDLE_CRC = 32'h0105_2C68;

  // Schedule positions in the metaframe (clk_fec cycle numbers, lane word w leaves lane_tx on cycle w)
  // The encoder pair's output word follows its input word by ENCODER_LATENCY cycles.
  localparam int PAYLOAD_FIRST_WORD = 6;
  localparam int ENCODER_LATENCY = 2;
  localparam int FIRST_READ_CYCLE = PAYLOAD_FIRST_WORD - 1 - ENCODER_LATENCY;
  localparam int WRITE_LEAD = 12;
  localparam int BUILDER_LATENCY = 3;
  localparam int SLOT_TIME_OFFSET = WRITE_LEAD + BUILDER_LATENCY - FIRST_READ_CYCLE;
  localparam int RESTART_CYCLE = METAFRAME_CYCLES - 3;
  localparam int FEC_SAMPLE_CYCLE = METAFRAME_CYCLES + FIRST_READ_CYCLE - WRITE_LEAD - 1024;

  function automatic int rows_for(int channels);
    return (channels + SAMPLES_PER_ROW - 1) / SAMPLES_PER_ROW;
  endfunction

  function automatic int last_row_samples(int channels);
    return channels - SAMPLES_PER_ROW * (rows_for(channels) - 1);
  endfunction

endpackage
