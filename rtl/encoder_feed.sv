// Word FIFO reads for the encoder pair, on the data cycles of the metaframe's codeword pairs
module encoder_feed (
  input  logic clk,
  input  logic reset,
  input  logic read_early,
  input  logic read_first_early,
  input  logic read_last_early,
  input  logic metaframe_end,
  input  logic metaframe_filled,
  output logic read_valid,
  output logic read_first,
  output logic read_last,
  output logic codewords
);

  // A metaframe carries codewords when its slots were written from the start of the prefill.
  always_ff @(posedge clk) begin
    if (reset) begin
      codewords <= 1'b0;
    end else if (metaframe_end) begin
      codewords <= metaframe_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= read_early & codewords;
      read_first <= read_first_early & codewords;
      read_last <= read_last_early & codewords;
    end
  end

endmodule
