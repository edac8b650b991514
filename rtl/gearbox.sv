// Lane word to PHY halves on clk_lane, bits 31:16 first
module gearbox (
  input  logic        clk,
  input  logic [31:0] lane_word,
  input  logic        half_next,
  input  logic        valid_next,
  output logic [15:0] lane_data
);

  logic phase_copy;
  logic valid;

  // Own copy of the phase bit, so that the select sits in this register group
  always_ff @(posedge clk) begin
    phase_copy <= half_next;
    valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (!valid) begin
      lane_data <= '0;
    end else if (!phase_copy) begin
      lane_data <= lane_word[31:16];
    end else begin
      lane_data <= lane_word[15:0];
    end
  end

endmodule
