Run 15: release 1.2 in one make signoff from a clean clone
===========================================================

Run 15 is the release run of 1.2. It repeats run 14 without pulls: a clean clone of commit 6607bed
on a new machine, with an empty build folder, and one command::

    make signoff THREADS=12 RECORD=1

which built the 1.0 database, checked it against run 12, made the 1.1 ECO, held the 1.1 layout to
run 13's fingerprints, made the 1.2 ECO and ran the whole sign-off command and the project's
scripts (204 minutes in all). ``signoff run --release`` and ``make views`` followed on the same build
folder. Run 13's databases were not on this machine, so the 1.1 layout was held to the fingerprints
that run 14 wrote from run 13's own DEF and GDS (``runs/14-fingerprints-1.1.txt``).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time at 12 threads
     - Result
   * - 1.0 database to GDS
     - 76 min
     - ``BASE CHECK PASS: 24 figures equal to run 12's`` (cells, registers, area, slacks of both
       modes at three corners, clock insertion and skew, idle power), checked before the 1.1 ECO
   * - 1.1 ECO to GDS
     - 41 min
     - ``held wires: PASS, 45276 nets unchanged, 2 special nets unchanged, 1 listed nets gained
       only patches, 57 ECO nets routed``, and three repair rounds of ``eco: 0 threshold swaps``
   * - 1.1 layout against run 13
     - under 1 min
     - ``FINGERPRINT PASS: 40 entries equal to runs/14-fingerprints-1.1.txt``
   * - 1.2 ECO to GDS
     - 32 min
     - ``eco route: guides kept on 37 nets, taken off 45301``; ``held wires: PASS, 45301 nets
       unchanged, 2 special nets unchanged, 0 listed nets gained only patches, 37 ECO nets routed``;
       three rounds of ``eco: 0 threshold swaps``
   * - 1.2 fingerprints
     - under 1 min
     - 13 of 40 entries changed against 1.1 (M1 to M7, V1 to V6); all 40 equal to run 14's
       ``runs/14-fingerprints-1.2.txt``
   * - sign-off and the project's scripts
     - 53 min
     - ``SIGNOFF PASS royston_ser-eco12: 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record``, and every project script passed (below)
   * - ``signoff run signoff/royston_ser_eco12.toml --release -j 12``
     - 25 min
     - ``SIGNOFF PASS royston_ser-eco12: 30 passed; not applicable: antenna, rebuilt, levels,
       faults``, with ``record 18 of 18 items passed`` against the rows in ``runs/signoff.csv``
   * - ``make views VIEWS_FROM=build/eco12/flow``
     - 13 min, beside the release run
     - every view written and checked; the model checks give every port figure within 30 ps of the
       block's (``the SS model gives every figure within 30 ps of the block's``, and the same at
       FF), and the interface tables equal run 14's

So the 1.2 layout of run 15 is the layout of run 14, entry for entry, and every figure of run 14's
record stands for it. The sign-off command and the project's scripts gave the same figures as in
run 14, and ``--record`` wrote the same 16 rows into ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
   * - Setup, func SS / TT / FF; shift SS / TT / FF
     - +22.0 / +262.7 / +321.5 ps; +6148.9 / +6311.3 / +6401.8 ps
   * - Hold, func SS / TT / FF; shift SS / TT / FF
     - +11.8 / +13.5 / +3.2 ps; +23.4 / +19.0 / +3.2 ps
   * - Insertion at SS, clk_lane / clk_fec / clk_smp
     - 339.9 / 406.3 / 411.7 ps (limits 350 and 420)
   * - Insertion at FF
     - 190.4 / 246.1 / 241.5 ps
   * - Skew within each domain, SS / FF
     - clk_lane 27.1 / 23.4, clk_fec 68.9 / 66.5, clk_smp 65.5 / 52.2 ps
   * - Skew at crossings, SS / FF
     - clk_lane to clk_smp 78.1 / 61.4 (446 paths to 431 endpoints), clk_lane to clk_fec 62.6 /
       44.4 (49 paths to 29 endpoints), clk_fec to clk_lane 55.5 / 37.7, clk_smp to clk_lane
       51.3 / 29.2, clk_smp to clk_fec 45.1 / 32.9 ps
   * - Idle share, SS / TT / FF
     - 14.62% (3.023 of 20.678 mW) / 12.98% / 12.79%
   * - Power on the workload (TT), static IR drop
     - 39.29 mW (25.89 mW the macros, estimate), 1.17% (8.2 mV)
   * - Placed instances, cell area, utilization
     - 44,865, 6,867.1 um2, 60.6% with the macros
   * - Wire length, router violations
     - 381,114 um, 0
   * - Synthesized cells, logic cells (size check)
     - 39,331, 36,886
   * - Mutants, all / control; coverage
     - 29 of 30, 20 of 20; 100% of lines, 99.6% of branches
   * - SLVT share
     - 0.2% (78 of 44,865 cells)
   * - Scan, four-state reset, clock edges
     - ``SCAN PASS: 16 chains, 4224 bits checked``, ``X-CHECK PASS``, ``CLOCK EDGES PASS``
   * - Spares
     - ``spare report: PASS``, 10 in use; the farthest register from a free spare of its type is
       30.6 um (dff)

The frozen check
----------------

``[frozen]`` starts at the 1.1 database of this build and keeps ports, base layers, clock tree, pins,
pin order, outline and the layers V7, M8, V8, M9, V9 and Pad, with no exception: ``frozen 12 of 12
items passed``, with 0 cells added, 0 removed, 0 moved and 0 resized, and 43 nets rerouted (the 37
nets that the change routed and the six marker nets that it removed; no clock net), as in run 14.

Not run or open
---------------

- Run 13's databases were not on this machine, so run 15 could not compare its 1.1 rebuild with
  them byte for byte, as run 14 did. It held the rebuild to the fingerprints that run 14 wrote from
  them (the placed components and every GDS layer), and every entry matched.
- The worst-path excerpts of run 15 equal ``runs/14-worst-paths.txt`` but for the commit in the
  header, so they are not committed again.
- A clean-clone ``.ci/run`` of 6607bed with an empty HOME passed in 22.2 minutes on this machine,
  at low priority beside the build, and one of ce3708e (this record's first commit) in 21.9
  minutes with the machine to itself; the selftest passed 31 of 31 in both.
- The open items of release 1.2 stand as the README lists them: hold at FF is +3.2 ps at the SRAM
  write-data pins, the clk_lane to clk_smp crossing skew is 1.9 ps inside its limit, idle power
  0.38 points, and clk_lane insertion 10.1 ps.
