// royston-ser: cable-link framer, RS(544,514) encoder pair and lane serializer
module royston_ser #(
  parameter int CHANNELS_PER_GROUP = 24
) (
  input  logic         clk_lane,
  input  logic         rst_n,
  input  logic         align_strobe,
  input  logic [287:0] grp_data,
  input  logic [7:0]   grp_valid,
  input  logic [7:0]   grp_fstart,
  output logic [79:0]  lane_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import royston_pkg::*;

  // Clocks and resets
  logic         pclk_root;
  logic         gclk_lane;
  logic         gclk_fec_enc;
  logic         gclk_fec_lane;
  logic         gclk_smp;
  logic         smp_reset;
  logic         enc_reset;
  logic         lane_reset;

  // Timebase and run state
  logic [10:0]  mf_cycle;
  logic [2:0]   slot_phase;
  logic [3:0]   slot_cycle;
  logic         first_slot;
  logic         metaframe_end;
  logic         read_early;
  logic         read_first_early;
  logic         read_last_early;
  logic         acq_running;
  logic         smp_restart;
  logic         fec_next;
  logic [7:0]   group_enable;
  logic [1:0]   lane_mode_request;
  logic         lane_half_next;
  logic         lane_valid_next;

  // Control and status
  logic         ctrl_acq_run;
  logic         ctrl_fec_run;
  logic [1:0]   ctrl_lane_mode;
  logic [7:0]   ctrl_group_enable;
  logic         soft_reset_smp;
  logic         soft_reset_enc;
  logic         soft_reset_lane;
  logic         fec_running;
  logic         core_in_reset;
  logic         smp_in_reset;
  logic         enc_in_reset;
  logic         lane_in_reset;
  logic         realign_busy;
  logic [31:0]  realigns;
  logic         aligned;
  logic [31:0]  frames_released;
  logic [7:0][15:0] group_discards;
  logic [7:0][15:0] group_missing;
  logic [31:0]  frames_sent;
  logic [31:0]  fill_slots;
  logic [31:0]  metaframes;
  logic [1:0]   lane_mode_now;

  // Row hand-off
  logic         row_valid;
  logic         row_first;
  logic [287:0] row_data;
  logic [15:0]  frame_index;
  logic [31:0]  group_status;

  // Encoder branch
  logic         write_enable;
  logic [159:0] write_data;
  logic         metaframe_filled;
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic         codewords;
  logic [159:0] fifo_word;
  logic [159:0] encoder_word;

  // Lane branch
  logic         word_first;
  logic         word_sync;
  logic         word_state;
  logic         word_skip;
  logic         word_diagnostic;
  logic         word_crc;
  logic         word_upper;
  logic         word_scrambled;
  logic         send_prbs;
  logic         send_metaframes;
  logic [31:0]  prbs_word;
  logic [31:0]  lane_word [LANES];

  clk_rst u_clk_rst (
    .clk_lane          (clk_lane),
    .pclk              (pclk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_n             (rst_n),
    .align_strobe      (align_strobe),
    .ctrl_acq_run      (ctrl_acq_run),
    .ctrl_fec_run      (ctrl_fec_run),
    .ctrl_lane_mode    (ctrl_lane_mode),
    .ctrl_group_enable (ctrl_group_enable),
    .soft_reset_smp    (soft_reset_smp),
    .soft_reset_enc    (soft_reset_enc),
    .soft_reset_lane   (soft_reset_lane),
    .pclk_root         (pclk_root),
    .gclk_lane         (gclk_lane),
    .gclk_fec_enc      (gclk_fec_enc),
    .gclk_fec_lane     (gclk_fec_lane),
    .gclk_smp          (gclk_smp),
    .smp_reset         (smp_reset),
    .enc_reset         (enc_reset),
    .lane_reset        (lane_reset),
    .mf_cycle          (mf_cycle),
    .slot_phase        (slot_phase),
    .slot_cycle        (slot_cycle),
    .first_slot        (first_slot),
    .metaframe_end     (metaframe_end),
    .read_early        (read_early),
    .read_first_early  (read_first_early),
    .read_last_early   (read_last_early),
    .acq_running       (acq_running),
    .smp_restart       (smp_restart),
    .fec_next          (fec_next),
    .group_enable      (group_enable),
    .lane_mode_request (lane_mode_request),
    .lane_half_next    (lane_half_next),
    .lane_valid_next   (lane_valid_next),
    .fec_running       (fec_running),
    .core_in_reset     (core_in_reset),
    .smp_in_reset      (smp_in_reset),
    .enc_in_reset      (enc_in_reset),
    .lane_in_reset     (lane_in_reset),
    .realign_busy      (realign_busy),
    .realigns          (realigns)
  );

  // Sample side
  aligner #(
    .CHANNELS_PER_GROUP (CHANNELS_PER_GROUP)
  ) u_aligner (
    .clk             (gclk_smp),
    .smp_reset       (smp_reset),
    .scan_mode       (scan_mode),
    .smp_restart     (smp_restart),
    .slot_phase      (slot_phase),
    .group_enable    (group_enable),
    .grp_data        (grp_data),
    .grp_valid       (grp_valid),
    .grp_fstart      (grp_fstart),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_data        (row_data),
    .frame_index     (frame_index),
    .group_status    (group_status),
    .frames_released (frames_released),
    .group_discards  (group_discards),
    .group_missing   (group_missing),
    .aligned         (aligned)
  );

  // Encoder branch
  frame_builder #(
    .CHANNELS_PER_GROUP (CHANNELS_PER_GROUP)
  ) u_frame_builder (
    .clk              (gclk_fec_enc),
    .reset            (enc_reset),
    .scan_mode        (scan_mode),
    .row_valid        (row_valid),
    .row_first        (row_first),
    .row_data         (row_data),
    .frame_index      (frame_index),
    .group_status     (group_status),
    .slot_cycle       (slot_cycle),
    .first_slot       (first_slot),
    .fec_next         (fec_next),
    .acq_running      (acq_running),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .metaframe_filled (metaframe_filled),
    .frames_sent      (frames_sent),
    .fill_slots       (fill_slots)
  );

  word_fifo u_word_fifo (
    .clk          (gclk_fec_enc),
    .reset        (enc_reset),
    .scan_mode    (scan_mode),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_enable  (read_valid),
    .read_data    (fifo_word)
  );

  encoder_feed u_encoder_feed (
    .clk              (gclk_fec_enc),
    .reset            (enc_reset),
    .read_early       (read_early),
    .read_first_early (read_first_early),
    .read_last_early  (read_last_early),
    .metaframe_end    (metaframe_end),
    .metaframe_filled (metaframe_filled),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .codewords        (codewords)
  );

  // The pair's output register is also the striping register of the five lanes.
  rs_encoder_pair u_rs_encoder_pair (
    .clk       (gclk_fec_enc),
    .reset     (enc_reset),
    .in_valid  (read_valid),
    .in_first  (read_first),
    .in_last   (read_last),
    .in_data   (fifo_word),
    .out_valid (),
    .out_first (),
    .out_data  (encoder_word)
  );

  // Lane branch
  train_seq u_train_seq (
    .clk               (gclk_fec_lane),
    .reset             (lane_reset),
    .scan_mode         (scan_mode),
    .mf_cycle          (mf_cycle),
    .lane_mode_request (lane_mode_request),
    .word_first        (word_first),
    .word_sync         (word_sync),
    .word_state        (word_state),
    .word_skip         (word_skip),
    .word_diagnostic   (word_diagnostic),
    .word_crc          (word_crc),
    .word_upper        (word_upper),
    .word_scrambled    (word_scrambled),
    .send_prbs         (send_prbs),
    .send_metaframes   (send_metaframes),
    .prbs_word         (prbs_word),
    .lane_mode_now     (lane_mode_now),
    .metaframes        (metaframes)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    lane_tx #(
      .LANE (lane)
    ) u_lane_tx (
      .clk             (gclk_fec_lane),
      .reset           (lane_reset),
      .scan_mode       (scan_mode),
      .word_first      (word_first),
      .word_sync       (word_sync),
      .word_state      (word_state),
      .word_skip       (word_skip),
      .word_diagnostic (word_diagnostic),
      .word_crc        (word_crc),
      .word_upper      (word_upper),
      .word_scrambled  (word_scrambled),
      .send_prbs       (send_prbs),
      .send_metaframes (send_metaframes),
      .prbs_word       (prbs_word),
      .codewords       (codewords),
      .payload         (encoder_word[LANE_WORD_BITS*lane +: LANE_WORD_BITS]),
      .lane_word       (lane_word[lane])
    );

    gearbox u_gearbox (
      .clk        (gclk_lane),
      .lane_word  (lane_word[lane]),
      .half_next  (lane_half_next),
      .valid_next (lane_valid_next),
      .lane_data  (lane_data[LANE_HALF_BITS*lane +: LANE_HALF_BITS])
    );

  end

  // Register file
  csr_apb #(
    .CHANNELS_PER_GROUP (CHANNELS_PER_GROUP)
  ) u_csr_apb (
    .pclk              (pclk_root),
    .presetn           (presetn),
    .scan_mode         (scan_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .ctrl_acq_run      (ctrl_acq_run),
    .ctrl_fec_run      (ctrl_fec_run),
    .ctrl_lane_mode    (ctrl_lane_mode),
    .ctrl_group_enable (ctrl_group_enable),
    .soft_reset_smp    (soft_reset_smp),
    .soft_reset_enc    (soft_reset_enc),
    .soft_reset_lane   (soft_reset_lane),
    .acq_running       (acq_running),
    .fec_running       (fec_running),
    .lane_mode_now     (lane_mode_now),
    .aligned           (aligned),
    .core_in_reset     (core_in_reset),
    .smp_in_reset      (smp_in_reset),
    .enc_in_reset      (enc_in_reset),
    .lane_in_reset     (lane_in_reset),
    .realign_busy      (realign_busy),
    .gclk_lane         (gclk_lane),
    .frames_released   (frames_released),
    .frames_sent       (frames_sent),
    .fill_slots        (fill_slots),
    .metaframes        (metaframes),
    .realigns          (realigns),
    .group_discards    (group_discards),
    .group_missing     (group_missing)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
