Run 12: clean rebuild for closure, hold buffers, crossing skew and idle power
=============================================================================

Run 12 started as one ``make signoff THREADS=10 RECORD=1`` from a fresh clone of commit f6e2780 in
an empty build folder. Commits 1033b22, 95cffa5 and 49b266f were pulled into the clone while it ran,
before the stages that read them: the emptied pending list (read by the sign-off command), the class
table of the idle power report, and the setup swaps of the routed repair. That first pass failed
only ``slack``, on hold at FF (below). Commit 498c941 changed the routed repair, and make reran the
three repair rounds, the final stage and the GDS in the same checkout, since their inputs' content
had changed and nothing before them had. A second ``make signoff THREADS=12 RECORD=1`` then ran the
whole sign-off command and the project's own checks, and every figure below is from it unless it
is marked as a trial or the first pass. The stages before detailed routing were first built in
trial folders from the same inputs.

What changed since run 10
-------------------------

- The synthesis view of the reset synchronizer clears both stages as the RTL does, so the netlist's
  registers have the RTL's polarity (the ``rtl`` miss of run 10).
- The scan ports in functional mode have a 100 ps latest delay (the ``sdc`` miss of run 10).
- The floorplan takes the outline fixed at RTL freeze instead of deriving it from the netlist.
- Each lane's CRC register sits behind a clock gate of its own (an RTL change after freeze, for
  idle power).
- Scan chains walk one clock gate's registers at a time, and the placement-stage hold margin is
  12 ps instead of 20.
- After branch balance, the lane registers that cross into or out of a divided domain are levelled
  up to the lane branch's latest register.
- The routed repair at SS also swaps the cells of paths under 10 ps of setup one flavour faster.

Hold buffers
------------

Run 10's tree (``6_1_cts.odb``) had 3,670 endpoints under the 20 ps margin in functional mode at
FF (``scripts/hold_breakdown.tcl``, placement estimate):

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Pin
     - Endpoints
     - Missing (ps, sum)
     - Worst (ps)
   * - clk_fec
     - clk_fec
     - SI
     - 2,357
     - 98,223
     - 114.7
   * - clk_smp
     - clk_smp
     - D (group ports to port registers)
     - 302
     - 16,975
     - 104.9
   * - clk_smp
     - clk_fec
     - D (row hand-off)
     - 296
     - 13,250
     - 73.9
   * - clk_smp
     - clk_smp
     - SRAM inputs
     - 362
     - 8,110
     - 69.5
   * - clk_smp
     - clk_smp
     - SI
     - 193
     - 1,192
     - 34.8
   * - clk_fec
     - clk_fec
     - D
     - 80
     - 339
     - 13.0
   * - others
     -
     -
     - 80
     - 987
     - 46.1

The scan inputs inside clk_fec were the largest share. The worst of them ran from the encoder pair's
registers (clock at 180 ps, FF) to word FIFO entries behind their own gates (clock at 310 ps), which
the location-only stitch had put next to each other. Their hold check is kept in functional mode,
since shift mode needs the same repair, but neighbours now share a gate. The port, hand-off and
SRAM endpoints come from the interface budgets, the branch offsets and the macro's hold time, and
were left as they are.

Hold buffers by stage, from the repair's own lines (``RSZ-0032``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10 endpoints
     - Run 10 buffers
     - Run 12 endpoints
     - Run 12 buffers
   * - 6.2, func, placement estimate
     - 3,870
     - 8,621
     - 960
     - 2,479
   * - 6.3, shift, placement estimate
     - 381
     - 595
     - 367
     - 613
   * - 7.1, func, global route
     - 16
     - 17
     - 65
     - 63
   * - 7.2, shift, global route
     - 13
     - 13
     - 211
     - 218
   * - In the final database
     -
     - 9,246
     -
     - 3,373

The repair on global-route parasitics now does more of the work, as intended, and the block has
5,873 fewer buffers. Utilization after the final stage is 60% (run 10: 63.6%).

Crossing skew
-------------

The clock report now takes every crossing endpoint from the timer. On run 10's database it found
79.2 ps at SS, from clk_lane to clk_smp. On the rebuilt netlist the tree builder left the lane branch
with a spread of 44 ps (233 to 277 ps before balance), and the estimate on the trial build's global
route read 89.2 ps from ``u_clk_rst/group_enable[3]_reg`` to a grp_in register and 82.4 ps from
clk_lane to clk_fec. The lane registers that cross are now levelled after branch balance. One delay
cell went in, on a leaf net whose one register sat at 284.2 ps, and the lane branch's spread fell to
13.4 ps (estimate). A delay cell on a leaf net adds 30 to 40 ps, so registers within half a cell of
the branch's latest are left alone, and none may pass the 340 ps ceiling.

Run 12, ``scripts/clock_report.tcl`` on the sign-off SPEF, in ps:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - SS
     - FF
     - Set by (launch to capture clock pin)
   * - clk_lane to clk_fec
     - 29
     - 62.0
     - 44.3
     - ``u_clk_rst/phase[0]_reg`` to ``u_clk_rst/enc_reset_reg``
   * - clk_lane to clk_smp
     - 431
     - 78.1
     - 61.4
     - ``u_clk_rst/smp_restart_reg`` to ``u_aligner/g_group[4].u_fifo/write_data[39]_reg``
   * - clk_fec to clk_lane
     - 115
     - 55.6
     - 37.7
     - ``u_clk_rst/enc_reset_reg`` to ``u_clk_rst/enc_in_reset_reg``
   * - clk_smp to clk_lane
     - 34
     - 51.3
     - 29.2
     - ``u_clk_rst/smp_reset_reg`` to ``u_clk_rst/smp_in_reset_reg``
   * - clk_smp to clk_fec
     - 353
     - 45.1
     - 32.9
     - ``u_aligner/row_data`` to ``u_frame_builder/current``

There is no path from clk_fec to clk_smp. The clk_lane to clk_smp figure is 1.9 ps inside the limit.
Its capture registers sit at the late end of the clk_smp tree (411.7 ps), and the launch register
is held below the lane ceiling, which the insertion limit of 350 ps sets.

Setup after detailed routing
----------------------------

In the trial build, the crossing path from ``u_clk_rst/smp_restart_reg`` into the aligner went
from +35.6 ps at global route to -15.5 ps after detailed routing (SS, the flow's extraction), with
slews of 177 and 179 ps on two gates of its fan-out tree. The routed repair had no setup step. It
now swaps each cell on a path under 10 ps to the next faster flavour, which on that database took
13 swaps and brought clk_smp to +81.3 ps.

In run 12 itself the same path came out at +22.5 ps on the flow's extraction, so the setup step
swapped nothing, and sign-off read +22.7 ps at SS.

The first pass of run 12 stopped short of sign-off on hold: three SRAM write-data pins of groups 6
and 7 missed by up to 5.8 ps at FF in both modes (sign-off slack, ``-0.005817 ns``). Each path is a
scan flop and one RVT inverter, the slowest flavours already, and the macro's clock buffer took
84 ps to the macro pin, so the macro clocked 45 ps after the flop. The FF round now swaps the
macro's clock buffer one flavour faster and the leaf buffer ahead of the launching register one
flavour slower. In run 12 that was 5 macro buffers and 10 leaf buffers, and hold at FF rose to
+3.2 ps in both modes. The stages up to the first repair round were kept, and the repair, final
and GDS stages ran again from commit 498c941 (content stamps), before the whole sign-off.

Idle power
----------

``scripts/idle_power.sh`` now also breaks each state down by cell class. Standard-cell power at SS
in mW, one transition per cycle at most, on the sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10 idle
     - Run 12 idle
     - Run 10 full load
     - Run 12 full load
   * - clock tree (gates, muxes, buffers)
     - 0.733
     - 0.650
     - 1.944
     - 1.963
   * - registers
     - 1.063
     - 0.983
     - 3.847
     - 3.864
   * - hold buffers
     - 0.172
     - 0.150
     - 0.480
     - 0.314
   * - other logic
     - 1.190
     - 1.199
     - 14.824
     - 14.490
   * - of which leakage, all classes
     - 0.408
     - 0.410
     - 0.275
     - 0.279
   * - standard cells
     - 3.158
     - 2.981
     - 21.094
     - 20.630

By branch, the clk_fec lane branch fell from 1.468 to 1.304 mW at idle, the clock pins of the 160
lane CRC flops that now stop in idle metaframes among it. The idle share at SS fell from 14.97% to
14.45%. Full load fell too, by the hold buffers that toggled with the data, which takes back part
of the gain. Most of what is left at idle serves the idle function: the clk_lane branch (0.98 mW,
the gearboxes and the root, which never stop), the lane branch (1.30 mW, the scramblers and
output registers), and leakage (0.41 mW, 0.30 of it in the gated encoder branch).

Sign-off
--------

The whole sign-off command on run 12's database::

    SIGNOFF PASS royston_ser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - Setup WNS, SS (sign-off)
     - +36.5 ps
     - +22.7 ps
   * - Hold WNS, FF, func and shift
     - +4.0 ps
     - +3.2 ps
   * - Hold WNS, SS, func
     - +33.6 ps
     - +11.8 ps
   * - rtl, sdc
     - fail
     - pass
   * - Synthesized cells
     - 39,923
     - 39,357
   * - Placed instances
     - 50,823
     - 44,397
   * - Utilization after routing
     - 63.6%
     - 60.3%
   * - Wire length
     - 389,332 um
     - 379,668 um
   * - Power on the workload (TT)
     - 39.6 mW
     - 39.3 mW
   * - IR drop
     - 1.17%
     - 1.17%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Detailed routing violations by iteration
     - 16,362 to 0 in 7
     - 16,250 to 0 in 8

``signoff run signoff/royston_ser.toml --release`` on the same database, from the checkout at
commit 1e111e0 (the same inputs, with the recorded figures and the pending list's own row), ran
every check in 35 minutes::

    SIGNOFF PASS royston_ser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is commit ae633a8, which adds only documents and these records to 1e111e0.

The shorter hold figure at SS comes from the port registers of the group inputs, which now carry
fewer hold buffers. The worst setup and hold path of each mode and corner is in
``12-worst-paths.txt`` (``scripts/path_excerpts.py`` on the sign-off reports). Every own check of ``make signoff`` passed on the same database: ``clock report: 0
failures`` at SS and FF, ``CLOCK EDGES PASS``, ``IDLE POWER PASS: 14.45% at SS``, ``make
interface-timing``, ``SLVT share: 0.2% of cells``, ``SCAN PASS: 16 chains, 4224 bits checked`` and
``X-CHECK PASS``. The whole ``make signoff`` took 50 minutes after the GDS.

Not checked
-----------

- The trial builds were judged at placement and global route, and by their clock report on
  placement estimates, which read 7 to 15 ps away from the extracted figures in both directions. Only run 12 was signed off.
- The idle figures rest on RTL activity with one transition per cycle at most, and the macros on
  their typical-only model.
- Hold at FF has 3.2 ps and the clk_lane to clk_smp crossing 1.9 ps of margin. A rebuild that moves
  the tree or the routing can take either away. More hold margin at the SRAM inputs needs buffers
  before routing, which the routed repair can't add.
