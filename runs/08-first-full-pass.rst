Run 08: first full pass to GDS and the first whole sign-off run
===============================================================

The flow of commit fec6fcb (scan stitching, clock trees, hold repair, global and detailed routing,
fill, GDS) ran on a netlist synthesized at 08:19 UTC from the RTL of that time. Its ``lane_tx.sv``
and ``train_seq.sv`` were an intermediate version of the lane CRC change that run 07 describes, so
the routed database is older than the committed RTL. Two steps were done by hand on the routed
database and are not yet reproduced by the flow: the final stage and the GDS were run directly
(a rebuild would have resynthesized), and 8 nets that had the names of their own buffer instances
(``clock_macro_N``) were renamed, because Yosys in the sign-off command stopped on them. The block
clock file now names those nets apart. ``make signoff`` rebuilds everything from the committed RTL.

Stages
------

Scan stitching: 16 chains by location, each within one clock branch, no chain ending on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Branch
     - Chains and flops
     - Ports
   * - clk_fec encoder branch
     - 9 x 456
     - 0 to 8
   * - clk_fec lane branch
     - 2 x 351
     - 9, 10
   * - clk_lane branch
     - 1 x 250
     - 11
   * - pclk
     - 1 x 77
     - 12
   * - clk_smp
     - 384, 384, 383
     - 13 to 15

``scripts/scan_shift_sim.sh`` shifted a pattern through all 16 chains of the stitched database in
Icarus: ``SCAN PASS: 16 chains, 4228 bits checked``. With one chain length off by one in the chain
report it failed, and named the length that would fit.

Clock trees: the tree builder got the gate outputs and pclk as its nets, since given the root net it
treated the gates as macros and put about 300 ps of delay in front of the divided gates. The SRAM
clock pins (25 fF each) were detached before the tree and given a BUFx12f each afterwards. Branch
balance with 15 delay cells, SS estimate, min to max in ps:

.. list-table::
   :header-rows: 1

   * - Branch
     - After the tree
     - After balance
   * - clk_lane
     - 228 to 269
     - 280 to 321
   * - clk_fec lane branch
     - 284 to 311
     - 332 to 360
   * - clk_smp
     - 296 to 349
     - 345 to 398
   * - clk_fec encoder branch
     - 354 to 418
     - 357 to 421

On this estimate the encoder branch's insertion is 421 ps against 420, and the clk_fec spread 89 ps
against 80. Most of its flops sit behind a second gate (word FIFO entries, frame builder rows).

Hold: with SS and FF loaded together, the divided clocks took the slow latency at FF and showed about
80 ps of false hold violation on every clk_fec and clk_smp path. Hold was therefore repaired in a
session with only the fast libraries (margin 10 ps), and setup in a slow one. Hold repair added
5,147 buffers at 2,852 endpoints.

Routing: global routing had no overflow on any layer (M2 49%, M3 39%, M4 39%, 442,277 um). At global
route clk_fec setup was -34.5 ps at 20 endpoints, and +26.4 ps after repair. Detailed routing went
from 14,587 to 2,519, 1,957, 37 and 0 violations in four iterations. ASAP7 has no antenna rules.
The final design has 46,664 cells (6,284 scan flops, 5,364 hold buffers, 841 clock buffers, 27 SLVT
cells) with the 8 macros and 2,331 tap cells, at 61.4% utilization.

Sign-off
--------

``signoff run signoff/royston_ser.toml`` whole, on that database: SIGNOFF FAIL, 22 checks passed,
7 failed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - SS
     - +0.024
     - +0.013
   * - TT
     - +0.287
     - +0.003
   * - FF
     - +0.336
     - -0.007

Passed: lock, design, bench, coverage, mutants, gatesim, size (39,900 synthesized cells against
96,000 planned), equiv, placement, macros, grid, routing, power (39.4 mW), ir (1.17%, 8.2 mV),
drc (no marker outside the rules that stock blocks break), lvs, corners, parasitics, clocks
(latency 0.489 ns, skew 0.259 ns as the command measures them, slew 43 ps), constrained,
exceptions, goals.

Failed, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, hold/func/FF
     - -7.2 ps, 46 endpoints
     - mostly scan inputs; hold repaired on placement estimates
   * - slack, hold/shift and output_hold/shift
     - up to -99 ps, and -72 ps at 34 ``apb_prdata`` ports
     - in shift mode both clocks are scan_clk and the pclk tree is about 220 ps earlier; the flow
       does not time shift mode yet
   * - electrical, slew
     - 38 pins, worst 0.345 ns against 0.32
     - the inputs of the lane_tx ``word_upper`` buffers
   * - sdc
     - scan ports in ``func`` without a budget
     - the configuration lacked the entry; added since
   * - rtl
     - 62 registers and 1 reset differ
     - the layout is older than the RTL
   * - structure
     - 21 unread inputs
     - ``apb_paddr[1:0]`` and unused ``apb_pwdata`` bits, not yet listed
   * - crossings
     - 191 crossings without an entry
     - no ``[[crossing]]`` entry is written yet
   * - record
     - no row in ``runs/signoff.csv``
     - no run recorded yet

The project's clock report (``scripts/clock_report.tcl``) on this database with the sign-off
command's extracted parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - clk_lane insertion / skew
     - 320.6 / 40.5
     - 178.9 / 26.3
     - 350 / 80
   * - clk_fec insertion / skew
     - 426.3 / 91.5
     - 241.4 / 60.8
     - 420 / 80
   * - clk_smp insertion / skew
     - 385.8 / 39.9
     - 225.5 / 35.4
     - 420 / 80
   * - row hand-off skew
     - 59.8
     - 39.3
     - 80
   * - gearbox skew
     - 83.2
     - 49.7
     - 80

The clk_fec insertion and skew and the gearbox skew miss at SS, and are listed in
``signoff/pending``. The second gates inside the word FIFO and frame builder add a gate delay to
most clk_fec flops and not to the others.

Not run: the idle power script on this final database, the scan shift simulation on the routed
netlist (it ran on the stitched placed database), and a rebuild from the committed RTL.
