# Release 2.0 settings, read over setup.tcl: what changes from 1.x

# Leakage
# Logic maps to RVT alone, and the timer takes a cell to LVT or SLVT only
# where a path needs it: setup repair at placement may swap a cell's flavour
# as well as size or buffer it, and power recovery then returns cells to RVT
# on paths with slack. At SS an LVT inverter leaks about 7 times its RVT twin, and an
# SLVT one about 40 times.
set synth_flavours {R}
set synth_libs_ss {}
foreach flavour $synth_flavours { lappend synth_libs_ss {*}[flavour_libs SS $flavour] }
set place_repair_timing 1
set place_recover_power 100

# Clock tree
# Every clock gate and scan clock mux is an RVT cell in 1.x. At SS each
# gate took 87 ps of the encoder branch's insertion (the root gate and again
# the word FIFO entry gate), so 2.0 builds its trees on LVT gates and muxes.
# The root gates stay one cell type. Leaf clusters are larger, so the tree
# has fewer leaf buffers, which draw most of its internal power.
set clock_cell_flavour L
set cts_args {-sink_clustering_size 24 -sink_clustering_max_diameter 60}

# Leakage recovery on the routed database, at SS before the slew and setup
# swaps: cells whose paths keep more than this slack (ps) go one flavour
# slower, and any that leave a path under the setup margin go back.
set eco_recover_margin 40

# Spare field
# The clusters of release 1.1 (eco/spares.tcl), placed with the design
# before legalization, so that 2.0 can take a metal ECO as 1.1 did.
set place_spares 1
