Run 22: releases 1.0, 1.1 and 1.2 rebuilt at a 2.0 commit
==========================================================

The 2.0 work added settings to the shared flow scripts, each off unless
``flow/royston_ser/setup_2.0.tcl`` sets it, and new routed-repair code that the 1.x stages reach
only through those settings. Run 22 checks that the 1.x chain still rebuilds what was released. It
is one ``make signoff-1.2 THREADS=12`` in a fresh clone of commit f985cf2 (the 2.0 release commit
with run 21's figures), on the machine of run 21, with an empty build folder. It took 98 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - 1.0 database to GDS
     - 36 min
     - its check, ``BASE CHECK PASS: 24 figures equal to run 12's``
   * - base check and 1.1 ECO to GDS
     - 20 min
     - ``held wires: PASS, 45276 nets unchanged, 2 special nets unchanged, 1 listed nets gained
       only patches, 57 ECO nets routed``, three rounds of ``eco: 0 threshold swaps``
   * - 1.1 layout against run 13
     - under 1 min
     - ``FINGERPRINT PASS: 40 entries equal to runs/14-fingerprints-1.1.txt``
   * - 1.2 ECO to GDS
     - 15 min
     - ``held wires: PASS, 45301 nets unchanged, 2 special nets unchanged, 0 listed nets gained
       only patches, 37 ECO nets routed``, three rounds of ``eco: 0 threshold swaps``
   * - 1.2 fingerprints
     - under 1 min
     - all 40 entries equal to run 14's ``runs/14-fingerprints-1.2.txt``
   * - sign-off command and project scripts on 1.2
     - 27 min
     - ``SIGNOFF PASS royston_ser-eco12: 29 passed; not applicable: lock, antenna, rebuilt, levels,
       faults``

The clone held no locked copy, so ``lock`` was not applicable. The figures of the sign-off report
equal run 15's row in ``runs/signoff.csv`` (setup 0.021989 ns, hold 0.003175 ns, ``power_mw``
39.2927, cell area 6,867.06 um2, 381,114 um of wire, 39,331 synthesized cells), and so do the
project scripts' figures: clk_lane, clk_fec and clk_smp insertion 339.9, 406.3 and 411.7 ps at
SS, the clk_lane to clk_smp crossing 78.1 ps, ``IDLE POWER PASS: 14.62% at SS``, ``SCAN PASS: 16
chains, 4224 bits checked``, ``X-CHECK PASS``, ``CLOCK EDGES PASS`` and the spare report.

The 1.2 layout of this run is therefore the released one in every fingerprint, built at a commit
that also builds 2.0, and ``make signoff-1.1`` and ``make signoff-1.0`` run subsets of the same
stages. The 1.0 chain's base check, which holds the rebuilt 1.0 to run 12's idle share to four
decimals with ``scripts/idle_power.sh`` and ``scripts/clock_report.tcl``, passed, so the 2.0
scripts in ``scripts/power/`` left the 1.x measurements as they were (review row H4).
