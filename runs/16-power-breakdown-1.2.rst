Run 16: where the power of release 1.2 goes
============================================

Run 16 measures release 1.2 before any 2.0 run, on run 15's routed database
(``build/eco12/flow/9_final.odb``, commit 6607bed) and the sign-off command's parasitics of the same
run (``build/signoff/eco12/parasitics/SS.spef`` and ``TT.spef``), with the bench's workload and idle
windows on the 1.2 sources. Nothing was rebuilt. The commands, from a checkout at the commit that
adds ``scripts/power/``::

    BREAKDOWN=1 SOURCE=build/eco12/src DATABASE=build/eco12/flow/9_final.odb OUT=build/power12 \
      CORNERS="SS TT" SPEF_SS=build/signoff/eco12/parasitics/SS.spef \
      SPEF_TT=build/signoff/eco12/parasitics/TT.spef scripts/power/idle_power.sh
    python3 scripts/power/signoff_breakdown.py build/signoff/eco12/power/instances.tsv

The first is the 2.0 copy of the idle script with its breakdown tables, and the second sums the
sign-off command's own instance figures at TT on the workload, on which the 2.0 workload target
is set. ``runs/16-power-breakdown-1.2.txt`` holds the excerpts. The FF corner was not run.

The tie cells
-------------

The first pass listed two nets as the largest switching nets of the design at idle:

::

    net                                              branch      driver               density origin  switching_uw
    u_aligner/g_group[5].u_fifo/u_macro_wmask_in     smp         TIEHIx1_ASAP7_75t_R  1.200e+08 input         61.661
    u_aligner/g_group[5].u_fifo/u_macro_wdata_in     smp         TIELOx1_ASAP7_75t_R  1.200e+08 input         23.471

They are the tie-high net to the 512 SRAM write-mask pins and the tie-low net to the unused
write-data bits. OpenSTA gives a tie cell's output the default input activity, a tenth of the
fastest clock, and the 1.x idle script keeps it, so every 1.x figure carries these nets and the
spares' 42 tie cells in both states. The sign-off command's power report has zero switching on
every tie cell. The 2.0 script holds tie outputs constant, which moves 1.2's figures as below. The
1.x figures stay as recorded, since the 1.1 and 1.2 chains hold the rebuilt 1.0 to them.

.. list-table::
   :header-rows: 1

   * - 1.2 at SS
     - 1.x script (run 15)
     - 2.0 script (run 16)
   * - Full load, standard cells
     - 20.678 mW
     - 20.553 mW
   * - Idle, standard cells
     - 3.023 mW
     - 2.898 mW
   * - Idle share
     - 14.62%
     - 14.10%

Findings
--------

Idle at SS is 2.898 mW. By class it is register clock pins 0.58 mW, the clock tree 0.57 mW,
combinational logic 0.81 mW, register outputs 0.38 mW, hold buffers 0.14 mW and leakage 0.41 mW.
The leakage is the one term that idle cannot stop: 0.32 mW of it comes from the 14,591 LVT cells,
a third of the cells, and 0.07 mW from the 30,196 RVT cells. At SS, 14,565 of the LVT cells and
all 78 SLVT cells have more than 100 ps of setup slack, 6,852 of them in the two encoders.

On the workload at TT the sign-off figure is 13.404 mW, of which leakage is 0.028 mW. The
encoders take 5.26 mW, the clock tree 2.11 mW, lane_tx 2.07 mW and hold buffers 0.36 mW. The
clock tree's leaf buffers are BUFx8 and BUFx12f cells driving about eight registers each, and
each of the 16 word FIFO entry gates has 21 BUFx12f buffers of its own for 160 registers.

The registers that hold while their clock runs are few. At idle, 115 of the 127 clk_rst registers
and all 35 csr_apb registers on the clk_lane branch change in under a tenth of their cycles, but
most of them are one- and two-bit state, synchronizers and counter bits. The groups that are worth
a gate are the realign count (37.2 uW) and the counter read register (37.1 uW), both on clk_lane.
On the workload the aligner's group counters (74.8 uW) and frame count (9.0 uW) and the frame
builder's slot counters (37.0 uW) join them, all at SS. The lane_tx scramblers (70 uW each) and lane words change in
most cycles and are what idle needs.

What was not run
----------------

The FF corner, and the drive-strength table at TT. The slack table was taken at SS only, on the
sign-off parasitics.
