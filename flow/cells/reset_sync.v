// Synthesis view of reset_sync
// Both stages clear like the RTL's. The kit's asynchronous flop has only QN,
// so stage 1 takes the inverse of stage 0's QN, and the output inverts stage 1.
module reset_sync (input clk, input rst_async_n, input scan_mode, output rst_sync_n);
  wire clear_n, stage0_qn, stage1_qn;
  assign clear_n = rst_async_n | scan_mode;
  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R \stage[0]_reg (.CLK(clk), .D(1'b1), .RESETN(clear_n), .SETN(1'b1), .QN(stage0_qn));
  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R \stage[1]_reg (.CLK(clk), .D(~stage0_qn), .RESETN(clear_n), .SETN(1'b1), .QN(stage1_qn));
  assign rst_sync_n = ~stage1_qn | scan_mode;
endmodule
