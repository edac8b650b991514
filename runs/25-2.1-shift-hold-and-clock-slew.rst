Run 25: 2.1 with the shift hold and clock slew fixes, clk_fec skew open at FF
=============================================================================

Run 25 is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit dddda94. It carries
three changes against run 24's two misses. The tree stage's clock pin repair also moves a register
that sits more than 40 um from its leaf, the shift-mode hold repair at global route gives the scan
inputs 20 ps of extra hold at FF, and a routed skew swap to a slower flavour goes back if it leaves
a clock pin over 62 ps at SS. Before the run, the tree stage was tried on run 24's placed database
and the routed repair's first round on run 24's routed database, each in a scratch folder.

The shift hold miss is gone at every corner. Two items failed instead: seven clock pins read up to
61.1 ps at TT, and clk_fec's skew at FF read 86.2 ps in the project's clock report.

Sign-off
--------

::

    FAIL  slack        39 of 41 items passed, 125 s
            fail pending/hold/shift/SS: nothing fails under the pending row royston_ser-21:slack:hold/shift/SS: remove the row
            fail pending/hold/shift/TT: nothing fails under the pending row royston_ser-21:slack:hold/shift/TT: remove the row
            fail slew/func/TT: 61.142 ps (at most 60), u_clk_rst/read_last_early_reg/CLK; 7 of 6308 pins over [open: ...]
            fail slew/shift/TT: 61.142 ps (at most 60), u_clk_rst/read_last_early_reg/CLK; 7 of 6308 pins over [open: ...]
    SIGNOFF FAIL royston_ser-21 (not signed off): 25 passed; failed: slack; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slack check failed only because the two pending rows for shift hold had nothing left under
them. The project's clock report failed at FF:

::

    PASS  clk_fec skew: 69.8 ps (322.5 to 392.3), limit 80 ps                  (SS)
    FAIL  clk_fec skew: 86.2 ps (176.4 to 262.6), limit 80 ps                  (FF)
    PASS  gearbox skew: 75.2 ps between 160 launch and 80 capture pins, limit 80 ps   (SS)

Every other project script passed (``IDLE POWER PASS: 13.34% at SS``, ``SCAN PASS: 16 chains, 4214
bits checked``, ``X-CHECK PASS``, ``FOOTPRINT PASS``, ``POWER REPORT PASS``, ``CHANNELS 21 PASS``).

The fixes that held
-------------------

At the tree stage the encoder A register ``parity[297]_reg``, 45.1 um from its leaf, moved to a
leaf beside it (45.4 to 35.4 ps, SS estimate), with three other registers more than 40 um out. The
scan inputs' extra hold put 12 of the 16 scan input paths under the session's 12 ps margin (4
without it). The session inserted 138 hold buffers against 32 in run 24. Without the extra it
still had 119 endpoints under the margin, mostly group inputs, against 28 in run 24; that change
was not traced. Shift hold reads +23.7 ps at SS and +19.0 ps at TT, against -6.8 and -1.9 ps in
run 24.

The clk_lane crossing leaf
--------------------------

All seven pins over 60 ps at TT hang on ``clkbuf_4_4_0_g_lane[0].u_gearbox/clk_regs``, which the tree
stage loads with 38 clk_lane registers that cross into the divided clocks, to make them late enough
for the crossings. The new rule kept it on LVT (RVT would have given 71.7 ps at SS), yet its routed
net read 61.1 ps at TT, where run 24's read 58.4 ps on RVT. No other leaf lies near those registers.
The routed repair now swaps the driver of any clock pin over 62 ps at SS one flavour faster; on
run 25's routed database that is this leaf, at 62.8 ps on the flow's extraction.

clk_fec skew at FF
------------------

The earliest clk_fec registers at FF are the frame builder's counters (176.4 ps) and the latest a
word FIFO entry (262.6 ps). At the tree stage the counters' gate, which drives a two-level tree,
left its 64 registers 39.8 ps ahead of the encoder branch's mean. The routed SS swaps took the
whole counter tree and its gate to RVT and met 69.8 ps at SS, but wire takes a larger share of the
other branches' delay at FF, and the spread there grew. A trial that ran the skew swaps at FF as
well, with faster swaps only, took 86.2 ps down to 81.3 ps and stopped, since 1,655 pins lay more
than 70 ps behind the counters. The tree stage now puts a delay cell behind an inner gate whose
registers lead their branch's mean by more than 25 ps: on run 25's placed database one BUFx8 took
the counters' lead to 10.6 ps and the encoder branch's spread from 63.9 to 34.6 ps (SS estimate).
Run 26 builds with both changes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 24
     - run 25
   * - Setup, func SS / TT / FF (ps)
     - +26.3 / +286.5 / +334.3
     - +27.7 / +289.7 / +332.4
   * - Hold, func SS / TT / FF (ps)
     - +34.3 / +17.1 / +6.5
     - +33.7 / +20.1 / +5.4
   * - Hold, shift SS / TT / FF (ps)
     - -6.8 / -1.9 / +4.3
     - +23.7 / +19.0 / +5.4
   * - Worst clock slew at TT (ps), pins over 60
     - 71.5, 1
     - 61.1, 7
   * - clk_fec skew, SS / FF (ps)
     - 69.9 / 78.5
     - 69.8 / 86.2
   * - Idle share at SS
     - 13.22%
     - 13.34% (2.539 mW)
   * - Workload standard cells at TT (mW)
     - 12.50
     - 12.54
   * - Placed instances
     - 43,733
     - 43,836
