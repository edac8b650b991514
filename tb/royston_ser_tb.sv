// Top-level testbench of royston_ser
`timescale 1ns / 1ps

module royston_ser_tb;
  import royston_tb_pkg::*;

  logic         clk_lane;
  logic         pclk;
  logic         scan_clk;
  logic         rst_n;
  logic         presetn;
  logic         align_strobe;
  logic [287:0] grp_data;
  logic [7:0]   grp_valid;
  logic [7:0]   grp_fstart;
  logic [79:0]  lane_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0;

  royston_tb_clocks u_clocks (
    .clk_lane (clk_lane),
    .pclk     (pclk),
    .scan_clk (scan_clk),
    .rst_n    (rst_n),
    .presetn  (presetn)
  );

  royston_tb_digitizer u_digitizer (
    .clk_lane     (clk_lane),
    .align_strobe (align_strobe),
    .grp_data     (grp_data),
    .grp_valid    (grp_valid),
    .grp_fstart   (grp_fstart)
  );

  royston_tb_apb u_apb (
    .pclk        (pclk),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  royston_tb_lane_checker u_checker (
    .clk_lane  (clk_lane),
    .lane_data (lane_data)
  );

  royston_ser dut (
    .clk_lane     (clk_lane),
    .rst_n        (rst_n),
    .align_strobe (align_strobe),
    .grp_data     (grp_data),
    .grp_valid    (grp_valid),
    .grp_fstart   (grp_fstart),
    .lane_data    (lane_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int skew_limit = 40;
  real watchdog_us = 120.0;
  logic [7:0] random_state = 8'h1;
  int next_base = 0;
  logic [7:0] group_mask = 8'hFF;
  int realigns_expected = 0;
  int restart_margin = 40;
  localparam int DISCARD_SAMPLES = 8192;
  bit timebase_restarted = 1;

  // Counter readings checked against the lane log at the end of the run
  typedef struct {
    string name;
    int kind;
    int group;
    logic [31:0] value;
    longint base_edge;
    longint from_edge;
    longint to_edge;
  } reading_t;
  reading_t readings [$];

  localparam int COUNT_FRAMES = 0;
  localparam int COUNT_FILLS = 1;
  localparam int COUNT_MISSING = 2;
  localparam int COUNT_METAFRAMES = 3;

  // ------------------------------------------------------------------
  // Register access

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    u_apb.access(1, address, data, 40, read_data, error, waits);
    if (error || waits != 0)
      fail($sformatf("write of 0x%08h to 0x%03h: pslverr %0d after %0d wait states", data, address, error, waits));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    u_apb.access(0, address, 32'h0, 40, data, error, waits);
    if (error || waits != 0)
      fail($sformatf("read of 0x%03h: pslverr %0d after %0d wait states", address, error, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected,
                     mask));
  endtask

  task automatic expect_counter(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    read_counter(address, data, error);
    if (error || data != expected)
      fail($sformatf("%s reads 0x%08h (pslverr %0d), expected 0x%08h", name, data, error, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    u_apb.access(write, address, data, 40, read_data, error, waits);
    if (!error || waits != 0 || read_data != 32'h0)
      fail($sformatf("%s of 0x%03h: pslverr %0d, prdata 0x%08h after %0d wait states, expected an error at once",
                     write ? "write" : "read", address, error, read_data, waits));
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    u_apb.access(0, address, 32'h0, 40, data, error, waits);
    if (error && (waits != 0 || data != 32'h0))
      fail($sformatf("counter read of 0x%03h ends with pslverr after %0d wait states, prdata 0x%08h", address,
                     waits, data));
    if (!error && waits > 20)
      fail($sformatf("counter read of 0x%03h takes %0d wait states", address, waits));
  endtask

  task automatic sample_counter(input string name, input logic [11:0] address, input int kind, input int group,
                                input longint base_edge);
    reading_t reading;
    bit error;
    reading.name = name;
    reading.kind = kind;
    reading.group = group;
    reading.base_edge = base_edge;
    reading.from_edge = lane_edge;
    read_counter(address, reading.value, error);
    reading.to_edge = lane_edge;
    if (error)
      fail($sformatf("%s read ends with pslverr while its domain runs", name));
    else
      readings.push_back(reading);
  endtask

  task automatic expect_counter_error(input string name, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    read_counter(address, data, error);
    if (!error)
      fail($sformatf("%s read returns 0x%08h while its domain is stopped or in reset", name, data));
  endtask

  // With with_lost, slots lost to a reset count too, because they may have held frames
  function automatic int logged_count(input int kind, input int group, input longint after_edge,
                                      input longint until_edge, input bit with_lost);
    int count;
    count = 0;
    if (kind == COUNT_METAFRAMES) begin
      foreach (metaframe_log_edge[i])
        if (metaframe_log_edge[i] > after_edge && metaframe_log_edge[i] <= until_edge)
          count++;
    end else begin
      foreach (slot_log_edge[i])
        if (slot_log_edge[i] > after_edge && slot_log_edge[i] <= until_edge) begin
          if (kind == COUNT_FRAMES && slot_log_kind[i] == 0)
            count++;
          if (kind == COUNT_FILLS && slot_log_kind[i] == 1)
            count++;
          if (kind == COUNT_MISSING && slot_log_kind[i] == 0 && slot_log_missing[i][group])
            count++;
          if (with_lost && slot_log_kind[i] == 2)
            count++;
        end
    end
    return count;
  endfunction

  task automatic verify_readings();
    int low;
    int high;
    int value;
    int lag;
    longint last_edge;
    last_edge = 0;
    foreach (readings[i])
      if (readings[i].to_edge > last_edge)
        last_edge = readings[i].to_edge;
    if (readings.size() > 0)
      wait_processed(last_edge + 512);
    foreach (readings[i]) begin
      lag = (readings[i].kind == COUNT_METAFRAMES) ? 64 : 384;
      value = (readings[i].kind == COUNT_MISSING) ? int'(readings[i].value[31:16]) : int'(readings[i].value);
      low = logged_count(readings[i].kind, readings[i].group, readings[i].base_edge, readings[i].from_edge, 0);
      high = logged_count(readings[i].kind, readings[i].group, readings[i].base_edge, readings[i].to_edge + lag, 1);
      if (value < low || value > high) begin
        fail($sformatf("%s reads %0d between lane edges %0d and %0d, but the lanes show %0d to %0d",
                       readings[i].name, value, readings[i].from_edge, readings[i].to_edge, low, high));
        if (verbose)
          foreach (slot_log_edge[j])
            if (slot_log_edge[j] > readings[i].base_edge - 300 && slot_log_edge[j] <= readings[i].to_edge + lag)
              $display("  slot at edge %0d: kind %0d", slot_log_edge[j], slot_log_kind[j]);
      end
    end
    $display("%0d counter readings checked against the lanes", readings.size());
  endtask

  // ------------------------------------------------------------------
  // Timing helpers

  task automatic lane_cycles(input int count);
    repeat (count) @(posedge clk_lane);
  endtask

  function automatic int random_below(input int limit);
    int value;
    value = 0;
    for (int i = 0; i < 3; i++) begin
      random_state = lfsr8(random_state);
      value = (value << 8) | random_state;
    end
    return value % limit;
  endfunction

  // Wait until the checker has processed every lane edge up to the given one
  task automatic wait_processed(input longint target_edge);
    longint limit;
    limit = lane_edge + 3 * METAFRAME_EDGES;
    while (processed_edge <= target_edge && lane_edge < limit)
      @(posedge clk_lane);
    if (processed_edge <= target_edge)
      fail($sformatf("lane checker has not passed edge %0d", target_edge));
  endtask

  task automatic wait_locked();
    longint limit;
    limit = lane_edge + 3 * METAFRAME_EDGES;
    while (!checker_locked && lane_edge < limit)
      @(posedge clk_lane);
    if (!checker_locked)
      fail("no metaframe on the lanes");
  endtask

  // Next metaframe boundary at least ahead edges away
  function automatic longint next_boundary(input int ahead);
    longint edge_number;
    edge_number = metaframe_anchor;
    while (edge_number < lane_edge + ahead)
      edge_number += METAFRAME_EDGES;
    return edge_number;
  endfunction

  task automatic wait_edge(input longint edge_number);
    while (lane_edge < edge_number)
      @(posedge clk_lane);
  endtask

  // ------------------------------------------------------------------
  // Checker allowances

  task automatic go_strict(input logic [7:0] missing, input logic [7:0] discard);
    allow_gap = 0;
    allow_idle = 0;
    allow_zero = 0;
    allow_cut = 0;
    allow_bad_pairs = 0;
    allow_training = 0;
    allow_missing = missing;
    allow_discard = discard;
  endtask

  task automatic allow_restart();
    allow_gap = 1;
    allow_zero = 1;
    allow_cut = 1;
    allow_idle = 1;
    allow_missing = 8'hFF;
  endtask

  // The aligner keeps releasing frames after the digitizer stops, with every group missing
  task automatic stop_digitizer();
    u_digitizer.stop();
    allow_gap = 1;
    allow_missing = 8'hFF;
  endtask

  // ------------------------------------------------------------------
  // Digitizer, align strobe and resets

  task automatic set_skew(input int spread, input bit shuffled);
    int order [0:7];
    order = '{0, 7, 2, 5, 4, 3, 6, 1};
    for (int g = 0; g < GROUPS; g++)
      u_digitizer.skew[shuffled ? order[g] : g] = (spread * g + 3) / 7;
  endtask

  // Frames released before the FEC runs are lost, so we start the digitizer once STATUS shows both
  // running. After rst_n or a realign the first metaframe is idle, with STATUS showing the FEC
  // stopped, and the digitizer starts late enough for the first frame to fall in the second.
  task automatic wait_running();
    logic [31:0] status;
    longint limit;
    limit = lane_edge + 4 * METAFRAME_EDGES;
    status = 0;
    while (status[1:0] != 2'b11 && lane_edge < limit)
      read_register(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS reads 0x%08h: acquisition and FEC do not run", status));
  endtask

  task automatic resume_digitizer();
    int base;
    if (timebase_restarted) begin
      wait_locked();
      if (lane_edge < metaframe_anchor + METAFRAME_EDGES / 2)
        expect_register(REG_STATUS, 32'h00000000, 32'h00000002);
      wait_edge(metaframe_anchor + METAFRAME_EDGES - 200);
      timebase_restarted = 0;
    end
    wait_running();
    base = next_base;
    next_base = (next_base + 97) % CASE_SAMPLES;
    u_digitizer.resume(48 + u_digitizer.max_skew() + restart_margin, group_mask, base, 0);
  endtask

  // Frames flow a few samples after the digitizer's first sample of an epoch
  task automatic wait_frames_flowing();
    u_digitizer.wait_sample(longint'(10 + u_digitizer.max_skew() / 8));
  endtask

  // Strobe that moves clk_smp by offset clk_lane cycles, or confirms the phase at offset 0
  task automatic align(input int offset);
    longint reference;
    longint at_edge;
    reference = strobe_known ? strobe_edge : metaframe_anchor - 1;
    at_edge = lane_edge + 6;
    while ((((at_edge - reference) % 4) + 4) % 4 != offset)
      at_edge++;
    if (offset != 0) begin
      u_digitizer.stop();
      allow_restart();
    end
    u_digitizer.strobe(at_edge);
    if (offset != 0) begin
      timebase_restart_request = 1;
      checker_locked = 0;
      expect_zero = 1;
      expect_zero_from_edge = at_edge + 4;
      realign_watch = 1;
      realign_deadline_edge = at_edge + 96;
      restart_edge = at_edge;
      restart_latency = STROBE_TO_METAFRAME_EDGES;
      lane_reseed_edge = at_edge;
      realigns_expected++;
      timebase_restarted = 1;
      $display("[%0.3f ns] realign: strobe on lane edge %0d", $realtime, at_edge);
    end else begin
      $display("[%0.3f ns] strobe on lane edge %0d confirms the phase", $realtime, at_edge);
    end
  endtask

  task automatic core_reset_assert();
    u_digitizer.stop();
    allow_restart();
    u_clocks.assert_core_reset();
    timebase_restart_request = 1;
    checker_locked = 0;
    strobe_known = 0;
    expect_zero = 1;
    expect_zero_from_edge = lane_edge + 4;
    lane_reseed_edge = lane_edge;
    realigns_expected = 0;
    timebase_restarted = 1;
  endtask

  task automatic core_reset(input real hold_ns);
    core_reset_assert();
    #(hold_ns);
    u_clocks.release_core_reset();
  endtask

  // rst_n while the digitizer keeps sending on its own clk_smp phase. The strobe history is
  // dropped only after the digitizer has stopped, because its rows follow that history.
  task automatic core_reset_assert_in_traffic();
    allow_restart();
    u_digitizer.hold_divider = 1;
    u_clocks.assert_core_reset();
    timebase_restart_request = 1;
    checker_locked = 0;
    strobe_known = 0;
    expect_zero = 1;
    expect_zero_from_edge = lane_edge + 4;
    lane_reseed_edge = lane_edge;
    realigns_expected = 0;
    timebase_restarted = 1;
  endtask

  // presetn from just after one pclk edge for three cycles, released just after another edge
  task automatic apb_reset_pulse();
    @(posedge pclk);
    #(1.0);
    u_clocks.assert_apb_reset();
    repeat (3) begin
      @(posedge pclk);
      #(0.1);
      if (apb_pready !== 1'b0)
        fail("apb_pready is high during presetn");
    end
    #(0.9);
    u_clocks.release_apb_reset();
    @(posedge pclk);
    #(1.0);
  endtask

  // A write that ends 8.5 clk_lane cycles before lane word 0 of the metaframe at the boundary edge.
  // pclk is asynchronous, so we move its phase to put the write's last edge there.
  task automatic write_before_boundary(input logic [11:0] address, input logic [31:0] data,
                                       input longint boundary);
    realtime edge_time;
    realtime period;
    realtime setup;
    wait_edge(boundary - 64);
    edge_time = $realtime;
    @(posedge clk_lane);
    period = $realtime - edge_time;
    setup = edge_time + (64.0 - 8.5) * period - 2.0 * u_clocks.pclk_period_ns;
    u_clocks.place_pclk_edge(setup);
    #(setup - 0.5 * u_clocks.pclk_period_ns - $realtime);
    write_register(address, data);
  endtask

  // Read STATUS until the bits under mask read as given. The next access starts in the cycle
  // after the read that saw them.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    int reads;
    reads = 0;
    read_register(REG_STATUS, status);
    while ((status & mask) != value && reads < 100) begin
      read_register(REG_STATUS, status);
      reads++;
    end
    if ((status & mask) != value)
      fail($sformatf("STATUS reads 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h", status, reads, value,
                     mask));
  endtask

  // The period that starts on the first boundary at least ahead edges away is checked strictly
  task automatic strict_at_boundary(input int ahead, input logic [7:0] missing, input logic [7:0] discard);
    wait_edge(next_boundary(ahead) - 8);
    go_strict(missing, discard);
  endtask

  // Reset, first metaframe, strobe, ID and the first epoch of samples
  task automatic startup(input int strobe_offset);
    logic [31:0] id;
    int id_channels;

    #(25.0);
    u_clocks.release_apb_reset();
    #(30.0);
    u_clocks.release_core_reset();
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    read_register(REG_ID, id);
    id_channels = int'(id[15:8]);
    if (id != 32'h52530001 + 32'(id_channels) * 32'h100 || id_channels < 21 || id_channels > 24)
      fail($sformatf("ID reads 0x%08h", id));
    if (id_channels != 21 && id_channels != 24)
      fail($sformatf("no case files for %0d channels per group", id_channels));
    u_checker.load_cases(id_channels);
    $display("royston_ser with %0d channels per group, %0d rows per sample", channels, rows);

    wait_locked();
    align(strobe_offset);
    resume_digitizer();
    wait_frames_flowing();
  endtask

  task automatic pause_acquisition(input logic [31:0] ctrl);
    allow_gap = 1;
    write_register(REG_CTRL, ctrl);
  endtask

  // ------------------------------------------------------------------
  // Runs

  // Sustained frames, throughput and activity for power
  task automatic run_workload();
    longint offered;
    longint stop_edge;
    real interval;

    u_checker.self_test();
    set_skew(14, 1);
    startup(2);
    go_strict(8'h00, 8'h00);

    u_digitizer.wait_sample(100);
    sample_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, COUNT_FRAMES, 0, 0);
    sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, 0);
    sample_counter("FILL_SLOTS", REG_FILL_SLOTS, COUNT_FILLS, 0, strobe_edge);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, strobe_edge);
    expect_register(REG_STATUS, 32'h0000001B, 32'h00001F1F);
    expect_counter("REALIGNS", REG_REALIGNS, 32'(realigns_expected));
    u_digitizer.wait_sample(200);
    sample_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, COUNT_FRAMES, 0, 0);
    sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, 0);
    sample_counter("GROUP3 missing", REG_GROUP0 + 12, COUNT_MISSING, 3, 0);

    u_digitizer.wait_sample(320);
    stop_digitizer();
    stop_edge = lane_edge;
    wait_processed(stop_edge + 32 * (u_digitizer.max_skew() / 8 + 12));

    offered = epoch_samples_offered[0];
    if (epoch_frames_intact[0] != offered)
      fail($sformatf("workload: %0d samples offered, %0d frames delivered intact", offered,
                     epoch_frames_intact[0]));
    if (epoch_first_index[0] != 0)
      fail($sformatf("workload: first frame has index %0d", epoch_first_index[0]));
    interval = (epoch_frames_intact[0] > 0) ? 8.0 * real'(offered) / real'(epoch_frames_intact[0]) : 1.0e9;
    $display("workload: %0d samples offered, %0d frames intact", offered, epoch_frames_intact[0]);
    $display("FIGURE frame_interval_smp %0.3f", interval);
  endtask

  // Idle metaframes with acquisition and the FEC paused
  task automatic run_idle();
    longint idle_start;

    startup(0);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(30);
    stop_digitizer();
    allow_idle = 1;
    write_register(REG_CTRL, 32'h0000FF20);
    idle_start = next_boundary(2 * METAFRAME_EDGES);
    wait_edge(idle_start);
    allow_gap = 0;

    expect_register(REG_STATUS, 32'h00000018, 32'h00001F1F);
    expect_counter_error("FRAMES_RELEASED", REG_FRAMES_RELEASED);
    expect_counter_error("FRAMES_SENT", REG_FRAMES_SENT);
    expect_counter_error("FILL_SLOTS", REG_FILL_SLOTS);
    expect_counter_error("GROUP0", REG_GROUP0);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, 0);

    wait_edge(next_boundary(64));
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    lane_cycles(2 * METAFRAME_EDGES);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, 0);
    wait_processed(idle_start + 2 * METAFRAME_EDGES);
    if (idle_metaframes < 2 || last_codeword_edge >= idle_start)
      fail($sformatf("idle: %0d idle metaframes, last metaframe with codewords at edge %0d", idle_metaframes,
                     last_codeword_edge));
  endtask

  // Skew at the usable limit, with restarts in mid-traffic, then every slot phase at the limit and
  // one cycle beyond it
  task automatic run_skew();
    int first_epoch;
    int epoch;
    int losing;
    int flags;
    int missing;

    set_skew(skew_limit, 1);
    startup(1);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(70);
    sample_counter("GROUP0 missing", REG_GROUP0, COUNT_MISSING, 0, 0);
    sample_counter("GROUP7 missing", REG_GROUP0 + 28, COUNT_MISSING, 7, 0);
    sample_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, COUNT_FRAMES, 0, 0);

    // smp soft reset in mid-traffic, then restart with skewed groups
    $display("[%0.3f ns] smp soft reset in mid-traffic", $realtime);
    stop_digitizer();
    write_register(REG_SOFT_RESET, 32'h1);
    lane_cycles(64);
    expect_counter_error("FRAMES_RELEASED", REG_FRAMES_RELEASED);
    write_register(REG_SOFT_RESET, 32'h0);
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    first_epoch = epoch_count;
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(50);

    // Acquisition pause and resume with skewed groups
    $display("[%0.3f ns] acquisition pause and resume", $realtime);
    stop_digitizer();
    pause_acquisition(32'h0000FF22);
    lane_cycles(300);
    write_register(REG_CTRL, CTRL_RESET);
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(60);
    stop_digitizer();
    wait_processed(lane_edge + 32 * (u_digitizer.max_skew() / 8 + 12));

    for (int e = first_epoch; e < epoch_count; e++)
      if (epoch_first_index[e] != 0)
        fail($sformatf("restart %0d: first frame has index %0d", e, epoch_first_index[e]));
    // the samples in flight when a reset or a pause cuts an epoch are lost
    for (int e = 0; e < epoch_count; e++)
      if (epoch_frames_intact[e] < epoch_samples_offered[e] - (skew_limit / 8 + 3)
          || epoch_frames_intact[e] > epoch_samples_offered[e])
        fail($sformatf("epoch %0d: %0d samples offered at skew %0d, %0d frames intact", e,
                       epoch_samples_offered[e], skew_limit, epoch_frames_intact[e]));

    // Every phase of the groups against the slot timer. Group 1 is the latest, and where it loses
    // it misses the first release and then every sample of the epoch.
    for (int phase = 0; phase < 8; phase++) begin
      skew_epoch(skew_limit, phase, 8'h00, epoch);
      if (epoch_first_index[epoch] != 0 || epoch_frames_intact[epoch] != epoch_samples_offered[epoch])
        fail($sformatf("skew %0d, phase %0d: first frame %0d, %0d of %0d samples intact", skew_limit, phase,
                       epoch_first_index[epoch], epoch_frames_intact[epoch], epoch_samples_offered[epoch]));
    end
    losing = 0;
    for (int phase = 0; phase < 8; phase++) begin
      flags = discard_flags_seen[1];
      skew_epoch(skew_limit + 1, phase, 8'h02, epoch);
      if (epoch_frames_intact[epoch] == 0 && discard_flags_seen[1] > flags)
        losing++;
      else if (epoch_frames_intact[epoch] != epoch_samples_offered[epoch])
        fail($sformatf("skew %0d, phase %0d: %0d of %0d samples intact", skew_limit + 1, phase,
                       epoch_frames_intact[epoch], epoch_samples_offered[epoch]));
    end
    $display("skew %0d loses group 1 at %0d of 8 phases", skew_limit + 1, losing);
    if (losing == 0 || losing == 8)
      fail($sformatf("skew %0d loses samples at %0d of 8 phases", skew_limit + 1, losing));
    missing = missing_seen[1];
    skew_epoch(skew_limit + 8, 0, 8'h02, epoch);
    if (epoch_frames_intact[epoch] != 0 || missing_seen[1] - missing < epoch_samples_offered[epoch])
      fail($sformatf("skew %0d: %0d frames intact, group 1 missing in %0d", skew_limit + 8,
                     epoch_frames_intact[epoch], missing_seen[1] - missing));
  endtask

  // One restart by an acquisition pause, with the groups spread over the given skew and moved by
  // phase clk_smp cycles against the slot timer
  task automatic skew_epoch(input int spread, input int phase, input logic [7:0] loss, output int epoch);
    pause_acquisition(32'h0000FF22);
    lane_cycles(300);
    set_skew(spread, 1);
    for (int g = 0; g < GROUPS; g++)
      u_digitizer.skew[g] += phase;
    write_register(REG_CTRL, CTRL_RESET);
    resume_digitizer();
    epoch = epoch_count - 1;
    wait_frames_flowing();
    go_strict(loss, loss);
    u_digitizer.wait_sample(24);
    stop_digitizer();
    wait_processed(lane_edge + 32 * (u_digitizer.max_skew() / 8 + 12));
  endtask

  // A stopped group, a lost and a spurious frame-start, and a disabled group
  task automatic run_groups();
    logic [31:0] start_counts [0:7];
    logic [31:0] end_counts [0:7];
    bit error;
    longint sample;

    set_skew(7, 0);
    startup(3);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);
    for (int g = 0; g < GROUPS; g++)
      read_counter(REG_GROUP0 + 12'(4 * g), start_counts[g], error);

    // Group 5 stops for six samples and resumes at its cadence, groups 2 and 7 lose a frame-start
    // and group 6 gets a spurious one.
    sample = u_digitizer.current_sample() + 4;
    allow_missing = 8'hE4;
    allow_discard = 8'hC4;
    u_digitizer.stop_from[5] = sample;
    u_digitizer.stop_until[5] = sample + 6;
    u_digitizer.drop_fstart_from[2] = sample + 12;
    u_digitizer.drop_fstart_until[2] = sample + 13;
    u_digitizer.extra_fstart_sample[6] = sample + 20;
    u_digitizer.extra_fstart_row[6] = 3;
    u_digitizer.drop_fstart_from[7] = sample + 28;
    u_digitizer.drop_fstart_until[7] = sample + 29;
    u_digitizer.wait_sample(sample + 40);
    for (int g = 0; g < GROUPS; g++)
      read_counter(REG_GROUP0 + 12'(4 * g), end_counts[g], error);
    go_strict(8'h00, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      sample_counter($sformatf("GROUP%0d missing", g), REG_GROUP0 + 12'(4 * g), COUNT_MISSING, g, 0);
    wait_processed(lane_edge);
    if (missing_seen[5] != 6)
      fail($sformatf("stopped group: %0d frames mark group 5 missing, expected 6", missing_seen[5]));
    if (missing_seen[2] != 1 || discard_flags_seen[2] != 1)
      fail($sformatf("lost frame-start: group 2 missing in %0d frames, discard flag in %0d", missing_seen[2],
                     discard_flags_seen[2]));
    if (missing_seen[6] != 1 || discard_flags_seen[6] < 1)
      fail($sformatf("spurious frame-start: group 6 missing in %0d frames, discard flag in %0d",
                     missing_seen[6], discard_flags_seen[6]));
    if (missing_seen[7] != 1 || discard_flags_seen[7] != 1)
      fail($sformatf("lost frame-start: group 7 missing in %0d frames, discard flag in %0d", missing_seen[7],
                     discard_flags_seen[7]));
    if (end_counts[5][31:16] - start_counts[5][31:16] != 6 || end_counts[5][15:0] != start_counts[5][15:0])
      fail($sformatf("GROUP5 goes from 0x%08h to 0x%08h", start_counts[5], end_counts[5]));
    if (end_counts[2][31:16] - start_counts[2][31:16] != 1 || end_counts[2][15:0] - start_counts[2][15:0] != 1)
      fail($sformatf("GROUP2 goes from 0x%08h to 0x%08h", start_counts[2], end_counts[2]));
    if (end_counts[6][31:16] - start_counts[6][31:16] != 1 || end_counts[6][15:0] - start_counts[6][15:0] < 1
        || end_counts[6][15:0] - start_counts[6][15:0] > 2)
      fail($sformatf("GROUP6 goes from 0x%08h to 0x%08h", start_counts[6], end_counts[6]));
    if (end_counts[7][31:16] - start_counts[7][31:16] != 1 || end_counts[7][15:0] - start_counts[7][15:0] != 1)
      fail($sformatf("GROUP7 goes from 0x%08h to 0x%08h", start_counts[7], end_counts[7]));
    for (int g = 0; g < GROUPS; g++)
      if (g != 2 && g != 5 && g != 6 && g != 7 && end_counts[g] != start_counts[g])
        fail($sformatf("GROUP%0d goes from 0x%08h to 0x%08h", g, start_counts[g], end_counts[g]));

    // Group 3 disabled, which takes effect at the next restart only
    $display("[%0.3f ns] group 3 disabled", $realtime);
    write_register(REG_CTRL, 32'h0000F723);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 10);
    stop_digitizer();
    pause_acquisition(32'h0000F722);
    lane_cycles(200);
    write_register(REG_CTRL, 32'h0000F723);
    group_mask = 8'hF7;
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(40);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    if (epoch_frames_intact[epoch_count - 1] != epoch_samples_offered[epoch_count - 1])
      fail($sformatf("disabled group: %0d of %0d samples intact", epoch_frames_intact[epoch_count - 1],
                     epoch_samples_offered[epoch_count - 1]));

    run_restart_quiet();
    run_room_before_release();
  endtask

  // Acquisition resumes in mid-traffic. A quiet of 40 cycles must not arm the groups, and the first
  // frame-start after exactly 48 is sample 0. The skew makes both quiets whole sample periods.
  task automatic run_restart_quiet();
    int burst;
    int late;
    int quiet;

    $display("[%0.3f ns] restart quiet of 40 and 48 cycles", $realtime);
    u_digitizer.clear_faults();
    set_skew(rows == 8 ? 8 : 9, 0);
    group_mask = 8'hFF;
    allow_restart();
    pause_acquisition(32'h0000FF22);
    lane_cycles(200);
    u_digitizer.resume(8, group_mask, next_base, 0);
    u_digitizer.wait_sample(4);
    write_register(REG_CTRL, CTRL_RESET);
    wait_running();
    lane_cycles(64);

    u_digitizer.stop();
    burst = epoch_count;
    quiet = u_digitizer.quiet_from(40);
    if (quiet != 40)
      fail($sformatf("restart quiet: %0d cycles instead of 40", quiet));
    u_digitizer.resume_after_quiet(quiet, group_mask, (next_base + 131) % CASE_SAMPLES);
    u_digitizer.wait_sample(10);
    u_digitizer.stop();
    late = epoch_count;
    quiet = u_digitizer.quiet_from(48);
    if (quiet != 48)
      fail($sformatf("restart quiet: %0d cycles instead of 48", quiet));
    u_digitizer.resume_after_quiet(quiet, group_mask, (next_base + 262) % CASE_SAMPLES);
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(30);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    for (int e = burst - 1; e <= burst; e++)
      if (epoch_frames_intact[e] != 0)
        fail($sformatf("restart quiet: %0d frames of samples sent before a full quiet", epoch_frames_intact[e]));
    if (epoch_first_index[late] != 0 || epoch_frames_intact[late] != epoch_samples_offered[late])
      fail($sformatf("restart quiet: first frame %0d, %0d of %0d samples intact", epoch_first_index[late],
                     epoch_frames_intact[late], epoch_samples_offered[late]));
  endtask

  // Groups 0 and 5 enabled, group 0 silent, and group 5 without the frame-starts of its samples 5 to
  // 7. No release may start, so every sample of group 5 from 5 on is discarded, those from 8 on
  // because they lie eight or more ahead of index 0.
  task automatic run_room_before_release();
    logic [31:0] start_counts [0:7];
    logic [31:0] end_counts [0:7];
    logic [31:0] released_before;
    logic [31:0] released_after;
    bit error;
    longint first_edge;
    int frames;
    int epoch;

    $display("[%0.3f ns] FIFO room before the first release", $realtime);
    allow_restart();
    pause_acquisition(32'h00002122);
    lane_cycles(200);
    write_register(REG_CTRL, 32'h00002123);
    wait_running();
    for (int g = 0; g < GROUPS; g++)
      read_counter(REG_GROUP0 + 12'(4 * g), start_counts[g], error);
    read_counter(REG_FRAMES_RELEASED, released_before, error);

    group_mask = 8'h21;
    u_digitizer.stop_from[0] = 0;
    u_digitizer.stop_until[0] = CASE_SAMPLES;
    u_digitizer.drop_fstart_from[5] = 5;
    u_digitizer.drop_fstart_until[5] = 8;
    resume_digitizer();
    epoch = epoch_count - 1;
    u_digitizer.wait_sample(0);
    first_edge = lane_edge;
    u_digitizer.wait_sample(30);
    u_digitizer.stop();
    u_digitizer.wait_cycles(24 + u_digitizer.max_skew());
    for (int g = 0; g < GROUPS; g++)
      read_counter(REG_GROUP0 + 12'(4 * g), end_counts[g], error);
    read_counter(REG_FRAMES_RELEASED, released_after, error);
    expect_register(REG_STATUS, 32'h00000003, 32'h00000013);
    wait_processed(lane_edge + 32 * 12);

    frames = logged_count(COUNT_FRAMES, 0, first_edge, lane_edge, 0);
    if (frames != 0 || released_after != released_before)
      fail($sformatf("room before release: %0d frames on the lanes and %0d released", frames,
                     released_after - released_before));
    if (end_counts[5][15:0] - start_counts[5][15:0] != 16'(epoch_samples_offered[epoch] - 5)
        || end_counts[5][31:16] != start_counts[5][31:16])
      fail($sformatf("room before release: GROUP5 goes from 0x%08h to 0x%08h over %0d samples", start_counts[5],
                     end_counts[5], epoch_samples_offered[epoch]));
    for (int g = 0; g < GROUPS; g++)
      if (g != 5 && end_counts[g] != start_counts[g])
        fail($sformatf("room before release: GROUP%0d goes from 0x%08h to 0x%08h", g, start_counts[g],
                       end_counts[g]));
  endtask

  // Every group loses the frame-start of 8,192 samples in a row, so each one counts a discard and a
  // missing frame, and GROUPn must read 0x20002000. The FEC is paused and the lanes are off
  // meanwhile, which takes 40% off the run's time.
  task automatic run_discards();
    logic [31:0] data;
    bit error;
    longint first;

    startup(2);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);
    for (int g = 0; g < GROUPS; g++)
      expect_counter($sformatf("GROUP%0d", g), REG_GROUP0 + 12'(4 * g), 32'h0);

    $display("[%0.3f ns] frame-starts dropped for %0d samples", $realtime, DISCARD_SAMPLES);
    allow_gap = 1;
    allow_idle = 1;
    allow_missing = 8'hFF;
    allow_discard = 8'hFF;
    allow_zero = 1;
    write_register(REG_CTRL, 32'h0000FF01);
    first = u_digitizer.current_sample() + 4;
    for (int g = 0; g < GROUPS; g++) begin
      u_digitizer.drop_fstart_from[g] = first;
      u_digitizer.drop_fstart_until[g] = first + DISCARD_SAMPLES;
    end
    u_digitizer.wait_sample(first + DISCARD_SAMPLES / 2);
    read_counter(REG_GROUP0 + 12'h14, data, error);
    if (error || data[15:0] < 16'(DISCARD_SAMPLES / 2 - 2) || data[15:0] > 16'(DISCARD_SAMPLES / 2 + 2))
      fail($sformatf("GROUP5 reads 0x%08h halfway", data));
    u_digitizer.wait_sample(first + DISCARD_SAMPLES + 4);
    for (int g = 0; g < GROUPS; g++)
      expect_counter($sformatf("GROUP%0d", g), REG_GROUP0 + 12'(4 * g),
                     {16'(DISCARD_SAMPLES), 16'(DISCARD_SAMPLES)});
    stop_digitizer();
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int waits;
    longint base;
    longint boundary;
    int epoch;

    set_skew(32, 1);
    startup(0);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(30);

    // An access waits through presetn and is taken after it, and the core keeps running
    $display("[%0.3f ns] presetn in mid-traffic", $realtime);
    fork
      u_apb.access(0, REG_CTRL, 32'h0, 60, data, error, waits);
      begin
        #(12.0);
        u_clocks.assert_apb_reset();
        #(45.0);
        u_clocks.release_apb_reset();
      end
    join
    if (error || data != CTRL_RESET || waits < 4 || waits > 12)
      fail($sformatf("access across presetn: pslverr %0d, 0x%08h after %0d wait states", error, data, waits));
    expect_register(REG_SOFT_RESET, 32'h0, 32'hFFFFFFFF);

    // An access set up in the first pclk cycle after the synchronizer releases the domain is taken
    // with no wait state, and one set up in the last cycle of the reset waits one cycle.
    $display("[%0.3f ns] accesses on either side of the presetn release", $realtime);
    apb_reset_pulse();
    write_register(REG_CTRL, CTRL_RESET);
    apb_reset_pulse();
    u_apb.idle_cycles(0);
    u_apb.access(0, REG_ID, 32'h0, 8, data, error, waits);
    if (error || waits != 1 || data != 32'h52530001 + 32'(channels) * 32'h100)
      fail($sformatf("access set up in the last cycle of presetn: pslverr %0d, 0x%08h after %0d wait states", error,
                     data, waits));
    u_digitizer.wait_sample(u_digitizer.current_sample() + 20);

    // smp soft reset while rows keep arriving. Slots carry fill, and the rows during the reset and
    // after it are ignored until every group has been quiet.
    $display("[%0.3f ns] smp soft reset in mid-traffic", $realtime);
    allow_gap = 1;
    write_register(REG_SOFT_RESET, 32'h1);
    lane_cycles(64);
    expect_register(REG_STATUS, 32'h00000200, 32'h00000200);
    expect_counter_error("FRAMES_RELEASED", REG_FRAMES_RELEASED);
    expect_counter_error("GROUP1", REG_GROUP0 + 4);
    write_register(REG_SOFT_RESET, 32'h0);
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    read_counter(REG_FRAMES_RELEASED, data, error);
    if (!error && data != 0)
      fail($sformatf("FRAMES_RELEASED reads %0d just after the smp reset", data));
    wait_status(32'h00000200, 32'h0);
    expect_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, 32'h0);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 12);
    expect_register(REG_STATUS, 32'h00000000, 32'h00000010);
    expect_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, 32'h0);
    for (int g = 0; g < GROUPS; g++)
      expect_counter($sformatf("GROUP%0d", g), REG_GROUP0 + 12'(4 * g), 32'h0);
    stop_digitizer();
    base = lane_edge;
    resume_digitizer();
    epoch = epoch_count - 1;
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);
    sample_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, COUNT_FRAMES, 0, base);

    // Encoder soft reset. The pair in flight fails, later pairs are zero and slots keep their places.
    $display("[%0.3f ns] encoder soft reset in mid-traffic", $realtime);
    allow_gap = 1;
    allow_bad_pairs = 1;
    allow_idle = 1;
    write_register(REG_SOFT_RESET, 32'h2);
    u_apb.idle_cycles(1);
    expect_register(REG_STATUS, 32'h00000000, 32'h00000400);
    expect_register(REG_STATUS, 32'h00000400, 32'h00000400);
    lane_cycles(64);
    expect_counter_error("FRAMES_SENT", REG_FRAMES_SENT);
    write_register(REG_SOFT_RESET, 32'h0);
    expect_register(REG_ID, 32'h52530001 + 32'(channels) * 32'h100, 32'hFFFFFFFF);
    expect_register(REG_STATUS, 32'h00000000, 32'h00000400);
    base = lane_edge;
    wait_status(32'h00000400, 32'h0);
    sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, base);
    strict_at_boundary(METAFRAME_EDGES + 64, 8'h00, 8'h00);
    lane_cycles(32 * 20);
    sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, base);

    // Lane soft reset, with zeros and then reseeded metaframes. It is cleared at the latest time from
    // which the lanes still resume with the next metaframe.
    $display("[%0.3f ns] lane soft reset in mid-traffic", $realtime);
    allow_gap = 1;
    allow_cut = 1;
    allow_zero = 1;
    write_register(REG_SOFT_RESET, 32'h4);
    lane_reseed_edge = lane_edge;
    expect_zero = 1;
    expect_zero_from_edge = lane_edge + 24;
    u_apb.idle_cycles(2);
    expect_register(REG_STATUS, 32'h00000800, 32'h00000800);
    lane_cycles(64);
    expect_counter_error("METAFRAMES", REG_METAFRAMES);
    boundary = next_boundary(256);
    write_before_boundary(REG_SOFT_RESET, 32'h0, boundary);
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    go_strict(8'h00, 8'h00);
    base = boundary - 8;
    wait_status(32'h00000800, 32'h0);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, base);
    wait_processed(boundary + METAFRAME_EDGES);
    if (!(boundary inside {metaframe_log_edge}))
      fail($sformatf("lane reset cleared 8.5 cycles before edge %0d, but no metaframe starts there", boundary));
    lane_cycles(32 * 10);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, base);

    // rst_n with a counter read pending and rows still arriving. The read ends with an error, the
    // first counter read after the core domains leave reset is served, and the rows are ignored.
    $display("[%0.3f ns] rst_n in mid-traffic", $realtime);
    fork
      begin
        u_apb.access(0, REG_FRAMES_SENT, 32'h0, 40, data, error, waits);
        if (!error || data != 32'h0 || waits > 8)
          fail($sformatf("counter read pending at rst_n: pslverr %0d, 0x%08h after %0d wait states", error, data,
                         waits));
      end
      begin
        @(posedge pclk);
        #(13.0);
        core_reset_assert_in_traffic();
        #(120.0);
        u_clocks.release_core_reset();
        base = lane_edge;
      end
    join
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    wait_status(32'h00000F00, 32'h0);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h0);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, base);
    wait_locked();
    expect_register(REG_STATUS, 32'h00000000, 32'h00000010);
    expect_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, 32'h0);
    for (int g = 0; g < GROUPS; g++)
      expect_counter($sformatf("GROUP%0d", g), REG_GROUP0 + 12'(4 * g), 32'h0);
    stop_digitizer();
    u_digitizer.wait_cycles(8 + u_digitizer.max_skew());
    u_digitizer.hold_divider = 0;
    align(2);
    resume_digitizer();
    epoch = epoch_count - 1;
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(30);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h1);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    if (bad_pairs > 1 || zero_pairs == 0)
      fail($sformatf("encoder reset: %0d pairs fail their syndromes, %0d all-zero pairs", bad_pairs, zero_pairs));
    if (epoch_first_index[epoch] != 0 || epoch_frames_intact[epoch] != epoch_samples_offered[epoch])
      fail($sformatf("after rst_n: first frame %0d, %0d of %0d samples intact", epoch_first_index[epoch],
                     epoch_frames_intact[epoch], epoch_samples_offered[epoch]));
  endtask

  // Each reset while acquisition and the FEC are paused
  task automatic run_resets_paused();
    logic [31:0] data;
    bit error;
    int waits;
    longint base;
    longint smp_base;
    longint encoder_base;
    int epoch;

    set_skew(10, 0);
    startup(1);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(40);

    $display("[%0.3f ns] acquisition and FEC paused", $realtime);
    stop_digitizer();
    allow_idle = 1;
    write_register(REG_CTRL, 32'h0000FF20);
    wait_edge(next_boundary(2 * METAFRAME_EDGES));

    // smp and encoder resets through their closed gates
    write_register(REG_SOFT_RESET, 32'h1);
    lane_cycles(64);
    expect_register(REG_STATUS, 32'h00000200, 32'h00000202);
    write_register(REG_SOFT_RESET, 32'h0);
    expect_register(REG_SOFT_RESET, 32'h0, 32'hFFFFFFFF);
    smp_base = lane_edge;
    write_register(REG_SOFT_RESET, 32'h2);
    lane_cycles(64);
    expect_register(REG_STATUS, 32'h00000400, 32'h00000401);
    write_register(REG_SOFT_RESET, 32'h0);
    expect_register(REG_CTRL, 32'h0000FF20, 32'hFFFFFFFF);
    encoder_base = lane_edge;

    // Lane reset, with zeros and then idle metaframes from the seeds at a boundary
    allow_cut = 1;
    allow_zero = 1;
    write_register(REG_SOFT_RESET, 32'h4);
    lane_reseed_edge = lane_edge;
    expect_zero = 1;
    expect_zero_from_edge = lane_edge + 24;
    lane_cycles(64);
    write_register(REG_SOFT_RESET, 32'h0);
    expect_register(REG_STATUS, 32'h00000000, 32'h00000003);
    base = lane_edge;
    wait_edge(next_boundary(256) - 8);
    allow_cut = 0;
    allow_zero = 0;
    lane_cycles(64);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, base);

    // Resume with counters from zero and index 0 first
    write_register(REG_CTRL, CTRL_RESET);
    resume_digitizer();
    epoch = epoch_count - 1;
    wait_frames_flowing();
    strict_at_boundary(2 * METAFRAME_EDGES, 8'h00, 8'h00);
    sample_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, COUNT_FRAMES, 0, smp_base);
    sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, encoder_base);
    sample_counter("FILL_SLOTS", REG_FILL_SLOTS, COUNT_FILLS, 0, encoder_base);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 20);

    // rst_n while paused, after which the core stays paused as CTRL says
    stop_digitizer();
    allow_idle = 1;
    write_register(REG_CTRL, 32'h0000FF20);
    wait_edge(next_boundary(2 * METAFRAME_EDGES));
    $display("[%0.3f ns] rst_n while paused", $realtime);
    core_reset(80.0);
    expect_register(REG_CTRL, 32'h0000FF20, 32'hFFFFFFFF);
    wait_locked();
    align(0);
    lane_cycles(200);
    expect_register(REG_STATUS, 32'h00000008, 32'h0000110F);
    allow_zero = 0;
    allow_cut = 0;

    // presetn while paused returns CTRL to its reset value, and the core follows it
    $display("[%0.3f ns] presetn while paused", $realtime);
    fork
      u_apb.access(0, REG_CTRL, 32'h0, 60, data, error, waits);
      begin
        #(3.0);
        u_clocks.assert_apb_reset();
        #(40.0);
        u_clocks.release_apb_reset();
      end
    join
    if (error || data != CTRL_RESET)
      fail($sformatf("access across presetn: pslverr %0d, 0x%08h", error, data));
    resume_digitizer();
    epoch = epoch_count - 1;
    wait_frames_flowing();
    strict_at_boundary(2 * METAFRAME_EDGES, 8'h00, 8'h00);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 20);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    if (epoch_frames_intact[epoch] < 20)
      fail($sformatf("after presetn while paused: %0d frames intact", epoch_frames_intact[epoch]));
  endtask

  // Realign in mid-traffic with skewed groups
  task automatic run_realign();
    longint at_edge;
    int epoch;
    int lost_limit;

    set_skew(32, 1);
    startup(0);
    go_strict(8'h00, 8'h00);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h0);
    u_digitizer.wait_sample(30);

    // A strobe on the current phase changes nothing
    align(0);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 10);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h0);

    // Realign, and a strobe of another phase inside it that the block must ignore. A lane counter
    // read right after the realign ends is served.
    align(1);
    epoch = epoch_count;
    at_edge = lane_edge + 10;
    u_digitizer.strobe_ignored(at_edge);
    wait_status(32'h00001000, 32'h00001000);
    wait_status(32'h00001E00, 32'h0);
    sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, strobe_edge);
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(30);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h1);

    // A second realign, by two cycles
    align(2);
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(30);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h2);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    // The second realign loses the samples that the latest group has not finished, and the slots of
    // the codeword pairs in flight
    lost_limit = 8 + u_digitizer.max_skew() / 8;
    for (int e = epoch; e < epoch_count; e++)
      if (epoch_first_index[e] != 0 || epoch_frames_intact[e] > epoch_samples_offered[e]
          || epoch_frames_intact[e] < epoch_samples_offered[e] - (e == epoch_count - 1 ? 0 : lost_limit))
        fail($sformatf("after realign %0d: first frame %0d, %0d of %0d samples intact", e, epoch_first_index[e],
                       epoch_frames_intact[e], epoch_samples_offered[e]));
  endtask

  // Pause and resume at arbitrary cycles
  task automatic run_pause();
    longint boundary;

    set_skew(20, 1);
    startup(3);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);

    // FEC pause taken back far from its sampling point, with no effect
    boundary = next_boundary(64);
    wait_edge(boundary + 4);
    write_register(REG_CTRL, 32'h0000FF21);
    write_register(REG_CTRL, CTRL_RESET);
    lane_cycles(100);

    // FEC pause at an arbitrary cycle while acquisition runs
    for (int i = 0; i < 1; i++) begin
      lane_cycles(random_below(4000));
      $display("[%0.3f ns] FEC pause", $realtime);
      allow_gap = 1;
      allow_idle = 1;
      write_register(REG_CTRL, 32'h0000FF21);
      lane_cycles(METAFRAME_EDGES + random_below(3000));
      write_register(REG_CTRL, CTRL_RESET);
      strict_at_boundary(2 * METAFRAME_EDGES, 8'h00, 8'h00);
    end

    // Acquisition pause at an arbitrary cycle, FEC running
    for (int i = 0; i < 2; i++) begin
      lane_cycles(random_below(500));
      $display("[%0.3f ns] acquisition pause", $realtime);
      pause_acquisition(32'h0000FF22);
      lane_cycles(random_below(400) + 40);
      u_digitizer.stop();
      lane_cycles(random_below(300));
      write_register(REG_CTRL, CTRL_RESET);
      resume_digitizer();
      wait_frames_flowing();
      go_strict(8'h00, 8'h00);
    end

    // Acquisition pause taken back, with either no effect or one restart
    $display("[%0.3f ns] acquisition pause taken back", $realtime);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 4);
    allow_gap = 1;
    allow_missing = 8'hFF;
    u_digitizer.stop();
    write_register(REG_CTRL, 32'h0000FF22);
    write_register(REG_CTRL, CTRL_RESET);
    u_digitizer.resume(48 + u_digitizer.max_skew() + restart_margin, group_mask, 0, 1);
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);

    // Both paused, then resumed in the other order
    u_digitizer.wait_sample(u_digitizer.current_sample() + 10);
    $display("[%0.3f ns] both paused", $realtime);
    stop_digitizer();
    allow_idle = 1;
    write_register(REG_CTRL, 32'h0000FF20);
    lane_cycles(METAFRAME_EDGES + random_below(2000));
    write_register(REG_CTRL, 32'h0000FF22);
    lane_cycles(random_below(2000));
    write_register(REG_CTRL, CTRL_RESET);
    resume_digitizer();
    strict_at_boundary(2 * METAFRAME_EDGES, 8'h00, 8'h00);
    u_digitizer.wait_sample(u_digitizer.current_sample() + 20);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    if (idle_metaframes < 3)
      fail($sformatf("pause: %0d idle metaframes", idle_metaframes));
  endtask

  // Training, off and back to metaframes
  task automatic run_training();
    set_skew(4, 0);
    startup(1);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);

    $display("[%0.3f ns] training", $realtime);
    allow_gap = 1;
    allow_training = 1;
    write_register(REG_CTRL, 32'h0000FF13);
    wait_edge(next_boundary(METAFRAME_EDGES + 64) + 64);
    expect_register(REG_STATUS, 32'h00000004, 32'h0000000C);
    write_register(REG_CTRL, CTRL_RESET);
    strict_at_boundary(METAFRAME_EDGES + 64, 8'h00, 8'h00);
    lane_cycles(METAFRAME_EDGES / 2);

    $display("[%0.3f ns] lanes off", $realtime);
    allow_gap = 1;
    allow_zero = 1;
    write_register(REG_CTRL, 32'h0000FF03);
    wait_edge(next_boundary(METAFRAME_EDGES + 64) + 64);
    expect_register(REG_STATUS, 32'h00000000, 32'h0000000C);
    write_register(REG_CTRL, 32'h0000FF33);
    lane_cycles(METAFRAME_EDGES);
    allow_training = 1;
    write_register(REG_CTRL, 32'h0000FF13);
    wait_edge(next_boundary(METAFRAME_EDGES + 64) + 64);
    write_register(REG_CTRL, CTRL_RESET);
    strict_at_boundary(METAFRAME_EDGES + 64, 8'h00, 8'h00);
    lane_cycles(METAFRAME_EDGES);
    expect_register(REG_STATUS, 32'h00000008, 32'h0000000C);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
    if (training_periods < 2 || zero_periods < 2)
      fail($sformatf("training: %0d PRBS31 periods, %0d zero periods", training_periods, zero_periods));
  endtask

  // APB accesses that meet core events
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    int waits;
    logic [11:0] unmapped [0:4];

    set_skew(3, 1);
    startup(2);
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);

    // Read-only and unmapped addresses
    unmapped = '{12'h024, 12'h03C, 12'h060, 12'h100, 12'hFFC};
    expect_error(1, REG_ID, 32'h0);
    expect_error(1, REG_STATUS, 32'hFFFFFFFF);
    expect_error(1, REG_FRAMES_SENT, 32'h0);
    expect_error(1, REG_REALIGNS, 32'h5);
    expect_error(1, REG_GROUP0 + 8, 32'h0);
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 32'h0);
      expect_error(1, unmapped[i], 32'h00000000);
    end
    expect_register(REG_ID, 32'h52530001 + 32'(channels) * 32'h100, 32'hFFFFFFFF);
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    expect_register(REG_CTRL + 3, CTRL_RESET, 32'hFFFFFFFF);
    expect_register(REG_SOFT_RESET, 32'h0, 32'hFFFFFFFF);
    expect_counter("REALIGNS", REG_REALIGNS, 32'(realigns_expected));

    // Counters read back to back while they count
    previous = 0;
    for (int i = 0; i < 6; i++) begin
      sample_counter("FRAMES_RELEASED", REG_FRAMES_RELEASED, COUNT_FRAMES, 0, 0);
      data = readings[readings.size() - 1].value;
      if (data < previous)
        fail($sformatf("FRAMES_RELEASED goes back from %0d to %0d", previous, data));
      previous = data;
      sample_counter("FRAMES_SENT", REG_FRAMES_SENT, COUNT_FRAMES, 0, 0);
      sample_counter("FILL_SLOTS", REG_FILL_SLOTS, COUNT_FILLS, 0, strobe_edge);
      sample_counter("METAFRAMES", REG_METAFRAMES, COUNT_METAFRAMES, 0, strobe_edge);
      sample_counter("GROUP4 missing", REG_GROUP0 + 16, COUNT_MISSING, 4, 0);
    end

    // A pause written and taken back far from the metaframe sampling point has no effect
    wait_edge(next_boundary(64) + 8);
    write_register(REG_CTRL, 32'h0000FF21);
    write_register(REG_CTRL, CTRL_RESET);

    // Stopped domains answer at once
    stop_digitizer();
    pause_acquisition(32'h0000FF22);
    lane_cycles(200);
    expect_counter_error("FRAMES_RELEASED", REG_FRAMES_RELEASED);
    expect_counter_error("GROUP2", REG_GROUP0 + 8);
    sample_counter("FILL_SLOTS", REG_FILL_SLOTS, COUNT_FILLS, 0, strobe_edge);
    write_register(REG_CTRL, CTRL_RESET);
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);

    // A read pending when rst_n asserts ends with an error, and the next one is served
    u_digitizer.wait_sample(u_digitizer.current_sample() + 10);
    fork
      begin
        u_apb.access(0, REG_METAFRAMES, 32'h0, 40, data, error, waits);
        if (!error || data != 32'h0 || waits > 8)
          fail($sformatf("METAFRAMES read pending at rst_n: pslverr %0d, 0x%08h after %0d wait states", error,
                         data, waits));
      end
      begin
        @(posedge pclk);
        #(13.0);
        core_reset_assert();
      end
    join
    expect_register(REG_CTRL, CTRL_RESET, 32'hFFFFFFFF);
    u_apb.idle_cycles(3);
    expect_register(REG_STATUS, 32'h00000100, 32'h00000100);
    expect_counter_error("METAFRAMES", REG_METAFRAMES);
    expect_counter_error("REALIGNS", REG_REALIGNS);
    u_clocks.release_core_reset();
    expect_register(REG_ID, 32'h52530001 + 32'(channels) * 32'h100, 32'hFFFFFFFF);
    wait_locked();
    align(1);
    resume_digitizer();
    wait_frames_flowing();
    go_strict(8'h00, 8'h00);
    u_digitizer.wait_sample(20);
    expect_counter("REALIGNS", REG_REALIGNS, 32'h1);
    stop_digitizer();
    wait_processed(lane_edge + 32 * 12);
  endtask

  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew=%d", skew_limit));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");
    u_checker.clear_results();
    random_state = 8'(seed * 37 + 11);
    if (random_state == 8'h0)
      random_state = 8'h1;
    gf_build();
    $display("royston_ser_tb: test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "skew": run_skew();
      "groups": run_groups();
      "resets": run_resets();
      "resets_paused": run_resets_paused();
      "realign": run_realign();
      "pause": run_pause();
      "training": run_training();
      "apb": run_apb();
      "discards": run_discards();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    verify_readings();
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run has not ended after %0.1f us", watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    $display("frames %0d (intact %0d), fill slots %0d, metaframes %0d with codewords and %0d idle, %0d training, %0d zero",
             frames_seen, frames_intact, fill_slots_seen, codeword_metaframes, idle_metaframes, training_periods,
             zero_periods);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule
