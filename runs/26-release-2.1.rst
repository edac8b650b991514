Run 26: release 2.1 from one make signoff in a clean clone, every item met
========================================================================

Run 26 is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 0dd0525, with run
25's fixes and the two that run 25 led to: a delay cell behind an inner clock gate whose registers
lead their branch's mean by more than 25 ps at the tree stage, and a routed pass that swaps the
driver of a clock pin over 62 ps at SS one flavour faster. The build reached GDS in 38 minutes
and the sign-off command and the project's scripts took 36 more.

The sign-off command failed only on the four rows of ``signoff/pending`` that run 24 had left for
shift hold and clock slew, since nothing failed under them any more. Every project script passed.
The rows were then removed (commit a31c389), and ``signoff run signoff/royston_ser_21.toml
--release`` on the same build gave the verdict below.

Sign-off
--------

::

    FAIL  slack        39 of 41 items passed, 137 s
            fail pending/hold/shift/SS: nothing fails under the pending row royston_ser-21:slack:hold/shift/SS: remove the row
            fail pending/hold/shift/TT: nothing fails under the pending row royston_ser-21:slack:hold/shift/TT: remove the row
    FAIL  clocks       19 of 21 items passed, 538 s
            fail pending/slew/func/TT: nothing fails under the pending row royston_ser-21:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row royston_ser-21:clocks:slew/shift/TT: remove the row
    SIGNOFF FAIL royston_ser-21 (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/royston_ser_21.toml --release -j 12`` at a31c389, on the same build, with the
locked limits compared:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 178 s
    PASS  clocks       19 of 19 items passed, 478 s
    PASS  rtl          7 of 7 items passed, 1184 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS royston_ser-21: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts on the same build:

::

    PASS  clk_fec skew: 66.9 ps (326.8 to 393.7), limit 80 ps              (SS)
    PASS  clk_fec skew: 72.1 ps (178.0 to 250.1), limit 80 ps              (FF)
    CLOCK EDGES PASS
    IDLE POWER PASS: 13.27% at SS (limit 15%), build/r21/flow/9_final.odb (routed, clocks propagated)
    PASS  SLVT share: 0.1% of cells, limit 28%
    SCAN PASS: 16 chains, 4214 bits checked
    X-CHECK PASS
    FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt
    POWER REPORT PASS
    spare report: PASS
    CHANNELS 21 PASS

``scripts/clock_report.tcl`` passed every item at SS and FF. The worst paths of each mode and
corner are in ``runs/26-worst-paths.txt``.

What the two new fixes did
--------------------------

The frame builder's counter gate got one BUFx8 on its output, which took its 64 registers from
39.7 to 10.6 ps ahead of the encoder branch's mean at the tree stage. Routed, clk_fec's skew read
71.5 ps at SS before the repair's skew swaps (95.8 ps in run 25), and the swaps moved 11 clock
cells to finish at 66.9 ps, against 33 cells in run 25. At FF clk_fec reads 72.1 ps (86.2 ps in run
25, 78.5 ps in run 24).

No clock pin read over 62 ps at SS on the flow's extraction, so the new slew pass swapped nothing.
The clk_lane crossing leaf stayed on LVT, as the skew swaps' slew bound left it, and the worst
clock pin reads 56.1 ps at TT at sign-off (61.1 ps in run 25).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 24
     - run 26
   * - Setup, func SS / TT / FF (ps)
     - +26.3 / +286.5 / +334.3
     - +21.8 / +248.3 / +332.3
   * - Hold, func SS / TT / FF (ps)
     - +34.3 / +17.1 / +6.5
     - +43.6 / +19.8 / +6.0
   * - Hold, shift SS / TT / FF (ps)
     - -6.8 / -1.9 / +4.3
     - +20.4 / +14.5 / +6.0
   * - Worst clock slew at TT (ps)
     - 71.5
     - 56.1
   * - Insertion at SS, clk_lane / clk_fec / clk_smp (ps)
     - 314.7 / 401.9 / 361.3
     - 302.3 / 393.7 / 362.9
   * - Skew within clk_fec, SS / FF (ps)
     - 69.9 / 78.5
     - 66.9 / 72.1
   * - Worst crossing skew, SS (ps)
     - 68.8 (clk_fec to clk_lane)
     - 69.4 (clk_lane to clk_fec, and clk_fec to clk_lane)
   * - Idle standard cells at SS (mW), share
     - 2.509, 13.22%
     - 2.523, 13.27%
   * - Workload standard cells at TT (mW)
     - 12.50
     - 12.51 (38.404 less 25.889)
   * - Placed instances, hold buffers
     - 43,733, 2,209
     - 43,874, 2,351
   * - SLVT cells
     - 34
     - 39
   * - Static IR drop
     - 1.17%
     - 1.17%

Setup at SS fell from +26.3 to +21.8 ps, on the path from the training sequencer's word state into a
lane word register of lane 4, which the FEC lane branch times in one clk_fec period. It stays
above the +15 ps that 2.0 keeps. Of the 142 extra hold buffers, 161 more come from the shift-mode
repair at global route (193 against 32), where the scan inputs now get extra hold, 4 more from the
functional one (92 against 88) and 23 fewer from the repairs after the tree (2,066 against 2,089). Idle share rose by 0.05 points.
