// Four-state check: no output of royston_ser is unknown once both resets have acted
`timescale 1ns/1ps
module reset_x_tb;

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
  logic [79:0]  lane_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;
  int           errors = 0;

  always #0.41667 clk_lane = ~clk_lane;
  always #5.0 pclk = ~pclk;

  royston_ser dut (
    .clk_lane(clk_lane), .rst_n(rst_n), .align_strobe(align_strobe),
    .grp_data(grp_data), .grp_valid(grp_valid), .grp_fstart(grp_fstart),
    .lane_data(lane_data),
    .pclk(pclk), .presetn(presetn), .apb_paddr(apb_paddr), .apb_psel(apb_psel),
    .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  task automatic check_outputs(input string when);
    if ($isunknown(lane_data)) begin
      $display("unknown lane_data %h %s", lane_data, when);
      errors++;
    end
    if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
      $display("unknown apb_pready/apb_pslverr %b%b %s", apb_pready, apb_pslverr, when);
      errors++;
    end
    if ($isunknown(apb_prdata)) begin
      $display("unknown apb_prdata %h %s", apb_prdata, when);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("unknown scan_out %h %s", scan_out, when);
      errors++;
    end
  endtask

  // APB read of one register, bounded wait
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      check_outputs($sformatf("in a read of 0x%03h", address));
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1) begin
      $display("read of 0x%03h never completed", address);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Outputs are judged only after both resets have acted and the first metaframe has started
    #500;
    repeat (400) begin
      @(posedge clk_lane);
      check_outputs("after reset");
    end
    apb_read(12'h000);
    apb_read(12'h00c);
    apb_read(12'h01c);
    apb_read(12'h020);
    apb_read(12'hffc);
    repeat (400) begin
      @(posedge clk_lane);
      check_outputs("after the reads");
    end

    if (errors == 0)
      $display("X-CHECK PASS");
    else
      $display("X-CHECK FAIL: %0d unknown outputs", errors);
    $finish;
  end

endmodule
