Run 29: release 2.2 from one make signoff in a clean clone, every item met
========================================================================

Run 29 is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit b5bf107: the 2.2
sources (``fixes/2.2.patch`` after the 2.1 patches) with the 2.1 settings and the clock pin setting
of run 28 (``flow/royston_ser/setup_2.2.tcl``). The build reached GDS in 37 minutes, and the
sign-off command and the project's scripts took 39 more. The sign-off command gave SIGNOFF PASS and
every project script passed. ``signoff run signoff/royston_ser_22.toml --release -j 12`` on the same
build, from commit e88ffcb (which adds only this run's ``runs/signoff.csv`` lines), also gave SIGNOFF
PASS with the locked limits compared.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 136 s
    PASS  clocks       19 of 19 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 609 s
    PASS  gatesim      24 of 24 items passed, 633 s
    PASS  rtl          7 of 7 items passed, 1160 s
    SIGNOFF PASS royston_ser-22: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--release``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS royston_ser-22: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts on the same build:

::

    PASS  clk_fec skew: 64.8 ps (331.6 to 396.4), limit 80 ps              (SS)
    PASS  clk_fec skew: 67.8 ps (182.3 to 250.1), limit 80 ps              (FF)
    PASS  gearbox skew: 78.9 ps between 160 launch and 80 capture pins, limit 80 ps   (SS)
    CLOCK EDGES PASS
    IDLE POWER PASS: 13.13% at SS (limit 15%), build/r22/flow/9_final.odb (routed, clocks propagated)
    PASS  SLVT share: 0.2% of cells, limit 28%
    SCAN PASS: 16 chains, 4214 bits checked
    X-CHECK PASS
    FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt
    POWER REPORT PASS
    spare report: PASS
    CHANNELS 21 PASS
    CHANNELS 24 PASS: 6000 random and 100 directed states (25 s)
    CHANNELS 21 PASS: 6000 random and 100 directed states (25 s)
    POWER-UP PASS

The worst paths of each mode and corner are in ``runs/29-worst-paths.txt``. ``make views`` on the
same database passed, with the timing models within 25.1 ps of the block at SS and 12.8 ps at FF.

The two defects
---------------

On the 2.1 sources the widened bench fails at 24 and 21 channels: ``test=resets`` and
``test=training`` read 0x00000013 after every ``presetn`` pulse where the lane mode in effect gives
0x0000001b and 0x00000017, and ``test=apb`` reads 0x00000f09 with rst_n asserted 31 and 36 ns after
a read's setup cycle. ``scripts/power_up.sh`` fails on 2.1 in 14 of 6,000 random states at 24
channels and 10 of 6,000 at 21, and in all 100 directed states at each, all on
``assert_one_port_per_address``. On 2.2 all of them pass, in this run and at 21 channels by
``scripts/bench_channels.sh 21``.

The clock pin setting moved the lane register that the tree builder had left on an inner net:

::

    clock: g_lane[0].u_lane_tx/scrambler[45]_reg/CLK moved to clkbuf_leaf_2_g_lane[0].u_lane_tx/clk_regs, slew 82.4 to 26.6 ps, arrival 335.7 to 359.5 ps, 43.2 um from its old leaf
    clock: 4 register clock pins moved for slew, 0 left over 48 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 26 (2.1)
     - run 29 (2.2)
   * - Setup, func SS / TT / FF (ps)
     - +21.8 / +248.3 / +332.3
     - +27.8 / +284.8 / +325.9
   * - Hold, func SS / TT / FF (ps)
     - +43.6 / +19.8 / +6.0
     - +35.3 / +19.1 / +5.1
   * - Hold, shift SS / TT / FF (ps)
     - +20.4 / +14.5 / +6.0
     - +12.1 / +10.6 / +5.1
   * - Worst clock slew at TT (ps)
     - 56.1
     - 50.5
   * - Insertion at SS, clk_lane / clk_fec / clk_smp (ps)
     - 302.3 / 393.7 / 362.9
     - 309.4 / 396.4 / 355.0
   * - Insertion at FF (ps)
     - 180.2 / 250.1 / 220.0
     - 180.2 / 250.1 / 222.2
   * - Skew within clk_lane / clk_fec / clk_smp, SS (ps)
     - 29.8 / 66.9 / 61.0
     - 36.4 / 64.8 / 43.8
   * - Skew within clk_lane / clk_fec / clk_smp, FF (ps)
     - 38.8 / 72.1 / 46.7
     - 38.1 / 67.8 / 42.2
   * - Worst crossing skew, SS (ps)
     - 69.4 (clk_lane to clk_fec, and clk_fec to clk_lane)
     - 65.6 (clk_fec to clk_lane)
   * - Gearbox skew, SS (ps)
     - 68.5
     - 78.9
   * - Idle standard cells at SS (mW), share
     - 2.523, 13.27%
     - 2.531, 13.13%
   * - Idle share at TT / FF
     - 12.48% / 12.28%
     - 12.30% / 12.10%
   * - Workload power (mW), of it the macros
     - 38.40, 25.89
     - 38.53, 25.89
   * - Placed instances, hold buffers
     - 43,874, 2,351
     - 43,363, 2,029
   * - LVT / SLVT cells
     - 39 SLVT
     - 781 / 67
   * - Synthesized cells
     - 39,504
     - 39,315
   * - Static IR drop
     - 1.17%
     - 1.17%
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``rtl``: next states proved, compared in random runs
     - 5,708, 603
     - 5,723, 588

Hold at FF is +5.1 ps in both modes, 0.9 ps below 2.1, and shift hold at SS fell from +20.4 to
+12.1 ps, with 322 fewer hold buffers. The gearbox skew, the spread between the lane word
registers and the gearbox registers that the project's clock report measures beside the
crossings, rose from 68.5 to 78.9 ps at SS against 80. The crossing skew at its endpoints, which
the specification limits, is 65.6 ps there. The two mutant survivors are those of 2.1.

Not run in this run: ``scripts/power_up.sh --start-low``, the states with ``rst_n`` low from time
zero, which the hardware can't enter and in which 2.2 fails (2,602 and 2,554 of 6,000 states at 24
and 21 channels, run before this build on the same sources). The hold buffer count is the sum of the four repair stages' RSZ-0032
lines.

CI rehearsal: ``.ci/run`` with an empty HOME in a clean clone of commit 1f96d07 returned 0 in
about 13 minutes, with the power-up check passing on 2.2 and its self-test case failing as planted
(``PASS power_up_enables: stopped with 'assert_one_port_per_address, directed'``).
