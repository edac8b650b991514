// One cable lane: metaframe words, CRC-32C, additive scrambler and the lane output register
//
// Every clk_fec cycle the lane forms one 32-bit word from the flags of train_seq: sync, scrambler
// state, skip, payload from the encoder output word, or the diagnostic word. The CRC covers every
// word before scrambling with the state bits and the CRC field taken as zero, and its field is
// formed from the same update step that takes that zero word.
module lane_tx #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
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
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic [31:0] checked;
  logic [31:0] plain;
  logic [31:0] sent;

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
  assign crc_start = word_first ? 32'hFFFF_FFFF : crc;

  always_comb begin
    crc_next = crc_start;
    for (int i = 31; i >= 0; i--) begin
      crc_next = {crc_next[30:0], 1'b0} ^ ((crc_next[31] ^ checked[i]) ? LANE_CRC_POLYNOMIAL : 32'd0);
    end
  end

  // The CRC register needs no reset, because word 0 of every metaframe restarts it.
  always_ff @(posedge clk) begin
    crc <= crc_next;
  end

  // Word as sent, with the state bits and the CRC field filled in
  always_comb begin
    plain = checked;
    if (word_state) begin
      plain = word_upper ? {STATE_WORD_TAG, scrambler[57:32]} : scrambler[31:0];
    end
    if (word_crc) begin
      plain = ~crc_next;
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

  assign sent = word_scrambled ? plain ^ keystream : plain;

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_word <= '0;
    end else if (send_metaframes) begin
      lane_word <= sent;
    end else if (send_prbs) begin
      lane_word <= prbs_word;
    end else begin
      lane_word <= '0;
    end
  end

endmodule
