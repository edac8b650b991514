Idle power estimate at the first placement
==========================================

We estimated the standard-cell power of the placed database by clock branch, at full load and at idle,
to see whether the specification's idle limit (at most 15% of full load) is within reach. Every figure
below is an estimate on ideal clocks, with placement parasitics and the macro's typical-only model.

What was run
------------

``scripts/power_estimate.sh`` runs the bench's ``workload`` and ``idle`` runs under Verilator with a
VCD of the design, then OpenROAD ``report_power`` on the placed database at the SDC's clk_lane period
(833.34 ps), with the libraries read as the flow reads them but at the TT corner, and again at SS. The
full-load window is the first metaframe that carries 128 frames and is followed by another
(6981.8 ns to 10397.9 ns, 4096 clk_lane cycles). The idle window is the one that the idle run prints
(``idle_from_ns`` 17174.6 to ``idle_to_ns`` 24006.7, two idle metaframes).

``read_vcd`` annotates only the 505 port pins, because the RTL's internal nets have no counterpart
in the flat netlist. The script therefore sets the activity itself from the RTL bits: the outputs of
all 6282 registers (matched by name, none missing) and 6258 clock pins, taken from the ``clk_out`` net
of each clock gate, so closed gates give stopped clocks. OpenSTA propagates the rest through the
logic. That propagation adds the input densities at every XOR, which counts glitches that a zero-delay
simulation never makes, and it puts the encoders at 93 mW and the lane branch at 79 mW. We therefore
also hold every other cell output to one transition per cycle of its branch clock (13,903 outputs at
full load, 2,654 at idle) and take that as the estimate.

Results
-------

TT corner (0.7 V, 25 C), one transition per cycle at most, in mW:

.. list-table::
   :header-rows: 1

   * - Branch
     - Full load internal / switching / leakage
     - Full load total
     - Idle internal / switching / leakage
     - Idle total
   * - clk_lane (clock root, gearboxes, CSR far end)
     - 0.614 / 0.689 / 0.001
     - 1.304
     - 0.610 / 0.386 / 0.001
     - 0.997
   * - clk_fec encoder branch
     - 8.049 / 7.994 / 0.014
     - 16.058
     - 0.001 / 0.000 / 0.023
     - 0.024
   * - clk_fec lane branch
     - 2.296 / 1.455 / 0.003
     - 3.754
     - 2.150 / 1.305 / 0.003
     - 3.458
   * - clk_smp (aligner, group inputs)
     - 0.580 / 0.273 / 0.001
     - 0.854
     - 0.023 / 0.106 / 0.001
     - 0.130
   * - pclk (APB)
     - 0.010 / 0.000 / 0.000
     - 0.011
     - 0.010 / 0.000 / 0.001
     - 0.010
   * - Port and repair buffers
     - 0.125 / 0.205 / 0.001
     - 0.331
     - 0.047 / 0.079 / 0.001
     - 0.126
   * - Standard cells
     -
     - 22.31
     -
     - 4.75
   * - FIFO macros (not in the limit)
     - 12.921 / 0 / 1.031
     - 13.95
     - 0 / 0 / 1.031
     - 1.03

The idle share of the standard cells is 21.3% at TT and 22.9% at SS (17.6 mW and 4.04 mW). With the
propagated activity it is 37.4% at TT (174.7 mW and 65.3 mW), which we take as an upper bound.

The clock trees are not built, so their buffers are missing. The ideal nets already carry the sink
pins and a Steiner wire. The sink pins switch about 0.51 mW at full load and 0.16 mW at idle (clk_lane
251 sinks and 119 fF, lane branch 667 and 319 fF, encoder root 1080 and 542 fF with 480 and 2560 more
behind its row and FIFO entry gates, clk_smp 1167 and 948 fF with the macro clock pins, at 0.7 V).
Taking the buffers and their extra wire at about 1.5 times that adds some 0.8 mW at full load and
0.25 mW at idle, which moves the share to about 22%, because two of the branches that carry trees
run in both states.

Conclusion
----------

The 15% limit is not within reach with the present lane branch. At full load near 23 mW, idle must
come down to about 3.5 mW, and it is near 5 mW with the tree. The lane branch alone takes 3.46 mW at
idle, 92% of its full-load power, because the scramblers and CRC-32 of the five lanes run at the full
clk_fec rate on scrambled zeros, which toggle like data. The clk_lane branch adds 1.0 mW in the gearboxes and
the clock root. The encoder and clk_smp branches are already near their leakage at idle.

The work should go to the lane branch first, to the scrambler and CRC-32 logic of lane_tx, and then
to the gearbox data path on clk_lane. About 1.5 mW must come out of the two together. We have not
split the lane branch further by unit.

Not measured
------------

- Clock tree buffers, estimated above by hand from the sink pins.
- Glitches, and any activity closer than the one-transition bound; the final figure comes from a
  gate-level workload on the routed netlist with extracted parasitics.
- Scan logic in shift mode, which the functional bench does not exercise.
- The macros at SS, whose model is typical-only, so their figure is the same at both corners.
