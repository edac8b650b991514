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
