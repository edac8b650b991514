// One digitizer group: port registers, sample numbering, acceptance and FIFO write.
// The group numbers its samples by time from its first frame-start after the quiet period, and
// sample k goes to FIFO slot k mod 8, one entry per row. Rows are written while the sample is
// still good, and the slot is committed only after the last row, so the aligner never sees a
// partial sample. A sample that fails any check is discarded whole and reported once.

module grp_in #(
  parameter int ROWS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        arming,
  input  logic        started,
  input  logic [3:0]  base_index,
  input  logic        release_strobe,
  input  logic [2:0]  release_slot,
  input  logic        release_present,
  input  logic [35:0] port_data,
  input  logic        port_valid,
  input  logic        port_fstart,
  output logic        row_seen,
  output logic [7:0]  holds,
  output logic        discard,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic [3:0] ROW_COUNT = 4'(ROWS);
  localparam logic [2:0] LAST_PHASE = 3'(ROWS - 1);

  logic [35:0] data_q;
  logic        valid_q;
  logic        fstart_q;
  logic        listen_q;
  logic        counting_q;
  logic        out_q;
  logic [2:0]  phase_q;
  logic [3:0]  index_q;
  logic        room_q;
  logic        good_q;
  logic        seen_q;
  logic [7:0]  holds_q;
  logic        discard_q;

  logic       running;
  logic       first_row;
  logic       in_rows;
  logic       last_row;
  logic       activity;
  logic       row_good;
  logic       commit_outside;
  logic       commit;
  logic       late_commit;
  logic       stale_slot;
  logic       discard_next;
  logic       next_outside;
  logic       room_next;
  logic [7:0] commit_mask;
  logic [7:0] release_mask;

  // port registers
  always_ff @(posedge clk) begin
    data_q <= port_data;
  end

  // Valid resets to 1 so that the port cycle captured before a restart never counts as quiet.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b1;
      fstart_q <= 1'b0;
    end else begin
      valid_q <= port_valid;
      fstart_q <= port_fstart;
    end
  end

  // row position within the sample period
  assign running = counting_q | (listen_q & fstart_q);
  assign first_row = running & (phase_q == 3'd0);
  assign in_rows = running & ({1'b0, phase_q} < ROW_COUNT);
  assign last_row = running & (phase_q == LAST_PHASE);

  // acceptance
  assign activity = valid_q | fstart_q;
  assign row_good = valid_q & (first_row ? (fstart_q & room_q) : (good_q & ~fstart_q));

  // commit only inside the aligner's window
  assign commit_outside = (4'(index_q - base_index) > 4'd7);
  assign commit = last_row & row_good & ~commit_outside;
  assign late_commit = last_row & row_good & commit_outside;

  // A sample committed on the edge of its own release decision was not seen by it, so the
  // clear that follows the decision drops it and reports it here.
  assign stale_slot = release_strobe & holds_q[release_slot] & ~release_present;
  assign discard_next = (last_row & ~row_good & (seen_q | activity)) | late_commit | stale_slot;

  // Room for the sample that would start next cycle. A group that starts counting after the
  // first release, or leaves the window once, can never re-enter it, so it is held out until
  // the next restart. This keeps the 4-bit index compare from wrapping.
  assign next_outside = (4'(index_q + 4'd1 - base_index) > 4'd7);
  assign room_next = counting_q ? (~out_q & ~next_outside) : (enable & arming & ~started);

  always_ff @(posedge clk) begin
    if (reset) begin
      listen_q <= 1'b0;
      counting_q <= 1'b0;
      out_q <= 1'b0;
      phase_q <= 3'd0;
      index_q <= 4'd0;
      room_q <= 1'b0;
      good_q <= 1'b0;
      seen_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      listen_q <= enable & arming;
      counting_q <= running;
      if (first_row & ~room_q) begin
        out_q <= 1'b1;
      end
      if (running) begin
        phase_q <= phase_q + 3'd1;
      end
      if (running & (phase_q == 3'd7)) begin
        index_q <= index_q + 4'd1;
      end
      room_q <= room_next;
      good_q <= in_rows & row_good;
      if (in_rows) begin
        seen_q <= (seen_q & ~first_row) | activity;
      end
      discard_q <= discard_next;
    end
  end

  // committed slots
  assign commit_mask = commit ? (8'd1 << index_q[2:0]) : 8'd0;
  assign release_mask = release_strobe ? (8'd1 << release_slot) : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      holds_q <= 8'd0;
    end else begin
      holds_q <= (holds_q | commit_mask) & ~release_mask;
    end
  end

  // FIFO write, entry = index tag and row
  assign write_enable = in_rows & row_good;
  assign write_address = {index_q[2:0], phase_q};
  assign write_data = {24'd0, index_q, data_q};

  assign row_seen = valid_q;
  assign holds = holds_q;
  assign discard = discard_q;

endmodule
