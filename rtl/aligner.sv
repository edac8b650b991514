// Skew alignment of the eight groups and the row hand-off to the frame builder.
// Each group writes its samples into its own FIFO macro at slot (index mod 8). In slot phase 5
// we choose the index for the next slot and latch which groups hold it, then read one row per
// cycle from phase 6 on, so row r reaches the hand-off registers in slot phase r. Groups without
// the index are zero-filled and flagged, and after the first release the index advances every slot.

module aligner #(
  parameter int CHANNELS_PER_GROUP = 24
) (
  input  logic             clk,
  input  logic             smp_reset,
  input  logic             scan_mode,
  input  logic             smp_restart,
  input  logic [2:0]       slot_phase,
  input  logic [7:0]       group_enable,
  input  logic [287:0]     grp_data,
  input  logic [7:0]       grp_valid,
  input  logic [7:0]       grp_fstart,
  output logic             row_valid,
  output logic             row_first,
  output logic [287:0]     row_data,
  output logic [15:0]      frame_index,
  output logic [31:0]      group_status,
  output logic [31:0]      frames_released,
  output logic [7:0][15:0] group_discards,
  output logic [7:0][15:0] group_missing,
  output logic             aligned
);

  localparam int ROWS = (CHANNELS_PER_GROUP + 2) / 3;
  localparam int LAST_ROW_SAMPLES = CHANNELS_PER_GROUP - 3 * (ROWS - 1);
  localparam logic [3:0] ROW_COUNT = 4'(ROWS);
  localparam logic [2:0] DECISION_PHASE = 3'd5;
  localparam logic [2:0] LAST_DATA_PHASE = 3'(ROWS - 2);
  localparam logic [5:0] QUIET_CYCLES = 6'd48;

  logic            flush;
  logic [2:0]      slot_q;
  logic [7:0]      enable_q;
  logic [5:0]      quiet_count;
  logic            started_q;
  logic [7:0]      present_q;
  logic            release_q;
  logic            read_q;
  logic [7:0]      fill_q;
  logic [7:0]      discard_flag_q;

  logic            all_quiet;
  logic            armed;
  logic            arming;
  logic [15:0]     next_index;
  logic [7:0]      first_held;
  logic [7:0]      late_held;
  logic [7:0]      present_next;
  logic            decide;
  logic [2:0]      read_row;
  logic            read_active;
  logic [5:0]      read_address;
  logic            frame_edge;
  logic            last_data;

  logic [7:0]       row_seen;
  logic [7:0][7:0]  holds;
  logic [7:0]       discard;
  logic [7:0]       write_enable;
  logic [7:0][5:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [7:0]       read_enable;
  logic [7:0][63:0] read_data;

  // Every reset and every resume empties the FIFOs and waits for quiet again. The restart level
  // must already be high on the edge that reopens the gate, so the decision taken before the
  // pause never reaches the hand-off registers.
  assign flush = smp_reset | smp_restart;

  // The slot count sampled on an edge is the phase of the cycle that edge ends, so the slot
  // timer adds one.
  always_ff @(posedge clk) begin
    slot_q <= slot_phase + 3'd1;
  end

  // group enable mask, read at restart
  always_ff @(posedge clk) begin
    if (flush) begin
      enable_q <= group_enable;
    end
  end

  // quiet detection over the enabled groups
  assign all_quiet = ~|(row_seen & enable_q);
  assign armed = (quiet_count == QUIET_CYCLES);
  assign arming = armed | (all_quiet & (quiet_count == QUIET_CYCLES - 6'd1));

  always_ff @(posedge clk) begin
    if (flush) begin
      quiet_count <= 6'd0;
    end else if (~armed) begin
      quiet_count <= all_quiet ? quiet_count + 6'd1 : 6'd0;
    end
  end

  // groups
  for (genvar g = 0; g < 8; g++) begin : g_group
    grp_in #(
      .ROWS (ROWS)
    ) u_grp_in (
      .clk             (clk),
      .reset           (flush),
      .enable          (enable_q[g]),
      .arming          (arming),
      .started         (started_q),
      .base_index      (next_index[3:0]),
      .release_strobe  (release_q),
      .release_slot    (frame_index[2:0]),
      .release_present (present_q[g]),
      .port_data       (grp_data[36*g +: 36]),
      .port_valid      (grp_valid[g]),
      .port_fstart     (grp_fstart[g]),
      .row_seen        (row_seen[g]),
      .holds           (holds[g]),
      .discard         (discard[g]),
      .write_enable    (write_enable[g]),
      .write_address   (write_address[g]),
      .write_data      (write_data[g])
    );

    align_fifo_ram u_fifo (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .write_enable  (write_enable[g]),
      .write_address (write_address[g]),
      .write_data    (write_data[g]),
      .read_enable   (read_enable[g]),
      .read_address  (read_address),
      .read_data     (read_data[g])
    );

    assign first_held[g] = holds[g][0];
    assign late_held[g] = |holds[g][7:5];
    assign present_next[g] = enable_q[g] & holds[g][next_index[2:0]];
  end

  // Release decision. Before the first release we wait for sample 0 in every enabled group,
  // or for sample 5 or later in any of them, and from then on the index advances every slot.
  assign next_index = started_q ? frame_index + 16'd1 : 16'd0;
  assign decide = (slot_q == DECISION_PHASE) & armed & (started_q | (&(first_held | ~enable_q)) | (|(late_held & enable_q)));

  always_ff @(posedge clk) begin
    if (flush) begin
      started_q <= 1'b0;
      present_q <= 8'd0;
      release_q <= 1'b0;
    end else begin
      if (decide) begin
        started_q <= 1'b1;
        present_q <= present_next;
      end
      release_q <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_reset) begin
      frame_index <= 16'd0;
    end else if (decide) begin
      frame_index <= next_index;
    end
  end

  // FIFO reads, row r issued in slot phase r - 2
  assign read_row = slot_q + 3'd2;
  assign read_active = started_q & ({1'b0, read_row} < ROW_COUNT);
  assign read_address = {frame_index[2:0], read_row};
  assign read_enable = present_q & {8{read_active}};

  always_ff @(posedge clk) begin
    if (flush) begin
      read_q <= 1'b0;
      fill_q <= 8'd0;
    end else begin
      read_q <= read_active;
      fill_q <= read_enable;
    end
  end

  // row hand-off registers
  assign frame_edge = read_q & (slot_q == 3'd7) & ~flush;
  assign last_data = (slot_q == LAST_DATA_PHASE);

  always_ff @(posedge clk) begin
    if (flush) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      row_valid <= read_q;
      row_first <= frame_edge;
    end
  end

  // Missing and disabled groups read as zero, and so do the unused samples of a short last row.
  for (genvar g = 0; g < 8; g++) begin : g_row
    for (genvar k = 0; k < 3; k++) begin : g_sample
      logic sample_fill;

      assign sample_fill = fill_q[g] & ((k < LAST_ROW_SAMPLES) | ~last_data);

      always_ff @(posedge clk) begin
        row_data[36*g + 12*k +: 12] <= sample_fill ? read_data[g][12*k +: 12] : 12'd0;
      end
    end
  end

  // group status with row 0
  always_ff @(posedge clk) begin
    if (smp_reset) begin
      group_status <= 32'd0;
    end else if (frame_edge) begin
      for (int g = 0; g < 8; g++) begin
        group_status[4*g +: 4] <= {~enable_q[g], discard_flag_q[g] | discard[g], enable_q[g] & ~present_q[g], present_q[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush | frame_edge) begin
      discard_flag_q <= 8'd0;
    end else begin
      discard_flag_q <= discard_flag_q | discard;
    end
  end

  // counters, cleared only by the domain reset
  always_ff @(posedge clk) begin
    if (smp_reset) begin
      frames_released <= 32'd0;
    end else begin
      frames_released <= frames_released + {31'd0, frame_edge};
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_count
    always_ff @(posedge clk) begin
      if (smp_reset) begin
        group_discards[g] <= 16'd0;
        group_missing[g] <= 16'd0;
      end else begin
        group_discards[g] <= group_discards[g] + {15'd0, discard[g]};
        group_missing[g] <= group_missing[g] + {15'd0, frame_edge & enable_q[g] & ~present_q[g]};
      end
    end
  end

  assign aligned = started_q;

  // row 0 of every present group carries the index of the frame
  for (genvar g = 0; g < 8; g++) begin : g_check
    always @(posedge clk) begin
      assert_tag_matches_index: assert (!((fill_q[g] === 1'b1) && (slot_q === 3'd7)) || (read_data[g][39:36] == frame_index[3:0]));
    end
  end

endmodule
