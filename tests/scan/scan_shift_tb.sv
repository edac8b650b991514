// Scan shift through every chain of the stitched netlist, in shift mode on scan_clk
// The chain lengths and inversions come from chains.svh, which the script writes from the
// flow's chain report.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int SHIFT_CYCLES = MAX_LENGTH + 200;

  function automatic int chain_length(int chain);
    return int'(LENGTHS[16*chain +: 16]);
  endfunction

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [79:0] lane_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] pattern [SHIFT_CYCLES];
  logic [15:0] seen [SHIFT_CYCLES + 1];
  int          errors = 0;
  int          checked = 0;
  int unsigned state = 32'h1234_5678;

  royston_ser dut (
    .clk_lane(1'b0), .rst_n(1'b1), .align_strobe(1'b0),
    .grp_data('0), .grp_valid('0), .grp_fstart('0), .lane_data(lane_data),
    .pclk(1'b0), .presetn(1'b1), .apb_paddr('0), .apb_psel(1'b0), .apb_penable(1'b0),
    .apb_pwrite(1'b0), .apb_pwdata('0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[cycle][bit_index] = state[7];
      end
    end

    // Edge e takes pattern[e - 1], and after edge e a chain of n flops shows pattern[e - n]
    for (int edge_number = 1; edge_number <= SHIFT_CYCLES; edge_number++) begin
      scan_in = pattern[edge_number - 1];
      #5 scan_clk = 1'b1;
      #1;
      seen[edge_number] = scan_out;
      for (int chain = 0; chain < 16; chain++) begin
        if (edge_number >= chain_length(chain)) begin
          checked++;
          if (scan_out[chain] !== (pattern[edge_number - chain_length(chain)][chain] ^ INVERT[chain])) begin
            errors++;
            if (errors <= 16) begin
              $display("chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_number,
                       scan_out[chain], pattern[edge_number - chain_length(chain)][chain] ^ INVERT[chain]);
            end
          end
        end
      end
      #4 scan_clk = 1'b0;
    end

    // On a failure, the shift and inversion that would fit each wrong chain
    if (errors != 0) begin
      for (int chain = 0; chain < 16; chain++) begin
        for (int lag = 1; lag <= MAX_LENGTH + 8; lag++) begin
          int agreeing;
          int total;
          agreeing = 0;
          total = 0;
          for (int edge_number = lag; edge_number <= SHIFT_CYCLES; edge_number++) begin
            total++;
            agreeing += (seen[edge_number][chain] === pattern[edge_number - lag][chain]);
          end
          if (lag != chain_length(chain) && total > 32 && (agreeing == total || agreeing == 0)) begin
            $display("chain %0d fits a length of %0d, %s, where the report gives %0d", chain, lag,
                     agreeing == 0 ? "inverting" : "not inverting", chain_length(chain));
          end
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS: 16 chains, %0d bits checked", checked);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
