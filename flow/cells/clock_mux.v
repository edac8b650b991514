// Synthesis view of clock_mux
// The kit has no MUX2, so the mux is an AO22 with its own select inverter.
module clock_mux (input clk_func, input clk_test, input select_test, output clk_out);
  wire select_func;
  (* keep *)
  INVx2_ASAP7_75t_R u_select (.A(select_test), .Y(select_func));
  (* keep *)
  AO22x2_ASAP7_75t_R u_mux (.A1(clk_func), .A2(select_func), .B1(clk_test), .B2(select_test), .Y(clk_out));
endmodule
