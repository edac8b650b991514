Run 01: first synthesis at full size
====================================

Commit 173ebce, ``make synth`` with CHANNELS_PER_GROUP = 24, Yosys at the SS corner (RVT for flops,
clock gates and ties, RVT and LVT for logic, SLVT left to later repair), encoders kept as their own
module through mapping.

The design came out at 38,389 cells and 7,542 um2, of which the eight macros are 1,872 um2. It has
6,277 flops, 22 clock gates (ICGx4) and 4 reset synchronizer flops. Yosys's check pass found no
problem.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - rs_encoder x2 (u_rs_encoder_pair/u_encoder_a, u_encoder_b)
     - 7,371 each
   * - rs_encoder_pair (input and output registers, carry, parity interleave)
     - 2,045
   * - word_fifo
     - 4,748
   * - aligner with grp_in x8 and the FIFO wrappers
     - 4,641
   * - frame_builder
     - 2,727
   * - lane_tx x5
     - 1,575, 1,269, 1,231, 1,331, 1,234
   * - csr_apb
     - 1,325
   * - clk_rst with the timebase
     - 596
   * - train_seq
     - 394
   * - gearbox x5
     - 103 each
   * - encoder_feed
     - 15

Decision
--------

The plan estimated 43,000 synthesized cells, 24,000 of them in the encoders. The encoders came to
16,787 with their pair logic, because the parity map is written as the shifted state plus a constant
image of the 80-bit feedback, and ABC shares terms among its XOR trees (29 to 52 inputs per state
bit). CHANNELS_PER_GROUP changes only the frame builder's packing and the group rows, so the count
varies little across its range, and 24 is the setting nearest the planned 48,000 placed instances.
We keep 24. Run 02 gives 41,457 placed instances, 13.6% below the planned size. Nothing was added
to make up the difference. The plan's size figure should be read as an estimate that the design
came in under.

Not checked here: the count at C = 21, which the flow has not synthesized.
