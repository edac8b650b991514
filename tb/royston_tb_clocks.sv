// Clocks and resets of the royston_ser testbench
`timescale 1ns / 1ps

module royston_tb_clocks (
  output logic clk_lane,
  output logic pclk,
  output logic scan_clk,
  output logic rst_n,
  output logic presetn
);
  import royston_tb_pkg::*;

  real pclk_period_ns = 10.003;
  real pclk_stretch_ns = 0.0;

  initial begin
    clk_lane = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // clk_lane, with the edge count updated just before each rising edge
  initial begin
    if ($value$plusargs("period_ns=%f", lane_period_ns))
      $display("clk_lane period %0.4f ns", lane_period_ns);
    #(lane_period_ns);
    forever begin
      lane_edge = lane_edge + 1;
      clk_lane = 1'b1;
      #(lane_period_ns / 2.0);
      clk_lane = 1'b0;
      #(lane_period_ns / 2.0);
    end
  end

  // pclk, asynchronous to clk_lane. A stretch set while pclk is high lengthens the next low phase
  // once, which moves the phase of every later edge.
  initial begin
    real stretch;
    #(3.21);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      stretch = pclk_stretch_ns;
      pclk_stretch_ns = 0.0;
      #(pclk_period_ns / 2.0 + stretch);
    end
  end

  // Move pclk so that it rises at the given time, which must lie at least a period ahead
  task automatic place_pclk_edge(input realtime at_ns);
    real ahead;
    @(posedge pclk);
    ahead = at_ns - $realtime - pclk_period_ns;
    if (ahead < 0.0)
      fail($sformatf("pclk edge at %0.3f ns asked for too late", at_ns));
    else
      pclk_stretch_ns = ahead - pclk_period_ns * $floor(ahead / pclk_period_ns);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
  endtask

  // Released between edges, so that the next edge is the first to sample it high
  task automatic release_core_reset();
    @(negedge clk_lane);
    rst_n = 1'b1;
    restart_edge = lane_edge + 1;
    restart_latency = RESET_TO_METAFRAME_EDGES;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
  endtask

endmodule
