Run 14: release 1.2, the F1 fix as a metal-only ECO on the 1.1 layout
=====================================================================

Run 14 is one ``make signoff THREADS=12 RECORD=1`` chain in a fresh clone with an empty build
folder. The clone was made at commit 02ea479 and built the 1.0 database first (``make gds``). Commits
32b406e and 5336f86 were then pulled into it and make was started again, for the 1.1 ECO
(``make eco-final eco-held-wires``) and then for 1.2 and the sign-off. None of the pulled commits
touches an input of the 1.0 stages, and the 1.1 stages ran once, from the inputs they have at the
release commit. Every stage depends on a content stamp of its inputs, so no stage ran twice.

The fault
---------

Review row F1: release 1.1 marked the last pair word before an encoder reset with one symbol error in
each codeword, which a console that only checks syndromes rejects. A console that decodes
RS(544,514) corrects up to 15 symbol errors, so it repairs the marked pair, takes the all-zero pair
after it as a codeword, and accepts the slot that runs across them with zeroed samples. A cut a word
or two into a pair is no better, because the few words sent leave at most 14 nonzero symbols in each
codeword and the decoder pulls them to zero.

The reference model now holds a bounded-distance decoder (Berlekamp-Massey, Chien search and
Forney) and the decoding console. The decoder corrects every random pattern of 1 to 15 symbol
errors that it is given (60 words) and decodes none of 24 words with 16 errors to the word sent.
The console is swept over an encoder reset at every clk_fec cycle of a metaframe:

.. list-table::
   :header-rows: 1

   * - Channels, groups
     - Cycles at which 1.1 accepts zeroed samples
     - 1.2
   * - 24, all present
     - 112: words 67, 0, 1 and 2 of the 28 pairs that a slot runs into
     - none of 2,048
   * - 24, group 0 alone enabled
     - 324
     - none
   * - 24, every group missing in slots 40 to 87
     - 472
     - none
   * - 21, all present
     - 112, the same cycles
     - none
   * - 21, group 0 alone enabled
     - 238
     - none
   * - 21, every group missing in slots 40 to 87
     - 180
     - none

With all groups present the 1.1 marker changes nothing for a decoding console: zeros alone fail at
the same 112 cycles. The model also checks, in all six cases, a release at each of the 2,048
cycles after a reset taken at either boundary, and a lane soft reset and a realign at every lane
word and half word (the lanes send unscrambled zeros, which the console descrambles into key
stream): nothing wrong is accepted. ``python3 model/check_model.py`` passes 23 checks in about a
minute.

The fix
-------

No pair is ever cut: the encoder soft reset is taken only on clk_fec cycles 1023 and 2047, when
``mf_cycle[9:0]`` is all ones. The first zero word is then lane word 1026, the first word of pair 15,
or lane word 2 of the next metaframe, ahead of pair 0; no slot crosses either boundary. The marker
is gone. The reset ends when the bit is cleared. ``STATUS`` bit 10 follows the reset taken, so
software holds ``SOFT_RESET`` bit 1 until bit 10 reads 1; a bit cleared before the boundary has no
effect. The specification's section on the encoder soft reset and the ``SOFT_RESET`` and ``STATUS``
rows of the interface notes state it.

The two boundaries were chosen for the spare gates. ``mf_cycle[9:0]`` all ones is one decode for
both cycles, and it gives the lane word 2 boundary instead of lane word 6, which is the same for the
pairs (lane words 2 to 5 carry control words). Decoding lane words 6 and 1026 apart would have
needed two eleven-bit compares.

The bench
---------

``test=resets`` now follows the contract (set the bit, poll ``STATUS`` until bit 10 reads 1, clear
it) and sweeps 13 points at which 1.1's first reset cycle falls on words 67, 0, 1 or 2 of a pair,
each three or four times, most of them at a pair boundary that a slot crosses. It also makes a
request that waits most of a metaframe, with counter reads served while it waits, and a request set
and cleared before each boundary, which must take no reset. The lane checker requires every pair
to pass both codewords' syndromes, allows all-zero pairs only from pair 0 or 15 to the end of a
metaframe in which the test placed a reset, and fails any slot with a good header CRC that touches
an all-zero pair. A ``STATUS`` read set up in the second pclk cycle after a ``SOFT_RESET`` write
must return the old bit and one in the third the new one, which kills a mutant of the ``STATUS``
synchronizer that survived the first draw. On the 1.1 RTL the run fails::

    [8676.503 ns] BENCH ERROR: FRAMES_SENT read ends with pslverr while its domain runs
    [10342.016 ns] BENCH ERROR: pair 15 of the metaframe at edge 8305: pad 0x0000000000, syndromes A0 0x3b6 B0 0x0da, last word not zero 1
    [10342.016 ns] BENCH ERROR: the metaframe at edge 8305 turns to zero pairs at pair 16, so slot 68 is cut
    [17174.144 ns] BENCH ERROR: pair 0 of the metaframe at edge 16497: pad 0x0000000000, syndromes A0 0x200 B0 0x200, last word not zero 67
    [17174.144 ns] BENCH ERROR: the metaframe at edge 16497 turns to zero pairs at pair 1, so slot 4 is cut
    BENCH FAIL: 193 errors

and on 1.2 it passes. Its simulated time went from 60 to 104 us.

Base: the 1.1 database rebuilt
------------------------------

The 1.0 database rebuilt in run 14 is byte for byte equal to run 12's and run 13's (``9_final.odb``
and ``9_final.def``). The 1.1 stages then ran on it at 12 threads, as in run 13: the base check
against run 12 passed (24 figures equal), the edit stage routed 57 ECO nets, and the held-wires
check passed with the same frame-builder net gaining its patch. Before anything of 1.2 is done,
``make eco12-base-check`` holds the rebuilt 1.1 layout to ``runs/14-fingerprints-1.1.txt``, which
``eco/fingerprint.py`` wrote from run 13's own final DEF and GDS, still on the machine: the placed
components and each of the 39 GDS layers that hold shapes.

::

    FINGERPRINT PASS: 40 entries equal to runs/14-fingerprints-1.1.txt

The rebuilt 1.1 ``9_final.def`` and ``9_final.odb`` are also byte for byte equal to run 13's, so the
1.2 masks are drawn over the released 1.1 base layers.

The fingerprint check was seen to fail on a bad input: run 13's DEF with one component moved by
54 nm, read with the 1.0 GDS, gave ``FINGERPRINT FAIL: 31 of 40 entries differ``. The selftest holds
four cases on a two-cell layout (a wire added, a cell moved, a component moved, no reference file).

The change, by metal alone
--------------------------

The decode is ten spare gates already placed in the 1.1 layout, chosen nearest the ``mf_cycle``
flops and the reset register (``eco/f1.tcl``). The flops have only QN pins, so the decode looks for
QN[9:0] all zero. AOI21 and OAI21 spares with A1 and A2 joined serve as NOR2 and NAND2, and AO22
spares with their pairs joined as AND2 and OR2.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Spare
   * - ``enc_boundary_98``
     - NOR(q9, q8)
     - ``spare_encoder_a_4_aoi21``
   * - ``enc_boundary_76``
     - NOR(q7, q6)
     - ``spare_builder_0_nor2``
   * - ``enc_boundary_96_n``
     - NAND(boundary_98, boundary_76)
     - ``spare_builder_0_oai21``
   * - ``enc_boundary_54_n``
     - OR(q5, q4)
     - ``spare_builder_0_ao22``
   * - ``enc_boundary_94``
     - NOR(boundary_96_n, boundary_54_n)
     - ``spare_builder_0_aoi21``
   * - ``enc_boundary_32``
     - NOR(q3, q2)
     - ``spare_builder_1_aoi21``
   * - ``enc_boundary_10``
     - NOR(q1, q0)
     - ``spare_builder_1_nor2``
   * - ``enc_boundary_30``
     - AND(boundary_32, boundary_10)
     - ``spare_builder_1_ao22``
   * - ``enc_boundary_n``
     - NAND(boundary_94, boundary_30)
     - ``spare_encoder_a_4_oai21``
   * - ``soft_enc_taken_n``
     - QN(enc_reset) and boundary_n, or QN(soft_enc)
     - ``spare_encoder_a_4_ao22``

``soft_enc_taken_n`` replaces QN(soft_enc) at the three functional loads of the ``soft_enc`` flop:
the hold buffer ahead of the ``enc_request`` NAND, the ``enc_in_reset`` status term and the
encoder-branch gate enable. The flop's scan-out load stays. The six marker gates of 1.1 have their
inputs on the nearest spare tie-off net and their outputs open, and the two ``out_data`` flops take
their D from the word again. No register is added, so no clock net changes and no chain changes.

The new launch registers are the ten ``mf_cycle`` flops on the clk_lane branch, into
``u_clk_rst/enc_reset_reg`` on the encoder branch of clk_fec. On run 13's database their clocks
arrive 60.8 to 62.6 ps before the reset register's at SS (``phase[0]_reg``: 62.0 ps) and 44.0 to
44.5 ps at FF, inside the 65.7 ps that the clk_lane to clk_fec crossing already had.

Routing and masks
-----------------

The edit stage reconnects 37 nets: the ten ``mf_cycle`` QN nets, the two flops' QN nets, ten new
nets, the tie-off nets whose spares were taken or which took a retired gate's inputs, and the nets
that the marker gates left. ``eco/route.tcl`` keeps route guides on those alone, so the detailed
router lays them and checks every rule against the held wires: 167, 5, 6 and 0 violations in four
iterations.

::

    eco route: guides kept on 37 nets, taken off 45301
    held wires: PASS, 45301 nets unchanged, 2 special nets unchanged, 0 listed nets gained only patches, 37 ECO nets routed

``make eco12-fingerprints`` compares the 1.2 layout with 1.1's fingerprints and names the layers
that differ (``runs/14-fingerprints-1.2.txt`` holds 1.2's):

.. list-table::
   :header-rows: 1

   * - Mask (GDS layer)
     - Shapes in 1.1
     - Shapes in 1.2
   * - M1 (19/0)
     - 357,830
     - 357,834
   * - V1 (21/0)
     - 136,932
     - 136,936
   * - M2 (20/0)
     - 641,709
     - 641,690
   * - V2 (25/0)
     - 291,261
     - 291,247
   * - M3 (30/0)
     - 617,949
     - 617,941
   * - V3 (35/0)
     - 104,406
     - 104,421
   * - M4 (40/0)
     - 206,028
     - 206,038
   * - V4 (45/0)
     - 31,385
     - 31,375
   * - M5 (50/0)
     - 60,680
     - 60,664
   * - V5 (55/0)
     - 10,350
     - 10,350
   * - M6 (60/0)
     - 16,436
     - 16,433
   * - V6 (65/0)
     - 959
     - 957
   * - M7 (70/0)
     - 1,216
     - 1,213

Thirteen masks change, and the other 27 fingerprints are equal: the placed components, every base
layer, V0, and the pin and label layers. Before the change the nets it touches reached M7 (the
marker enable net of 1.1); after it the change's nets reach M6. So ``[frozen]`` lists V7 to M9 and
Pad as kept layers, which the design does not use, and the change cannot be priced at fewer masks
without leaving the marker's wires in place. Tying one input of the marker's enable gate low would
have made the marker constant and changed M1 to M4 alone; the plan asks for the marker gates to be
cut off, so that was not done.

The 1.1 router patch, traced
----------------------------

In run 13 the 1.1 routing added one M3 rectangle, 18 x 12 nm, under a VIA34 of a frame-builder net
that had no route guide. The 1.1 routing was run again on run 13's edited database at 12 threads,
stopped after its first iteration (iteration 0), after its second, and run to the end with a DRC
report after every iteration. The patch appears in all three, so it is reproducible and is added in
iteration 0. After that iteration the ECO net ``spare_builder_8_low`` has an M2 stub and an M3
landing at (68.841, 61.065) um, one M3 track west of the patched via at (68.877, 61.116), and the
iteration ends with an M3 short between that ECO net and another frame-builder net at (68.83,
60.95). The later iterations move the ECO net's M3 to x = 68.733 um and report no violation within
4 um of the via, and the patch stays. ``drt::check_drc`` on the final 1.1 layout with the patch
taken out finds no violation in a 5 um box around it, nor on the edited database. So the router
patched the neighbour's via enclosure against a wire of its own first iteration that later moved,
and it never takes a patch back. In 1.2 no net outside the change gained a wire or a patch
(``eco/patched_nets_f1.txt`` is empty).

Routed repair
-------------

The routed repair of the 1.1 chain (``flow/scripts/eco.tcl``, rounds func SS, func FF and shift FF)
runs on the 1.2 database as a report: make fails a round that swaps a cell, because a swap changes
base layers. Each of the three rounds reported ``eco: 0 threshold swaps``. The
make recipe was seen to fail on a log that reports ``eco: 3 threshold swaps``.

The frozen check
----------------

``[frozen]`` starts at the rebuilt 1.1 database and keeps ports, base layers, clock tree, pins, pin
order and outline, and the layers V7, M8, V8, M9, V9 and Pad. It lists no exception.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0, 0, 0, 0
   * - nets_rerouted
     - 43: the 37 nets that the change routed and the six marker nets that it removed; no clock
       net
   * - items
     - ``frozen 12 of 12 items passed`` (ports, base_layers, clock_tree, pins, pin_order, outline
       and the six layers, each with 0 changes)

Sign-off
--------

``signoff run signoff/royston_ser_eco12.toml -j 12 --record``, in make signoff (62 minutes for the
1.2 stages, the sign-off and the project's scripts)::

    SIGNOFF PASS royston_ser-eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Bench 16 of 16 (the twelve runs and four checks), gatesim 24 of 24 on the resynthesised and the
final netlist from four starts each, coverage 100% of lines and 99.6% of branches, mutants 29 of
30 and 20 of 20 (the survivor is the FIFO write strobe in shift mode, argued in run 11), equiv
against the resynthesised 1.2 RTL and rtl against the 1.2 RTL, frozen 12 of 12, lvs, drc (no class
beyond the stock markers: 19,677 against 19,676), routing, slack 39 of 39, electrical 13 of 13.
The project's own checks on the same database, all passing: clock report at SS and FF (0
failures), ``CLOCK EDGES PASS``, ``IDLE POWER PASS: 14.62% at SS``, interface timing at SS and FF,
``SLVT share: 0.2% of cells``, ``SCAN PASS: 16 chains, 4224 bits checked`` on the final database,
``X-CHECK PASS`` on the 1.2 RTL, and the spare report::

    10 in use: spare_builder_0_ao22, spare_builder_0_aoi21, spare_builder_0_nor2, spare_builder_0_oai21,
    spare_builder_1_ao22, spare_builder_1_aoi21, spare_builder_1_nor2, spare_encoder_a_4_ao22,
    spare_encoder_a_4_aoi21, spare_encoder_a_4_oai21.

    Type   lane  encoder_a  encoder_b  builder  aligner  apb  Total  Farthest register (um)
    nor2   8     6          6          10       8        2    40     24.2
    aoi21  8     5          6          10       8        2    39     26.7
    oai21  8     5          6          11       8        2    40     27.2
    ao22   8     5          6          10       8        2    39     28.1
    dff    8     6          6          12       8        2    42     30.6

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 13)
     - 1.2 (run 14)
     - Why it moved
   * - Setup, func SS / TT / FF
     - +22.6 / +263.2 / +321.5 ps
     - +22.0 / +262.7 / +321.5 ps
     - the smp_restart inverter in the clock and reset block drives 0.09 fF more, the coupling of
       the change's wires beside it (0.5 ps), and its capture clock 0.1 ps
   * - Hold, func SS / FF; shift SS / FF
     - +11.8 / +3.2; +23.3 / +3.2 ps
     - +11.8 / +3.2; +23.4 / +3.2 ps
     - the worst is still at the SRAM write-data pins
   * - Insertion at SS, clk_lane / clk_fec / clk_smp
     - 339.8 / 406.3 / 411.7 ps
     - 339.9 / 406.3 / 411.7 ps
     - coupling of the new wires near the clk_lane leaves in the clock and reset block
   * - Insertion at FF
     - 190.3 / 246.1 / 241.5 ps
     - 190.4 / 246.1 / 241.5 ps
     - as above
   * - Skew at crossings, clk_lane to clk_smp, SS / FF
     - 78.2 / 61.5 ps
     - 78.1 / 61.4 ps
     -
   * - Skew at crossings, clk_lane to clk_fec, SS / FF
     - 65.7 / 52.7 ps, 49 paths to 31 endpoints
     - 62.6 / 44.4 ps, 49 paths to 29 endpoints
     - the marker's paths into out_data[159] and [149] are gone; the worst is now mf_cycle[9] into
       the encoder reset register
   * - Idle share at SS / TT / FF
     - 14.61 / 12.97 / 12.78%
     - 14.62 / 12.98 / 12.79%
     - the ten decode gates follow mf_cycle in both states, 1.5 uW at SS
   * - Placed instances, cell area
     - 44,865, 6,867.1 um2
     - 44,865, 6,867.1 um2
     - no cell added or removed
   * - Power on the workload (TT), IR drop
     - 39.29 mW, 1.17%
     - 39.29 mW, 1.17%
     -
   * - Wire length
     - 381,128 um
     - 381,114 um
     - the marker's long nets removed, the decode's short ones added
   * - Synthesized cells (the equivalence reference)
     - 38,905
     - 39,331
     - the 1.2 RTL resynthesised
   * - Mutants, all / control
     - 29 / 30, 20 / 20
     - 29 / 30, 20 / 20
     - a new draw from the changed text; its second survivor was killed by a better test

The new paths are not among the worst of any clock group. The sign-off report lists
``mf_cycle[9]`` into the encoder-branch gate enable register at +239.4 ps at SS, and the worst
slacks of clk_lane (+169.9 ps) and clk_fec (+182.0 ps) are on the same paths as in 1.1.

``signoff run signoff/royston_ser_eco12.toml --release -j 12`` was started on run 14's build
folder, and ``make views VIEWS_FROM=build/eco12/flow`` beside it. The machine was shut down before
either ended, with its build folder, so neither has a result. Run 15 repeats the release on a new
machine in one ``make signoff`` from a clean clone, without pulls, and then runs both.

Not run or open
---------------

- The interface tables of the integration notes were taken from run 14's database (``make
  interface-timing``); they differ from run 13's by 0.1 ps at most. The views run of run 14 did not
  end (above).
- A clean-clone ``.ci/run`` of 5336f86 with an empty HOME passed in 15.1 minutes while the release
  run shared the machine; the selftest passed 31 of 31.
- The masks M1 to M7 and V1 to V6 all change. Fewer masks would have needed the marker left wired
  (see above).
- An encoder soft reset request waits up to 1,024 clk_fec cycles, and software must hold the bit
  until ``STATUS`` bit 10 reads 1. The model places the next metaframe's prefill at lane word 2042,
  three cycles after the RTL's 2039, so for every release it checks both candidate metaframes.
- Hold at FF stays +3.2 ps at the SRAM write-data pins.

