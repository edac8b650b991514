// Root gate outputs of clk_rst numbered by clk_lane edge, before and after a realign
`timescale 1ps/1ps
module clock_edges_tb;

  localparam int HALF = 500;
  localparam int WINDOW_CYCLES = 64;

  logic clk_lane = 1'b0;
  logic rst_n = 1'b0;
  logic align_strobe = 1'b0;
  bit recording = 1'b0;

  clk_rst dut (
    .clk_lane          (clk_lane),
    .pclk              (1'b0),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .rst_n             (rst_n),
    .align_strobe      (align_strobe),
    .ctrl_acq_run      (1'b1),
    .ctrl_fec_run      (1'b1),
    .ctrl_lane_mode    (2'd0),
    .ctrl_group_enable (8'hff),
    .soft_reset_smp    (1'b0),
    .soft_reset_enc    (1'b0),
    .soft_reset_lane   (1'b0)
  );

  // Edge n of clk_lane is at n * HALF, the odd edges rising
  always begin
    #HALF clk_lane = ~clk_lane;
  end

  task automatic record(string gate, logic level);
    if (recording) begin
      if ($time % HALF != 0) $display("OFFGRID %s %0t", gate, $time);
      else $display("EDGE %s %s %0d", gate, level ? "rise" : "fall", $time / HALF);
    end
  endtask

  always @(dut.gclk_lane) record("u_gate_lane", dut.gclk_lane);
  always @(dut.gclk_fec_enc) record("u_gate_fec_enc", dut.gclk_fec_enc);
  always @(dut.gclk_fec_lane) record("u_gate_fec_lane", dut.gclk_fec_lane);
  always @(dut.gclk_smp) record("u_gate_smp", dut.gclk_smp);

  task automatic window();
    int first;
    first = $time / HALF + 1;
    recording = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge clk_lane);
    recording = 1'b0;
    $display("WINDOW %0d %0d", first, $time / HALF - 1);
  endtask

  // Steady state: every gate running, no realign under way
  task automatic wait_running();
    int cycles = 0;
    while (!(dut.fec_running && dut.acq_running && !dut.realign_busy && !dut.hold)) begin
      @(negedge clk_lane);
      cycles++;
      if (cycles > 40000) begin
        $display("TIMEOUT waiting for the divided clocks to run");
        $finish;
      end
    end
    repeat (16) @(negedge clk_lane);
  endtask

  initial begin
    repeat (20) @(negedge clk_lane);
    rst_n = 1'b1;
    wait_running();
    window();

    // A strobe off the current phase moves it
    while (dut.phase == 2'd3) @(negedge clk_lane);
    align_strobe = 1'b1;
    @(negedge clk_lane);
    align_strobe = 1'b0;
    repeat (4) @(negedge clk_lane);
    if (!dut.realign_busy) $display("NO REALIGN");
    wait_running();
    window();
    $display("DONE");
    $finish;
  end

endmodule
