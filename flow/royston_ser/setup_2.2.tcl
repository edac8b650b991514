# Release 2.2 settings, read over setup.tcl, setup_2.0.tcl and setup_2.1.tcl

# Clock pin slew
# On the 2.2 netlist the tree builder left one lane scrambler register on an
# inner net of the lane branch of clk_fec, at 82 to 85 ps (SS estimate) and
# 20 ps ahead of every other pin of its branch. Its move to a leaf came out
# 18 to 24 ps later, inside the branch's span, and went back under the 15 ps
# rule. Run 28 read 90.7 ps of clk_fec skew at SS (flow extraction) with it.
set clock_pin_move_in_span 1
