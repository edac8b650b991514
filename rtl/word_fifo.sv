// Flop FIFO of 160-bit words between the frame builder and the encoder pair
//
// Each entry sits behind its own clock gate, which opens only on the cycle that writes it, so the
// storage needs no hold multiplexers. The read side keeps a one-hot copy of its pointer and
// selects the head with an AND-OR tree.
module word_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         write_enable,
  input  logic [159:0] write_data,
  input  logic         read_enable,
  output logic [159:0] read_data
);

  import royston_pkg::*;

  localparam int POINTER_BITS = $clog2(WORD_FIFO_DEPTH);

  logic [WORD_FIFO_DEPTH-1:0][159:0] selected;
  logic [WORD_FIFO_DEPTH-1:0] entry_write;
  logic [WORD_FIFO_DEPTH-1:0] entry_clk;
  logic [WORD_FIFO_DEPTH-1:0] read_select;
  logic [POINTER_BITS:0]      write_pointer;
  logic [POINTER_BITS:0]      read_pointer;
  logic                       empty;
  logic                       full;

  // Pointers carry one wrap bit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= WORD_FIFO_DEPTH'(1);
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
        read_select <= {read_select[WORD_FIFO_DEPTH-2:0], read_select[WORD_FIFO_DEPTH-1]};
      end
    end
  end

  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer == {~read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]});

  // Storage, written through the entry gates and never reset
  for (genvar entry = 0; entry < WORD_FIFO_DEPTH; entry++) begin : g_entry

    assign entry_write[entry] = write_enable & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry));

    clock_gate u_gate_entry (
      .clk_in      (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_mode),
      .clk_out     (entry_clk[entry])
    );

    logic [159:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign selected[entry] = word & {160{read_select[entry]}};

  end

  // Head of the FIFO
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < WORD_FIFO_DEPTH; entry++) begin
      read_data = read_data | selected[entry];
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (reset) !(write_enable && full));

  no_underflow : assert property (@(posedge clk) disable iff (reset) !(read_enable && empty));

endmodule
