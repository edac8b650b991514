// Group FIFO macro wrapper on clk_smp

module align_fifo_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_strobe;
  logic read_strobe;

  // macro enables held low in shift mode
  assign write_strobe = write_enable & ~scan_mode;
  assign read_strobe = read_enable & ~scan_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data),
    .wen_in    (write_strobe),
    .ren_in    (read_strobe),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // No read and write of one address in one cycle. Case equality keeps the check quiet while the
  // enables are still unknown before the first reset edge.
  always @(posedge clk) begin
    assert_one_port_per_address: assert (!((write_strobe === 1'b1) && (read_strobe === 1'b1) && (write_address === read_address)));
  end

endmodule
