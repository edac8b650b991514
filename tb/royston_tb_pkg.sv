// Shared constants, codes and state of the royston_ser testbench
`timescale 1ns / 1ps

package royston_tb_pkg;

  // Formats
  localparam int LANES = 5;
  localparam int GROUPS = 8;
  localparam int METAFRAME_WORDS = 2048;
  localparam int METAFRAME_EDGES = 2 * METAFRAME_WORDS;
  localparam int SLOTS_PER_METAFRAME = 128;
  localparam int PAIRS_PER_METAFRAME = 30;
  localparam int PAIR_WORDS = 68;
  localparam int SLOT_UNITS = 75;
  localparam int CASE_SAMPLES = 384;
  localparam logic [31:0] SYNC_WORD = 32'h78F678F6;
  localparam logic [31:0] SKIP_CODEWORDS = 32'h1E1E1E1E;
  localparam logic [31:0] SKIP_IDLE = 32'hE1E1E1E1;
  localparam logic [31:0] DIAGNOSTIC_HIGH = 32'h64000003;
  localparam logic [31:0] FILL_UNIT = 32'h5A5A5A5A;
  localparam logic [57:0] SCRAMBLER_SEED = 58'h3FFFFFFFFFFFF00;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SOFT_RESET = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAMES_RELEASED = 12'h010;
  localparam logic [11:0] REG_FRAMES_SENT = 12'h014;
  localparam logic [11:0] REG_FILL_SLOTS = 12'h018;
  localparam logic [11:0] REG_METAFRAMES = 12'h01C;
  localparam logic [11:0] REG_REALIGNS = 12'h020;
  localparam logic [11:0] REG_GROUP0 = 12'h040;
  localparam logic [31:0] CTRL_RESET = 32'h0000FF23;

  // Clock edges, counted by the clock generator before each rising clk_lane edge
  longint lane_edge = 0;
  real lane_period_ns = 0.8333;

  // Channels, read from the ID register before any traffic
  int channels = 24;
  int rows = 8;
  logic [287:0] case_rows [0:CASE_SAMPLES * 8 - 1];
  logic [159:0] case_slots [0:CASE_SAMPLES * 15 - 1];

  // Align strobe history
  bit strobe_known = 0;
  longint strobe_edge = 0;

  // Restart of the timebase by rst_n or a realign, and the edge that must send lane word 0 after it
  localparam int RESET_TO_METAFRAME_EDGES = 46;
  localparam int STROBE_TO_METAFRAME_EDGES = 45;
  longint restart_edge = -1;
  int restart_latency = 0;

  // Sample epochs: group sample n of epoch e is case sample (epoch_base[e] + n) mod 384
  int epoch_count = 0;
  int epoch_base [0:63];
  logic [7:0] epoch_mask [0:63];
  longint epoch_samples_offered [0:63];

  // Checker allowances, set by the test around the events that permit them
  bit allow_gap = 1;
  bit allow_idle = 1;
  bit allow_zero = 1;
  bit allow_cut = 1;
  bit allow_bad_pairs = 0;
  bit allow_training = 0;
  logic [7:0] allow_missing = 8'h00;
  logic [7:0] allow_discard = 8'h00;
  bit expect_zero = 0;
  longint expect_zero_from_edge = 0;
  bit realign_watch = 0;
  longint realign_deadline_edge = 0;
  bit timebase_restart_request = 0;
  longint lane_reseed_edge = -1;

  // Results
  int error_count = 0;
  int frames_seen = 0;
  int frames_intact = 0;
  int fill_slots_seen = 0;
  int codeword_metaframes = 0;
  int idle_metaframes = 0;
  int training_periods = 0;
  int zero_periods = 0;
  int bad_pairs = 0;
  int missing_seen [0:7];
  int discard_flags_seen [0:7];
  int zero_pairs = 0;
  longint last_metaframe_edge = -1;
  longint last_codeword_edge = -1;
  longint metaframe_anchor = -1;
  longint processed_edge = 0;
  bit checker_locked = 0;
  int epoch_frames_intact [0:63];
  int epoch_first_index [0:63];

  // Slot log for counter checks
  longint slot_log_edge [$];
  byte slot_log_kind [$];
  logic [7:0] slot_log_missing [$];
  longint metaframe_log_edge [$];

  bit quiet_errors = 0;
  bit verbose = 0;

  function automatic void fail(input string message);
    error_count++;
    if (!quiet_errors && error_count <= 40)
      $display("[%0.3f ns] BENCH ERROR: %s", $realtime, message);
  endfunction

  // Header CRC-16, polynomial 0x1021, MSB first
  function automatic logic [15:0] header_crc(input logic [47:0] value);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRC-32C, polynomial 0x1EDC6F41, MSB first, no reflection
  function automatic logic [31:0] crc32c_update(input logic [31:0] crc, input logic [31:0] value,
                                                input int bits);
    logic feedback;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h1EDC6F41;
    end
    return crc;
  endfunction

  // Additive scrambler x^58 + x^39 + 1, 32 steps: the keystream taps never reach the new bits
  function automatic logic [31:0] scrambler_key(input logic [57:0] state);
    return state[57:26] ^ state[38:7];
  endfunction

  function automatic logic [57:0] scrambler_next(input logic [57:0] state);
    return {state[25:0], state[57:26] ^ state[38:7]};
  endfunction

  function automatic logic [57:0] scrambler_seed(input int lane);
    return SCRAMBLER_SEED + 58'(lane + 1);
  endfunction

  // PRBS31 x^31 + x^28 + 1, one lane word
  function automatic logic [31:0] prbs_word(inout logic [30:0] state);
    logic [31:0] word;
    logic bit_value;
    for (int i = 31; i >= 0; i--) begin
      bit_value = state[30] ^ state[27];
      state = {state[29:0], bit_value};
      word[i] = bit_value;
    end
    return word;
  endfunction

  // GF(2^10), x^10 + x^3 + 1
  int gf_exp [0:2047];
  int gf_log [0:1023];

  function automatic void gf_build();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_log[value] = i;
      value = value << 1;
      if ((value & 1024) != 0)
        value = value ^ 'h409;
    end
    for (int i = 1023; i < 2048; i++)
      gf_exp[i] = gf_exp[i - 1023];
    gf_log[0] = 0;
  endfunction

  // Stimulus: channel ch of group g in case sample q
  function automatic logic [11:0] case_value(input int q, input int group, input int channel);
    logic [287:0] row;
    row = case_rows[rows * q + channel / 3];
    return row[36 * group + 12 * (channel % 3) +: 12];
  endfunction

  function automatic int case_sample(input int epoch, input longint index);
    return int'((longint'(epoch_base[epoch]) + index) % CASE_SAMPLES);
  endfunction

  function automatic logic [7:0] lfsr8(input logic [7:0] value);
    return {value[6:0], value[7] ^ value[5] ^ value[4] ^ value[3]};
  endfunction

endpackage
