// Synthesis view of clock_gate: the kit's integrated clock gate
module clock_gate (input clk_in, input enable, input test_enable, output clk_out);
  (* keep *)
  ICGx4_ASAP7_75t_R u_icg (.CLK(clk_in), .ENA(enable), .SE(test_enable), .GCLK(clk_out));
endmodule
