// RS(544,514) parity encoder over GF(2^10), eight symbols a cycle.
//
// The state is the remainder of the message so far divided by g(x), with the x^i coefficient
// at bits [10i+9:10i]. Each data word folds its eight symbols into the eight top state
// symbols, and the next state is the state shifted up by eight symbols plus a constant
// linear image of that 80-bit feedback, so every state bit is one XOR tree of at most 81
// inputs. The first word of a codeword starts from a zero state, and the state holds between
// words, so after the last word it is the parity (p0 at [299:290]) until the next first word.
module rs_encoder (
  input  logic         clk,
  input  logic         data_valid,
  input  logic         data_first,
  input  logic [79:0]  data,
  output logic [299:0] parity
);

  typedef logic [9:0] symbol_t;

  // Field arithmetic, x^10 = x^3 + 1
  function automatic symbol_t times_x(symbol_t a);
    return {a[8:0], 1'b0} ^ (a[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic symbol_t gf_multiply(symbol_t a, symbol_t b);
    symbol_t product;
    product = '0;
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      product = times_x(product);
      if (b[bit_index])
        product = product ^ a;
    end
    return product;
  endfunction

  // Generator, prod (x + alpha^j) for j = 0..29, coefficient i at [10i+9:10i]
  function automatic logic [309:0] generator_polynomial();
    logic [309:0] generator;
    symbol_t root;
    generator = '0;
    generator[9:0] = 10'd1;
    root = 10'd1;
    for (int j = 0; j < 30; j++) begin
      for (int i = j + 1; i > 0; i--)
        generator[10*i +: 10] = generator[10*(i-1) +: 10] ^ gf_multiply(generator[10*i +: 10], root);
      generator[9:0] = gf_multiply(generator[9:0], root);
      root = times_x(root);
    end
    return generator;
  endfunction

  // Feedback map, one 80-bit row per state bit, row n at [80n+79:80n]
  // Feedback bit 10k+b stands for alpha^b x^(30+k), whose remainder mod g(x) is the column.
  function automatic logic [23999:0] feedback_map();
    logic [309:0] generator;
    logic [299:0] remainder;
    logic [23999:0] map;
    symbol_t overflow;
    symbol_t image;
    generator = generator_polynomial();
    remainder = generator[299:0];
    for (int n = 0; n < 300; n++)
      map[80*n +: 80] = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 30; i++) begin
        image = remainder[10*i +: 10];
        for (int b = 0; b < 10; b++) begin
          for (int c = 0; c < 10; c++)
            map[80*(10*i+c) + 10*k+b] = image[c];
          image = times_x(image);
        end
      end
      overflow = remainder[299:290];
      remainder = {remainder[289:0], 10'd0};
      for (int i = 0; i < 30; i++)
        remainder[10*i +: 10] = remainder[10*i +: 10] ^ gf_multiply(overflow, generator[10*i +: 10]);
    end
    return map;
  endfunction

  localparam logic [23999:0] FEEDBACK_MAP = feedback_map();

  logic [299:0] state;
  logic [299:0] state_base;
  logic [79:0]  feedback;
  logic [299:0] feedback_image;
  logic [299:0] state_next;

  // Parity loop
  // Input symbol s (first in time at [79:70]) lines up with state symbol 29 - s.
  assign state_base = data_first ? '0 : state;
  assign feedback = state_base[299:220] ^ data;

  for (genvar n = 0; n < 300; n++) begin : g_row
    assign feedback_image[n] = ^(feedback & FEEDBACK_MAP[80*n +: 80]);
  end

  assign state_next = feedback_image ^ {state_base[219:0], 80'd0};

  // The state is not reset, because the first word of every codeword ignores it.
  always_ff @(posedge clk)
    if (data_valid)
      state <= state_next;

  assign parity = state;

endmodule
