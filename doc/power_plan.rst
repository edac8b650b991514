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
     - 2.0 (run 21)
     - Measured by
   * - Idle standard-cell power at SS
     - 3.02 mW
     - at most 2.65 mW
     - 2.448 mW
     - ``scripts/power/idle_power.sh``
   * - Idle share at SS
     - 14.62%
     - at most 14.0% (limit 15%)
     - 12.92%
     - ``scripts/power/idle_power.sh``
   * - Standard-cell power on the workload at TT
     - 13.40 mW
     - at most 12.7 mW
     - 12.26 mW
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
at SS. ``scripts/power/power_report.py`` prints both. The workload target is on the sign-off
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
(``build/base20``), at the stage that review row H2 sets: leakage and sizing at placement, clock
gating and the tree after the tree is built and hold is repaired, each with
``scripts/clock_report.tcl`` for its clock cost (H3). Run 17 (``runs/17-power-levers.rst``) has
the builds. The gains below are from the flow's placement estimates at SS, so they compare builds
with each other; the routed figures of a 2.0 build are the ones that count.

.. list-table::
   :header-rows: 1

   * - Lever
     - Units
     - Predicted from run 16
     - Measured in run 17
     - Clock cost
   * - L1, logic mapped to RVT, with setup repair and power recovery at placement, and
       recovery by slack on the routed database
     - all, the encoders most
     - up to 0.27 mW of leakage at SS in both states
     - idle -0.25 mW and full load -0.55 mW at placement; leakage 0.333 to 0.106 mW
     - none; setup at placement met after six resized cells
   * - L2, four register-level clock gates (``REALIGNS``, the counter read register, the aligner
       counters, the frame builder's slot counters)
     - clk_rst, csr_apb, aligner, frame_builder
     - about 0.07 mW at idle and 0.17 mW on the workload
     - register clock pins -0.074 mW at idle and -0.18 mW on the workload; idle -0.12 mW and full
       load -0.32 mW after hold repair
     - the gated registers arrive inside their branches' ranges; the slot counters sit at
       clk_fec's earliest arrival
   * - L3a, LVT clock gates and scan clock muxes
     - every branch
     - insertion only
     - no power change; the encoder branch's latest register 453 to 390 ps after the tree
       builder
     - none; it gives back the insertion that 1.x spent on SLVT swaps
   * - L3b, leaf clusters of up to 24 registers within 60 um
     - every tree
     - fewer leaf buffers, about a fifth of the tree's power
     - clock trees 0.57 to 0.40 mW at idle and 1.84 to 1.27 mW on the workload; idle -0.22 mW
     - the encoder branch's spread 37 to 55 ps, and the lane branch of clk_fec's 36 to 56 ps
   * - L4, fewer hold buffers
     - SRAM inputs, scan paths
     - part of 0.36 mW at TT
     - 2,885 buffers in base20, 2,429 with L1, 2,502 with L1 and L3 (flow estimates); 2,350 in
       the release database (run 21), against 1.2's 3,373
     - none beyond the levers above

L3b's wider spreads are what the branch settings of 2.0 answer: the lane branch of clk_fec sits
20 ps under the encoder branch's mean instead of 40, the clk_lane ceiling is 328 ps, and the
capture registers of the clk_lane to clk_fec crossing that hang on late leaves are moved one
buffer up the tree (``advance_root_registers`` in ``flow/royston_ser/clock.tcl``). Sizing was not
taken as a lever of its own: ``repair_timing -recover_power`` at placement is its only use, and
the routed recovery swaps flavours without resizing.

Clock gates on ``scan_en`` are not used: every new gate's test enable is ``scan_mode``, as in 1.x,
so shift mode clocks every flop and the flow's shift-mode hold repair, which frees ``scan_mode``,
sees through the gate (review row H1).

The release
-----------

Run 21 built 2.0 with every lever above in one clean ``make signoff`` and gave SIGNOFF PASS. On its
routed database and the sign-off command's parasitics, measured with the 2.0 scripts at SS:

.. list-table:: 1.2 against 2.0, standard cells, 2.0 scripts at SS
   :header-rows: 1

   * - Figure
     - 1.2 (run 15's database)
     - 2.0 (run 21)
   * - Full load
     - 20.553 mW
     - 18.954 mW
   * - Idle
     - 2.898 mW
     - 2.448 mW
   * - Idle share
     - 14.10%
     - 12.92%

Idle fell by 15.5% and full load by 7.8%, so the share fell by 1.2 points. At TT the sign-off
command's workload figure fell from 13.40 to 12.26 mW of standard cells. Hold repair added 2,350
buffers (1,800 functional and 418 shift before routing, 132 at global route), 1,023 fewer than 1.2.
The clock margins widened: insertion at SS is 321.8, 400.8 and 376.7 ps on clk_lane, clk_fec and
clk_smp, and the worst crossing is 69.1 ps (``runs/21-release-2.0.rst``).
