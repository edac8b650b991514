// Unit testbench of rs_encoder_pair against the reference model's codeword-pair vectors
module rs_encoder_tb;

  localparam int INPUT_WORDS = 64;
  localparam int OUTPUT_WORDS = 68;
  localparam int PAIR_LINES = INPUT_WORDS + OUTPUT_WORDS;
  localparam int MINIMUM_GAP = 4;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [159:0] in_data = '0;
  logic         out_valid;
  logic         out_first;
  logic [159:0] out_data;

  rs_encoder_pair dut (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data)
  );

  always #5 clk = ~clk;

  logic [159:0] vectors [$];
  int           pairs;
  int           cycle = 0;
  logic [159:0] expected_data [int];
  logic         expected_first [int];
  int           errors = 0;
  int           checked = 0;
  int           scheduled = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Output checker
  // The driver books every output word under the cycle in which it must be seen, which
  // fixes the latency at two cycles after the input word.
  always @(posedge clk) begin
    if (cycle >= 2) begin
      if (expected_data.exists(cycle)) begin
        checked++;
        if (out_valid !== 1'b1 || out_first !== expected_first[cycle] || out_data !== expected_data[cycle]) begin
          errors++;
          if (errors <= 10)
            $display("rs_encoder_tb: cycle %0d: got valid %b first %b %h, expected first %b %h", cycle, out_valid, out_first, out_data, expected_first[cycle], expected_data[cycle]);
        end
        expected_data.delete(cycle);
        expected_first.delete(cycle);
      end else if (out_valid !== 1'b0 || out_first !== 1'b0 || out_data !== '0) begin
        errors++;
        if (errors <= 10)
          $display("rs_encoder_tb: cycle %0d: unexpected output, valid %b first %b %h", cycle, out_valid, out_first, out_data);
      end
    end
  end

  // Stimulus
  // Inputs change on the falling edge, so that an output word booked under key cycle + 2
  // is the one seen at the checker two cycles after the word is taken.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      reset = 1'b0;
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      in_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic book(int key, int index, int t);
    expected_data[key] = vectors[index * PAIR_LINES + INPUT_WORDS + t];
    expected_first[key] = (t == 0);
    scheduled++;
  endtask

  // Words stop after abort_after words when it is below 64.
  task automatic send_pair(int index, int abort_after);
    for (int t = 0; t < INPUT_WORDS && t < abort_after; t++) begin
      @(negedge clk);
      reset = 1'b0;
      in_valid = 1'b1;
      in_first = (t == 0);
      in_last = (t == INPUT_WORDS - 1);
      in_data = vectors[index * PAIR_LINES + t];
      book(cycle + 2, index, t);
      if (t == INPUT_WORDS - 1) begin
        for (int p = 1; p <= OUTPUT_WORDS - INPUT_WORDS; p++)
          book(cycle + 2 + p, index, t + p);
      end
    end
  endtask

  // Output words still in the pipeline are lost to the reset.
  task automatic reset_for(int cycles);
    @(negedge clk);
    reset = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    foreach (expected_data[key]) begin
      if (key >= cycle + 1) begin
        expected_data.delete(key);
        expected_first.delete(key);
        scheduled--;
      end
    end
    repeat (cycles - 1)
      @(negedge clk);
  endtask

  initial begin
    string path;
    string line;
    int file;
    logic [159:0] value;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/rs_pairs.hex";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "rs_encoder_tb: cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        vectors.push_back(value);
    end
    $fclose(file);
    if (vectors.size() == 0 || vectors.size() % PAIR_LINES != 0)
      $fatal(1, "rs_encoder_tb: %s holds %0d words, not a whole number of pairs", path, vectors.size());
    pairs = vectors.size() / PAIR_LINES;

    // Back-to-back pairs from the first cycle after reset
    repeat (4)
      @(negedge clk);
    for (int index = 0; index < pairs; index++) begin
      send_pair(index, INPUT_WORDS);
      idle(index == 2 ? MINIMUM_GAP + 7 : MINIMUM_GAP);
    end

    // Reset in mid-pair, then a full pair in the first cycle after it
    send_pair(1 % pairs, 20);
    reset_for(3);
    send_pair(1 % pairs, INPUT_WORDS);
    idle(MINIMUM_GAP);
    send_pair(0, INPUT_WORDS);
    idle(OUTPUT_WORDS - INPUT_WORDS + 8);

    if (expected_data.size() != 0)
      errors += expected_data.size();
    if (errors != 0 || checked != scheduled)
      $fatal(1, "rs_encoder_tb: FAIL, %0d errors, %0d of %0d words checked", errors, checked, scheduled);
    $display("rs_encoder_tb: PASS, %0d pairs, %0d output words checked", pairs, checked);
    $finish;
  end

endmodule
