// Frame slot builder: header, rows in arrival order and fill units, cut into 160-bit words
//
// Row r is captured on the clk_fec edge that ends the clk_smp cycle with slot phase r. Each slot
// word then lies in one window of five 32-bit units over the previous row's tail, the current row
// and one fill unit, so a word is written every clk_fec cycle without a frame store. The header
// rides in the previous-row register while row 0 is current, and a short last row is padded
// with fill units when it is captured.
module frame_builder #(
  parameter int CHANNELS_PER_GROUP = 24
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [287:0] row_data,
  input  logic [15:0]  frame_index,
  input  logic [31:0]  group_status,
  input  logic [3:0]   slot_cycle,
  input  logic         first_slot,
  input  logic         fec_next,
  input  logic         acq_running,
  output logic         write_enable,
  output logic [159:0] write_data,
  output logic         metaframe_filled,
  output logic [31:0]  frames_sent,
  output logic [31:0]  fill_slots
);

  import royston_pkg::*;

  localparam int ROWS = rows_for(CHANNELS_PER_GROUP);
  localparam int LAST_SAMPLES = last_row_samples(CHANNELS_PER_GROUP);
  localparam int LAST_ROW_BITS = GROUPS * LAST_SAMPLES * SAMPLE_BITS;
  localparam int FRAME_UNITS = HEADER_UNITS + (ROWS - 1) * ROW_UNITS + LAST_ROW_BITS / UNIT_BITS;
  localparam int PREVIOUS_UNITS = 6;
  localparam int PREVIOUS_BITS = PREVIOUS_UNITS * UNIT_BITS;
  localparam int STREAM_BITS = PREVIOUS_BITS + ROW_BITS + 5 * UNIT_BITS;
  localparam logic [3:0] REST_CYCLE = 4'd1;
  localparam logic [3:0] LAST_CAPTURE = 4'(2 * (ROWS - 1));
  localparam logic [159:0] FILL_WORD = {WORD_UNITS{FILL_UNIT}};

  // Window start, in units, of the word written while cycle_seen = s
  function automatic int window_offset(int s);
    if (s == 0) begin
      return 11;
    end else if (s[0] == 1'b0) begin
      return 3 + s / 2;
    end else if (s >= 3) begin
      return (s - 3) / 2;
    end
    return 0;
  endfunction

  // Words that lie wholly after the frame
  function automatic logic fill_word(int s);
    int word;
    word = (s + 14) % 16;
    return (word * WORD_UNITS >= FRAME_UNITS);
  endfunction

  function automatic logic [15:0] header_crc(logic [47:0] fields);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ fields[i]) ? HEADER_CRC_POLYNOMIAL : 16'd0);
    end
    return crc;
  endfunction

  logic [3:0]             cycle_seen;
  logic                   first_seen;
  logic                   slot_start;
  logic                   capture;
  logic                   rows_clk;
  logic                   slot_active;
  logic                   slot_frame;
  logic                   slot_counted;
  logic [63:0]            header;
  logic [ROW_BITS-1:0]    row_stream;
  logic [ROW_BITS-1:0]    last_stream;
  logic [ROW_BITS-1:0]    current;
  logic [PREVIOUS_BITS-1:0] previous;
  logic [STREAM_BITS-1:0] stream;
  logic [3:0]             offset;
  logic [12*UNIT_BITS-1:0] shift_8;
  logic [8*UNIT_BITS-1:0] shift_4;
  logic [6*UNIT_BITS-1:0] shift_2;
  logic [159:0]           window;
  logic                   window_fill;

  // Slot position, one clk_fec cycle behind the timebase
  always_ff @(posedge clk) begin
    cycle_seen <= slot_cycle;
    first_seen <= first_slot;
  end

  assign slot_start = (cycle_seen == 4'd0);
  assign capture = ~cycle_seen[0] & (cycle_seen <= LAST_CAPTURE);
  assign slot_active = first_seen ? fec_next : metaframe_filled;

  // Slot kind, decided with row 0
  always_ff @(posedge clk) begin
    if (reset) begin
      metaframe_filled <= 1'b0;
      slot_frame <= 1'b0;
    end else if (slot_start) begin
      metaframe_filled <= slot_active;
      slot_frame <= row_valid & row_first & acq_running;
    end
  end

  // Slot counters
  // They count one cycle after the slot starts, from the registered slot kind. The run state comes
  // from the clk_lane branch, and through the 32-bit increment it missed one clk_lane period.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_counted <= 1'b0;
    end else begin
      slot_counted <= slot_start & slot_active;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_sent <= '0;
      fill_slots <= '0;
    end else if (slot_counted) begin
      if (slot_frame) begin
        frames_sent <= frames_sent + 32'd1;
      end else begin
        fill_slots <= fill_slots + 32'd1;
      end
    end
  end

  // Rows in sending order, sample 0 of group 0 first
  always_comb begin
    for (int m = 0; m < GROUPS * SAMPLES_PER_ROW; m++) begin
      row_stream[ROW_BITS-1-SAMPLE_BITS*m -: SAMPLE_BITS] = row_data[SAMPLE_BITS*m +: SAMPLE_BITS];
    end
  end

  // Short last row: valid samples packed, then fill units
  always_comb begin
    last_stream = {ROW_UNITS{FILL_UNIT}};
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < LAST_SAMPLES; k++) begin
        last_stream[ROW_BITS-1-SAMPLE_BITS*(g*LAST_SAMPLES+k) -: SAMPLE_BITS] =
          row_data[GROUP_ROW_BITS*g+SAMPLE_BITS*k +: SAMPLE_BITS];
      end
    end
  end

  assign header = {frame_index, group_status, header_crc({frame_index, group_status})};

  // Row capture, on its own clock gate so that the row registers need no hold multiplexers
  clock_gate u_gate_rows (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .clk_out     (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (LAST_SAMPLES < SAMPLES_PER_ROW && cycle_seen == LAST_CAPTURE) begin
      current <= last_stream;
    end else begin
      current <= row_stream;
    end
    if (slot_start) begin
      previous <= {current[PREVIOUS_BITS-1:HEADER_BITS], header};
    end else begin
      previous <= current[PREVIOUS_BITS-1:0];
    end
  end

  // Word window, a barrel shift of the stream by whole units
  always_comb begin
    offset = '0;
    window_fill = 1'b0;
    for (int s = 0; s < 16; s++) begin
      if (cycle_seen == 4'(s)) begin
        offset = 4'(window_offset(s));
        window_fill = fill_word(s);
      end
    end
  end

  // The units past the fill unit are never selected and only round the stream up to the shifter.
  assign stream = {previous, current, FILL_UNIT, 128'd0};
  assign shift_8 = offset[3] ? stream[STREAM_BITS-1-8*UNIT_BITS -: 12*UNIT_BITS] : stream[STREAM_BITS-1 -: 12*UNIT_BITS];
  assign shift_4 = offset[2] ? shift_8[12*UNIT_BITS-1-4*UNIT_BITS -: 8*UNIT_BITS] : shift_8[12*UNIT_BITS-1 -: 8*UNIT_BITS];
  assign shift_2 = offset[1] ? shift_4[8*UNIT_BITS-1-2*UNIT_BITS -: 6*UNIT_BITS] : shift_4[8*UNIT_BITS-1 -: 6*UNIT_BITS];
  assign window = offset[0] ? shift_2[6*UNIT_BITS-1-UNIT_BITS -: 5*UNIT_BITS] : shift_2[6*UNIT_BITS-1 -: 5*UNIT_BITS];

  assign write_enable = metaframe_filled & (cycle_seen != REST_CYCLE);
  assign write_data = (slot_frame && !window_fill) ? window : FILL_WORD;

endmodule
