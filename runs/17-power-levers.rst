Run 17: the 2.0 levers against the baseline
============================================

Run 17 builds the baseline of release 2.0 and judges each lever of the power plan against it, at
the stage that review row H2 sets. Every build is the flow of this commit at 6 threads, from
synthesis or from a copied placement, in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Build
     - Sources and settings
     - How it was made
   * - base20
     - the 1.2 sources (``eco/r26.patch``, ``eco/f1.patch``), no 2.0 setting
     - ``make r20-cts R20=build/base20 R20_PATCHES="eco/r26.patch eco/f1.patch" R20_SETTINGS=``
   * - rvt20
     - the 1.2 sources, L1 (RVT mapping, setup repair and ``repair_timing -recover_power`` at
       placement)
     - as base20 with ``R20_SETTINGS=flow/royston_ser/setup_2.0.tcl`` as it stood then
   * - gate20
     - the 2.0 sources (``power/clock_gating.patch``, four gates), no 2.0 setting
     - ``make r20-cts R20=build/gate20 R20_SETTINGS=``
   * - tree20b
     - rvt20's placement, then LVT clock gates and muxes (L3a)
     - the tree and hold stages on a copy of rvt20's ``5_dpl.odb``
   * - tree20
     - as tree20b, with leaf clusters of 24 within 60 um (L3b)
     - as above
   * - tree20c
     - as tree20b, with the lane branch of clk_fec 20 ps under the encoder branch's mean instead of
       40 and a clk_lane ceiling of 328 ps
     - as above
   * - tree20d, tree20f, tree20g
     - as tree20, with tree20c's branch settings; tree20d and tree20f also moved late crossing
       registers of clk_fec one buffer up the tree, tree20g only to a nearby leaf when that is
       nearer the mean
     - as above

Power is ``scripts/power/idle_power.sh`` with ``BREAKDOWN=1`` (``make r20-power``) on the flow's
placement estimates, and clocks are ``scripts/clock_report.tcl`` through
``scripts/power/tree_report.tcl``, which gives it the flow's wire estimates. None of these
figures is on extracted parasitics, so they compare builds with each other and not with run 15.

Leakage, judged at placement (L1)
---------------------------------

.. list-table::
   :header-rows: 1

   * - At placement, SS
     - base20
     - rvt20
   * - Idle, standard cells
     - 2.236 mW
     - 1.983 mW
   * - Full load, standard cells
     - 17.486 mW
     - 16.933 mW
   * - Idle share
     - 12.79%
     - 11.71%
   * - Leakage at idle
     - 0.333 mW (13,858 LVT cells)
     - 0.106 mW (24 LVT cells)
   * - Full load at TT
     - 22.140 mW
     - 21.892 mW

The RVT netlist met timing at placement with little work: ``repair_timing`` started at
-103.4 ps with 107 failing endpoints and ended at +10.1 ps after resizing six cells, five of them
by a flavour swap. ``-recover_power``
then resized 399 cells and left +5.5 ps. Full load fell by more than the leakage, since an RVT
cell also draws a few percent less energy a transition than its LVT twin.

Gating, tree and hold, judged after hold repair
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - After hold repair, SS
     - base20
     - rvt20
     - gate20
     - tree20b
     - tree20
   * - Idle, standard cells (mW)
     - 2.907
     - 2.640
     - 2.787
     - 2.635
     - 2.413
   * - Full load, standard cells (mW)
     - 19.525
     - 18.941
     - 19.202
     - 18.981
     - 18.342
   * - Idle share
     - 14.89%
     - 13.94%
     - 14.51%
     - 13.88%
     - 13.16%
   * - Clock tree at idle / full load (mW)
     - 0.570 / 1.823
     - 0.570 / 1.834
     - 0.558 / 1.732
     - 0.569 / 1.841
     - 0.396 / 1.274
   * - Hold buffers (func + shift)
     - 2,414 + 471
     - 1,982 + 447
     - 1,842 + 792
     - 2,326 + 766
     - 1,859 + 643
   * - Full load at TT (mW)
     - 24.246
     - 23.956
     - 23.841
     - 24.002
     - 23.222

The four gates (gate20 against base20) took the register clock pins from 0.580 to 0.506 mW at
idle and from 2.504 to 2.323 mW on the workload, as the breakdown predicted for the realign count
and the counter read register at idle and all four on the workload. Their registers arrive inside
their branches' ranges (clk_lane 328 to 330 ps, clk_smp 371 to 378 ps, SS estimate); the frame
builder's slot counters arrive at 359 ps, the earliest of clk_fec, because the flow moved their
gate up the tree.

LVT gates and muxes (tree20b against rvt20) change the power by nothing measurable but take 62 ps
off the encoder branch: its latest register went from 453 to 390 ps after the tree builder. The
larger leaf clusters (tree20 against tree20b) took the clock trees from 0.569 to 0.396 mW at idle
and from 1.841 to 1.274 mW on the workload, and widened the encoder branch from 37 to 55 ps.

.. list-table:: Clocks after hold repair (SS, estimate)
   :header-rows: 1

   * - Figure
     - base20
     - rvt20
     - gate20
     - tree20b
     - tree20
     - tree20d
   * - Insertion clk_lane / clk_fec / clk_smp
     - 330.9 / 444.0 / 394.7
     - 336.6 / 444.3 / 401.6
     - 332.2 / 429.8 / 398.0
     - 325.7 / 391.8 / 359.8
     - 342.2 / 401.9 / 345.3
     - 322.0 / 401.5 / 344.9
   * - Skew within clk_fec
     - 82.4
     - 84.5
     - 71.3
     - 93.3
     - 96.1
     - 76.6
   * - Worst crossing
     - 115.6 (clk_lane to clk_fec)
     - 118.1 (clk_lane to clk_fec)
     - 96.4 (clk_lane to clk_fec)
     - 78.5 (clk_lane to clk_fec)
     - 63.2 (clk_smp to clk_fec)
     - 79.0 (clk_lane to clk_fec)

The 1.x flow does not reproduce 1.2's clocks on a resynthesized netlist: base20's encoder branch
reaches 444 ps at the tree stage against 416 ps in run 12, and its crossings fail. That is why
the tree is rebuilt in 2.0 rather than kept. The LVT root and inner gates bring the encoder branch
under 402 ps in every tree build, and with the encoder branch earlier the other branches need new
offsets:

.. list-table:: Branch settings, after hold repair (SS, estimate)
   :header-rows: 1

   * - Figure
     - tree20b
     - tree20c
     - tree20
     - tree20d
     - tree20f
     - tree20g
   * - Clusters, lane branch of clk_fec offset, register moves
     - stock, 40, none
     - stock, 20, none
     - 24 in 60 um, 40, none
     - 24 in 60 um, 20, up the tree
     - 24 in 60 um, 20, up the tree
     - 24 in 60 um, 20, to a leaf (none taken)
   * - Insertion clk_lane / clk_fec / clk_smp
     - 325.7 / 391.8 / 359.8
     - 325.3 / 391.4 / 359.4
     - 342.2 / 401.9 / 345.3
     - 322.0 / 401.5 / 344.9
     - 322.0 / 401.5 / 344.9
     - 322.0 / 401.5 / 344.9
   * - Skew within clk_fec
     - 93.3
     - 61.8
     - 96.1
     - 76.6
     - 87.8
     - 64.9
   * - clk_lane to clk_fec, clk_fec to clk_lane crossings
     - 78.5, 78.3
     - 78.6, 78.4
     - 56.5, 59.9
     - 79.0, 60.0
     - 60.1, 59.9
     - 62.0, 59.9

Moving a late crossing register one buffer up the tree (tree20d, tree20f) took it about 40 ps
ahead of its branch's mean, because the buffer above a leaf is a trunk buffer, and widened
clk_fec's own skew; in the first 2.0 build it also loaded a trunk net with 14 registers and took
the encoder branch's latest register from 393 to 447 ps. A first form of the leaf move also chose
leaves under the lane CRC and training gates, which would have changed what the moved registers
hold; it was stopped before any later stage, and the move now takes only leaves that no inner gate
stands above. tree20g, with no move taken, meets every clock target with its worst crossing at
63.2 ps, so its settings are the 2.0 settings. After hold repair it gives 2.360 mW idle and
18.287 mW at full load at SS (12.91%), and 23.155 mW at full load at TT, with the clock trees at
0.389 and 1.267 mW and 2,124 hold buffers; L2's gates are not in it (its netlist is rvt20's).

A check seen to fail
--------------------

The 2.0 idle script stops when a gate's enable has no activity. On gate20's database, with the
line of ``u_clk_rst/u_gate_realigns/enable`` taken out of the idle activity::

    Error: idle_power.tcl, 100 idle power: no activity for the enable of u_clk_rst/u_gate_realigns/u_icg (u_clk_rst/u_gate_realigns/enable)

Leakage recovery on a routed database
-------------------------------------

The routed recovery step of ``flow/scripts/eco.tcl`` was tried on 1.2's routed database
(``8_route.odb`` of run 15) with the 2.0 settings: 13,823 cells went one flavour slower, the
first pass put 808 of them back, the second none, and the round's setup at SS went from +182.0 to
+14.5 ps on clk_fec with hold at SS still positive. That run had the setup margin at 10 ps, and
2.0 now keeps 20.
