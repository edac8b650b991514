royston-ser runs
================

Each row is a run that decided something. Slacks are setup and hold WNS in ps at the SS corner, from
the flow's timing report with ideal clocks, 5% derates and the specification's uncertainties, up to
run 07, and from the sign-off command on extracted parasitics from run 08 on, where the hold column
gives the worst corner. TNS is
in ps. Overflow is the global placer's routing overflow estimate up to run 07, and the global
router's from run 08 on. Area is the design area after the stage, cells and the eight macros (1,872 um2)
together, taps included from the floorplan on.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (worst clock)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 01 first synthesis, C = 24
     - 173ebce
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,542 um2, 38,389 cells
     - ``01-first-synthesis.rst``
   * - 02 first placement
     - 173ebce
     - detailed placement
     - -22.6 (clk_fec)
     - -45.0
     - +18.3 (clk_smp)
     - 30.2 (1.35% of tiles)
     - not run
     - 8,208 um2 (57%), 41,457 instances
     - ``02-first-placement.rst``
   * - 03 bench on the first RTL
     - 9dad86f
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``03-bench-and-mutants.rst``
   * - 04 CI on a clean checkout
     - 173ebce
     - detailed placement, early sign-off
     - -22.6 (clk_fec)
     - -45.0
     - +18.3 (clk_smp)
     - 30.2
     - not run
     - 8,208 um2
     - ``04-ci.rst``
   * - 05 power estimate at placement
     - 173ebce
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``05-power-estimate.rst``
   * - 06 placement after the frame counter change
     - ae0aabe
     - detailed placement
     - +83.0 (clk_smp)
     - 0
     - +17.9 (clk_smp)
     - 27.5 (1.24% of tiles)
     - not run
     - 8,206 um2 (57%), 41,439 instances
     - ``06-placement-after-counter-fix.rst``
   * - 07 idle power after holding the lane CRC
     - 97a62cf
     - detailed placement
     - +138.6 (clk_fec)
     - 0
     - n/a
     - n/a
     - not run
     - 42,996 instances
     - ``07-lane-idle-power.rst``
   * - 08 first full pass and whole sign-off
     - fec6fcb (flow), intermediate lane RTL
     - GDS, whole sign-off (FAIL, 7 checks)
     - +24 (SS, sign-off)
     - 0
     - -7.2 (FF func), -99 (shift)
     - 0 (global route)
     - 0 router violations
     - 46,664 cells, 61.4%
     - ``08-first-full-pass.rst``
   * - 09 rebuild from the committed RTL
     - 64b1c2e (RTL), e1f66f3 (flow)
     - GDS, whole sign-off (FAIL, 7 checks)
     - +35.2 (SS, sign-off)
     - 0
     - -8.0 (FF, both modes)
     - 0 (global route)
     - 0 router violations; routing, drc and lvs failed on shapes that the repair stage dropped
     - 9,237 um2 (64%)
     - ``09-rebuild-from-committed-rtl.rst``
   * - 10 hold at global route, threshold swaps, whole sign-off
     - 64b1c2e (RTL), c33761b (flow)
     - GDS, whole sign-off (FAIL: rtl, sdc, and stale pending rows); RTL freeze
     - +36.5 (SS, sign-off)
     - 0
     - +4.0 (FF, both modes)
     - 0 (global route)
     - 0
     - 9,239 um2 (63.6%), 50,823 instances
     - ``10-hold-at-global-route-and-swaps.rst``
   * - 11 bench for the mutant survivors, usable skew and resets alone
     - on 92e9ed4 (RTL of 64b1c2e with the lane CRC gate)
     - RTL simulation: bench 12 of 12, mutants 28 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``11-bench-mutants-and-resets.rst``
   * - 12 clean rebuild for closure: chains by clock gate, crossing registers levelled, CRC gate,
       setup and macro hold swaps, whole sign-off
     - 498c941 (RTL of 344c723)
     - GDS, whole sign-off (SIGNOFF PASS), every own check passed
     - +22.7 (SS, sign-off)
     - 0
     - +3.2 (FF, both modes)
     - 0 (global route)
     - 0
     - 8,757 um2 (60.3%), 44,397 instances
     - ``12-closure-rebuild.rst``
   * - 13 release 1.1: R26 fix and spare field as an ECO on the 1.0 layout
     - cc8ba98
     - ECO, GDS, whole sign-off (SIGNOFF PASS, and with --release)
     - +22.6 (SS, sign-off)
     - 0
     - +3.2 (FF, both modes)
     - n/a (57 ECO nets, 0 router violations)
     - 0
     - 8,807 um2 (60.6%), 44,865 instances
     - ``13-eco-release-1.1.rst``
   * - 14 release 1.2: F1 fix as a metal-only ECO on the 1.1 layout, on spare gates
     - 5336f86
     - ECO, GDS, whole sign-off (SIGNOFF PASS); the --release run was cut off with the machine
     - +22.0 (SS, sign-off)
     - 0
     - +3.2 (FF, both modes)
     - n/a (37 ECO nets, 0 router violations)
     - 0
     - 8,807 um2 (60.6%), 44,865 instances
     - ``14-eco-release-1.2.rst``
   * - 15 release 1.2: one make signoff from a clean clone on a new machine, --release, views
     - 6607bed
     - 1.0, 1.1 and 1.2 rebuilt, GDS, whole sign-off (SIGNOFF PASS, and with --release)
     - +22.0 (SS, sign-off)
     - 0
     - +3.2 (FF, both modes)
     - n/a (37 ECO nets, 0 router violations)
     - 0
     - 8,807 um2 (60.6%), 44,865 instances
     - ``15-release-1.2.rst``
   * - 16 power breakdown of release 1.2 (run 15's database), 2.0 measuring scripts
     - e4a12f0
     - no build; power at SS and TT on the sign-off parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``16-power-breakdown-1.2.rst``
   * - 17 release 2.0 levers against the baseline (1.2 RTL through the 2.0 flow), nine builds
     - 0e8e098
     - placement, tree and hold repair (flow estimates)
     - +10.1 (rvt20 at placement); -1.4 to +1.4 on clk_fec after the tree, before routing
     - -1.4 at worst
     - +11.7 to +12.0 (FF, flow)
     - n/a
     - n/a
     - 8,441 to 8,718 um2 after the tree
     - ``17-power-levers.rst``
   * - 18 first full build of release 2.0 (development run), sign-off power check only
     - a7d6475
     - detailed route (0 violations), routed repair, fillers; no GDS
     - +22.7 (clk_fec, flow's extraction at SS)
     - 0
     - -28.4 (FF, shift, APB outputs)
     - 0
     - 0 router violations
     - n/a
     - ``18-first-2.0-build.rst``
   * - 19 run 18's shift-mode and clock misses traced; fixes tried on copies of its databases
     - 2047f49
     - shift hold stage on run 18's tree; routed repair rounds on run 18's routed database
     - n/a
     - n/a
     - -28.4 (sign-off's timing group on run 18, FF, shift); +12.1 after the new shift stage
       (FF, placement estimate)
     - n/a
     - n/a
     - n/a
     - ``19-shift-budgets-and-skew-swaps.rst``
   * - 20 clean 2.0 build with run 19's fixes, full sign-off and project checks
     - 6a9d802
     - GDS, sign-off command, project checks
     - +21.3 (clk_fec)
     - 0
     - -5.0 (FF, shift, ``scan_in[6]`` to a word FIFO chain head)
     - 0
     - 0
     - n/a
     - ``20-2.0-build-with-the-fixes.rst``
   * - 21 release 2.0: clean 2.0 build, full sign-off, project checks and ``--release``
     - ac43a3d
     - GDS, sign-off command (SIGNOFF PASS), project checks, release check
     - +21.3 (clk_fec)
     - 0
     - +5.1 (FF, both modes)
     - 0
     - 0
     - 8,603 um2, 43,660 cells
     - ``21-release-2.0.rst``
   * - 22 releases 1.0, 1.1 and 1.2 rebuilt at a 2.0 commit (``make signoff-1.2``)
     - f985cf2
     - 1.0, 1.1 and 1.2 to GDS, their checks, sign-off of 1.2
     - +22.0 (as run 15)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 8,739.7 um2
     - ``22-1.x-rebuild-at-2.0.rst``
   * - 23 first 2.1 build (``make signoff``)
     - 098dc37
     - GDS, sign-off command (clocks failed), project checks (idle share failed)
     - +21.1 (clk_fec)
     - 0
     - +3.7 (FF, shift)
     - 0
     - 0
     - 8,600 um2, 43,605 cells
     - ``23-first-2.1-build.rst``
   * - 24 release 2.1 (``make signoff``)
     - 65a66c3
     - GDS, sign-off command (one hold endpoint and one clock pin failed), project checks (all pass)
     - +26.3 (clk_fec)
     - 0
     - -6.8 (SS, shift)
     - 0
     - 0
     - 8,640 um2, 43,733 cells
     - ``24-release-2.1.rst``
   * - 25 2.1 shift hold and clock slew fixes (``make signoff``)
     - dddda94
     - GDS, sign-off command (seven clock pins at TT failed), project checks (clk_fec skew at FF failed)
     - +27.7 (func)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,647 um2, 43,836 cells
     - ``25-2.1-shift-hold-and-clock-slew.rst``
   * - 26 release 2.1 (``make signoff``)
     - 0dd0525
     - GDS, sign-off command (only the four stale pending rows failed), project checks (all pass); then ``--release`` at a31c389
     - +21.8 (clk_fec)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,650 um2, 43,874 cells
     - ``26-release-2.1.rst``
   * - 27 release 2.1 rebuilt (``make signoff``)
     - 948b78c
     - GDS, sign-off command (SIGNOFF PASS), project checks (all pass); figures equal to run 26
     - +21.8 (clk_fec)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 8,650 um2, 43,874 cells
     - ``27-release-2.1-rebuild.rst``
   * - 28 first 2.2 builds
     - 3e11534, 7b23d4f
     - GDS (first, stopped before sign-off), tree stage (second); clk_fec skew 90.7 ps at SS on the flow's extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``28-first-2.2-builds.rst``
   * - 29 release 2.2 (``make signoff``)
     - b5bf107
     - GDS, sign-off command (SIGNOFF PASS), project checks (all pass), ``--release`` (SIGNOFF PASS)
     - +27.8 (clk_fec)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 8,613 um2, 43,363 cells
     - ``29-release-2.2.rst``
