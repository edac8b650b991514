Run 24: release 2.1 from one make signoff in a clean clone, two endpoints open
=============================================================================

Run 24 is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 65a66c3, with the
idle-safe encoder branch repair and the clock slew settings that run 23 led to. A first attempt
at commit 2138136 was stopped after its tree stage, which had left one lane register on an inner
tree net at 87.7 ps (SS estimate); the clock stage's pin slew repair that followed (commit 65a66c3)
moved that register to a leaf. The build reached GDS in 45 minutes and the sign-off command and
the project's scripts about 38 more. The sign-off command gave SIGNOFF FAIL on one endpoint and one
clock pin, and every project script passed.

Sign-off
--------

::

    FAIL  slack        37 of 39 items passed, 174 s
            fail hold/shift/SS: -0.006834 ns (at least 0), scan_in[9] to g_lane[2].u_lane_tx/scrambler[34]_reg/SI; 1 of 13049 endpoints miss, by 0.006834 ns in all
            fail hold/shift/TT: -0.001882 ns (at least 0), scan_in[9] to g_lane[2].u_lane_tx/scrambler[34]_reg/SI; 1 of 13049 endpoints miss, by 0.001882 ns in all
    FAIL  clocks       17 of 19 items passed, 563 s
            fail slew/func/TT: 71.465 ps (at most 60), u_rs_encoder_pair/u_encoder_a/parity[297]_reg/CLK; 1 of 6308 pins over
            fail slew/shift/TT: 71.465 ps (at most 60), u_rs_encoder_pair/u_encoder_a/parity[297]_reg/CLK; 1 of 6308 pins over
    SIGNOFF FAIL royston_ser-21 (not signed off): 25 passed; failed: slack, clocks

With the four items in ``signoff/pending`` the verdict reads SIGNOFF OPEN, so release 2.1 is not
signed off. The project's scripts:

::

    CLOCK EDGES PASS
    IDLE POWER PASS: 13.22% at SS (limit 15%), build/r21/flow/9_final.odb (routed, clocks propagated)
    PASS  SLVT share: 0.1% of cells, limit 28%
    SCAN PASS: 16 chains, 4214 bits checked
    X-CHECK PASS
    FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt
    POWER REPORT PASS
    spare report: PASS
    CHANNELS 21 PASS

``scripts/clock_report.tcl`` passed every item at SS and FF. ``make views`` from the clone on the
same database passed every view check, with the model within 30 ps of the block at SS and FF.

Shift hold at SS
----------------

The miss is the path from the ``scan_in[9]`` port through its input buffer to the scan input of
the first register of a chain. The SS round of the routed repair swapped that register's leaf
buffer (``clkbuf_leaf_15_g_lane[0].u_lane_tx/clk_regs``) to RVT for skew within clk_fec, which
took its clock 6.8 ps past the data at SS in shift mode. The repair's shift-mode hold rounds look
at FF alone, where this path holds at +4.3 ps. The next build needs the skew pass to keep shift
hold at SS, or the port path a delay cell, before detailed routing.

Clock slew at TT
----------------

One encoder A parity register reads 71.5 ps at TT against 60. The tree stage read it at 45.4 ps
(SS estimate), under the 48 ps limit of ``flow/royston_ser/setup_2.1.tcl``, and routing lengthened
its leaf net. Run 23's 15 pins over the limit fell to this one. No stage after routing checks
clock slew at TT, and a threshold swap of its leaf is too small (run 23: 77.4 to 74.7 ps), so the
next build needs a TT slew check at global route with the pin moved to another leaf there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 21)
     - 2.1 (run 24)
   * - Setup, func SS / TT / FF (ps)
     - +21.3 / +269.6 / +320.7
     - +26.3 / +286.5 / +334.3
   * - Hold, func SS / TT / FF (ps)
     - +27.4 / +15.3 / +5.1
     - +34.3 / +17.1 / +6.5
   * - Hold, shift SS / TT / FF (ps)
     - +15.7 / +10.9 / +5.1
     - -6.8 / -1.9 / +4.3
   * - Worst clock slew at TT (ps)
     - under 60
     - 71.5
   * - Insertion at SS, clk_lane / clk_fec / clk_smp (ps)
     - 321.8 / 400.8 / 376.7
     - 314.7 / 401.9 / 361.3
   * - Skew within clk_fec, SS / FF (ps)
     - 68.0 / 57.6
     - 69.9 / 78.5
   * - Worst crossing skew, SS (ps)
     - 69.1 (clk_lane to clk_fec)
     - 68.8 (clk_fec to clk_lane)
   * - Idle standard cells at SS (mW), share
     - 2.448, 12.92%
     - 2.509, 13.22%
   * - Workload standard cells at TT (mW)
     - 12.26
     - 12.50 (38.385 less 25.889)
   * - Placed instances, hold buffers
     - 43,660, 2,350
     - 43,733, 2,209
   * - Static IR drop
     - 1.17%
     - 1.17%
   * - Mutants, coverage
     - 28/30, 20/20; 100 / 98.4%
     - 28/30, 20/20; 100 / 100%

Idle share rose 0.30 points over 2.0, mostly the larger leaves (687 tree buffers against 610 in
run 23) on the branches that run in idle. It stays under 2.0's own targets (``POWER REPORT PASS``).
