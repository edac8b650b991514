# Release 2.1 settings, read over setup.tcl and setup_2.0.tcl

# Clock slew
# Sign-off allows 60 ps at every register and macro clock pin at TT. Run 23
# had 15 pins over it: three SRAM clock pins at up to 83 ps, whose buffers
# stood beside a leaf 11 to 21 um from the macro, and encoder parity
# registers at up to 77 ps on BUFx8 leaves of 24 sinks across 60 um. On run
# 23's placed database the tree stage's estimate at SS fell from 66 to 42 ps
# at the worst register outside the clock root, and from 93 to 49 ps at the
# SRAM pins, with leaves of up to 16 sinks on BUFx12f and each SRAM's buffer
# beside its clock pins. The tree grows from 610 to 687 buffers.
set cts_args {-sink_clustering_size 16 -sink_clustering_max_diameter 60 -sink_clustering_buffer BUFx12f_ASAP7_75t_L}
set macro_clock_at_pins 1

# A register that the tree builder leaves on an inner net of its tree moves
# to a leaf (flow/royston_ser/clock.tcl, repair_clock_pin_slew). The limit is
# the tree stage's SS estimate, which read 66 ps where sign-off read 77 ps at
# TT in run 23.
set clock_pin_slew_limit 48

# Registers farther than this from their leaf (um) move too, and a moved
# register goes only to a leaf within it. Run 24's one pin over the limit
# sat 45 um from its leaf, and no other beyond 40 um read over 40 ps.
set clock_pin_reach 40

# Shift hold at SS
# In run 24 scan_in[9] missed hold by 6.8 ps at SS and 1.9 ps at TT at its
# chain's head in lane 2 (+4.3 at FF), since the routed skew swaps took the
# lane registers' leaves to RVT, 12 ps later at SS. The global-route repair
# gives the scan inputs 20 ps more hold at FF, which is about 30 ps at SS.
set scan_in_hold_extra 20

# Clock pin slew after the skew swaps
# A skew swap to a slower flavour also weakens the leaf. In run 24 the clk_lane
# crossing leaf of 38 registers read 66.9 ps at SS and 58.4 ps at TT after
# its swap to RVT. A slower swap that leaves a pin behind it over 62 ps at SS
# goes back, and the driver of any clock pin still over 62 ps goes one
# flavour faster (the encoder pin at 77.2 ps at SS read 71.5 ps at TT). In
# run 25 that leaf stayed on LVT and read 61.1 ps at TT.
set eco_clock_slew_ceiling 62

# Early inner gates
# The frame builder's counter gate drives a two-level tree, and its 64
# registers arrived 40 ps ahead of the encoder branch's mean at the tree
# stage in run 25. The routed skew swaps took them to RVT and met 69.8 ps
# within clk_fec at SS, but FF read 86.2 ps. A gate whose registers lead
# their branch's mean by more than this (ps) gets delay cells on its output.
set inner_gate_lead 25
