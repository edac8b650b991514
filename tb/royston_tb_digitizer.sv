// Digitizer model: align strobe, its own clk_smp divider and the eight group ports
`timescale 1ns / 1ps

module royston_tb_digitizer (
  input  logic         clk_lane,
  output logic         align_strobe,
  output logic [287:0] grp_data,
  output logic [7:0]   grp_valid,
  output logic [7:0]   grp_fstart
);
  import royston_tb_pkg::*;

  // Group timing in clk_smp cycles, stops and frame-start faults in samples of the epoch
  int skew [0:7] = '{default: 0};
  longint stop_from [0:7];
  longint stop_until [0:7];
  longint drop_fstart_from [0:7];
  longint drop_fstart_until [0:7];
  longint extra_fstart_sample [0:7];
  int extra_fstart_row [0:7];

  // Emission window in the digitizer's own cycle count: samples start on multiples of 8
  longint cycle = 0;
  longint emit_from = 0;
  longint emit_until = 0;
  int epoch = 0;
  bit running = 0;
  longint strobe_request = -1;
  longint ignored_request = -1;
  logic [7:0] garbage = 8'h5B;

  // The divider follows the last strobe. With hold_divider it keeps running while the block's
  // strobe history is void, as it does through a reset of the block.
  bit hold_divider = 0;
  longint divider_edge = 0;

  initial begin
    align_strobe = 1'b0;
    grp_data = '0;
    grp_valid = '0;
    grp_fstart = '0;
    clear_faults();
  end

  function automatic void clear_faults();
    for (int g = 0; g < GROUPS; g++) begin
      stop_from[g] = -1;
      stop_until[g] = -1;
      drop_fstart_from[g] = -1;
      drop_fstart_until[g] = -1;
      extra_fstart_sample[g] = -1;
      extra_fstart_row[g] = 0;
    end
  endfunction

  function automatic int max_skew();
    int result;
    result = 0;
    for (int g = 0; g < GROUPS; g++)
      if (skew[g] > result)
        result = skew[g];
    return result;
  endfunction

  // Align strobe and divider
  always @(posedge clk_lane) begin
    longint now_edge;
    now_edge = lane_edge;
    if (strobe_request == now_edge + 1)
      fork
        begin
          #(0.45 * lane_period_ns);
          align_strobe = 1'b1;
        end
      join_none
    if (strobe_request == now_edge) begin
      strobe_edge = now_edge;
      divider_edge = now_edge;
      strobe_known = 1;
      strobe_request = -1;
      fork
        begin
          #(0.45 * lane_period_ns);
          align_strobe = 1'b0;
        end
      join_none
    end
    if (ignored_request == now_edge + 1)
      fork
        begin
          #(0.45 * lane_period_ns);
          align_strobe = 1'b1;
        end
      join_none
    if (ignored_request == now_edge) begin
      ignored_request = -1;
      fork
        begin
          #(0.45 * lane_period_ns);
          align_strobe = 1'b0;
        end
      join_none
    end
    if ((strobe_known || hold_divider) && ((now_edge - divider_edge) % 4) == 0)
      smp_edge();
  end

  // Rows leave within the 1.65 ns input budget after the digitizer's own clk_smp edge
  task automatic smp_edge();
    logic [287:0] data_next;
    logic [7:0] valid_next;
    logic [7:0] fstart_next;
    longint local_cycle;
    longint sample;
    int row;
    int q;
    real launch_ns;

    cycle++;
    data_next = '0;
    valid_next = '0;
    fstart_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      local_cycle = cycle - skew[g];
      sample = (local_cycle - emit_from) >= 0 ? (local_cycle - emit_from) / 8 : -1;
      row = (local_cycle >= 0) ? int'(local_cycle % 8) : 0;
      if (sample >= 0 && (running || local_cycle < emit_until) && row < rows
          && !(sample >= stop_from[g] && sample < stop_until[g])) begin
        valid_next[g] = 1'b1;
        fstart_next[g] = (row == 0) && !(sample >= drop_fstart_from[g] && sample < drop_fstart_until[g]);
        if (sample == extra_fstart_sample[g] && row == extra_fstart_row[g])
          fstart_next[g] = 1'b1;
        q = case_sample(epoch, sample);
        data_next[36 * g +: 36] = case_rows[rows * q + row][36 * g +: 36];
      end
      if (!valid_next[g])
        for (int k = 0; k < 36; k += 8) begin
          garbage = lfsr8(garbage);
          data_next[36 * g + k +: 4] = garbage[3:0];
          data_next[36 * g + k + 4 +: 4] = garbage[7:4];
        end
    end

    launch_ns = 0.48 * 4.0 * lane_period_ns;
    fork
      begin
        automatic logic [287:0] data_launch = data_next;
        automatic logic [7:0] valid_launch = valid_next;
        automatic logic [7:0] fstart_launch = fstart_next;
        #(launch_ns);
        grp_data = data_launch;
        grp_valid = valid_launch;
        grp_fstart = fstart_launch;
      end
    join_none
  endtask

  // Ask for a strobe that the block samples on clk_lane edge at_edge
  task automatic strobe(input longint at_edge);
    strobe_request = at_edge;
    wait (strobe_request == -1);
  endtask

  // A strobe that the block must ignore, because it falls inside a realign
  task automatic strobe_ignored(input longint at_edge);
    ignored_request = at_edge;
    wait (ignored_request == -1);
  endtask

  // Stop at the next sample boundary. Skewed groups finish their samples in flight.
  task automatic stop();
    if (running) begin
      emit_until = ((cycle + 8) / 8) * 8;
      running = 0;
      epoch_samples_offered[epoch] = (emit_until - emit_from) / 8;
    end
  endtask

  // Resume after at least quiet cycles of every group, as a new sample epoch. With keep_data the
  // stimulus runs on from the previous epoch, so the frames also match it if the block did not restart.
  task automatic resume(input int quiet, input logic [7:0] mask, input int base, input bit keep_data);
    longint start;
    start = cycle + quiet;
    if (start < emit_until + max_skew() + quiet)
      start = emit_until + max_skew() + quiet;
    start = ((start + 7) / 8) * 8;
    begin_epoch(start, mask, base, keep_data);
  endtask

  task automatic begin_epoch(input longint start, input logic [7:0] mask, input int base, input bit keep_data);
    longint tail_end;

    // The skewed groups finish the old epoch's last samples before the new epoch moves the window
    tail_end = emit_until + max_skew();
    if (!running)
      wait (cycle >= tail_end);

    if (keep_data && epoch_count > 0)
      base = int'((longint'(epoch_base[epoch]) + (start - emit_from) / 8) % CASE_SAMPLES);
    epoch = epoch_count;
    epoch_base[epoch] = base;
    epoch_mask[epoch] = mask;
    epoch_samples_offered[epoch] = 0;
    epoch_frames_intact[epoch] = 0;
    epoch_count++;
    emit_from = start;
    emit_until = start;
    running = 1;
  endtask

  // Quiet cycles of every group from the end of the current samples to a new epoch's first row
  function automatic longint quiet_start(input int quiet);
    int min_skew;
    min_skew = skew[0];
    for (int g = 1; g < GROUPS; g++)
      if (skew[g] < min_skew)
        min_skew = skew[g];
    return emit_until + max_skew() - min_skew + quiet - (8 - rows);
  endfunction

  function automatic int quiet_from(input int at_least);
    int quiet;
    quiet = at_least;
    while (quiet_start(quiet) % 8 != 0)
      quiet++;
    return quiet;
  endfunction

  // Resume after exactly quiet cycles in which no group sends a row
  task automatic resume_after_quiet(input int quiet, input logic [7:0] mask, input int base);
    longint start;
    longint tail_end;
    start = quiet_start(quiet);
    tail_end = emit_until + max_skew();
    if (running || start % 8 != 0 || start <= tail_end)
      fail($sformatf("digitizer cannot resume after exactly %0d quiet cycles", quiet));
    begin_epoch(start, mask, base, 0);
  endtask

  function automatic longint current_sample();
    return (cycle - emit_from) / 8;
  endfunction

  task automatic wait_sample(input longint sample);
    wait (cycle >= emit_from + 8 * sample);
  endtask

  task automatic wait_cycles(input int count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

endmodule
