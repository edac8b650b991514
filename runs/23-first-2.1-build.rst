Run 23: first 2.1 build, idle share and clock slew missed
==========================================================

Run 23 is one ``make signoff THREADS=12 RECORD=1`` in a clean clone of commit 098dc37, the first
commit with ``fixes/2.1.patch``. Before it, the new tests were run on the 2.0 RTL and on 2.1.
The build reached GDS in 43 minutes and the sign-off command gave SIGNOFF FAIL on one check, and
the power report on two figures. Its ``runs/signoff.csv`` rows were not kept, and release 2.1 is
run 24.

Tests on 2.0 and 2.1
--------------------

The patched bench was built on the 2.0 RTL with ``scripts/bench_channels.sh`` (24 and 21
channels), and the four-state check was run on the 2.0 sources with the patched test:

::

    FAIL test=groups: BENCH FAIL: 39 errors
        [18983.298 ns] BENCH ERROR: first release, case A, phase 0: FRAMES_RELEASED goes from 430 to 430, expected 4 to 12 more
    FAIL test=resets: BENCH FAIL: 3 errors
        [96241.109 ns] BENCH ERROR: register 0x00c reads 0x00000f19, expected 0x00000f00 under mask 0x00001f1e
    FAIL test=resets_paused: Aborting...
        [114722000] %Error: word_fifo.sv:79: Assertion failed in royston_ser_tb.dut.u_word_fifo.no_overflow: 'assert' failed.
    FAIL test=apb: Aborting...
        [12917000] %Error: aligner.sv:271: Assertion failed in royston_ser_tb.dut.u_aligner.g_check[0].assert_tag_matches_index: 'assert' failed.
    CHANNELS 24 FAIL

    STATUS reads 00000fXX in the first pclk cycle after presetn with rst_n low
    X-CHECK FAIL: 402 unknown outputs

At 21 channels the same four runs fail (``test=groups`` with 36 errors: case A at all eight
phases, while case B loses nothing at 21 channels, as the specification's skew rule predicts).
Case B fails at 24 channels at slot phase 3 alone, where the leading group is held out
(``GROUP0 to GROUP7 count 18 1 1 0 1 1 1 1 discards``). The other eight runs pass on 2.0. On 2.1
all twelve pass at 24 and 21 channels, and so does the four-state check.

The first mutant draw on 2.1 left ``room_next`` of group 5 stuck at 1 as a new survivor, which the
old stalled-start check had killed. ``test=groups`` now also starts group 5 eighteen sample
periods after group 0, where a group that is let in would be released at the wrong index, and the
draw is back to the two 2.0 survivors (28 of 30, 20 of 20).

Sign-off
--------

::

    FAIL  clocks       17 of 19 items passed, 509 s
            fail slew/func/TT: 77.441 ps (at most 60), u_rs_encoder_pair/u_encoder_b/parity[158]_reg/CLK; 12 of 6306 pins over
    SIGNOFF FAIL royston_ser-21 (not signed off): 26 passed; failed: clocks
    IDLE POWER FAIL: 15.54% at SS (limit 15%), build/r21/flow/9_final.odb (routed, clocks propagated)
    POWER REPORT FAIL: idle_mw, share_pct missed and not listed

Every other check and script passed: setup +21.1 ps at SS, hold +5.7 ps (func) and +3.7 ps (shift)
at FF, every clock figure within its limit, 0 DRC and router violations, IR 1.17%, ``SCAN PASS``,
``X-CHECK PASS``, ``FOOTPRINT PASS``, ``CHANNELS 21 PASS``.

Idle power
----------

::

      branch                load      idle
      fec_encoder         13.473     0.584
      fec_lane             3.334     1.184
      standard cells      18.784     2.919

The encoder branch is stopped in idle, yet it drew 0.58 mW (1.2: 0.30 mW), 0.28 mW of it
switching. The repair for the word FIFO overflow had moved the frame builder's two slot position
flops to the lane branch, which runs in idle, and their outputs select the frame builder's 160-bit
word shifter, which then switched every cycle with its clock stopped. The flops are back on the
encoder branch. The clk_lane branch now flags the first encoder-branch edge after a stop, and the
frame builder starts no slot on it, which keeps the overflow away without any logic moving in
idle (``test=resets_paused`` passes on it).

Clock slew
----------

Sign-off allows 60 ps at register and macro clock pins at TT. Fifteen pins were over: the clock
pins of three SRAMs at up to 83 ps, and encoder parity registers at up to 77 ps. The SRAMs'
clock buffers stood beside the nearest clk_smp leaf, 11 to 21 um from the macro pins. The parity
registers hang on BUFx8 leaves of 24 sinks across up to 60 um, in the densest region. A leaf
swapped to SLVT moved 77.4 to 74.7 ps and an SRAM buffer 82.8 to 80.8 ps at TT, so threshold
swaps on the routed database can't close it.

The tree stage was rerun on run 23's placed database with five settings (a sixth, a cluster
diameter of 45 um, gave run 23's tree unchanged) and judged by the SS
estimate at the worst register outside the clock root and at the SRAM pins:

.. list-table::
   :header-rows: 1

   * - Leaves
     - SRAM buffer
     - Worst register (ps)
     - SRAM pins (ps)
     - Tree buffers
   * - 24 sinks, BUFx8 to BUFx12f (run 23)
     - beside a leaf
     - 66.0
     - 92.8
     - 610
   * - 24 sinks, BUFx12f
     - beside a leaf
     - 58.8
     - 92.1
     - 609
   * - 16 sinks, BUFx8 to BUFx12f
     - beside a leaf
     - 55.1
     - 62.8
     - 685
   * - 24 sinks, BUFx16f
     - beside its pins
     - 57.1
     - 50.4
     - 607
   * - 16 sinks, BUFx12f
     - beside its pins
     - 42.1
     - 48.9
     - 687
   * - 12 sinks, BUFx12f
     - beside its pins
     - 54.4
     - 49.1
     - 757

The tree stage's estimate read 66 ps where sign-off read 77 ps at TT, so 16 sinks on BUFx12f with
each SRAM's buffer beside its pins went into ``flow/royston_ser/setup_2.1.tcl``. The registers of
the clock root (``u_clk_rst``) read up to 55.5 ps in every setting, since the clock stage moves
them to leaves up to 100 um away; run 23 read them at 49 ps at TT.
