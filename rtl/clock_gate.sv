// Latch-based integrated clock gate (behavioural model of the kit ICG)
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable can only change between pulses
  always_latch begin
    if (!clk_in) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clk_out = clk_in & enable_latched;

endmodule
