// Power-up of royston_ser from a random initial state, with no traffic
`timescale 1ns / 1fs

module power_up_tb;

  real lane_period_ns = 0.83334;
  real pclk_period_ns = 10.0;
  int  run_cycles = 384;

  // Every input has a declared value, so that none of them moves at time zero by chance
  logic         clk_lane = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         align_strobe = 1'b0;
  logic [287:0] grp_data = '0;
  logic [7:0]   grp_valid = '0;
  logic [7:0]   grp_fstart = '0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [79:0]  lane_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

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

  // Choices of this run, all drawn from the seed
  bit    directed;
  string kind;
  bit    start_high;
  string start;
  int    hold_cycles;
  int    gap_pclk_cycles;
  real   pclk_offset_ns;

  // Clocks
  task automatic run_clk_lane();
    #(lane_period_ns / 2.0);
    forever begin
      clk_lane = 1'b1;
      #(lane_period_ns / 2.0);
      clk_lane = 1'b0;
      #(lane_period_ns / 2.0);
    end
  endtask

  task automatic run_pclk();
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  endtask

  // Directed FIFO state
  // Every group's write side and the aligner's read side are set so that the first clk_smp edge
  // after the release would write and read FIFO address {2, 3}. Row 3 is used because it is
  // inside the sample at 21 channels (7 rows) and at 24 (8 rows).
  event set_directed;

  for (genvar g = 0; g < 8; g++) begin : g_directed
    always @(set_directed) begin
      dut.u_aligner.g_group[g].u_grp_in.counting_q <= 1'b1;
      dut.u_aligner.g_group[g].u_grp_in.phase_q <= 3'd3;
      dut.u_aligner.g_group[g].u_grp_in.index_q <= 4'd2;
      dut.u_aligner.g_group[g].u_grp_in.valid_q <= 1'b1;
      dut.u_aligner.g_group[g].u_grp_in.fstart_q <= 1'b0;
      dut.u_aligner.g_group[g].u_grp_in.room_q <= 1'b1;
      dut.u_aligner.g_group[g].u_grp_in.good_q <= 1'b1;
    end
  end

  always @(set_directed) begin
    dut.u_aligner.present_q <= 8'hff;
    dut.u_aligner.started_q <= 1'b1;
    dut.u_aligner.slot_q <= 3'd1;
    dut.u_aligner.frame_index <= 16'd2;
  end

  // First clk_smp edge after the release
  // In the directed run every macro must see the colliding request on that edge, or the state
  // was lost before it and the run proves nothing.
  int first_smp_edge_cycle = -1;
  int armed_groups = 0;
  int lane_cycle = 0;
  int release_cycle = -1;

  always @(posedge clk_lane) begin
    lane_cycle <= lane_cycle + 1;
  end

  always @(posedge dut.gclk_smp) begin
    if (rst_n && first_smp_edge_cycle < 0) begin
      first_smp_edge_cycle = lane_cycle;
      for (int g = 0; g < 8; g++) begin
        if (dut.u_aligner.write_enable[g] && dut.u_aligner.read_enable[g]
            && dut.u_aligner.write_address[g] == dut.u_aligner.read_address) begin
          armed_groups++;
        end
      end
    end
  end

  // Edge counts since the release and over the closing window
  int window_cycles = 64;
  bit counting = 1'b0;
  int lane_edges = 0;
  int fec_lane_edges = 0;
  int smp_edges = 0;
  int fec_enc_edges = 0;
  int lane_words = 0;

  always @(posedge dut.gclk_lane) begin
    if (counting) begin
      lane_edges++;
      if (lane_data != '0) begin
        lane_words++;
      end
    end
  end

  always @(posedge dut.gclk_fec_lane) begin
    if (counting) fec_lane_edges++;
  end

  always @(posedge dut.gclk_smp) begin
    if (counting) smp_edges++;
  end

  always @(posedge dut.gclk_fec_enc) begin
    if (rst_n) fec_enc_edges++;
  end

  task automatic fail(input string reason);
    $display("RUN FAIL: %s", reason);
    $stop;
  endtask

  // Power-up sequence
  initial begin
    void'($value$plusargs("lane_period_ns=%f", lane_period_ns));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    directed = $test$plusargs("directed");
    kind = directed ? "directed" : "random";
    // rst_n falls at time zero, since the reset synchronizers' clear acts on its level in the
    // hardware and a two-state simulator applies it only on an edge. +start_low leaves rst_n low
    // from the start, with the synchronizers at their power-up values until their first clock edge.
    start_high = !$test$plusargs("start_low") || directed;
    start = start_high ? "falls at time zero" : "starts low";
    hold_cycles = $urandom_range(62, 40);
    gap_pclk_cycles = $urandom_range(3, 1);
    // pclk edges fall on odd multiples of 5 fs, and every clk_lane edge and reset release on a
    // multiple of 10 fs, so no pclk edge ever meets one of them.
    pclk_offset_ns = (10.0 * $urandom_range(999_999, 0) + 5.0) * 1.0e-6;
    fork
      run_clk_lane();
      run_pclk();
    join_none

    $display("channels %0d, %s, hold %0d clk_lane cycles, rst_n %0d pclk cycles after presetn, pclk phase %0.6f ns, rst_n %s",
             dut.CHANNELS_PER_GROUP, kind, hold_cycles, gap_pclk_cycles, pclk_offset_ns, start);

    // A high start gives the reset synchronizers a falling edge of their clear at time zero
    if (start_high) begin
      rst_n = 1'b1;
      #0;
      rst_n = 1'b0;
    end

    repeat (hold_cycles) @(posedge clk_lane);
    @(negedge clk_lane);
    presetn = 1'b1;

    #(gap_pclk_cycles * pclk_period_ns);
    if (directed) -> set_directed;
    rst_n = 1'b1;
    release_cycle = lane_cycle;

    repeat (run_cycles - window_cycles) @(posedge clk_lane);
    @(negedge clk_lane);
    counting = 1'b1;
    repeat (window_cycles) @(posedge clk_lane);
    @(negedge clk_lane);
    counting = 1'b0;

    // Every domain out of reset, the clocks running and the lanes sending
    // The encoder branch stops when its reset ends and stays stopped through most of the first
    // metaframe, which is idle, so it is only required to have run after the release.
    if (first_smp_edge_cycle < 0)
      fail("no clk_smp edge after the release");
    if (directed && armed_groups != 8)
      fail($sformatf("directed state held in %0d of 8 groups at the first clk_smp edge", armed_groups));
    if (dut.u_clk_rst.core_reset || dut.smp_reset || dut.enc_reset || dut.lane_reset)
      fail($sformatf("still in reset: core %b smp %b encoder %b lane %b", dut.u_clk_rst.core_reset,
                     dut.smp_reset, dut.enc_reset, dut.lane_reset));
    if (lane_edges != window_cycles || fec_lane_edges != window_cycles / 2 || smp_edges != window_cycles / 4)
      fail($sformatf("edges in the last %0d clk_lane cycles: lane %0d, fec lane %0d, smp %0d",
                     window_cycles, lane_edges, fec_lane_edges, smp_edges));
    if (fec_enc_edges == 0)
      fail("no encoder branch edge after the release");
    if (lane_words == 0)
      fail("lanes sent only zeros");

    $display("first clk_smp edge %0d clk_lane cycles after the release", first_smp_edge_cycle - release_cycle);
    $display("RUN PASS");
    $finish;
  end

endmodule
