Run 18: the first full build of release 2.0
============================================

Run 18 is the first build of the 2.0 sources (the two 1.x patches and ``power/clock_gating.patch``)
with the 2.0 settings, at 12 threads in ``build/r20``. Synthesis to detailed placement ran as
``make r20-final THREADS=12`` in the working tree of commit 8c0dae2. The settings file changed
after that (comments and the routed-repair margins), and every stage's stamp holds it, so make
would have started again from synthesis; the tree stage and everything after it were therefore
run by hand on the same folder, with the same stage scripts and environment as the Makefile's
rules (``FLOW_BUILD=build/r20/flow``, ``FLOW_SETTINGS=flow/royston_ser/setup_2.0.tcl``,
``THREADS=12``), from the scripts of commit f2322b2. It is a development run, not the release run,
which is one ``make signoff THREADS=12`` from a clean checkout.

The spare field
---------------

The spare field, new in the flow, stopped three runs before this one got through:

::

    Error: detail_place.tcl, 32 840 supply pins are not connected
    FAIL  scan flops: spare_lane_0_dff (DFFHQNx1_ASAP7_75t_R); spare_lane_1_dff ...
    Error: clock_tree.tcl, 45 clock: no root for spare_lane_0_dff/CLK

The first two came from clean-clone CI rehearsals and the third from run 18's first tree stage.
The spares are dont_touch, so ``global_connect`` skipped them, and the field now joins each spare's
supplies as it places it. The spare flops are plain by design (clock tied low), so the floorplan
check counts them apart, and the branch pin list of the tree stage leaves them out, as the clock
report does.

The tree
--------

The tree stage ran four times on run 18's placement, each time with the change that the one
before showed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Crossing registers
     - Result at the tree stage (SS, estimate)
   * - 1
     - late ones moved one buffer up, up to twice
     - 14 registers moved onto the trunk net above leaf 5 took the encoder branch's latest
       register from 393 to 447 ps and its spread to 124 ps
   * - 2
     - late ones moved to a leaf within 40 um
     - insertion 315.5 / 393.9 / 374.0 ps; clk_lane to clk_fec crossing 94.8 ps and clk_fec to
       clk_lane 89.2 ps, both set by ``u_clk_rst/enc_reset_reg`` at 391 ps, beside the root and far
       from every encoder leaf
   * - 3
     - as 2, and the clk_lane crossing registers raised to 322 ps with BUFx2 delay cells
     - the one BUFx2 that went in took its leaf net of 11 registers from 298 to 342 ps, over the
       328 ps ceiling; the BUFx2 form was taken out again
   * - 4
     - as 2, with 100 um for the domain resets beside the root
     - enc_reset moved from 393 to 382 ps; clk_lane to clk_fec 93.0 ps (``slot_cycle[3]`` into
       ``u_frame_builder/cycle_seen[3]``), clk_fec to clk_lane 79.6 ps, clk_lane to clk_smp 76.3 ps

So on the 2.0 netlist the lane branch (296 to 316 ps) sits too early for the encoder branch's late
registers (up to 394 ps), where run 17's tree20g, on rvt20's netlist, had 62 ps. The larger
clusters gave the 2.0 netlist's encoder branch a spread of 70 ps, against 55 ps on rvt20's.
Attempt 4 went on to routing, for the back-end stages and the routed power; its crossings are
known to miss.

A fifth tree stage on the same placement (``build/tree20i``, 4 threads) also moved the clk_lane
crossing registers, before any delay cell, to the latest lane leaf within 40 um that no inner gate
stands above (``releaf_lane_crossings``). It moved 27 of the 77, and at the tree stage every clock
item passed: insertion 318.7 / 393.9 / 374.0 ps, clk_fec skew 69.6 ps, and the crossings 72.5
(clk_lane to clk_fec), 74.8 (clk_fec to clk_lane), 62.2, 66.1 and 34.7 ps. The two clk_fec
crossings are inside 1.2's 78.1 ps by only 3 to 6 ps, less than the tree stage's estimate and
sign-off have differed by (clk_lane insertion read 12 ps later at sign-off in 1.x), so the setting
goes into the next build rather than closing the item. Routing went on from attempt 4, which was already in global
route.


Routing and the routed repair
-----------------------------

Global routing had no overflow (31% of the M2 to M7 resources used), and detailed routing ended
with 0 violations (15,168, 2,570, ..., 14, 4, 0 over its iterations). The routed repair's SS round
sent 104 cells one flavour slower for leakage and took 4 back, so the placement-stage recovery had
already left few LVT cells with slack; its FF rounds swapped nothing. On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Run 18
   * - Setup at SS, clk_fec / clk_smp / clk_lane
     - +22.7 / +25.1 / +123.5 ps
   * - Hold at FF, func
     - +6.4 ps (clk_smp)
   * - Hold at FF, shift
     - -28.4 ps at 34 endpoints, every one an APB output port (``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``)
   * - Insertion at SS, clk_lane / clk_fec / clk_smp
     - 317.4 / 404.4 / 400.9 ps
   * - Skew at SS, clk_fec within its domain; crossings
     - 94.3 ps; clk_lane to clk_fec 94.6, clk_lane to clk_smp 97.4, clk_smp to clk_lane 86.0,
       clk_fec to clk_lane 72.1 ps
   * - Hold buffers
     - 3,544 at sign-off's count

The shift-mode misses at the APB outputs appeared only after detailed routing: the global-route
repair left shift hold at +10.7 ps (from -3.1 ps at 4 endpoints), and the routed database's
extraction read -28.4 ps at the 34 APB outputs. The port budgets in shift mode count from the mean
clock arrival over every register, while the pclk branch is balanced for shift mode to clk_lane's
mean, and 2.0's later divided branches moved the first away from the second; why routing moved the
outputs by 39 ps more was not found. The
clock misses are attempt 4's, as the tree stage showed.

Power
-----

The sign-off command's power check alone (``signoff run signoff/royston_ser_20.toml --only power``)
on run 18's final database gave ``power_mw`` 38.270 with the macros at 25.888, so 12.382 mW of
standard cells on the workload at TT, against 1.2's 13.404 mW and the 12.7 mW target:

.. list-table::
   :header-rows: 1

   * - Sign-off power at TT, workload
     - 1.2 (run 15)
     - 2.0 (run 18)
   * - Standard cells
     - 13.404 mW
     - 12.382 mW
   * - Clock tree
     - 2.113 mW (838 cells)
     - 1.537 mW (610 cells)
   * - Encoders A and B
     - 5.261 mW
     - 5.111 mW
   * - Hold buffers
     - 0.364 mW (3,373)
     - 0.346 mW (3,544)
   * - Leakage
     - 0.028 mW
     - 0.010 mW

This database misses clock targets, so the figure is not the release's; it shows what the levers
give on a routed 2.0 layout.

The 2.0 idle script on the same database, with the flow's SS extraction (``9_final.spef``; the
sign-off command's parasitics were not written, since its whole run was not made) and the flow's
own extraction at TT, and the power report on both:

::

    corner      load_mw    idle_mw    share
    SS           19.052      2.539   13.33%
    TT           24.076      3.030   12.58%

    figure                               1.2 run 15 1.2 run 16      2.0   target     like  verdict
    idle standard cells at SS (mW)            3.023      2.898    2.539     2.65     2.54  met
    idle share at SS (%)                     14.620     14.100   13.325    14.00    13.50  met
    workload standard cells at TT (mW)       13.400     13.400   12.382    12.70    12.70  met
    POWER REPORT PASS

The idle figure meets the like-for-like target by 0.001 mW, on the flow's extraction rather than
the sign-off parasitics, so it is not yet a margin. At idle the clock tree is 0.478 mW, the hold
buffers 0.218 mW (0.063 mW in run 17's tree20g) and leakage 0.163 mW.

CI
--

CI now runs its bench, model and flow through placement on the 2.0 sources. A clean clone of
commit 5a52fa5, run by ``.ci/run`` with an empty HOME and nothing else running, passed in 19.9
minutes (selftest 35 of 35; mutants 28 of 30 and 20 of 20, the new survivor being
bit 29 of ``REALIGNS`` in the read multiplexer).

What was not run
----------------

The whole sign-off command, the project's other checks (scan shift, four-state, interface
timing, footprint, spare report), the GDS and the views. The release run, one ``make signoff
THREADS=12`` from a clean checkout, comes once the clock targets are met at the tree stage with
margin and the shift-mode misses at the APB outputs are mended.
