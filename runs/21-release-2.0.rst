Run 21: release 2.0 from one make signoff in a clean clone
===========================================================

Run 21 is the release run of 2.0. It is one ``make signoff THREADS=12 RECORD=1`` in a fresh clone
of commit ac43a3d on a new machine with an empty build folder, so run 20's fix of the routed
repair (commit c19f4cd) is the only change to the flow since run 20. It built the 2.0 sources
from synthesis to GDS in 38 minutes, and the sign-off command and the project's scripts took 29
more. The sign-off command gave SIGNOFF PASS. The clone held no locked copy, so ``lock`` was not
applicable there, and ``signoff run signoff/royston_ser_20.toml --release`` was then run on the
same build folder from the project checkout, where the lock is compared.

Flow
----

The stages up to the routed repair gave what run 20's did: 1,800 and 418 hold buffers before
routing, 58 and 74 at global route (2,350 in all), and in the SS round of the repair 125 cells one
flavour slower for leakage and the same 11 clock skew swaps in two passes. The difference is in
the FF rounds. The functional round swapped one leaf of the frame builder's row tree to SLVT, and the
shift round found the ``scan_in[6]`` path of run 20 still short after its data swaps and sped its
clock by one cell a pass:

::

    eco: clkbuf_4_0__f_u_word_fifo/g_entry[14].u_gate_entry/clk_out BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL for the hold at u_word_fifo/g_entry[14].word[113]_reg (clock cell)
    eco: u_word_fifo/g_entry[14].u_gate_entry/u_icg ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL for the hold at u_word_fifo/g_entry[14].word[113]_reg (clock cell)
    eco: clkbuf_1_0__f_gclk_fec_enc BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL for the hold at u_word_fifo/g_entry[14].word[113]_reg (clock cell)
    eco: 8 threshold swaps

Six of the eight cells lie on that register's clock path from the encoder branch down to its
leaf. The other two are leaves of word FIFO entries 1 and 11, whose registers also kept a miss
against the round's margin after the data swaps.

Sign-off
--------

::

    SIGNOFF PASS royston_ser-20: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
     - Worst path
   * - setup, func
     - +21.3
     - +269.6
     - +320.7
     - ``u_encoder_feed/codewords_reg`` to a lane 4 word register (SS)
   * - hold, func
     - +27.4
     - +15.3
     - +5.1
     - an encoder A parity register into its neighbour's scan input (TT, FF)
   * - setup, shift
     - +6168.2
     - +6336.5
     - +6429.5
     - ``apb_paddr[6]`` to a control register
   * - hold, shift
     - +15.7
     - +10.9
     - +5.1
     - ``scan_in[8]`` into a frame builder chain head (SS); the encoder A pair above (FF)

Run 20 read -5.0 ps at FF and -3.0 ps at TT in shift mode on the ``scan_in[6]`` path, and +4.7 ps
at FF in functional mode. Setup at SS (+21.3 ps), IR drop (1.17%) and DRC are as in run 20, and
``power_mw`` rose from 38.145 to 38.148 with the faster clock cells.

Project checks
--------------

Every script passed, on sign-off's parasitics:

::

    PASS  clk_lane insertion: 321.8 ps at SS over 252 clock pins, limit 350 ps
    PASS  clk_fec insertion: 400.8 ps at SS over 4806 clock pins, limit 420 ps
    PASS  clk_fec skew: 68.0 ps (332.8 to 400.8), limit 80 ps
    PASS  clk_smp insertion: 376.7 ps at SS over 1175 clock pins, limit 420 ps
    PASS  clk_lane to clk_fec crossing skew: 69.1 ps over 49 paths to 29 endpoints (launch less capture -69.1 to -40.5 ps), limit 80 ps
    PASS  clk_smp to clk_lane crossing skew: 67.7 ps over 290 paths to 34 endpoints (launch less capture 14.7 to 67.7 ps), limit 80 ps
    IDLE POWER PASS: 12.92% at SS (limit 15%), build/r20/flow/9_final.odb (routed, clocks propagated)
    PASS  SLVT share: 0.1% of cells, limit 28%
    SCAN PASS: 16 chains, 4224 bits checked
    X-CHECK PASS
    FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt
    CLOCK EDGES PASS
    spare report: PASS

    figure                               1.2 run 15 1.2 run 16      2.0   target     like  verdict
    idle standard cells at SS (mW)            3.023      2.898    2.448     2.65     2.54  met
    idle share at SS (%)                     14.620     14.100   12.915    14.00    13.50  met
    workload standard cells at TT (mW)       13.400     13.400   12.260    12.70    12.70  met
    POWER REPORT PASS

At SS the clock report gave the same insertion, skew and crossing extremes as run 20's to 0.1
ps, so the faster clock cells of the FF rounds did not set any of them. At FF clk_fec's skew is
57.6 ps and every crossing is at most 43.5 ps.

Release 1.2 against 2.0
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 15)
     - 2.0 (run 21)
   * - Idle standard-cell power at SS, 2.0 script (1.x script)
     - 2.898 mW (3.023)
     - 2.448 mW
   * - Idle share at SS, 2.0 script (1.x script)
     - 14.10% (14.62%)
     - 12.92%
   * - Standard-cell power on the workload at TT
     - 13.40 mW
     - 12.26 mW
   * - Setup, func SS
     - +22.0 ps
     - +21.3 ps
   * - Hold at FF, func / shift
     - +3.2 / +3.2 ps
     - +5.1 / +5.1 ps
   * - Insertion at SS, clk_lane / clk_fec / clk_smp
     - 339.9 / 406.3 / 411.7 ps
     - 321.8 / 400.8 / 376.7 ps
   * - Worst crossing skew at SS
     - 78.1 ps (clk_lane to clk_smp)
     - 69.1 ps (clk_lane to clk_fec)
   * - Placed instances, spares included
     - 44,865
     - 43,660
   * - Hold buffers
     - 3,373
     - 2,350
   * - Cell area, wire length
     - 6,867.1 um2, 381,114 um
     - 6,730.4 um2, 374,504 um
   * - SLVT, LVT cells
     - 78, 14,591
     - 38, 695
   * - IR drop
     - 1.17%
     - 1.17%
   * - Mutants, all / control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Release check
-------------

``signoff run signoff/royston_ser_20.toml --release -j 12`` on the same build folder, from the
project checkout at commit f985cf2 (run 21's figures added to ``runs/signoff.csv``) with the locked
limits, took 14 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS royston_ser-20: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Unchecked here
--------------

Run 21 built only 2.0. The 1.x stages take the 2.0 settings only through
``flow/royston_ser/setup_2.0.tcl``, which they do not read, and their rebuild at this commit is a
run of its own. The ``REALIGNS`` bit 29 mutant survives as in run 18.
