// Lane checker: delineates, descrambles and decodes the five lanes and checks every frame
`timescale 1ns / 1ps

module royston_tb_lane_checker (
  input logic        clk_lane,
  input logic [79:0] lane_data
);
  import royston_tb_pkg::*;

  // Loop bounds kept in variables, so Verilator does not unroll the large loop bodies
  int lane_count = LANES;
  int parity_count = 30;
  int word_symbols = 16;
  int pair_length = PAIR_WORDS;
  int pair_data_words = 64;
  int pair_count = PAIRS_PER_METAFRAME;
  int slot_count = SLOTS_PER_METAFRAME;
  int slot_word_count = 15;
  int slot_unit_count = SLOT_UNITS;
  int group_count = GROUPS;
  int last_payload_word = 2047;
  int history_count = 4;

  // Delineation
  logic [15:0] history [0:LANES-1][0:3];
  logic [15:0] upper [0:LANES-1];
  logic [31:0] words [0:LANES-1][0:METAFRAME_WORDS-1];
  logic [31:0] plain [0:LANES-1][0:METAFRAME_WORDS-1];
  bit locked = 0;
  longint period_start = 0;
  int word_count = 0;
  bit zero_error_reported = 0;
  bit self_test_request = 0;
  bit self_test_done = 0;
  bit first_metaframe = 0;

  // Allowances seen at any time during the current period
  bit period_gap = 1;
  bit period_idle = 0;
  bit period_zero = 1;
  bit period_cut = 1;
  bit period_bad_pairs = 0;
  bit period_training = 0;
  logic [7:0] period_missing = 8'h00;
  logic [7:0] period_discard = 8'h00;

  // Expectations carried from one period to the next
  logic [57:0] scrambler_expected [0:LANES-1];
  bit scrambler_valid = 0;
  logic [30:0] prbs_state = '1;
  bit reseed_pending = 1;
  longint reseed_seen = -1;

  // Frame stream
  bit stream_active = 0;
  int current_epoch = 0;
  bit offset_valid = 0;
  logic [15:0] epoch_offset = 16'h0;

  // Decode buffers
  logic [159:0] pair_words [0:PAIR_WORDS-1];
  logic [159:0] data_words [0:PAIRS_PER_METAFRAME * 64 - 1];
  bit pair_ok [0:PAIRS_PER_METAFRAME-1];
  logic [11:0] values [0:GROUPS-1][0:23];

  initial begin
    for (int l = 0; l < lane_count; l++) begin
      upper[l] = 16'h0;
      scrambler_expected[l] = scrambler_seed(l);
      for (int i = 0; i < history_count; i++)
        history[l][i] = 16'h0;
    end
  end

  function automatic bit word_all_zero(input int index);
    for (int l = 0; l < lane_count; l++)
      if (words[l][index] !== 32'h0)
        return 0;
    return 1;
  endfunction

  task automatic start_period();
    period_gap = allow_gap;
    period_idle = allow_idle;
    period_zero = allow_zero;
    period_cut = allow_cut;
    period_bad_pairs = allow_bad_pairs;
    period_training = allow_training;
    period_missing = allow_missing;
    period_discard = allow_discard;
  endtask

  task automatic break_stream(input longint at_edge, input string reason);
    if (stream_active && !period_gap)
      fail($sformatf("frame stream broken at lane edge %0d: %s", at_edge, reason));
    stream_active = 0;
  endtask

  task automatic apply_reseed(input longint start);
    if (reseed_pending && start > reseed_seen) begin
      for (int l = 0; l < lane_count; l++)
        scrambler_expected[l] = scrambler_seed(l);
      scrambler_valid = 1;
      prbs_state = '1;
      reseed_pending = 0;
    end
  endtask

  // Sampling: the half launched on a rising edge is read at the following falling edge. Every
  // period goes through the one call of process_period below, which keeps the model small.
  always @(negedge clk_lane) begin
    longint now_edge;
    logic [15:0] half [0:LANES-1];
    logic [LANES-1:0] sync_lanes;
    longint found;
    longint offset;
    int position;
    bit process_now;
    int process_count;
    longint process_start;

    now_edge = lane_edge;
    for (int l = 0; l < lane_count; l++)
      half[l] = lane_data[16 * l +: 16];
    process_now = 0;
    process_count = 0;
    process_start = 0;
    found = -1;

    if (lane_reseed_edge != reseed_seen) begin
      reseed_seen = lane_reseed_edge;
      reseed_pending = 1;
    end
    period_gap |= allow_gap;
    period_idle |= allow_idle;
    period_zero |= allow_zero;
    period_cut |= allow_cut;
    period_bad_pairs |= allow_bad_pairs;
    period_training |= allow_training;
    period_missing |= allow_missing;
    period_discard |= allow_discard;

    if (realign_watch && now_edge > realign_deadline_edge) begin
      fail($sformatf("no metaframe by edge %0d after the align strobe on edge %0d", realign_deadline_edge,
                     strobe_edge));
      realign_watch = 0;
    end

    if (self_test_request) begin
      process_now = 1;
      process_count = METAFRAME_WORDS;
      process_start = 0;
      self_test_request = 0;
    end else if (timebase_restart_request) begin
      if (locked && word_count > 0) begin
        process_now = 1;
        process_count = word_count;
        process_start = period_start;
      end
      locked = 0;
      checker_locked = 0;
      word_count = 0;
      timebase_restart_request = 0;
    end else begin
      // Sync word and scrambler state tag on every lane at once
      for (int l = 0; l < lane_count; l++)
        sync_lanes[l] = (history[l][0] == SYNC_WORD[15:0]) && (history[l][1] == SYNC_WORD[15:0])
                        && (history[l][2] == SYNC_WORD[15:0]) && (history[l][3] == SYNC_WORD[15:0])
                        && (half[l][15:10] == 6'b001010);
      found = -1;
      if (&sync_lanes)
        found = now_edge - 4;
      else if (|sync_lanes && !period_cut)
        fail($sformatf("metaframe start on lanes %05b only at edge %0d", sync_lanes, now_edge - 4));

      if (found >= 0) begin
        // R1 through the ports: lane word 0 leaves on the clk_lane edge after a clk_smp edge
        if (strobe_known && ((found - strobe_edge - 1) % 4) != 0)
          fail($sformatf("R1: metaframe starts on edge %0d, but the strobe on edge %0d puts clk_smp on edges t + 4k",
                         found, strobe_edge));
        expect_zero = 0;
        zero_error_reported = 0;
        realign_watch = 0;
        if (locked && ((found - period_start) % METAFRAME_EDGES) != 0) begin
          fail($sformatf("metaframe starts on edge %0d, off the metaframe boundary of edge %0d", found,
                         period_start));
          timebase_restart_request = 1;
        end
        if (!locked) begin
          if (restart_edge >= 0) begin
            $display("lane word 0 leaves %0d edges after the restart edge %0d", found - restart_edge, restart_edge);
            if (found - restart_edge != restart_latency)
              fail($sformatf("first metaframe starts on edge %0d, %0d edges after edge %0d, expected %0d", found,
                             found - restart_edge, restart_edge, restart_latency));
            restart_edge = -1;
          end
          first_metaframe = 1;
          locked = 1;
          checker_locked = 1;
          metaframe_anchor = found;
          period_start = found;
          for (int l = 0; l < lane_count; l++) begin
            words[l][0] = SYNC_WORD;
            words[l][1] = SYNC_WORD;
          end
          word_count = 2;
          start_period();
        end
      end

      // Lane words, upper half first
      if (locked) begin
        offset = now_edge - period_start;
        if ((offset % 2) == 0) begin
          for (int l = 0; l < lane_count; l++)
            upper[l] = half[l];
        end else begin
          position = int'(offset / 2);
          for (int l = 0; l < lane_count; l++)
            words[l][position] = {upper[l], half[l]};
          word_count = position + 1;
          if (position == METAFRAME_WORDS - 1) begin
            process_now = 1;
            process_count = METAFRAME_WORDS;
            process_start = period_start;
            period_start = period_start + METAFRAME_EDGES;
            word_count = 0;
          end
        end
      end
    end

    // Zeros through resets and realigns, checked four halves late so that a sync word ends the check
    if (expect_zero && now_edge - 4 >= expect_zero_from_edge && !(found >= 0)) begin
      for (int l = 0; l < lane_count; l++)
        if (history[l][0] !== 16'h0 && !zero_error_reported) begin
          fail($sformatf("lane %0d sends 0x%04h at edge %0d where zeros are expected", l, history[l][0],
                         now_edge - 4));
          zero_error_reported = 1;
        end
    end

    if (process_now) begin
      process_period(process_count, process_start);
      first_metaframe = 0;
      processed_edge = locked ? period_start : now_edge;
      start_period();
      self_test_done = 1;
    end

    for (int l = 0; l < lane_count; l++) begin
      history[l][0] = history[l][1];
      history[l][1] = history[l][2];
      history[l][2] = history[l][3];
      history[l][3] = half[l];
    end
  end

  // One metaframe period, or the part of it seen before a restart of the timebase
  task automatic process_period(input int count, input longint start);
    int valid_words;
    bit is_sync;
    logic [30:0] prbs_check;
    logic [31:0] expected;

    valid_words = count;
    while (valid_words > 0 && word_all_zero(valid_words - 1))
      valid_words--;
    apply_reseed(start);

    if (valid_words == 0) begin
      zero_periods++;
      if (!period_zero && count == METAFRAME_WORDS)
        fail($sformatf("lanes send zeros for the whole metaframe period from edge %0d", start));
      break_stream(start, "zero lanes");
      return;
    end

    is_sync = valid_words >= 4;
    for (int l = 0; l < lane_count; l++)
      if (words[l][0] != SYNC_WORD || words[l][1] != SYNC_WORD || words[l][2][31:26] != 6'b001010)
        is_sync = 0;

    if (is_sync) begin
      check_metaframe(valid_words, start);
    end else begin
      prbs_check = prbs_state;
      expected = prbs_word(prbs_check);
      if (words[0][0] == expected) begin
        training_periods++;
        if (!period_training)
          fail($sformatf("lanes send PRBS31 from edge %0d without training", start));
        prbs_check = prbs_state;
        for (int w = 0; w < valid_words; w++) begin
          expected = prbs_word(prbs_check);
          for (int l = 0; l < lane_count; l++)
            if (words[l][w] != expected) begin
              fail($sformatf("training lane %0d word %0d of the period at edge %0d: 0x%08h, expected 0x%08h",
                             l, w, start, words[l][w], expected));
              w = valid_words;
              break;
            end
        end
        prbs_state = prbs_check;
        break_stream(start, "training");
      end else begin
        fail($sformatf("lanes carry neither metaframes, PRBS31 nor zeros from edge %0d (lane 0 word 0x%08h)",
                       start, words[0][0]));
        break_stream(start, "unrecognized lanes");
      end
    end

    if (valid_words < count && !period_cut)
      fail($sformatf("lanes drop to zero at word %0d of the metaframe period from edge %0d", valid_words, start));
  endtask

  task automatic check_metaframe(input int valid_words, input longint start);
    logic [57:0] state;
    logic [31:0] crc;
    bit idle;
    int pair_end;
    int frames_before;
    int fills_before;

    last_metaframe_edge = start;
    metaframe_log_edge.push_back(start);

    // Scrambler state, descrambling and the diagnostic word
    for (int l = 0; l < lane_count; l++) begin
      state = {words[l][2][25:0], words[l][3]};
      if (scrambler_valid && state != scrambler_expected[l])
        fail($sformatf("lane %0d scrambler state 0x%015h in the metaframe at edge %0d, expected 0x%015h", l, state,
                       start, scrambler_expected[l]));
      for (int w = 4; w < valid_words; w++) begin
        plain[l][w] = words[l][w] ^ scrambler_key(state);
        state = scrambler_next(state);
      end
      scrambler_expected[l] = state;
      if (valid_words == METAFRAME_WORDS) begin
        if (plain[l][2046] != DIAGNOSTIC_HIGH)
          fail($sformatf("lane %0d diagnostic word 0x%08h in the metaframe at edge %0d", l, plain[l][2046], start));
        crc = 32'hFFFFFFFF;
        crc = crc32c_update(crc, words[l][0], 32);
        crc = crc32c_update(crc, words[l][1], 32);
        crc = crc32c_update(crc, {words[l][2][31:26], 26'h0}, 32);
        crc = crc32c_update(crc, 32'h0, 32);
        for (int w = 4; w < last_payload_word; w++)
          crc = crc32c_update(crc, plain[l][w], 32);
        crc = crc32c_update(crc, 32'h0, 32);
        crc = ~crc;
        if (crc != plain[l][2047])
          fail($sformatf("lane %0d CRC-32C 0x%08h in the metaframe at edge %0d, computed 0x%08h", l,
                         plain[l][2047], start, crc));
      end
    end
    scrambler_valid = (valid_words == METAFRAME_WORDS);

    if (valid_words < 6) begin
      break_stream(start, "metaframe cut before its skip word");
      return;
    end
    idle = (plain[0][4] == SKIP_IDLE);
    if (first_metaframe && !idle)
      fail($sformatf("the first metaframe after a reset or realign, at edge %0d, carries codewords", start));
    for (int l = 0; l < lane_count; l++)
      if (plain[l][4] != (idle ? SKIP_IDLE : SKIP_CODEWORDS) || plain[l][5] != plain[l][4]) begin
        fail($sformatf("lane %0d skip word 0x%08h%08h in the metaframe at edge %0d", l, plain[l][4], plain[l][5],
                       start));
        break_stream(start, "bad skip word");
        return;
      end

    if (idle) begin
      idle_metaframes++;
      if (verbose)
        $display("[%0.3f ns] idle metaframe at edge %0d", $realtime, start);
      if (!period_idle)
        fail($sformatf("idle metaframe at edge %0d while the FEC runs", start));
      for (int l = 0; l < lane_count; l++)
        for (int w = 6; w < valid_words && w < 2046; w++)
          if (plain[l][w] != 32'h0) begin
            fail($sformatf("lane %0d idle word %0d is 0x%08h in the metaframe at edge %0d", l, w, plain[l][w],
                           start));
            break;
          end
      break_stream(start, "idle metaframe");
      return;
    end

    codeword_metaframes++;
    last_codeword_edge = start;
    for (int p = 0; p < pair_count; p++) begin
      pair_end = 6 + PAIR_WORDS * p + PAIR_WORDS;
      pair_ok[p] = 0;
      if (pair_end <= valid_words) begin
        for (int t = 0; t < pair_length; t++)
          for (int l = 0; l < lane_count; l++)
            pair_words[t][32 * l +: 32] = plain[l][6 + PAIR_WORDS * p + t];
        pair_ok[p] = check_pair(p, start);
        for (int d = 0; d < pair_data_words; d++)
          data_words[64 * p + d] = {pair_words[d][119:0], pair_words[d + 1][159:120]};
      end
    end

    frames_before = frames_seen;
    fills_before = fill_slots_seen;
    for (int k = 0; k < slot_count; k++) begin
      logic [2399:0] slot;
      longint slot_edge;
      slot_edge = start + 2 * (6 + PAIR_WORDS * ((15 * k) / 64) + (15 * k) % 64);
      if (!pair_ok[(15 * k) / 64] || !pair_ok[(15 * k + 14) / 64]) begin
        slot_log_edge.push_back(slot_edge);
        slot_log_kind.push_back(2);
        slot_log_missing.push_back(8'h00);
        break_stream(slot_edge, $sformatf("slot %0d of the metaframe at edge %0d is lost", k, start));
        continue;
      end
      for (int j = 0; j < slot_word_count; j++)
        slot[2399 - 160 * j -: 160] = data_words[15 * k + j];
      check_slot(slot, start / 32 + k, slot_edge, $sformatf("slot %0d of the metaframe at edge %0d", k, start));
    end
    if (verbose)
      $display("[%0.3f ns] metaframe at edge %0d: %0d frames, %0d fill slots, epoch %0d", $realtime, start,
               frames_seen - frames_before, fill_slots_seen - fills_before, current_epoch);
  endtask

  // Pad symbols and the 30 syndromes of both codewords
  function automatic bit check_pair(input int pair, input longint start);
    int syndrome_a [0:29];
    int syndrome_b [0:29];
    int symbol;
    bit good;

    for (int j = 0; j < parity_count; j++) begin
      syndrome_a[j] = 0;
      syndrome_b[j] = 0;
    end
    for (int t = 0; t < pair_length; t++)
      for (int i = 0; i < word_symbols; i++) begin
        symbol = int'(pair_words[t][159 - 10 * i -: 10]);
        if ((i % 2) == 0) begin
          for (int j = 0; j < parity_count; j++)
            syndrome_a[j] = (syndrome_a[j] == 0 ? 0 : gf_exp[gf_log[syndrome_a[j]] + j]) ^ symbol;
        end else begin
          for (int j = 0; j < parity_count; j++)
            syndrome_b[j] = (syndrome_b[j] == 0 ? 0 : gf_exp[gf_log[syndrome_b[j]] + j]) ^ symbol;
        end
      end

    good = 1;
    if (pair_words[0] == '0 && pair_words[PAIR_WORDS - 1] == '0)
      zero_pairs++;
    for (int j = 0; j < parity_count; j++)
      if (syndrome_a[j] != 0 || syndrome_b[j] != 0)
        good = 0;
    if (pair_words[0][159:120] != 40'h0)
      good = 0;
    if (!good) begin
      bad_pairs++;
      if (!period_bad_pairs)
        fail($sformatf("pair %0d of the metaframe at edge %0d: pad 0x%010h, syndromes A0 0x%03h B0 0x%03h",
                       pair, start, pair_words[0][159:120], syndrome_a[0], syndrome_b[0]));
    end
    return good;
  endfunction

  // A slot holds a frame with a good header CRC, or 75 fill units
  task automatic check_slot(input logic [2399:0] slot, input longint slot_time, input longint slot_edge,
                            input string where);
    logic [63:0] header;
    logic [15:0] index;
    logic [3:0] status;
    bit all_fill;
    bit all_zero;
    int position;
    int fill_from;
    int matched;
    logic [7:0] missing_mask;
    bit intact;

    header = slot[2399 -: 64];
    if (header_crc(header[63:16]) != header[15:0]) begin
      all_fill = 1;
      all_zero = (slot == '0);
      for (int u = 0; u < slot_unit_count; u++)
        if (slot[2399 - 32 * u -: 32] != FILL_UNIT)
          all_fill = 0;
      slot_log_edge.push_back(slot_edge);
      slot_log_kind.push_back(all_fill ? 1 : 2);
      slot_log_missing.push_back(8'h00);
      if (all_fill) begin
        fill_slots_seen++;
        break_stream(slot_edge, $sformatf("%s carries fill", where));
      end else begin
        if (!(all_zero && period_bad_pairs))
          fail($sformatf("%s holds neither a frame nor fill (header 0x%016h)", where, header));
        break_stream(slot_edge, $sformatf("%s carries no frame", where));
      end
      return;
    end

    // Frame fields
    frames_seen++;
    index = header[63:48];
    missing_mask = 8'h00;
    position = 64;
    for (int r = 0; r < rows; r++)
      for (int g = 0; g < group_count; g++)
        for (int k = 0; k < 3; k++)
          if (3 * r + k < channels) begin
            values[g][3 * r + k] = slot[2399 - position -: 12];
            position += 12;
          end
    fill_from = (64 + 96 * channels) / 32;
    for (int u = fill_from; u < slot_unit_count; u++)
      if (slot[2399 - 32 * u -: 32] != FILL_UNIT) begin
        fail($sformatf("%s, frame %0d: fill unit %0d is 0x%08h", where, index, u, slot[2399 - 32 * u -: 32]));
        break;
      end
    for (int g = 0; g < group_count; g++) begin
      status = header[16 + 4 * g +: 4];
      if (int'(status[0]) + int'(status[1]) + int'(status[3]) != 1)
        fail($sformatf("%s, frame %0d: group %0d status 0x%1h", where, index, g, status));
      if (status[1]) begin
        missing_mask[g] = 1'b1;
        missing_seen[g]++;
        if (!period_missing[g])
          fail($sformatf("%s, frame %0d: group %0d missing", where, index, g));
      end
      if (status[2]) begin
        discard_flags_seen[g]++;
        if (!period_discard[g])
          fail($sformatf("%s, frame %0d: group %0d reports a discard", where, index, g));
      end
      if (!status[0])
        for (int c = 0; c < channels; c++)
          if (values[g][c] != 12'h0) begin
            fail($sformatf("%s, frame %0d: group %0d is not present but channel %0d is 0x%03h", where, index, g, c,
                           values[g][c]));
            break;
          end
    end

    // Epoch: the earliest one, from the current on, whose stimulus matches
    matched = -1;
    for (int e = current_epoch; e < epoch_count && matched < 0; e++)
      if (frame_matches(e, index, header[47:16]))
        matched = e;
    intact = (missing_mask == 8'h00) && (matched >= 0);
    if (matched < 0) begin
      report_mismatch(current_epoch, index, header[47:16], where);
    end else if (matched != current_epoch || !offset_valid) begin
      epoch_first_index[matched] = index;
      current_epoch = matched;
      epoch_offset = index - slot_time[15:0];
      offset_valid = 1;
    end else if (16'(index - slot_time[15:0]) != epoch_offset) begin
      fail($sformatf("%s: frame %0d is %0d slots away from its place", where, index,
                     $signed(16'(index - slot_time[15:0] - epoch_offset))));
      epoch_offset = index - slot_time[15:0];
    end

    if (intact) begin
      frames_intact++;
      epoch_frames_intact[matched]++;
    end
    slot_log_edge.push_back(slot_edge);
    slot_log_kind.push_back(0);
    slot_log_missing.push_back(missing_mask);
    stream_active = 1;
  endtask

  function automatic bit frame_matches(input int epoch, input logic [15:0] index, input logic [31:0] status);
    int q;
    q = case_sample(epoch, longint'(index));
    for (int g = 0; g < group_count; g++) begin
      if (status[4 * g + 3] == epoch_mask[epoch][g])
        return 0;
      if (status[4 * g])
        for (int c = 0; c < channels; c++)
          if (values[g][c] != case_value(q, g, c))
            return 0;
    end
    return 1;
  endfunction

  task automatic report_mismatch(input int epoch, input logic [15:0] index, input logic [31:0] status,
                                 input string where);
    int q;
    if (epoch >= epoch_count) begin
      fail($sformatf("%s: frame %0d arrives before any stimulus", where, index));
      return;
    end
    q = case_sample(epoch, longint'(index));
    if (verbose)
      for (int g = 0; g < group_count; g++) begin
        int wrong;
        int first_wrong;
        wrong = 0;
        first_wrong = -1;
        for (int c = 0; c < channels; c++)
          if (status[4 * g] && values[g][c] != case_value(q, g, c)) begin
            wrong++;
            if (first_wrong < 0)
              first_wrong = c;
          end
        $display("  frame %0d group %0d: status 0x%1h, %0d wrong channels from channel %0d", index, g,
                 status[4 * g +: 4], wrong, first_wrong);
      end
    for (int g = 0; g < group_count; g++) begin
      if (status[4 * g + 3] == epoch_mask[epoch][g]) begin
        fail($sformatf("%s, frame %0d: group %0d disabled flag %0d, enable mask 0x%02h", where, index, g,
                       status[4 * g + 3], epoch_mask[epoch]));
        return;
      end
      if (status[4 * g])
        for (int c = 0; c < channels; c++)
          if (values[g][c] != case_value(q, g, c)) begin
            fail($sformatf("%s, frame %0d (status 0x%08h): group %0d channel %0d is 0x%03h, expected 0x%03h (sample %0d of epoch %0d)",
                           where, index, status, g, c, values[g][c], case_value(q, g, c), index, epoch));
            return;
          end
    end
  endtask

  task automatic clear_results();
    error_count = 0;
    frames_seen = 0;
    frames_intact = 0;
    fill_slots_seen = 0;
    codeword_metaframes = 0;
    idle_metaframes = 0;
    training_periods = 0;
    zero_periods = 0;
    bad_pairs = 0;
    zero_pairs = 0;
    for (int g = 0; g < group_count; g++) begin
      missing_seen[g] = 0;
      discard_flags_seen[g] = 0;
    end
    slot_log_edge.delete();
    slot_log_kind.delete();
    slot_log_missing.delete();
    metaframe_log_edge.delete();
    last_metaframe_edge = -1;
    stream_active = 0;
    current_epoch = 0;
    offset_valid = 0;
    epoch_count = 0;
    scrambler_valid = 0;
    reseed_pending = 1;
    prbs_state = '1;
  endtask

  // Self-test on the reference model's golden files
  task automatic self_test();
    logic [159:0] golden [0:METAFRAME_WORDS-1];
    logic [31:0] prbs_golden [0:63];
    logic [30:0] prbs_check;
    logic [31:0] crc;
    int failures;
    int case_channels [0:1];
    int case_count;
    string name;

    gf_build();
    failures = 0;
    if (header_crc(48'h5A5A5A5A5A5A) != 16'h354E)
      fail("self-test: header CRC of 0x5A5A5A5A5A5A");
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++)
      crc = crc32c_update(crc, 32'(8'h31 + i), 8);
    if (~crc != 32'h05440F15)
      fail($sformatf("self-test: CRC-32C of 123456789 is 0x%08h", ~crc));

    $readmemh("tests/cases/prbs31.hex", prbs_golden);
    prbs_check = '1;
    for (int i = 0; i < 64; i++)
      if (prbs_word(prbs_check) != prbs_golden[i]) begin
        fail($sformatf("self-test: PRBS31 word %0d", i));
        break;
      end

    case_channels[0] = 24;
    case_channels[1] = 21;
    case_count = 2;
    for (int c = 0; c < case_count; c++) begin
      load_cases(case_channels[c]);
      failures += error_count;
      clear_results();
      epoch_base[0] = 0;
      epoch_mask[0] = 8'hFF;
      epoch_frames_intact[0] = 0;
      epoch_count = 1;

      // every slot of the case file
      for (int m = 0; m < CASE_SAMPLES; m++) begin
        logic [2399:0] slot;
        for (int j = 0; j < slot_word_count; j++)
          slot[2399 - 160 * j -: 160] = case_slots[15 * m + j];
        check_slot(slot, m, 0, $sformatf("self-test slot file, sample %0d", m));
      end
      if (frames_intact != CASE_SAMPLES)
        fail($sformatf("self-test: %0d of %0d case slots pass at C = %0d", frames_intact, CASE_SAMPLES,
                       case_channels[c]));

      // golden metaframe, then the same with one flipped bit
      name = $sformatf("tests/cases/c%0d_metaframe.hex", case_channels[c]);
      $readmemh(name, golden);
      failures += error_count;
      clear_results();
      epoch_base[0] = 0;
      epoch_mask[0] = 8'hFF;
      epoch_count = 1;
      load_golden(golden);
      run_golden();
      if (frames_intact != SLOTS_PER_METAFRAME || error_count != 0 || codeword_metaframes != 1)
        fail($sformatf("self-test: golden metaframe at C = %0d gives %0d frames and %0d errors", case_channels[c],
                       frames_intact, error_count));
      failures += error_count;
      clear_results();
      epoch_count = 1;
      golden[700][77] = ~golden[700][77];
      load_golden(golden);
      quiet_errors = 1;
      run_golden();
      quiet_errors = 0;
      if (error_count < 2) begin
        failures++;
        $display("BENCH ERROR: self-test: a flipped lane bit goes unnoticed");
      end
      clear_results();
    end

    $readmemh("tests/cases/idle_metaframe.hex", golden);
    clear_results();
    allow_idle = 1;
    load_golden(golden);
    run_golden();
    allow_idle = 0;
    if (idle_metaframes != 1 || error_count != 0)
      fail("self-test: golden idle metaframe");
    failures += error_count;
    clear_results();
    start_period();
    error_count = failures;
    $display("lane checker self-test on the golden files: %0d errors", failures);
  endtask

  task automatic run_golden();
    self_test_done = 0;
    self_test_request = 1;
    wait (self_test_done);
  endtask

  task automatic load_golden(input logic [159:0] golden [0:METAFRAME_WORDS-1]);
    for (int w = 0; w < METAFRAME_WORDS; w++)
      for (int l = 0; l < lane_count; l++)
        words[l][w] = golden[w][32 * l +: 32];
    reseed_pending = 1;
    reseed_seen = -1;
    start_period();
  endtask

  task automatic load_cases(input int case_channels);
    string name;
    channels = case_channels;
    rows = (case_channels + 2) / 3;
    name = $sformatf("tests/cases/c%0d_samples.hex", case_channels);
    $readmemh(name, case_rows);
    name = $sformatf("tests/cases/c%0d_slots.hex", case_channels);
    $readmemh(name, case_slots);
  endtask

endmodule
