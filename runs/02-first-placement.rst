Run 02: first floorplan and placement
=====================================

Commit 173ebce, ``make timing`` (synthesis, floorplan, scan flop replacement, global placement,
detailed placement with port buffers and electrical repair, timing at SS with ideal clocks). The
clean-checkout CI run of the same commit gave identical figures.

Floorplan
---------

The floorplan script sized the core from the synthesized area at 53%::

    floorplan: cells and macros 7579.9 um2, core 151.200 x 94.500 um
    floorplan: SRAM channels 21.08 um inside, 10.54 um at the edges
    floorplan: south band 12.3 um, west strip 5.3 um, upper band 17.2 um
    floorplan: encoder a region 10.5-78.9 x 17.5-46.5 um, 7371 cells, 1095.6 um2, density 55%
    floorplan: encoder b region 81.9-150.4 x 17.5-46.5 um, 7371 cells, 1095.6 um2, density 55%

The encoder regions were meant to sit near 50%. With the macro band (28 um and its halo) and the
upper band taking 47 um of the 94.5 um core, they get 29 um of height and run at 55%. This is the
squeeze that review finding R9 describes. Global placement still converged, so we leave the regions
at 55% for now and watch the congestion at global routing. The floorplan check passed every item
(utilization 53.0%, four N/FN pairs flush north, 2 um keep-outs, 505 pins on their edges, M2 to M7,
6,278 scan flops with the 4 synchronizer flops kept plain).

Placement
---------

Global placement (routability-driven only, since timing-driven placement diverged beside the
encoder regions with GPL-0307) ended with::

    [INFO GPL-0041] Total routing overflow: 30.1848
    [INFO GPL-0042] Number of overflowed tiles: 635 (1.35%)
    [INFO GPL-1014] Final placement area: 6728.03 (+6.98%)

Detailed placement added 335 input and 114 output buffers and fixed 67 slew and 2 capacitance
violations with 310 buffers and 31 resizes, with an average displacement of 0.3 um. The design then
has 41,457 instances (39,141 cells and macros, and 2,316 tap and end cells) at 57% utilization.

Timing
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Target (5% of the period)
   * - clk_fec
     - -22.6 (4 endpoints)
     - -45.0
     - +66.4
     - -83
   * - clk_lane
     - +292.1
     - 0
     - +27.5
     - -42
   * - clk_smp
     - +86.8
     - 0
     - +18.3
     - -167
   * - pclk
     - +364.6
     - 0
     - +51.7
     -

Every clock is within 5% of its period. The worst clk_lane path is a pclk crossing under its
833 ps bound, and the worst path inside clk_lane is +271.2 ps (phase counter to the clk_smp gate
enable). The two crossings that the plan names have room: the gearbox transfer (clk_fec to clk_lane)
+411 ps and the row hand-off (clk_smp to clk_fec) +607 ps. The encoder loop is not among the worst
paths.

The clk_fec miss is one path, from the acquisition run state on the clk_lane branch into the frame
builder's 32-bit frame counter::

    Startpoint: u_clk_rst/acq_running_reg (clocked by clk_lane)
    Endpoint: u_frame_builder/frames_sent[31]_reg (clocked by clk_fec)
    ...
      1598.3   data arrival time
      1575.7   data required time
       -22.6   slack (VIOLATED)

A clk_lane launch gives a clk_fec capture only one clk_lane period, and the counter's carry chain
sat behind the run state. The RTL now counts from the registered slot kind one cycle later (run 06
checks the result).

Not run: clock tree, global routing, and timing at FF.
