# Release 2.0 settings, read over setup.tcl: what changes from 1.x

# Leakage
# Logic maps to RVT alone, and the timer takes a cell to LVT or SLVT only
# where a path needs it: setup repair at placement may swap a cell's flavour
# as well as size or buffer it, and power recovery then returns cells to RVT
# on paths with slack. At SS an LVT inverter leaks about 7 times its RVT
# twin, and an SLVT one about 40 times.
set synth_flavours {R}
set synth_libs_ss {}
foreach flavour $synth_flavours { lappend synth_libs_ss {*}[flavour_libs SS $flavour] }
set place_repair_timing 1
set place_recover_power 100

# Clock tree
# Every clock gate and scan clock mux is an RVT cell in 1.x. At SS each
# gate took 87 ps of the encoder branch's insertion (the root gate and again
# the word FIFO entry gate), so 2.0 builds its trees on LVT gates and muxes.
# The root gates stay one cell type. With the encoder branch about 50 ps
# earlier, the lane branch of clk_fec sits 20 ps under the encoder branch's
# mean instead of 40, which keeps clk_fec's skew within its domain near
# 60 ps, and the clk_lane ceiling is 328 ps, because sign-off read clk_lane
# 12 ps later than the tree stage's estimate in 1.x. The domain reset
# registers beside the root are moved up their trees when they hang late.
# Leaf clusters of up to 24 registers within 60 um, in place of the tree
# builder's choice of 10 to 30 within 50 um, took the clock trees from
# 0.57 to 0.40 mW at idle and 1.84 to 1.27 mW on the workload (SS, after
# hold repair, estimate), and widened the encoder branch's spread from 37
# to 55 ps.
set clock_cell_flavour L
set cts_args {-sink_clustering_size 24 -sink_clustering_max_diameter 60}
set branch_offsets {fec_lane 20 smp 35 lane 75}
set branch_ceilings {fec_lane 410 smp 410 lane 328}
set advance_root_registers 1

# The clk_lane registers that cross into the divided clocks move to later
# leaves of their branch before any delay cell goes in, since a delay cell's
# 35 ps step fitted under the ceiling on none of their leaf nets in run 18.
set releaf_lane_crossings 1


# Leakage recovery on the routed database, at SS before the slew and setup
# swaps: cells whose paths keep more than this slack (ps) go one flavour
# slower, and any that leave a path under the setup margin go back.
set eco_recover_margin 40

# Setup margin on the flow's extraction at SS (ps). Recovery leaves many
# paths just above the margin, and 2.0 keeps at least +15 ps at sign-off,
# so the margin is 20 in place of 10.
set eco_setup_margin 20

# Latest register of a divided clock at SS on the routed database (ps):
# 1.2's 411.7 at sign-off is the ceiling, less the 6 ps that 1.x allowed for
# the two extractions.
set eco_insertion_ceiling 405

# Spare field
# The clusters of release 1.1 (eco/spares.tcl), placed with the design
# before legalization, so that 2.0 can take a metal ECO as 1.1 did.
set place_spares 1

# Shift mode
# The hold repair sessions read the constraints on their parasitics, and
# the pclk branch is balanced in shift mode to the mean clock arrival over
# every register, where the shift-mode port budgets count from. In run 18
# the old measure read the pclk registers 134 ps late, the branch got 2
# delay cells, and the APB outputs missed hold in shift mode by 28 ps at FF.
set constraints_after_parasitics 1
set pclk_shift_reference all

# Clock skew swaps on the routed database: the leaf and inner clock cells
# ahead of the registers that set a domain's or a crossing's skew beyond
# 70 ps go one flavour faster or slower, with no register taken past its
# domain's ceiling (1.2's 339.9 and 411.7 ps at sign-off, less 12 and 6 ps
# for the two extractions).
set eco_clock_skew_target 70
set eco_clock_ceilings {clk_lane 328 clk_fec 405 clk_smp 405}

# Routed hold at FF: a register whose hold path has no data cell left to
# slow (a scan chain's head fed from a scan input through RVT buffers) has
# the clock cells ahead of it swapped faster, one a pass.
set eco_hold_clock_cells 1
