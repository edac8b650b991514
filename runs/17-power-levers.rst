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
   * - tree20c, tree20d, tree20e
     - as tree20b and tree20, with the encoder-relative offset of the lane branch of clk_fec at
       20 ps and a clk_lane ceiling of 328 ps; tree20e also moves late crossing registers up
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
the tree is rebuilt in 2.0 rather than kept: the LVT root and inner gates bring the encoder
branch under 402 ps in every tree build. With the encoder branch earlier, the lane branch of
clk_fec moves to 20 ps under its mean (tree20c, tree20d), which brings clk_fec's own skew under
80 ps, and the clk_lane ceiling drops to 328 ps. In tree20d the clk_lane to clk_fec crossing was
still set at 79.0 ps by ``u_clk_rst/mf_cycle[2]`` into ``u_train_seq/mf_seen[2]``, a capture
register on a late leaf, which is what tree20e's move of late crossing registers is for.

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
