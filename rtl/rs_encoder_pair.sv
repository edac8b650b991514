// Two interleaved RS(544,514) encoders and the output word stream of a codeword pair.
//
// The even symbols of each 16-symbol input word go to encoder A and the odd symbols to
// encoder B. Output word t holds the four pad symbols (t = 0) or the last four symbols of
// input word t-1, then the first twelve symbols of input word t, and leaves two cycles after
// input word t. The four words that follow the 64th carry the rest of the data and the 60
// parity symbols (A p0, B p0, A p1, ...) with no gap, so the next pair may start its input
// four idle cycles after the last word of the previous one.
module rs_encoder_pair (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [159:0] in_data,
  output logic         out_valid,
  output logic         out_first,
  output logic [159:0] out_data
);

  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [159:0] word;
  logic [79:0]  data_a;
  logic [79:0]  data_b;
  logic [299:0] parity_a;
  logic [299:0] parity_b;
  logic [599:0] parity;
  logic [39:0]  carry;
  logic [3:0]   parity_word;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_first <= in_valid & in_first;
      word_last <= in_valid & in_last;
    end
  end

  // The word and carry flops are not reset, because no output reads them without a valid word.
  always_ff @(posedge clk)
    word <= in_data;

  always_ff @(posedge clk)
    carry <= word[39:0];

  // Symbol split
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_a[79-10*i -: 10] = word[159-20*i -: 10];
      data_b[79-10*i -: 10] = word[149-20*i -: 10];
    end
  end

  rs_encoder u_encoder_a (
    .clk        (clk),
    .data_valid (word_valid),
    .data_first (word_first),
    .data       (data_a),
    .parity     (parity_a)
  );

  rs_encoder u_encoder_b (
    .clk        (clk),
    .data_valid (word_valid),
    .data_first (word_first),
    .data       (data_b),
    .parity     (parity_b)
  );

  // Parity interleave
  always_comb begin
    for (int q = 0; q < 30; q++) begin
      parity[599-20*q -: 10] = parity_a[299-10*q -: 10];
      parity[589-20*q -: 10] = parity_b[299-10*q -: 10];
    end
  end

  // Parity word sequence
  always_ff @(posedge clk) begin
    if (reset)
      parity_word <= '0;
    else
      parity_word <= {parity_word[2:0], word_last};
  end

  // Output word, zero while not valid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= word_valid | (|parity_word);
      out_first <= word_first;
      if (word_valid)
        out_data <= {word_first ? 40'd0 : carry, word[159:40]};
      else if (parity_word[0])
        out_data <= {carry, parity[599:480]};
      else if (parity_word[1])
        out_data <= parity[479:320];
      else if (parity_word[2])
        out_data <= parity[319:160];
      else if (parity_word[3])
        out_data <= parity[159:0];
      else
        out_data <= '0;
    end
  end

endmodule
