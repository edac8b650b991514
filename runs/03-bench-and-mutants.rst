Run 03: first bench runs and mutants
====================================

The testbench was written from the specification and run on the first full RTL with
``signoff run signoff/royston_ser.toml --only design,bench``.

Split frame on an smp soft reset
--------------------------------

Nine of the twelve runs passed. The three that failed (``test=skew,skew=32``, ``test=skew,skew=56``
and ``test=resets``) all showed one fault. An smp soft reset written in the middle of a frame's
release let the frame out with a good header CRC and every group marked present, but with row 7 of
every group zero. The lane checker reported, for example, frame 75 in slot 91 with group 0 channel
21 reading 0x000 where 0xfba was expected. This is the failing case of review finding R7 through a
reset instead of a pause: the frame builder has already written the header when the aligner's
registers clear.

The fix takes the smp soft reset at a slot boundary. clk_rst samples the synchronized request one
clk_smp cycle before the slot boundary, so the domain's reset flop is set during the last row and
the aligner clears on the first edge of the next slot. The specification's reset table now says so.
All twelve runs then passed, with ``FIGURE frame_interval_smp 8.000``.

Mutants
-------

The first mutant run caught 23 of 30 over all modules (85% needed) and 18 of 20 in control logic.
Each survivor was answered with a test that follows from the specification:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
   * - ``reset_sync`` first stage stuck at 1 (release one cycle early)
     - lane word 0 of the first metaframe exactly on edge E + 46 after ``rst_n``, and t + 45 after a
       realign, now stated in the interface document
   * - FEC run state not reset
     - the first metaframe after ``rst_n`` or a realign must be idle, and ``STATUS`` must show the
       FEC stopped during it
   * - group 5's FIFO room check stuck open
     - a stalled first release (groups 0 and 5 enabled, group 0 silent, group 5 missing the
       frame-starts of samples 5 to 7), after which samples eight ahead must be discarded and counted
   * - group 7's missing counter bit 0 stuck
     - every ``GROUPn`` register compared with the missing marks seen on the lanes
   * - quiet counter increment wrong
     - a quiet of exactly 40 cycles must not, and one of exactly 48 must, restart the numbering

Writing these tests showed that the digitizer model had never applied its skew, because a zero
assignment at time 0 cleared it. With skew applied, the ``test=realign`` run lost 11 samples at the
second realign where 8 were allowed. The specification counts the samples held in the group FIFOs
among those lost at a realign, so the allowance is now 8 plus one per sample period of skew.

The second run caught 26 of 30 and 20 of 20. The four survivors are left with their reasons:

- bit 13 of a group discard counter, which needs 8,192 discards;
- the FIFO write strobe in shift mode, which no functional output can see after the reset that
  follows shift mode;
- one stage fewer in the ``STATUS`` synchronizer, whose latency across the asynchronous pclk
  crossing the specification leaves open;
- the encoder pair's input valid flag without reset, which the next edge rewrites from a reset
  register before any output reads it.

The reference model disagreed with the specification on the stalled release. It let samples 13 to
15 into free FIFO places, where the specification refuses every sample eight or more ahead of the
next release. The model now follows the specification, and its check fails on the old rule.

Coverage was 90% or more of lines and branches (the check passed 3 of 3), with 19 points in
constant functions not counted.
