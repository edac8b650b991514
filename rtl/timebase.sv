// Metaframe, slot and pair schedule counters on the clk_lane branch
//
// The counters step once per clk_fec cycle and never stop in functional mode, so every branch
// finds its place in the metaframe after a pause. While restart is high they are held at the
// values that put the first metaframe's lane word 0 on the second clk_smp edge after release.
// The read flags run one clk_fec cycle ahead, because their consumers register them once more.
module timebase (
  input  logic        clk,
  input  logic        step,
  input  logic        restart,
  output logic [10:0] mf_cycle,
  output logic [3:0]  slot_cycle,
  output logic        first_slot,
  output logic        metaframe_end,
  output logic        read_early,
  output logic        read_first_early,
  output logic        read_last_early
);

  import royston_pkg::*;

  localparam logic [10:0] MF_RESTART = 11'(RESTART_CYCLE);
  localparam logic [10:0] SLOT_RESTART = 11'((RESTART_CYCLE + SLOT_TIME_OFFSET) % METAFRAME_CYCLES);
  localparam logic [10:0] MF_LAST = 11'(METAFRAME_CYCLES - 1);

  // The pair counter describes the clk_fec cycle two ahead of the current one.
  localparam logic [10:0] PAIR_START = 11'(FIRST_READ_CYCLE - 2);
  localparam logic [10:0] PAIR_GAP_START = 11'(FIRST_READ_CYCLE - 2 + PAIRS_PER_METAFRAME * PAIR_CYCLES);
  localparam logic [6:0] PAIR_LAST = 7'(PAIR_CYCLES - 1);
  localparam logic [6:0] DATA_LAST = 7'(PAIR_DATA_WORDS - 1);

  logic [10:0] mf_next;
  logic [10:0] slot_time;
  logic [10:0] slot_next;
  logic [6:0]  pair_position;
  logic        pair_gap;

  assign mf_next = mf_cycle + 11'd1;
  assign slot_next = slot_time + 11'd1;

  // Metaframe and slot counters
  always_ff @(posedge clk) begin
    if (restart) begin
      mf_cycle <= MF_RESTART;
      slot_time <= SLOT_RESTART;
      first_slot <= (SLOT_RESTART[10:4] == 7'd0);
      metaframe_end <= 1'b0;
    end else if (step) begin
      mf_cycle <= mf_next;
      slot_time <= slot_next;
      first_slot <= (slot_next[10:4] == 7'd0);
      metaframe_end <= (mf_next == MF_LAST);
    end
  end

  assign slot_cycle = slot_time[3:0];

  // Codeword pair positions
  always_ff @(posedge clk) begin
    if (restart) begin
      pair_position <= '0;
      pair_gap <= 1'b1;
    end else if (step) begin
      if (mf_next == PAIR_START) begin
        pair_position <= '0;
        pair_gap <= 1'b0;
      end else begin
        pair_position <= (pair_position == PAIR_LAST) ? 7'd0 : pair_position + 7'd1;
        if (mf_next == PAIR_GAP_START) begin
          pair_gap <= 1'b1;
        end
      end
    end
  end

  // Encoder read flags for the next clk_fec cycle
  always_ff @(posedge clk) begin
    if (restart) begin
      read_early <= 1'b0;
      read_first_early <= 1'b0;
      read_last_early <= 1'b0;
    end else if (step) begin
      read_early <= ~pair_gap & (pair_position <= DATA_LAST);
      read_first_early <= ~pair_gap & (pair_position == 7'd0);
      read_last_early <= ~pair_gap & (pair_position == DATA_LAST);
    end
  end

endmodule
