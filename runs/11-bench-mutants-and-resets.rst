Run 11: mutant survivors, the usable skew and resets alone
==========================================================

Since run 07 the mutant check has left four survivors of the thirty mutants drawn over all modules
(the same four since run 03) and one of the twenty in control logic. The reference model also put the loss-free skew at 39
clk_smp cycles at C = 24, one below the RTL's 40, and the bench tested resets mostly with the
digitizer stopped first. This run answers all three. The RTL is unchanged. Every figure below comes
from ``signoff run signoff/royston_ser.toml --only bench,mutants -j 3`` on the working tree, whose
RTL differs from the frozen commit only by the clock gate of the lane CRC register, unless a line
says otherwise.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor (run 10)
     - Answer
   * - bit 13 of a group discard counter stuck at 0 (``aligner.sv``)
     - new run ``test=discards``
   * - ``~scan_mode`` in group 0's FIFO write strobe stuck at 1 (``align_fifo_ram.sv``)
     - no input sequence within the stated modes tells it apart (below)
   * - one stage fewer in the ``STATUS`` synchronizer (``sync_bits.sv`` in ``csr_apb``)
     - exact ``STATUS`` latency after a ``SOFT_RESET`` write, now in the interface document and
       checked by ``test=resets``
   * - the encoder pair's ``word_valid`` without reset (``rs_encoder_pair.sv``)
     - no input sequence tells it apart (below)
   * - control: ``word_state`` of train_seq reset to 1 (``train_seq.sv``)
     - lane soft reset cleared at the last moment from which the lanes resume with the next
       metaframe, in ``test=resets``

A discard counter counts at most one sample per sample period, so bit 13 needs 8,192 sample periods
(218 us), not 8,192 rows. ``test=discards`` drops the frame-start of 8,192 samples in every group and
requires every ``GROUPn`` register to read 0x20002000. With the FEC paused and the lanes off it
simulates 224 us in 4.9 s of wall time in the sign-off run. In a scratch build it took 3.1 s, against
5.1 s with idle metaframes on the lanes. The bench already
had twelve runs, the most that the sign-off command takes, so the two skew runs became one (below).

The ``STATUS`` survivor was left open in run 03 because the interface document gave the latency only
as about two pclk cycles. The path from a ``SOFT_RESET`` write to the encoder and lane bits of
``STATUS`` takes at most six clk_lane cycles (5 ns) before the first synchronizer stage, so the
change is taken on the first pclk edge after the write and shows from the third cycle. The interface
document now says so. ``test=resets`` reads ``STATUS`` with its setup phase in the second cycle after
the write that sets the encoder bit, which the mutant answers one cycle early, and in the third
cycle after the writes that set the lane bit and clear the encoder bit.

The train_seq survivor shows only when the lane domain leaves reset on the clk_fec edge that
registers the flags of lane word 0. The mutant then takes the codewords flag into ``crc_run`` on that
edge, the CRC register runs over lane words 1 and 2 instead of resting at its preset, and the
metaframe carries a wrong CRC-32. ``test=resets`` now clears the lane reset with a write that ends
8.5 clk_lane cycles before a metaframe (the bench moves the phase of pclk to put it there), and
requires that metaframe to carry codewords. The interface document states the cut-off: more than 8
cycles resumes with that metaframe, less than 7 with the next, and either in between, since the
write passes a synchronizer. A scratch build with the mutant failed on all five lanes::

    BENCH ERROR: lane 0 CRC-32C 0x99cc6b3f in the metaframe at edge 20593, computed 0x1e1b2d15

Scratch builds of the discard counter and ``STATUS`` mutants failed ``test=discards`` (``GROUP0 reads
0x20000000 (pslverr 0), expected 0x20002000``) and ``test=resets`` (``register 0x00c reads
0x0000041b, expected 0x00000000 under mask 0x00000400``).

Survivors that no input sequence can tell apart
-----------------------------------------------

**FIFO write strobe in shift mode.** In functional mode ``scan_mode`` is held at 0, where
``write_enable & ~scan_mode`` equals ``write_enable``. In shift mode the mutant writes the macro, but
the read enable is still held low, so no word reaches a flop. Functional use starts from shift mode
only through ``rst_n`` (interface document, Scan). After it every group's ``holds`` mask is clear, the
aligner reads a group's eighth only for a present sample, and a sample is present only after all R
of its rows were written and committed since that reset, since the write address is the sample's
eighth and its row. Rows of groups that are not present are forced to zero before the hand-off. So
every word that reaches ``row_data`` was written in functional mode after the reset, and no word
written in shift mode is ever seen. The one sequence that would show it, functional traffic on
``scan_clk`` with ``scan_mode`` at 1 and then ``scan_mode`` lowered without ``rst_n``, lies outside
both modes.

**Encoder pair input valid without reset.** ``word_valid`` is reloaded from ``read_valid`` of
encoder_feed on every edge, and ``read_valid`` is reset by the same domain reset. On the first edge
with the reset asserted the mutant copies the old ``read_valid`` instead of taking 0, and from the
second edge on both agree. Every encoder-domain reset lasts more than two clk_fec edges, because any
reset opens the domain's gate: a ``SOFT_RESET`` bit stays set for at least two pclk cycles (12 clk_fec
edges), a realign holds the domain for 8 clk_smp cycles, and ``rst_n`` for at least four of its own
edges. During the reset the output registers are held at their reset values, so the only effect is
one extra step of the parity state. That state is read only through the parity words, which follow
the last word of a pair, and every pair starts from ``state_base = 0`` on its first word. After any
reset the codewords flag of encoder_feed is clear until a metaframe ends, so the first word the
encoders take is the first word of pair 0, and the extra step is dropped before any parity leaves.

Usable skew
-----------

The model's room rule kept a FIFO eighth busy until ``rows + 1`` cycles after its release, so the
frame-start of sample n + 8 waited for the whole read of sample n. The specification has no such
rule: room is by index alone. At C = 24, slot offset 0 and 40 cycles of skew the first release
falls on cycle 56, and the leader's sample 8 starts on cycle 64, one cycle before the model freed
its eighth, so the leading groups lost 16 group samples. The RTL takes sample n + 8 only when its
frame-start comes at least two cycles after the release decision of sample n, and row r is then
written after row r has been read, which is what the specification's figure assumes. The model was
wrong and the RTL right.

The model now decides room by index alone, and ``check_model.py`` requires, at every slot phase and
at C = 21 to 24, no loss at 40 cycles, loss at some but not every phase at 41, and loss at every
phase at 48. Against the old model it fails with ``C = 24, skew 40, slot offset 0: 16 samples lost``.
A sweep of the corrected model showed the phase-dependent range to be 41 to 47 cycles, not 41 to 46
as the specification said, and the specification now gives 41 to 47 and loss at every phase from 48.

``test=skew,skew=40`` replaces ``test=skew,skew=32`` and ``test=skew,skew=56``. It runs the old
mid-traffic restarts at 40 cycles, then one restart per slot phase at 40 cycles (no loss) and at 41
(``skew 41 loses group 1 at 1 of 8 phases``), and one at 48 cycles, where the latest group loses
every sample. A sweep with a scratch copy of the bench, not committed, lost samples at 0, 6, 7 and 8 of
the 8 phases at 40, 46, 47 and 48 cycles, as the corrected model does.

Resets
------

``test=resets`` now keeps the digitizer sending through ``rst_n`` and the smp soft reset, and checks
that those rows and the rows right after the reset are ignored (``STATUS`` bit 4 clear, the counters
at 0) until the groups have been quiet. After each reset it waits for ``STATUS`` to show the domain
out of reset and reads a counter of that domain in the next access, which must be served.
``presetn`` gets two short pulses, with an access set up in the first cycle after the synchronizer
releases the domain (no wait state) and one set up in the cycle before (one wait state), and
``apb_pready`` must stay low during the reset. ``test=realign`` reads ``METAFRAMES`` right after the
realign ends. The interface document has a table of the resets with what is seen at the ports and
the runs that show it.

Results
-------

The "before" column is the same command on the tree as it stood before these changes, which left
the survivors of run 10.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Bench runs
     - 12 of 12 pass, 339 us simulated
     - 12 of 12 pass, 618 us simulated
   * - Bench check (``--only bench``)
     - 97 s with the build
     - 97 s with the build, of which ``test=discards`` 4.9 s
   * - Mutants, all
     - 26 of 30
     - 28 of 30 (93.3%), survivors in ``align_fifo_ram.sv`` and ``rs_encoder_pair.sv``
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
   * - Mutant check
     - 379 s
     - 319 s
   * - Bench and mutants, wall time at 3 threads
     - 6 min 20 s
     - 5 min 21 s
   * - Model check
     - 12 of 12, alignment at 32 and 56 cycles
     - 12 of 12, alignment at 40, 41 and 48 cycles

Coverage (``--only coverage -j 3``, 81 s) still reaches 100% of lines (573 of 573) and 99.6% of
branches (250 of 251, the scan side of the clock mux).

Found on the way
----------------

A scratch build with the ``STATUS`` mutant also failed in the encoder soft reset, because the bench's
later steps moved by a few pclk cycles. A sweep with the unchanged RTL, moving the write that sets
the encoder bit one clk_lane cycle at a time, reproduces it when the write ends 7.5 or 8.5 cycles
before output word 0 of a pair leaves. That pair is then all zero, which is a valid codeword, the
pair before it is whole, and the slot that spans both keeps its good header over zero samples::

    BENCH ERROR: slot 12 of the metaframe at edge 12401, frame 123: fill unit 74 is 0x00000000
    BENCH ERROR: slot 12 of the metaframe at edge 12401, frame 123 (status 0x11111111): group 0
    channel 21 is 0x000, expected 0x3a3 (sample 123 of epoch 1)

The specification says that the all-zero pairs after an encoder reset hold no valid header, and this
case contradicts it: a console that checks syndromes and the header CRC takes that frame. It happens
for one clk_fec cycle in 68. The bench's own encoder reset misses that cycle, so ``test=resets``
passes, and nothing was changed for it here. A console rule that treats an all-zero pair as lost
(a pair always holds headers or fill, so it is never all zero in operation) would close it without
an RTL change.

Not checked here: gate-level simulation of the new runs (``test=discards`` is the longest run by
far and will dominate gatesim), the lane reset cut-off on its late side (7 cycles or fewer), the
``STATUS`` latency of a cleared bit one cycle early, and the scan shift and four-state checks, which
the bench changes do not touch.
