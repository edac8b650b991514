Run 28: first 2.2 builds, a lane register left on an inner clock net
====================================================================

Run 28 is two ``make signoff THREADS=12`` builds of the 2.2 sources with the 2.1 settings, each in a
fresh clone. The first, at commit 3e11534, reached GDS and was stopped before the sign-off command.
The second, at commit 7b23d4f, was stopped after the tree stage. Both were trials, and neither is a
release.

Between the two, the sources changed. The power-up check (``scripts/power_up.sh``) found that
states in which ``rst_n`` is low from time zero, with no falling edge, are not a fair test of the
RTL: the reset synchronizers keep their power-up values until their first clock edge, and in 775 of
2,956 such states the lane branch gate never opened. The ``rst_n`` terms that 3e11534 had added to
the RTL assertions did not help there, and with ``rst_n`` falling at time zero they are not needed,
so 7b23d4f dropped them. The two netlists differ (39,340 synthesized cells at 3e11534).

What the first build showed
---------------------------

The flow's own reports were as in release 2.1, but ``scripts/clock_report.tcl`` on the final
database with the flow's extraction (which gave run 26's sign-off figures exactly) failed
clk_fec:

::

    PASS  clk_lane insertion: 310.4 ps at SS over 254 clock pins, limit 350 ps
    PASS  clk_fec insertion: 404.4 ps at SS over 4810 clock pins, limit 420 ps
    FAIL  clk_fec skew: 90.7 ps (313.7 to 404.4), limit 80 ps
    PASS  clk_fec skew: 59.6 ps (182.4 to 241.9), limit 80 ps              (FF)

The earliest pin was one register, 21 ps ahead of the next:

::

      313.7 g_lane[0].u_lane_tx/scrambler[41]_reg/CLK <- clkbuf_2_0_0_g_lane[0].u_lane_tx/clk_regs/Y
      334.9 g_lane[3].u_lane_tx/lane_word[15]_reg/CLK <- clkbuf_leaf_12_g_lane[0].u_lane_tx/clk_regs/Y

The tree builder had left it on an inner net of the lane branch. The 2.1 clock pin pass tried to
move it to a leaf and put it back:

::

    clock: g_lane[0].u_lane_tx/scrambler[41]_reg/CLK at 85.1 ps kept, clkbuf_leaf_26_g_lane[0].u_lane_tx/clk_regs gave 28.6 ps and 325.5 to 343.8 ps arrival

The move fixed the slew but came out 18.3 ps later, and the pass takes back any move of more than
15 ps. Here the later arrival was nearer the branch (mean 348.2 ps at that stage), not farther
from it. The routed repair then took the inner buffer to SLVT for the pin's slew (77.8 ps at SS).

The second build, with a different netlist, met the same case on another register of the same
lane: ``scrambler[45]_reg`` at 82.4 ps, whose move came out 23.8 ps later and went back. It was
stopped there.

Fix
---

With ``clock_pin_move_in_span`` (``flow/royston_ser/setup_2.2.tcl``), a move also stands when its
new arrival lies within the span of the other pins of the branch. On the second build's placed
database the tree stage then gave:

::

    clock: g_lane[0].u_lane_tx/scrambler[45]_reg/CLK moved to clkbuf_leaf_2_g_lane[0].u_lane_tx/clk_regs, slew 82.4 to 26.6 ps, arrival 335.7 to 359.5 ps, 43.2 um from its old leaf
    clock: 4 register clock pins moved for slew, 0 left over 48 ps

and the lane branch of clk_fec spans 339.5 to 375.2 ps after the pass (335.7 to 375.2 ps
before). The setting is off for 2.1, whose builds are unchanged. Run 29 is the release build with
it.

Not checked: the first build's sign-off, bench and hold figures, since it was stopped before the
sign-off command.
