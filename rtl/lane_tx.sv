// One cable lane: metaframe words, CRC-32C, additive scrambler and the lane output register
//
// Every clk_fec cycle the lane forms one 32-bit word from the flags of train_seq: sync, scrambler
// state, skip, payload from the encoder output word, or the diagnostic word. The CRC covers every
// word before scrambling with the state bits and the CRC field taken as zero, and its field is
// formed from the same update step that takes that zero word. An idle metaframe's words before
// scrambling never change, so its CRC is a constant and the CRC register's clock stops.
module lane_tx #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        word_first,
  input  logic        word_sync,
  input  logic        word_state,
  input  logic        word_skip,
  input  logic        word_diagnostic,
  input  logic        word_crc,
  input  logic        word_upper,
  input  logic        word_scrambled,
  input  logic        send_prbs,
  input  logic        send_metaframes,
  input  logic [31:0] prbs_word,
  input  logic        codewords,
  input  logic [31:0] payload,
  output logic [31:0] lane_word
);

  import royston_pkg::*;

  localparam logic [57:0] SEED = SCRAMBLER_SEED_BASE + 58'(LANE + 1);

  logic [57:0] scrambler;
  logic [57:0] scrambler_next;
  logic [31:0] keystream;
  logic [31:0] crc;
  logic        crc_run;
  logic        crc_enable;
  logic        gclk_crc;
  logic [31:0] crc_data;
  logic [31:0] crc_next;
  logic [31:0] checked;
  logic [31:0] plain;
  logic [31:0] unscrambled;
  logic [31:0] key;

  // Word as covered by the CRC
  always_comb begin
    if (word_sync) begin
      checked = SYNC_HALF;
    end else if (word_state) begin
      checked = word_upper ? {STATE_WORD_TAG, 26'd0} : 32'd0;
    end else if (word_skip) begin
      checked = codewords ? SKIP_CODEWORDS_HALF : SKIP_IDLE_HALF;
    end else if (word_diagnostic) begin
      checked = word_upper ? DIAGNOSTIC_HALF : 32'd0;
    end else begin
      checked = payload;
    end
  end

  // CRC-32C, most significant bit first
  // Only metaframes with codewords run the register, from word 3 on. The codewords flag of a new
  // metaframe arrives one cycle after the flags of its word 0, so the choice is made on the state
  // word, and word 0 presets the register to the CRC of words 0 to 2, which never change. An idle
  // metaframe leaves the register and its input at rest and sends IDLE_CRC.
  always_ff @(posedge clk) begin
    if (reset || word_crc) begin
      crc_run <= 1'b0;
    end else if (word_state) begin
      crc_run <= codewords;
    end
  end

  assign crc_data = crc_run ? checked : 32'd0;

  always_comb begin
    crc_next = crc;
    for (int i = 31; i >= 0; i--) begin
      crc_next = {crc_next[30:0], 1'b0} ^ ((crc_next[31] ^ crc_data[i]) ? LANE_CRC_POLYNOMIAL : 32'd0);
    end
  end

  // CRC register on a gate of its own, stopped through idle metaframes
  assign crc_enable = word_first | crc_run;

  clock_gate u_gate_crc (
    .clk_in      (clk),
    .enable      (crc_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_crc)
  );

  always_ff @(posedge gclk_crc) begin
    if (word_first) begin
      crc <= LANE_CRC_PRESET;
    end else begin
      crc <= crc_next;
    end
  end

  // Word as sent, with the state bits and the CRC field filled in
  always_comb begin
    plain = checked;
    if (word_state) begin
      plain = word_upper ? {STATE_WORD_TAG, scrambler[57:32]} : scrambler[31:0];
    end
    if (word_crc) begin
      plain = crc_run ? ~crc_next : IDLE_CRC;
    end
  end

  // Scrambler, x^58 + x^39 + 1, 32 steps a word
  always_comb begin
    scrambler_next = scrambler;
    for (int i = 0; i < 32; i++) begin
      keystream[31-i] = scrambler_next[57] ^ scrambler_next[38];
      scrambler_next = {scrambler_next[56:0], keystream[31-i]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scrambler <= SEED;
    end else if (send_metaframes && word_scrambled) begin
      scrambler <= scrambler_next;
    end
  end

  // Output register
  // The keystream is xored in last, because at idle it is the only input that toggles.
  always_comb begin
    if (send_metaframes) begin
      unscrambled = plain;
    end else if (send_prbs) begin
      unscrambled = prbs_word;
    end else begin
      unscrambled = '0;
    end
  end

  assign key = (send_metaframes && word_scrambled) ? keystream : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_word <= '0;
    end else begin
      lane_word <= unscrambled ^ key;
    end
  end

endmodule
