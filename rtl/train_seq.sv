// Lane mode sequencing, metaframe word positions and the shared PRBS31 generator
//
// The metaframe position comes from the timebase and is registered here once, then decoded into
// word flags that hold during the clk_fec cycle before the lane word they describe. The lane
// mode is taken from CTRL at every metaframe boundary. PRBS31 runs behind its own gate, which is
// open only for training words and during reset, and the metaframe count has a gate of its own.
module train_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic [10:0] mf_cycle,
  input  logic [1:0]  lane_mode_request,
  output logic        word_first,
  output logic        word_sync,
  output logic        word_state,
  output logic        word_skip,
  output logic        word_diagnostic,
  output logic        word_crc,
  output logic        word_upper,
  output logic        word_scrambled,
  output logic        send_prbs,
  output logic        send_metaframes,
  output logic [31:0] prbs_word,
  output logic [1:0]  lane_mode_now,
  output logic [31:0] metaframes
);

  import royston_pkg::*;

  // The flags are registered from a copy of mf_cycle that is itself one cycle old.
  localparam logic [10:0] WORD_LEAD = 11'd3;
  localparam logic [10:0] WORD_LAST = 11'(METAFRAME_CYCLES - 1);
  localparam logic [10:0] DIAGNOSTIC_FIRST = 11'(METAFRAME_CYCLES - 2);

  logic [10:0] mf_seen;
  logic [10:0] word_index;
  logic        start;
  logic        state_next;
  logic        diagnostic_next;
  logic        count_enable;
  logic        gclk_count;
  logic        gclk_prbs;
  logic        prbs_enable;
  logic [30:0] prbs_state;
  logic [30:0] prbs_next;

  always_ff @(posedge clk) begin
    mf_seen <= mf_cycle;
  end

  assign word_index = mf_seen + WORD_LEAD;
  assign start = (word_index == 11'd0);
  assign state_next = (word_index[10:1] == 10'd1);
  assign diagnostic_next = (word_index >= DIAGNOSTIC_FIRST);

  // Word flags
  always_ff @(posedge clk) begin
    if (reset) begin
      word_first <= 1'b0;
      word_sync <= 1'b0;
      word_state <= 1'b0;
      word_skip <= 1'b0;
      word_diagnostic <= 1'b0;
      word_crc <= 1'b0;
      word_upper <= 1'b0;
      word_scrambled <= 1'b0;
    end else begin
      word_first <= start;
      word_sync <= (word_index < 11'd2);
      word_state <= state_next;
      word_skip <= (word_index[10:1] == 10'd2);
      word_diagnostic <= diagnostic_next;
      word_crc <= (word_index == WORD_LAST);
      // Only the state and diagnostic words use word_upper, so it rests through the payload.
      word_upper <= ~word_index[0] & (state_next | diagnostic_next);
      word_scrambled <= (word_index >= 11'd4);
    end
  end

  // Lane mode, changed only at a metaframe boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_mode_now <= LANE_MODE_OFF;
      send_prbs <= 1'b0;
      send_metaframes <= 1'b0;
    end else if (start) begin
      lane_mode_now <= lane_mode_request;
      send_prbs <= (lane_mode_request == LANE_MODE_TRAINING);
      send_metaframes <= (lane_mode_request == LANE_MODE_METAFRAMES);
    end
  end

  // Metaframe count, on its own gate because it changes once in 2048 cycles
  assign count_enable = reset | (start & (lane_mode_request == LANE_MODE_METAFRAMES));

  clock_gate u_gate_count (
    .clk_in      (clk),
    .enable      (count_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_count)
  );

  always_ff @(posedge gclk_count) begin
    if (reset) begin
      metaframes <= '0;
    end else begin
      metaframes <= metaframes + 32'd1;
    end
  end

  // PRBS31 generator
  assign prbs_enable = send_prbs | reset;

  clock_gate u_gate_prbs (
    .clk_in      (clk),
    .enable      (prbs_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_prbs)
  );

  always_comb begin
    prbs_next = prbs_state;
    for (int i = 0; i < 32; i++) begin
      prbs_word[31-i] = prbs_next[30] ^ prbs_next[27];
      prbs_next = {prbs_next[29:0], prbs_word[31-i]};
    end
  end

  always_ff @(posedge gclk_prbs) begin
    if (reset) begin
      prbs_state <= '1;
    end else begin
      prbs_state <= prbs_next;
    end
  end

endmodule
