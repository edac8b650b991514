Run 20: a clean 2.0 build with run 19's fixes, one shift-mode hold path short
==============================================================================

Run 20 is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone of commit 6a9d802 (run 19's
fixes and the Makefile order that ``make signoff`` needs in a clean clone), with nothing else of
the project's built before it. It built the 2.0 sources from synthesis to GDS and ran the sign-off
command and the project's checks. The sign-off command gave SIGNOFF FAIL on one item, so it is not
the release run; the clone held no ``../shared``, so the lock comparison was not applicable there.

Flow
----

Synthesis, floorplan, scan and placement repeated run 18's (the tree stage's branch table is
the same to 0.1 ps), and so did the tree with the lane-side leaf moves of run 18's fifth attempt.
After it:

- Hold buffers: 1,800 in the functional stage, 418 in the shift stage (run 18: 1,629), 58 and
  74 at global route; 2,350 in the final database against run 18's 3,544 and 1.2's 3,373. The
  shift stage put 8 delay cells behind the pclk mux (pclk mean 279.8 ps against 285.0 ps over
  every register, FF, placement estimate).
- Detailed routing ended with 0 violations.
- The routed repair's SS round sent 125 cells one flavour slower for leakage, none of them on the
  clock network, and its skew swaps moved 11 clock cells in two passes (2 encoder leaves to
  SLVT; the frame builder's counter tree, 9 buffers, to RVT), from clk_fec 82.9 ps and
  clk_lane to clk_fec 74.9 ps to at most 69.2 ps everywhere. The FF rounds swapped nothing; the
  shift round ended with one endpoint at -6.1 ps (below).

Sign-off
--------

26 checks passed and ``slack`` failed (37 of 39 items):

::

    fail hold/shift/TT: -0.003045 ns (at least 0), scan_in[6] to u_word_fifo/g_entry[14].word[113]_reg/SI; 1 of 13026 endpoints miss
    fail hold/shift/FF: -0.005048 ns (at least 0), scan_in[6] to u_word_fifo/g_entry[14].word[113]_reg/SI; 1 of 13026 endpoints miss

The path is a scan chain's head in word FIFO entry 14, fed from ``scan_in[6]`` through a hold
buffer and the input buffer, both RVT, so the routed repair's data swaps had nothing left to
slow. On the global route's parasitics it read +15.7 ps; the input buffer's net to the register
read 24.9 fF there and 17.3 fF routed, so the data arrived 14 ps sooner. The APB outputs, run
18's miss, passed in shift mode at every corner.

Every other figure (sign-off, SS unless named): setup +21.3 ps (clk_fec), hold in functional
mode +4.7 ps at FF, shift-mode hold +5.0 ps at SS; ``power_mw`` 38.145 with the macros at 25.888,
so 12.257 mW of standard cells on the workload at TT; IR drop 1.17%; DRC 0.

Project checks
--------------

Every project check passed on sign-off's parasitics: ``scripts/clock_report.tcl`` at SS and FF
(SS: clk_lane insertion 321.8 ps, clk_fec 400.8 ps, clk_smp 376.7 ps; clk_fec skew 68.0 ps;
crossings at most 69.1 ps, clk_lane to clk_fec), the clock edges, the 2.0 idle script
(``IDLE POWER PASS: 12.90% at SS``), interface timing, the SLVT share (0.1%), ``SCAN PASS: 16
chains, 4224 bits checked``, ``X-CHECK PASS``, ``FOOTPRINT PASS: 507 pins equal to
tests/cases/footprint_1.2.txt``, the spare report and the power report:

::

    figure                               1.2 run 15 1.2 run 16      2.0   target     like  verdict
    idle standard cells at SS (mW)            3.023      2.898    2.444     2.65     2.54  met
    idle share at SS (%)                     14.620     14.100   12.900    14.00    13.50  met
    workload standard cells at TT (mW)       13.400     13.400   12.257    12.70    12.70  met
    POWER REPORT PASS

The fix
-------

The routed repair's FF rounds now give a register endpoint that keeps a hold miss after the data
swaps its clock cells one flavour faster, from its leaf upward, one cell a pass, and repair the
data paths again (commit c19f4cd, setting ``eco_hold_clock_cells``). On a copy of run 20's
``8_eco_1.odb`` the shift round swapped 9 clock cells (6 on word FIFO entry 14's path, from its
leaf up to an encoder-branch buffer above its gate, and the leaves of three other registers under
the 5 ps margin) and ended at +4.7 ps; ``scripts/clock_report.tcl`` on the result passed every
item with the same extremes as run 20's.
