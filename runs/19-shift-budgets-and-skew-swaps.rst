Run 19: run 18's two misses traced, and the fixes tried on its databases
=========================================================================

Run 19 reads run 18's databases (``build/r20/flow`` of run 18) to find why its shift-mode APB
outputs missed hold and why its clock items moved between the tree stage and the routed
database, and tries each fix on copies of those databases. It builds no new layout. The fixes are
in commit 2047f49 and go into the next full build; the scripts here are the flow's stage
scripts of that commit, run by hand on copied databases at 4 to 8 threads.

Shift-mode hold at the APB outputs
----------------------------------

The sign-off command's timing group on run 18's final database
(``signoff run signoff/royston_ser_20.toml --only timing``) agrees with the flow: 36 of 39 slack
items pass, and ``output_hold/shift`` fails at every corner, each time from
``u_csr_apb/apb_prdata[16]_reg`` to ``apb_prdata[16]``:

::

    fail output_hold/shift/SS: -0.006832 ns (at least 0), ...; 7 of 130 endpoints miss
    fail output_hold/shift/TT: -0.019731 ns (at least 0), ...; 34 of 130 endpoints miss
    fail output_hold/shift/FF: -0.028418 ns (at least 0), ...; 34 of 130 endpoints miss

The path at FF launches from the pclk tree at 155.4 ps and is captured against the budgets'
reference register, an encoder register at 241.9 ps: the pclk branch arrives about 100 ps
before the mean over every register, which is where the shift-mode budgets count from. Two
causes were found.

- The flow balances the pclk branch for shift mode in the shift hold stage (6.3), with
  ``arrival_max_rise`` at each clock pin. With ``scan_mode`` free, as the flow's shift sessions
  leave it, that property also holds the unclocked arrival through the clock muxes' select
  inputs: on run 18's ``6_3_shift.odb`` (FF, placement estimate) it read 289.8 ps at
  ``u_csr_apb/apb_prdata[8]_reg/CLK``, whose clock arrived at 156.9 ps. The stage therefore
  found the branch balanced after 2 delay cells.
- The global-route hold stages read the constraints before any parasitics, and the port
  budgets take as reference the register nearest the mean arrival at that moment. On run 18's
  ``7_2_hold.odb`` with the global route's parasitics, the shift constraints read first chose
  ``u_clk_rst/lane_enable_reg`` and the APB outputs read +12.0 ps; read after the parasitics,
  they chose ``u_rs_encoder_pair/u_encoder_b/parity[7]_reg`` and read -34.6 ps. The repair at
  global route therefore saw no miss.

Fixes (settings ``pclk_shift_reference all`` and ``constraints_after_parasitics 1``, 2.0 only):
the pclk branch is measured by its propagated clock arrivals alone and balanced to the mean
over every register's clock pin (the macros' left out, as in the budgets), and the hold stages
read the constraints after their parasitics. The shift stage on a copy of run 18's
``6_2_hold.odb`` then added 8 delay cells (pclk mean 279.8 ps against 284.9 ps over every
register, FF, placement estimate), and its hold repair inserted 512 buffers for 361 endpoints,
where run 18's inserted 1,629 for 360; its hold after repair was +12.1 ps. This answers run
18's open question on the shift hold buffers, as far as this stage shows; the routed figures come
with the next full build.

Clock items between the tree stage and the routed database
----------------------------------------------------------

Each register clock pin's latest arrival at SS was read on run 18's ``6_1_cts.odb`` (placement
estimate, the tree stage's view) and on its ``9_final.odb`` with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Branch (pins)
     - Tree stage, min / mean / max (ps)
     - Routed, min / mean / max (ps)
     - Routed less tree stage, min / mean / max (ps)
   * - clk_lane (251)
     - 296.1 / 304.7 / 315.5
     - 299.4 / 308.8 / 317.4
     - 0.0 / +4.1 / +7.7
   * - clk_fec, lane side (702)
     - 341.0 / 353.9 / 369.1
     - 334.6 / 348.4 / 366.2
     - -10.0 / -5.5 / -1.6
   * - clk_fec, encoder branch (4,104)
     - 324.3 / 375.5 / 393.9
     - 310.1 / 378.8 / 404.4
     - -14.4 / +3.3 / +24.4
   * - clk_smp (1,167)
     - 318.3 / 351.7 / 374.0
     - 324.2 / 363.9 / 400.9
     - -6.8 / +12.1 / +34.9

- The routed repair's leakage recovery had sent the tree builder's ``delaybuf_0_`` on the
  clk_smp branch from LVT to RVT (50.3 to 67.7 ps). It was the only clock cell among the 130
  cells whose master changed there; the recovery skipped cells named ``clkbuf*`` and
  ``clock_*`` but not ``delaybuf*``. It now skips every cell whose output is on the clock
  network.
- The frame builder's counter leaves (behind the new ``u_gate_counters``) arrived 13 to 14 ps
  earlier when routed, and the leaves of word FIFO entry 11 23 ps later (its gate's input net
  grew from 19.0 to 25.3 fF and the gate's delay from 46.9 to 68.5 ps).

Fix (setting ``eco_clock_skew_target 70``, 2.0 only): the first routed repair round, at SS,
swaps clock cells by one flavour on the extracted database. Every register that sets a
domain's skew or a crossing's skew beyond 70 ps (the domains and register pairs of
``scripts/clock_report.tcl``) has the nearest clock cell ahead of it that can move swapped
faster if it is late or slower if it is early. A cell moves one way only, a cell with
registers wanted both ways stays, and no register is taken past its domain's ceiling (328 ps
on clk_lane, 405 ps on the divided clocks). A swap keeps footprint and pins, so no wire changes.

On a copy of run 18's ``8_route.odb``, the three routed repair rounds with the fixes above:

::

    eco: clock skew swaps over 6225 clock pins and 1925 crossing pairs, target 70 ps
    pass 0: 99 late and 95 early pins; worst clk_fec=94.3, clk_lane>clk_fec=94.5, clk_lane>clk_smp=82.0, clk_fec>clk_lane=72.1, clk_smp>clk_lane=70.5
    pass 1: 5 late and 69 early pins; worst clk_fec=87.7, clk_lane>clk_fec=76.2, clk_lane>clk_smp=65.3
    pass 2: 0 late and 64 early pins; worst clk_fec=78.6, clk_lane>clk_fec=69.6
    pass 3: 0 late and 0 early pins; worst clk_fec=69.7, clk_lane>clk_fec=69.6, clk_lane>clk_smp=65.3

25 clock cells moved: 12 leaf or inner buffers of the encoder and clk_smp branches to SLVT, and
the frame builder's counter gate, its 9 buffers and 3 buffers of lane 0's gearbox tree to RVT.
The FF rounds after it swapped nothing. ``scripts/clock_report.tcl`` on the result (SS, the
flow's extraction) passed every item:

::

    PASS  clk_lane insertion: 317.4 ps at SS over 252 clock pins, limit 350 ps
    PASS  clk_fec insertion: 404.4 ps at SS over 4806 clock pins, limit 420 ps
    PASS  clk_fec skew: 69.7 ps (334.6 to 404.4), limit 80 ps
    PASS  clk_smp insertion: 376.0 ps at SS over 1175 clock pins, limit 420 ps
    PASS  clk_smp skew: 55.0 ps (321.0 to 376.0), limit 80 ps
    PASS  clk_lane to clk_fec crossing skew: 69.6 ps over 49 paths to 29 endpoints
    PASS  clk_lane to clk_smp crossing skew: 65.3 ps over 446 paths to 431 endpoints
    PASS  clk_fec to clk_lane crossing skew: 63.5 ps over 259 paths to 115 endpoints
    PASS  clk_smp to clk_lane crossing skew: 62.0 ps over 290 paths to 34 endpoints
    PASS  clk_smp to clk_fec crossing skew: 34.8 ps over 881 paths to 353 endpoints

That database still has run 18's shift-mode miss (-28.1 ps at FF after the rounds), since its
pclk branch was built before the fix; neither fix was run through routing here.

What was not run
----------------

No layout was built, and the sign-off command ran only its timing group, on run 18's own final
database. The power of the swapped clock cells was not measured.
