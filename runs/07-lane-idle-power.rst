Run 07: idle power after holding the lane CRC
=============================================

Run 05 put idle standard-cell power at 21% of full load at TT, against the specification's 15%.
The clk_fec lane branch took 3.46 mW at idle, 92% of its full-load figure. A breakdown by register
group on the placed database (``scripts/power_estimate.sh`` with a per-cell dump, TT, mW, five
lanes together) showed where:

.. list-table::
   :header-rows: 1

   * - Group
     - Full load
     - Idle
   * - CRC-32C logic
     - 1.974
     - 1.788
   * - CRC register (160 flops)
     - 0.219
     - 0.218
   * - scrambler register (290 flops)
     - 0.431
     - 0.431
   * - scrambler logic
     - 0.316
     - 0.315
   * - output register (160 flops)
     - 0.209
     - 0.209
   * - output logic
     - 0.479
     - 0.381

The CRC covers the words before scrambling, with the state field and the CRC field taken as zero,
so an idle metaframe gives the same CRC every time (0x01052C68, from the model). The lanes now
preset the CRC register at word 0 to the CRC of words 0 to 2 (which never change), run it only in
metaframes that carry codewords, force its data input to zero otherwise, and send the constant in
idle metaframes. An enable that held the register most of the time was not enough: a first version
still showed 0.49 mW in the CRC logic at idle, because a few toggles per metaframe fan out through
the XOR trees. The ``word_upper`` flag of train_seq now rises only in the control words that use it,
the keystream is applied last, and the metaframe counter sits behind its own clock gate.

Results (one transition per cycle at most, mW):

.. list-table::
   :header-rows: 1

   * - Branch
     - TT load
     - TT idle
     - SS load
     - SS idle
   * - clk_lane
     - 1.289
     - 0.984
     - 0.959
     - 0.785
   * - clk_fec encoder branch
     - 16.234
     - 0.024
     - 12.903
     - 0.239
   * - clk_fec lane branch
     - 4.323
     - 1.383
     - 3.461
     - 1.143
   * - clk_smp
     - 0.852
     - 0.130
     - 0.596
     - 0.117
   * - pclk
     - 0.011
     - 0.010
     - 0.012
     - 0.013
   * - port and repair buffers
     - 0.323
     - 0.127
     - 0.262
     - 0.109
   * - standard cells
     - 23.03
     - 2.658 (11.5%)
     - 18.19
     - 2.407 (13.2%)

Part of the drop in the share comes from a larger full-load figure for the lane branch (3.75 to
4.32 mW), since the reorganised CRC logic is bigger and the estimate's propagation grows through XOR
trees. Against the old full-load figures the share is 11.9% at TT and 13.6% at SS, still under the
limit. The clock trees are not in these figures, and the estimate of run 05 for their idle part
(0.25 mW) would add about one point.

Costs: placed instances rise from 41,439 to 42,996 (the CRC's preset and zero forcing), and clk_fec
setup slack at placement falls from +262.3 to +138.6 ps, with its worst path from the codeword flag
through the CRC into the lane word register. The CRC register holds by an enable, because lane_tx has
no scan_mode port for a gate; a gate would save about 0.12 mW more.

Checks: all twelve bench runs pass; mutants 26 of 30 over all modules (the same four survivors) and
19 of 20 in control logic (an inverted reset value of a train_seq flag that is reloaded every cycle);
coverage passes; the model's idle check now compares the golden idle metaframe's CRC, the CRC from
random scrambler states and both package constants with the model, and fails on a wrong constant.
The estimate ran on a copy of the tree synthesized and placed from the final RTL, and is an estimate
on ideal clocks with a typical-only macro model.
