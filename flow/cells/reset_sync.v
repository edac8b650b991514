// Synthesis view of reset_sync
// Stage 0 is preset (QN high) and stage 1 cleared (QN low) by the reset, so
// QN of stage 1 is the synchronized active-low reset without an inverter.
module reset_sync (input clk, input rst_async_n, input scan_mode, output rst_sync_n);
  wire clear_n, stage0_qn, stage1_qn;
  assign clear_n = rst_async_n | scan_mode;
  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R \stage[0]_reg (.CLK(clk), .D(1'b1), .RESETN(clear_n), .SETN(1'b1), .QN(stage0_qn));
  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R \stage[1]_reg (.CLK(clk), .D(stage0_qn), .RESETN(1'b1), .SETN(clear_n), .QN(stage1_qn));
  assign rst_sync_n = stage1_qn | scan_mode;
endmodule
