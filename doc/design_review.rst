royston-ser design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported each fault with its failing case. Rows R1 to R13
come from that review. Rows R14 to R19 come from a second reading of the plan against the
requirements, in which nothing was run. Rows R20 to R25 come from a review of the first full
sign-off run (run 10) and its records, and R26 from the bench work that followed it. Rows E1 to E5
come from a reading of the release 1.1 plan (the R26 fix as an ECO on the 1.0 layout, with a spare
field) against the released project and the sign-off command's help, before the work started.
Row F1 comes from a reading of release 1.1 against the link's code as a console uses it, and rows
G1 to G3 from a reading of the release 1.2 plan (the F1 fix as a metal-only ECO on the 1.1 layout)
against the released project, its RTL and bench, and the sign-off command's help. Rows H1 to H4
come from a reading of the release 2.0 plan, rows K1 to K3 from simulation of release 2.0 at 21
to 24 channels, and rows L1 and L2 from simulation of release 2.1 at 21 to 24 channels. Every row names the test or run that covers it. Bench runs
are named as the sign-off command names them, after their plusargs, and the checks by their script or
make target.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-bit counter that makes clk_fec from bit 0 and clk_smp from bit 1 lets clk_smp rise on a
       falling edge of clk_fec. The row hand-off then gets 833 ps in silicon while divide-by
       generated clocks time it at 1667 ps.
     - serious
     - Both divided clocks are pulses of clk_lane passed by root gates whose enables come from one
       phase counter, so every clk_smp edge is a clk_fec and clk_lane edge. The SDC uses -edges.
     - R1 assertion of the lane checker in every bench run (metaframe starts and lane-word boundaries on strobe edge t + 4k + 1), with ``test=realign`` after each realign, and the SVA in clk_rst. ``scripts/check_clock_edges.sh`` compares the SDC's generated clocks with the gate waveforms (R23).
   * - R2
     - A divider flop in the clock path puts its clock pin near 50 ps and the gearbox flops near
       300 ps. The lane mux select crosses that skew every cycle, about 250 ps against the 80 ps
       target.
     - serious
     - Division by four gates of one type beside the clk_lane pin, no divider flop in a clock path,
       and the lane mux select from a copy of the phase counter in the gearbox's register group.
     - ``scripts/clock_report.tcl`` on the routed database at SS and FF (run 10): within clk_lane
       17.7 ps and at the gearbox crossing 51.7 ps at SS, every insertion and skew target met
   * - R3
     - A realign or a soft reset closes a root gate while its domain's synchronous reset is asserted,
       so the reset never acts and the FIFO pointers and encoders carry on mid-frame.
     - serious
     - Any reset opens its domain's gate, run enables reset to running, and a realign holds the
       resets for 8 clk_smp cycles with the clocks running.
     - ``test=resets``, ``test=resets_paused`` and ``test=realign``, each checking the first frame afterwards
       and the first counter read once ``STATUS`` shows the domain out of reset
   * - R4
     - At 24 channels a 2368-bit frame is 14.8 words, so most headers start mid-word, and at 21 or 22
       channels one fill word per frame can't make up the rate.
     - serious
     - A fixed 2400-bit slot of 15 words per sample period. 128 slots fill exactly the data words of
       30 codeword pairs, so slots start on word boundaries at fixed places.
     - ``model/check_model.py`` at 21 and 24 channels; the lane checker's slot delineation in every bench run
   * - R5
     - Cycle 64 of a pair has only four data symbols left, so popping a whole word drops 120 bits,
       and zeros after the data change the parity.
     - serious
     - The four symbols are zero pad at the head of the pair. With the six shortening zeros they
       make one all-zero step, and every encoder runs 64 equal steps from zero.
     - the lane checker's syndromes in every run; ``model/check_model.py`` (8-symbol encoder against
       a symbol-serial one); the encoder unit test
   * - R6
     - One group's valid stops, the aligner waits for equal indices, and after eight periods the
       other FIFOs overwrite their heads. At exactly eight periods of skew the leader's 65th write hits
       the read address.
     - serious
     - Release on the slot timer: missing groups are zero-filled and flagged, older heads discarded,
       whole samples dropped when a FIFO is full, and the usable skew stated as 5 sample periods.
     - ``test=skew,skew=40`` (no loss at 40 cycles at every slot phase, loss at 41 cycles at some
       phase and at 48 cycles) and ``test=groups``
   * - R7
     - The clk_smp gate closes, or the smp domain is reset alone, in the middle of a period while the
       FEC runs, so a frame is cut after its header reported every group good. An FEC pause in the
       middle of a pair makes the pair straddle a control word on resume.
     - serious
     - Acquisition pauses and resumes at slot boundaries and the FEC at metaframe boundaries. A
       metaframe carries either 30 pairs or idle words only.
     - ``test=pause,seed=3``, ``test=pause,seed=7`` and ``test=idle``
   * - R8
     - Weighting each unit's cells by its clock gives idle at about 18% of full load against the 15%
       limit, because the lane branch runs at full rate in both states.
     - serious
     - The lane branch keeps only the scrambler, CRC-32, metaframe counter and output registers.
       PRBS31 has its own gate, and striping sits behind the encoder gate.
     - ``scripts/idle_power.sh`` on the final netlist of run 10, judged at SS: 14.97% of full load
       (13.37% at TT). At placement idle was 21% at TT before the lanes held their CRC through idle
       metaframes.
   * - R9
     - The middle bands of the first outline can't hold the encoders at 50% density with the frame
       builder and word FIFO, while the north channels sit near 15%.
     - serious
     - The north band is the macro height, the south band about 12 um, and the bands are sized from
       the first synthesis, encoders near 50% and the rest near 55%.
     - floorplan check script (utilization by region); global-route congestion at the first placement
   * - R10
     - An APB read of a core register during ``rst_n`` waits for a handshake from a domain in reset
       and hangs the bus.
     - serious
     - An access that needs a domain in reset or stopped ends at once with ``apb_pslverr``.
     - ``test=resets``, ``test=resets_paused`` and ``test=apb``, with ``test=resets`` and
       ``test=realign`` reading a counter in the first cycle in which ``STATUS`` shows its domain
       out of reset
   * - R11
     - Hold buffers at 142 macro inputs each and on 7,500 scan paths come to 5,000 to 7,700 cells,
       which puts the block near 52,000 placed instances.
     - minor
     - ``wmask_in`` tied high in the wrapper, and about 43,000 synthesized and 48,000 placed cells
       planned.
     - cell counts at the first synthesis and placement (runs table)
   * - R12
     - The macro's pins lie along its 28 um edge on horizontal M4, so the band works only with the
       macros turned N and FN.
     - minor
     - Pairs placed N and FN with their pins facing the channels, and the west strip starts below the
       macros.
     - floorplan check script (macro orientation and pin edge)
   * - R13
     - During a realign the lane gate stays closed for at least 32 clk_lane cycles while the gearbox
       keeps sending the frozen lane word.
     - minor
     - The gearbox sends zeros while its words are invalid, and the metaframes restart.
     - ``test=realign`` (zeros through the realign, lane word 0 on edge t + 45)
   * - R14
     - Group 1 lags group 0 by two sample periods and the smp domain is reset in mid-traffic. Each
       group numbers its first frame-start after the reset as 0, so frames pair sample 100 of group 0
       with sample 98 of group 1 under good status until the next restart.
     - serious
     - Restart rule: after every reset, resume and realign the groups are held until all enabled
       valids have been low for 48 cycles, and each group then counts from its next frame-start.
     - ``test=skew,skew=40`` (smp reset and resume in mid-traffic with skewed groups), ``test=resets``
       (``rst_n`` and the smp soft reset with skewed rows still arriving) and ``test=groups`` (quiet of
       40 and 48 cycles)
   * - R15
     - The slot timer runs on clk_smp, so an acquisition pause stops it while the encoders still read
       15 words per period and the word FIFO runs dry. On resume a two-bit phase counter can't restore
       the slot phase against the metaframe.
     - serious
     - The slot count sits beside the metaframe counter on the clk_lane branch, which never stops.
       The clk_smp slot timer is loaded from it after every resume and reset, and the frame builder
       makes fill slots from it.
     - ``test=pause,seed=3`` and ``test=pause,seed=7`` (slots keep their places after every resume)
   * - R16
     - An FEC pause at a metaframe boundary stops the frame builder with half a slot in the word
       FIFO. After resume the frame is completed with rows from 128 N samples later, and its header
       CRC and parity are both correct.
     - serious
     - On pause, frame building ends with the metaframe's last slot and the FIFO drains. On resume the
       encoder branch opens early enough to prefill the FIFO from slot 0.
     - ``test=pause,seed=3`` and ``test=pause,seed=7`` (no frame split or spliced across an FEC pause)
   * - R17
     - A full alignment FIFO drops single rows. A sample stored from row 3 on is then released with
       row 3 in the place of row 0, under good status.
     - serious
     - Whole samples are dropped: a sample is accepted at its frame-start only if the FIFO has room
       for all its rows.
     - ``test=skew,skew=40`` (skew beyond the usable limit) and ``test=groups`` (a stalled first
       release, where samples eight ahead are discarded whole)
   * - R18
     - The clk_lane gate is closed during a realign, which stops the sequencer that must open it
       again, and the link stays dead until ``rst_n``.
     - serious
     - The clk_lane gate stays open through a realign, only the three divided gates are suppressed,
       and its enable is a flop that a realign never clears.
     - ``test=realign`` (the link is back after each realign)
   * - R19
     - An APB read is sent to the encoder domain just before an FEC pause closes its gate. The
       acknowledge never comes and the bus hangs.
     - serious
     - The far end of the read handshake runs on the clk_lane branch, which never stops in
       functional mode, so a read that has started always completes. ``rst_n`` during a read ends it
       with ``apb_pslverr``, and the four-phase handshake returns to idle before the next request.
     - ``test=apb`` and ``test=resets`` (reads pending when a domain stops and when ``rst_n`` asserts)
   * - R20
     - Crossing skew was measured only at the row hand-off and the gearbox (50 and 52 ps), but the
       80 ps limit holds at every crossing endpoint among clk_lane, clk_fec and clk_smp. On run 10
       the control crossing from ``u_clk_rst/smp_restart_reg`` into the aligner came to 79.2 ps at
       SS, and on the next netlist the tree builder put one lane register 44 ps early (89.2 ps to
       clk_smp, estimate).
     - serious
     - The clock report takes every crossing endpoint from the timer, per clock pair and direction,
       at SS and FF. The clock tree stage levels the lane registers that cross into or out of a
       divided domain up to the lane branch's latest register.
     - ``scripts/clock_report.tcl`` in ``make signoff``; selftest cases ``crossing_skew_limit`` and
       ``crossing_untimed``; run 12
   * - R21
     - Hold repair put in about 9,200 buffers, 18% of the instances. Of the 3,670 endpoints under
       the 20 ps margin in func on run 10's tree, 2,595 were scan inputs, 2,357 of them inside
       clk_fec, where chain neighbours sat behind different clock gates (up to 115 ps missing).
     - serious
     - Chains walk one clock gate's registers at a time. The placement-stage margin is 12 ps, the
       margin of the repair on global-route parasitics that follows it. The scan-input checks in
       func are kept, because shift mode needs the same repair.
     - ``scripts/hold_breakdown.tcl`` before and after; hold buffer counts in run 12
   * - R22
     - Idle standard-cell power passed by 0.03 points (14.97% at SS), so a rebuild could fail it.
       The clk_fec lane branch took 1.47 of the 3.16 mW at idle, part of it the clock pins of the
       160 lane CRC flops, which were held by an enable.
     - serious
     - The lane CRC registers sit behind a clock gate of their own, and the hold buffers that
       toggled with the lane words at idle are fewer (R21).
     - ``scripts/idle_power.sh`` in ``make signoff``, run 12
   * - R23
     - R1's fix rests on the SDC's ``-edges`` matching the gate waveforms, and no timing report
       compared them, so a wrong edge list would pass every timing check.
     - minor
     - A check compares the generated clocks' waveforms and source latency in the timer with the
       root gate outputs of a clk_rst simulation, before and after a realign.
     - ``scripts/check_clock_edges.sh`` in ``make signoff``; selftest case ``clock_edges_shifted``
   * - R24
     - The mutant on bit 13 of a group discard counter was left as out of reach, but 8,192
       discarded samples take about 218 us of simulated time, which a bench run can afford.
     - minor
     - A bench run drives 8,192 discards into every group. The other survivors got a test or an
       argument that no input sequence tells them apart.
     - ``test=discards``, ``test=resets``; run 11
   * - R25
     - The reference model's loss-free skew at C = 24 was 39 cycles against the RTL's 40, so model
       and RTL disagreed at the boundary that the bench checks.
     - minor
     - The model decides FIFO room by sample index, as the specification does. The specification
       states 40 cycles, and the bench checks 40 at every slot phase, 41 and 48.
     - ``test=skew,skew=40``, ``make model-check``; run 11
   * - R26
     - An encoder soft reset whose setting write ends 7.5 or 8.5 clk_lane cycles before a pair's
       first output word (one clk_fec cycle in 68) gives an all-zero pair after a whole one. That is
       a valid codeword, and the slot across the boundary keeps a good header over zeroed samples,
       so a console would accept the frame.
     - serious
     - Release 1.1: the last pair word before the reset has bits 159 and 149 inverted, one symbol in
       each codeword, so the pair in flight fails both syndromes at every phase. Made on the 1.0
       layout as an ECO of six gates.
     - ``test=resets`` (eight-point sweep; fails on the 1.0 RTL at 7.5 and 8.5, passes on 1.1),
       ``make model-check`` (every clk_fec cycle of a metaframe), gatesim on the ECO netlist; run 13
   * - E1
     - A new bench run for the reset sweep would be a thirteenth run, which the sign-off command
       does not take, and a long sweep repeated by gatesim and mutants risks their time-outs.
     - serious
     - The sweep widens ``test=resets``, one point per metaframe (28 us more simulated time).
     - ``test=resets`` failing on the 1.0 RTL and passing on 1.1; gatesim and mutants; run 13
   * - E2
     - ``frozen`` compares with a rebuilt 1.0 database that nothing shows equal to the released one.
     - serious
     - The base is built at 12 threads, as run 12 was, and ``eco/check_base.py`` holds 24 of its
       figures to run 12's before the ECO starts.
     - ``make eco-base-check``; run 13 (the rebuilt database equals run 12's byte for byte)
   * - E3
     - Routing only the touched nets with the stock router moves neighbours and clock trunks.
     - serious
     - ``eco/route.tcl`` takes the route guides off every net but the ECO's, so the router lays
       only those and checks every rule against the held wires; ``eco/held_wires.py`` holds every
       other wire to the edited database, router patches on listed nets aside, and ``eco/edit.tcl`` stops if a clock net would be rerouted.
     - ``eco/held_wires.py``, ``frozen`` (clock tree kept, nets rerouted counted); run 13. The
       check as run there compared path shapes and missed one router patch on a net outside the
       ECO (the 58th rerouted net); it now compares every wiring statement, passes on run 13's
       databases with that net listed in ``eco/patched_nets.txt`` and fails without it
   * - E4
     - The scan shift simulation ran on the stitched database, so an ECO that broke a chain would
       pass every check.
     - serious
     - No register is added or replaced, and the shift simulation runs on the final database.
     - ``scripts/scan_shift_sim.sh`` on the ECO's final database; run 13
   * - E5
     - After three failed ECO attempts a full rebuild moves every cell, so ``frozen`` against 1.0
       can't pass.
     - serious
     - The fallback drops ``[frozen]`` and the ECO claim, and the records say so.
     - run 13 (not needed: the fourth routing method held every wire and met every rule; the three
       before it are recorded there)
   * - F1
     - The 1.1 marker is one symbol error in each codeword, and the acceptance rule of the
       specification was that of a console that never corrects. A console that decodes RS(544,514)
       corrects up to 15 symbol errors, so a reset whose first cycle falls on word 0 of pair p (p = 1
       to 29, not 15) gives a corrected pair p - 1 and an all-zero pair p, and the slot across them
       is accepted with zeroed samples.
     - serious
     - Release 1.2: the acceptance rule is that of a decoding console, and the encoder soft reset is
       taken only on clk_fec cycles 1023 and 2047, so that no pair is ever cut. The marker gates
       are cut off by metal.
     - The model's decoding console over every clk_fec cycle of a metaframe (check ``enc reset``:
       1.1 fails at 112 cycles, 1.2 at none); ``test=resets`` failing on the 1.1 RTL and passing on
       1.2, and in gatesim; runs 14 and 15
   * - G1
     - A reset taken only at a boundary that no slot crosses can wait about 1,024 clk_fec cycles,
       some 171 pclk cycles. A bench write that holds the bit for about 100 clk_fec cycles is lost
       if no boundary falls inside it, while ``STATUS`` and the "from the third pclk cycle" rule
       would say the domain was reset.
     - serious
     - ``STATUS`` bit 10 follows the reset taken, not the request. Software holds ``SOFT_RESET`` bit
       1 until bit 10 reads 1, a bit cleared before then has no effect, and counter reads are served
       until the reset is taken. No register is added.
     - ``test=resets`` and ``test=resets_paused`` with writes that follow that rule, and a request
       cleared before the boundary; the ``SOFT_RESET`` and ``STATUS`` rows of the interface notes
   * - G2
     - The plan counted two failing phases per pair for 1.1. A first cycle on word 1 or 2 of pair p
       leaves at most 7 or 14 nonzero symbols in each codeword, which the decoder pulls to zero, so
       1.1 fails at four phases per pair (112 of 2,048 cycles), more with zero samples. A fix argued
       from the decoder's reach that moves the cut a word or two still fails.
     - serious
     - "No pair is ever cut" is the rule. The bench sweeps words 67, 0, 1 and 2, and the model
       sweeps with disabled and missing groups too.
     - The model's ``enc reset`` checks at 24 and 21 channels, all, disabled and missing groups;
       ``test=resets``
   * - G3
     - Holding the rebuilt 1.1 database to run 13's figures can't show that it is the released one,
       since a spare or filler one site away changes no figure, and 1.1 was never built in one
       clean pass at its release commit.
     - serious
     - The rebuilt 1.1 database is held to fingerprints of run 13's own DEF and GDS (the placed
       components and every GDS layer), committed in ``runs/14-fingerprints-1.1.txt``, and the
       build stops on any difference. 1.2's fingerprints are committed beside them.
     - ``make eco12-base-check`` (``eco/fingerprint.py``); run 14 on run 13's own database, and run
       15, a clean build on a new machine, against the committed fingerprints
   * - H1
     - New clock gates with their test enable on ``scan_en`` stay closed in every hold repair
       run, since the shift constraints hold ``scan_en`` at 1 and the flow frees ``scan_mode``
       alone, so their registers' shift paths would get no hold repair though sign-off times them.
     - serious
     - Every 2.0 gate's test enable is ``scan_mode``, as in 1.x (``power/clock_gating.patch``).
     - Shift-mode hold at SS and FF for the flops behind the four new gates: the flow's corner
       report after the shift repair (runs 17 on) and the sign-off slack of the 2.0 release run,
       run 21 (shift hold +15.7 ps at SS and +5.1 ps at FF over every endpoint)
   * - H2
     - A placed database has ideal clocks and no tree or hold buffers, about a point of idle share,
       and 1.2 has no placed database of its own, so levers judged at placement against 1.2's
       figures mislead.
     - serious
     - The baseline is the 1.2 RTL built through the 2.0 flow with no lever (``build/base20``).
       Leakage and sizing levers are judged at placement, gating and tree levers after the tree
       and hold repair, and run 15's figures only against a routed database with sign-off
       parasitics.
     - Run 17: the baseline at placement and after hold repair, and each lever at its stage; run
       21 against run 15's figures, both routed and on sign-off parasitics
   * - H3
     - A gate costs skew as well as insertion, and clk_smp had no insertion left, so one gate
       ahead of a crossing endpoint could take it past 80 ps.
     - serious
     - Each gating lever is costed in insertion, skew within its domain and at every crossing
       endpoint it reaches, with ``scripts/clock_report.tcl`` after the tree.
     - Run 17: ``scripts/clock_report.tcl`` (through ``scripts/power/tree_report.tcl``, which gives
       it the flow's wire estimates) after hold repair for the baseline and each lever; run 21 on
       the release database with sign-off parasitics (worst crossing 69.1 ps at SS)
   * - H4
     - The 1.1 chain holds the rebuilt 1.0 to run 12's idle share and clock figures with the
       checked-out measuring scripts, so a change to them would stop the 1.1 and 1.2 rebuilds.
     - serious
     - 2.0 measures with scripts of its own (``scripts/power/``); ``scripts/idle_power.sh`` and
       ``scripts/clock_report.tcl`` are unchanged, and ``tree_report.tcl`` calls the latter as it
       is.
     - ``git log`` of the 1.x measuring scripts and ``eco/check_base.py``, unchanged since release
       1.2's commit (6607bed); run 16 measured 1.2 with the 2.0 scripts beside run 15's figures from
       the 1.x ones; run 22, a clean ``make signoff-1.2`` at a 2.0 commit, passed the base check
       and held 1.1 and 1.2 to their released fingerprints
   * - K1
     - Group 3 silent and every other group loses samples 5 to 7 (no frame-start): the start rule
       counted held samples 5 to 7, none is ever held, and samples eight or more ahead of index 0
       find no room, so no frame is released until the next restart. With only sample 5 lost, the
       release waits for sample 6, and at one slot phase in eight the leading group's sample 8
       finds no room and the group is held out for the whole epoch (24, 23 and 22 channels).
     - serious
     - The start rule counts time: the first release comes once the earliest enabled group's
       sample 5 has ended, held or not (release 2.1, ``fixes/2.1.patch``).
     - ``test=groups`` (both cases at all eight slot phases, and two enabled groups with one
       silent) at 24 channels and, by ``scripts/bench_channels.sh 21``, at 21; the model's
       ``alignment`` check at 21 to 24 channels; runs 23 and 24
   * - K2
     - An encoder soft reset cleared 25.1 to 26.4 clk_lane cycles before a metaframe while the FEC
       is paused, with ``fec_run`` set again in that metaframe. The frame builder's copy of the
       slot position, on the encoder branch, kept slot 0's first cycle across the stop of its
       clock, and the first edge after the gate reopened started a metaframe's writes in its middle.
       The word FIFO overflowed, and the next metaframe's slots were shifted.
     - serious
     - The clk_lane branch flags the first encoder-branch edge after a stop, and the frame
       builder starts no slot on it. The other encoder-branch registers that follow the schedule
       (the encoder feed's read strobes and codeword flag, the encoder pair's word pipeline) hold 0
       whenever the gate stops. Clocking the copy from the lane branch instead let it move in idle,
       and the frame builder's word shifter then toggled: 15.54% idle share in run 23.
     - ``test=resets_paused`` (the clearing write swept from 20.5 to 32.5 cycles before the
       metaframe, with the assertions on); runs 23 and 24
   * - K3
     - ``rst_n`` stops the divided clocks, so their domains were reset only in the hold after the
       release, and each took its first edge with its reset flop's power-up value. ``STATUS`` bits
       4:2 read stale or random values during ``rst_n``, and the aligner's tag assertion fired after
       the release in some power-up states and in shift mode.
     - low
     - Each divided domain takes ``rst_n`` through a reset synchronizer on its own clock, so it is
       in reset from its first edge. ``STATUS`` bits 4:2 read 0 while the core is in reset, and the
       aligner and word FIFO assertions are off in reset and in shift mode.
     - ``test=resets`` (``STATUS`` at power-up and in mid-traffic ``rst_n``), ``test=apb`` (shift
       mode with the assertions on), ``scripts/xcheck.sh`` (a ``STATUS`` read right after
       ``presetn`` with ``rst_n`` low); runs 23 and 24
   * - L1
     - A ``STATUS`` read set up in the cycle before or the cycle after the APB domain leaves
       ``presetn`` in mid-traffic read 0x13, with no lane mode, though the lanes carried on in the
       metaframes mode. In reads back to back across an ``rst_n`` assertion, one read could show
       bit 8 with the old lane mode in bits 3:2 (0xf09). The 2.1 repair cleared the lane mode
       field under ``presetn`` and one pclk edge after bit 8 first read 1.
     - low
     - The field runs through ``presetn`` and is masked with the synchronized core-in-reset bit
       that ``STATUS`` shows as bit 8, as bit 4 is (release 2.2, ``fixes/2.2.patch``).
     - ``test=resets`` (presetn pulses of 1 to 20 cycles in the metaframes mode, reads set up on
       either side of the release), ``test=training`` (the same in training), ``test=apb`` (reads
       back to back across ``rst_n`` at four phases) at 24 channels and, by
       ``scripts/bench_channels.sh 21``, at 21; run 29
   * - L2
     - On the first clk_smp edge after ``rst_n``, with the smp domain in reset, a FIFO macro got a
       write and a read of one address from group and aligner registers still holding their
       power-up values, and the macro wrapper's assertion fired (about one random power-up state
       in 500).
     - low
     - The wrapper holds the macro's write and read enables low while the smp domain is in reset,
       as it does in shift mode. The other RTL assertions were already off in their domain's
       reset.
     - ``scripts/power_up.sh`` (6,000 random power-up states and 100 directed ones at each of 24
       and 21 channels, with the assertions on from time zero); run 29
