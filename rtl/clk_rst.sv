// Clock root, reset sequencing, realign sequencer and run control
//
// clk_lane passes four root gates of one type. A two-bit phase counter on the clk_lane branch
// drives the enable flops, so the clk_fec gates pass every second pulse and the clk_smp gate every
// fourth, each also by its run state. A strobe that disagrees with the phase puts the divided
// domains into reset, closes their gates, reloads the counter so that clk_smp next rises on strobe
// edge t + 8, and holds the domains in reset for 8 clk_smp cycles with their clocks running. The
// same hold follows the release of rst_n, after the clk_lane branch has left reset.
module clk_rst (
  input  logic        clk_lane,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        rst_n,
  input  logic        align_strobe,

  // Control levels from csr_apb (pclk)
  input  logic        ctrl_acq_run,
  input  logic        ctrl_fec_run,
  input  logic [1:0]  ctrl_lane_mode,
  input  logic [7:0]  ctrl_group_enable,
  input  logic        soft_reset_smp,
  input  logic        soft_reset_enc,
  input  logic        soft_reset_lane,

  // Clocks and domain resets
  output logic        pclk_root,
  output logic        gclk_lane,
  output logic        gclk_fec_enc,
  output logic        gclk_fec_lane,
  output logic        gclk_smp,
  output logic        smp_reset,
  output logic        enc_reset,
  output logic        lane_reset,

  // Timebase
  output logic [10:0] mf_cycle,
  output logic [2:0]  slot_phase,
  output logic [3:0]  slot_cycle,
  output logic        first_slot,
  output logic        metaframe_end,
  output logic        read_early,
  output logic        read_first_early,
  output logic        read_last_early,

  // Run state and control levels on the clk_lane branch
  output logic        acq_running,
  output logic        smp_restart,
  output logic        fec_next,
  output logic [7:0]  group_enable,
  output logic [1:0]  lane_mode_request,

  // Gearbox select and valid, one clk_lane cycle ahead
  output logic        lane_half_next,
  output logic        lane_valid_next,

  // Status
  output logic        fec_running,
  output logic        core_in_reset,
  output logic        smp_in_reset,
  output logic        enc_in_reset,
  output logic        lane_in_reset,
  output logic        realign_busy,
  output logic [31:0] realigns
);

  localparam logic [5:0] LOAD_COUNT = 6'd2;
  localparam logic [5:0] GAP_LAST = 6'd4;
  localparam logic [5:0] HOLD_LAST = 6'd37;
  localparam logic [3:0] SLOT_SAMPLE_CYCLE = 4'd14;
  localparam logic [3:0] SLOT_LAST_CYCLE = 4'd15;
  localparam logic [3:0] SMP_RESET_CYCLE = 4'd12;

  import royston_pkg::*;

  localparam logic [10:0] FEC_SAMPLE = 11'(FEC_SAMPLE_CYCLE - 1);
  localparam logic [10:0] MF_LAST = 11'(METAFRAME_CYCLES - 1);

  logic        clk_root;
  logic        core_reset_n;
  logic        core_reset;
  logic        lane_enable;
  logic        fec_enc_enable;
  logic        fec_lane_enable;
  logic        smp_enable;

  logic        acq_run;
  logic        fec_run;
  logic [1:0]  lane_mode_sync;
  logic [1:0]  lane_mode_previous;
  logic        soft_smp;
  logic        soft_smp_active;
  logic        soft_enc;
  logic        soft_lane;

  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic        strobe_sampled;
  logic        realign_start;
  logic        phase_load;
  logic        gap;
  logic        restart;
  logic        hold;
  logic [5:0]  sequence_count;
  logic        step;

  logic        smp_request;
  logic        enc_request;
  logic        lane_request;
  logic        sample_on;
  logic        encoder_on;
  logic        fec_now;

  // Scan clock muxes
  clock_mux u_mux_lane (
    .clk_func    (clk_lane),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  clock_mux u_mux_pclk (
    .clk_func    (pclk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (pclk_root)
  );

  // Root gates
  clock_gate u_gate_lane (
    .clk_in      (clk_root),
    .enable      (lane_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_lane)
  );

  clock_gate u_gate_fec_enc (
    .clk_in      (clk_root),
    .enable      (fec_enc_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_fec_enc)
  );

  clock_gate u_gate_fec_lane (
    .clk_in      (clk_root),
    .enable      (fec_lane_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_fec_lane)
  );

  clock_gate u_gate_smp (
    .clk_in      (clk_root),
    .enable      (smp_enable),
    .test_enable (scan_mode),
    .clk_out     (gclk_smp)
  );

  // Lane branch enable
  // This one flop is clocked ahead of its own gate, so that reset opens the gate from any
  // power-up state. It is set by reset and nothing clears it.
  always_ff @(posedge clk_root) begin
    lane_enable <= lane_enable | core_reset;
  end

  // Core reset
  reset_sync u_reset_sync_core (
    .clk         (gclk_lane),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // Control synchronizers
  sync_bits #(
    .WIDTH (15)
  ) u_sync_control (
    .clk (gclk_lane),
    .d   ({ctrl_acq_run, ctrl_fec_run, ctrl_lane_mode, ctrl_group_enable, soft_reset_smp,
           soft_reset_enc, soft_reset_lane}),
    .q   ({acq_run, fec_run, lane_mode_sync, group_enable, soft_smp, soft_enc, soft_lane})
  );

  // The two mode bits may settle on different edges, so a value is taken only once it has held
  // for two cycles. A mixed value would otherwise read as off for a whole metaframe.
  always_ff @(posedge gclk_lane) begin
    lane_mode_previous <= lane_mode_sync;
    if (lane_mode_sync == lane_mode_previous) begin
      lane_mode_request <= lane_mode_sync;
    end
  end

  // Strobe capture and phase counter
  always_ff @(posedge gclk_lane) begin
    strobe_sampled <= align_strobe;
  end

  assign realign_start = strobe_sampled & ~hold & (phase != 2'd0);
  assign phase_load = realign_busy & (sequence_count == LOAD_COUNT);
  assign phase_next = phase_load ? 2'd0 : phase + 2'd1;

  always_ff @(posedge gclk_lane) begin
    if (core_reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // Realign and release sequencer
  // A realign on strobe edge t requests the domain resets from edge t + 1 and keeps the old phase
  // up to edge t + 4, so every running domain takes its reset on an old edge and meets the new
  // phase already in reset. The phase is loaded to 0 on edge t + 4 and the enables computed on
  // edges t + 4 to t + 6 are suppressed, so the first new divided pulse is on edge t + 8. The
  // hold ends one edge before a clk_smp edge, on which all three domain resets fall together.
  always_ff @(posedge gclk_lane) begin
    if (core_reset) begin
      hold <= 1'b1;
      realign_busy <= 1'b0;
      sequence_count <= '0;
    end else if (realign_start) begin
      hold <= 1'b1;
      realign_busy <= 1'b1;
      sequence_count <= '0;
    end else if (hold) begin
      sequence_count <= sequence_count + 6'd1;
      if (sequence_count == HOLD_LAST) begin
        hold <= 1'b0;
        realign_busy <= 1'b0;
      end
    end
  end

  assign gap = realign_busy & (sequence_count >= LOAD_COUNT) & (sequence_count <= GAP_LAST);
  assign restart = hold & ~(realign_busy & (sequence_count <= LOAD_COUNT));

  always_ff @(posedge gclk_lane) begin
    if (core_reset) begin
      realigns <= '0;
    end else if (realign_start) begin
      realigns <= realigns + 32'd1;
    end
  end

  // The smp soft reset is taken at a slot boundary, so the frame in flight still gets all its
  // rows. It is taken one clk_smp cycle earlier than the run state, because the domain reset flop
  // adds a cycle: the aligner then clears on the first edge of the slot.
  always_ff @(posedge gclk_lane) begin
    if (core_reset) begin
      soft_smp_active <= 1'b0;
    end else if (step && slot_cycle == SMP_RESET_CYCLE) begin
      soft_smp_active <= soft_smp;
    end
  end

  // Domain resets
  assign smp_request = hold | realign_start | soft_smp_active;
  assign enc_request = hold | realign_start | soft_enc;
  assign lane_request = hold | realign_start | soft_lane;

  always_ff @(posedge gclk_smp) begin
    smp_reset <= smp_request;
  end

  always_ff @(posedge gclk_fec_enc) begin
    enc_reset <= enc_request;
  end

  always_ff @(posedge gclk_fec_lane) begin
    lane_reset <= lane_request;
  end

  // Timebase
  // A clk_fec edge follows whenever the phase is odd.
  assign step = phase[0] & ~restart;

  timebase u_timebase (
    .clk              (gclk_lane),
    .step             (step),
    .restart          (restart),
    .mf_cycle         (mf_cycle),
    .slot_cycle       (slot_cycle),
    .first_slot       (first_slot),
    .metaframe_end    (metaframe_end),
    .read_early       (read_early),
    .read_first_early (read_first_early),
    .read_last_early  (read_last_early)
  );

  assign slot_phase = slot_cycle[3:1];

  // Acquisition run state, taken for a whole slot just before its first clk_smp pulse
  // A resume raises smp_restart for the clk_fec cycle before the reopening edge, so the smp
  // branch flushes on that edge and never shows the decision it took before the pause.
  always_ff @(posedge gclk_lane) begin
    if (core_reset) begin
      acq_running <= 1'b1;
    end else if (step && slot_cycle == SLOT_SAMPLE_CYCLE) begin
      acq_running <= acq_run;
    end
  end

  always_ff @(posedge gclk_lane) begin
    if (core_reset || hold) begin
      smp_restart <= 1'b0;
    end else if (step && slot_cycle == SLOT_SAMPLE_CYCLE) begin
      smp_restart <= acq_run & ~acq_running;
    end else if (step && slot_cycle == SLOT_LAST_CYCLE) begin
      smp_restart <= 1'b0;
    end
  end

  // FEC run state, decided once per metaframe ahead of the next prefill
  always_ff @(posedge gclk_lane) begin
    if (core_reset || hold) begin
      fec_next <= 1'b0;
      fec_now <= 1'b0;
    end else if (step) begin
      if (mf_cycle == FEC_SAMPLE) begin
        fec_next <= fec_run;
      end
      if (mf_cycle == MF_LAST) begin
        fec_now <= fec_next;
      end
    end
  end

  assign fec_running = fec_now;

  // Divided gate enables
  // Each enable is computed two clk_lane edges ahead of the pulse that it passes.
  assign sample_on = acq_running | smp_request | smp_reset;
  assign encoder_on = fec_now | fec_next | enc_request | enc_reset;

  always_ff @(posedge gclk_lane) begin
    if (core_reset) begin
      fec_enc_enable <= 1'b0;
      fec_lane_enable <= 1'b0;
      smp_enable <= 1'b0;
    end else begin
      fec_enc_enable <= ~phase[0] & ~gap & encoder_on;
      fec_lane_enable <= ~phase[0] & ~gap;
      smp_enable <= (phase == 2'd2) & ~gap & sample_on;
    end
  end

  // Gearbox select and valid
  assign lane_half_next = phase_next[0];
  assign lane_valid_next = ~(core_reset | hold | realign_start);

  // Status
  always_ff @(posedge gclk_lane) begin
    core_in_reset <= core_reset | (hold & ~realign_busy);
    smp_in_reset <= core_reset | smp_request | smp_reset;
    enc_in_reset <= core_reset | enc_request | enc_reset;
    lane_in_reset <= core_reset | lane_request | lane_reset;
  end

  // Every clk_smp pulse is also a pulse of the lane branch of clk_fec, on the edge where the
  // phase becomes 0, and every clk_fec pulse lands where the phase becomes even.
  smp_on_fec : assert property (@(posedge clk_root) disable iff (core_reset || scan_mode)
    !smp_enable || (fec_lane_enable && phase == 2'd3));

  fec_on_even : assert property (@(posedge clk_root) disable iff (core_reset || scan_mode)
    !(fec_lane_enable || fec_enc_enable) || phase[0]);

endmodule
