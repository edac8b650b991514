Release 2.0 power plan
======================

Release 1.2 meets every target, but its idle standard-cell power is 14.62% of full load at SS
(run 15), against the 15% that the handle's thermal budget allows. Any later change that adds a
toggling gate takes from that margin. Release 2.0 implements the 1.2 function again, in the 1.2
footprint, so that the handle ASIC's top level takes it as a drop-in, and spends the new layout on
power. The bench, the two 1.x patches and the bench's data stay as they are, so the function is
checked by the same twelve runs.

.. list-table:: Targets of release 2.0
   :header-rows: 1

   * - Figure
     - 1.2 (run 15)
     - 2.0 target
     - Measured by
   * - Idle standard-cell power at SS
     - 3.02 mW
     - at most 2.65 mW
     - ``scripts/power/idle_power.sh``
   * - Idle share at SS
     - 14.62%
     - at most 14.0% (limit 15%)
     - ``scripts/power/idle_power.sh``
   * - Standard-cell power on the workload at TT
     - 13.40 mW
     - at most 12.7 mW
     - the sign-off command's ``power_mw`` less the macros' 25.89 mW

Every target of the requirements still holds at SS and FF in both modes, and the margins that 1.2
holds thinly are not made thinner: hold at FF at least +3.2 ps, crossing skew at SS at most
78.1 ps, insertion at SS at most 339.9 ps on clk_lane and 411.7 ps on the divided clocks, and setup
at SS at least +15 ps.

Measuring
---------

2.0 measures with scripts of its own in ``scripts/power/``, so the 1.x chains keep theirs and their
base checks, which hold the rebuilt 1.0 to run 12's idle share to four decimals, are not touched.
``idle_power.sh`` and ``idle_power.tcl`` there are copies of the 1.x scripts with three changes:

- Tie cells are held constant. OpenSTA gives a tie cell's output the default input activity, a
  tenth of the fastest clock, so the 1.x script charged the tie-high net to the 512 SRAM write-mask
  pins and the tie-low net to the unused write-data bits with 85 uW at SS, and the spares' tie cells
  with most of the rest of 0.125 mW, in both states. The sign-off command's own power figure, from a
  gate-level simulation, has them at zero.
- A clock gate whose enable has no activity in the bench's trace stops the script, since the
  registers behind a gate take their clock from it.
- ``BREAKDOWN=1`` adds the tables below.

Measured with the 2.0 scripts, 1.2 (run 15's database and sign-off parasitics) gives 2.898 mW idle
and 20.553 mW at full load at SS, a share of 14.10%. The 0.125 mW between that and run 15's
3.023 mW is the tie-cell correction alone, not a change in the design. 2.0 is therefore also judged
against like-for-like targets, each scaled by the same correction: 2.54 mW idle and a 13.50% share
at SS. ``scripts/power/power_report.sh`` prints both. The workload target is on the sign-off
command's figure, which the correction does not touch.

Where 1.2's power goes
----------------------

The breakdown is run 16 (``runs/16-power-breakdown-1.2.rst``, with excerpts in
``runs/16-power-breakdown-1.2.txt``). In idle at SS:

.. list-table:: 1.2 at idle, SS (2.0 scripts)
   :header-rows: 1

   * - Class
     - mW
     - Where
   * - Register clock pins
     - 0.58
     - the lane_tx, gearbox and clk_rst registers that clock at idle
   * - Clock tree
     - 0.57
     - the clk_lane tree (35 buffers at 1.2 GHz), the lane_tx tree (56 buffers) and the balance cells
   * - Leakage
     - 0.41
     - 0.32 of it in the 14,591 LVT cells, although LVT is only a third of the cells
   * - Combinational logic
     - 0.81
     - the lane_tx scramblers and word multiplexers, which idle needs
   * - Register outputs and internal
     - 0.38
     - as above
   * - Hold buffers
     - 0.14
     - 3,373 buffers, of which those on the running branches toggle

On the workload at TT, the sign-off command's figure of 13.40 mW splits into the two encoders
(5.26 mW), the clock tree (2.11 mW), lane_tx (2.07 mW), the frame builder, aligner, word FIFO and
encoder output side (2.61 mW), the gearboxes (0.42 mW), hold buffers (0.36 mW) and the rest.
Leakage is 0.03 mW at TT, so the workload target must come from dynamic power. Of the clock tree,
the encoder branch takes 0.63 mW, clk_smp 0.34 mW, the clk_lane branch 0.33 mW and the lane_tx
branch 0.27 mW, mostly in BUFx8 leaf buffers that drive about eight registers each, and the 16 word
FIFO entry gates each have a tree of 21 BUFx12f buffers for 160 registers.

Three findings set the plan:

- At SS nearly every LVT cell has more than 100 ps of setup slack: 14,565 of 14,591, and all 78
  SLVT cells. The encoders
  at 600 MHz have far more time than their ten XOR levels need, so synthesis chose LVT where RVT
  would do.
- The 1.x gates sit at the roots and on the word FIFO entries, frame builder rows, lane CRCs and
  training sequencer. What still clocks while it holds is a few counters: the realign count and the
  counter read register on the clk_lane branch (37 uW each at SS, in both states), the aligner's
  group counters and frame count on clk_smp, and the frame builder's slot counters on the encoder
  branch.
- Most registers that run at idle change every cycle (the scramblers, lane words and gearbox), so
  idle gating has little left to take. The clock tree and the leakage are the larger idle terms.

Levers
------

Each lever is judged against the baseline, the 1.2 RTL built through the 2.0 flow with no lever
(``build/base20``), at the stage the requirements' review (H2) sets: leakage and sizing at
placement, clock gating and the tree after the tree is built and hold is repaired, each with
``scripts/clock_report.tcl`` for its clock cost (H3). The runs are in
``runs/17-power-levers.rst``.

.. list-table::
   :header-rows: 1

   * - Lever
     - Units
     - Predicted gain
     - Cost
     - Judged at
   * - L1, logic mapped to RVT, LVT and SLVT only where repair needs them, and recovery to RVT
       where slack allows (placement and routed database)
     - all, the encoders most
     - up to 0.27 mW at SS in both states from the LVT leakage, and a few percent of the LVT
       cells' dynamic power at TT (an RVT XOR2x2 draws about 4% less energy a transition)
     - setup slack; none in the clock network
     - placement
   * - L2, four register-level clock gates (realign count, counter read register, aligner
       counters, frame builder slot counters)
     - clk_rst, csr_apb, aligner, frame_builder
     - about 0.07 mW at idle (SS) and 0.17 mW on the workload (SS)
     - each gate's registers arrive later by the gate's delay less one buffer level; none is a
       port register, and the read register and the counters are crossing endpoints of the
       counter reads only, where the capture side is the later one
     - after the tree and hold repair
   * - L3, the tree: LVT clock gates and scan muxes, and larger leaf clusters
     - every branch
     - fewer leaf buffers, about a fifth of the tree's 2.11 mW at TT; the LVT gates take about
       50 ps off the encoder branch, which the other branches then need in fewer balance cells
     - skew within a domain, which larger clusters raise
     - after the tree and hold repair
   * - L4, fewer hold buffers
     - SRAM inputs, scan paths
     - part of 0.36 mW at TT; RVT logic is slower, so hold needs fewer buffers
     - none beyond L1's
     - after hold repair

Clock gates on ``scan_en`` are not used: every new gate's test enable is ``scan_mode``, as in 1.x,
so shift mode clocks every flop and the flow's shift-mode hold repair, which frees ``scan_mode``,
sees through the gate (review row H1).
