royston-ser specification
=========================

royston-ser is the cable-link framer and serializer of a probe handle ASIC. It takes 192 ultrasound
channels from eight front-end groups, aligns them by sample, builds one sample frame per sample
period, protects the frames with two interleaved RS(544,514) encoders and sends them over five
16-bit cable lanes at 1.2 GHz. An APB register file controls it. It is one flat block in ASAP7,
signed off at SS (0.63 V, 100 C) and FF with 5% on-chip variation, and it has one sign-off level,
``royston_ser``.

The ports, their timing and the register map are in the interface document. This document
describes the data path, the clocks, the resets and the floorplan, and derives the sizes and margins
that the RTL, the reference model and the testbench share.

Rates
-----

Everything follows from the 37.5 MS/s sample rate. One sample period is 26.67 ns, which is 32
clk_lane cycles, 16 clk_fec cycles or 8 clk_smp cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Channels
     - 8 groups of ``CHANNELS_PER_GROUP`` (C, 21 to 24)
   * - Group input
     - one row of 3 samples x 12 bits per clk_smp cycle per group, 288 bits for all groups
   * - Rows per sample
     - R = ceil(C / 3): 7 at C = 21, otherwise 8
   * - Frame
     - 64-bit header and 8 x C x 12 sample bits: 2080 bits at C = 21, 2368 at C = 24
   * - Frame slot
     - 2400 bits: 75 units of 32 bits, or 15 words of 160 bits, one slot per sample period
   * - Encoder input
     - one 160-bit word (16 symbols of 10 bits) per clk_fec cycle
   * - Codeword pair
     - 68 clk_fec cycles: 4 pad symbols, 64 data words, 60 parity symbols
   * - Lane word
     - 32 bits per lane per clk_fec cycle, sent as two 16-bit halves on clk_lane
   * - Metaframe
     - 2048 lane words: 8 control words and 2040 payload words (30 codeword pairs)

A metaframe lasts 2048 clk_fec cycles, which is 128 sample periods. Its 30 codeword pairs carry
30 x 64 = 1920 data words, which is exactly 128 slots of 15 words. The slot schedule therefore
repeats in every metaframe, and the console finds every slot from the metaframe sync alone. At
C = 24 a slot holds the frame and one fill unit. At C = 21 it holds the frame and ten fill units. Counting
fill units and pad symbols as idle, the lanes are 98.4% full at C = 24 and 87% full at C = 21.

Samples and frames
------------------

Group rows
~~~~~~~~~~

Group g delivers one sample of all its channels every sample period, as R rows on consecutive
clk_smp cycles. ``grp_valid[g]`` is high on each row and ``grp_fstart[g]`` is high on the first row
only. Row r carries channels 3r, 3r + 1 and 3r + 2 of the group as samples 0, 1 and 2 of the row.
At C = 22 and C = 23 the last row carries only one or two channels, and its other samples are
ignored. At C = 21 the eighth cycle of every period has ``grp_valid`` low.

Each group numbers its samples by time. After a restart (see below) the first frame-start of group
g is its sample 0, and the sample that starts 8 k clk_smp cycles later is sample k. A sample is
accepted only when its frame-start arrives on time, its R rows follow on consecutive cycles with
``grp_valid`` high, no other frame-start falls inside it, and the group's FIFO has room for the whole
sample when its frame-start arrives. Otherwise every row of the sample is discarded and the group's
discard counter is incremented. A missing frame-start therefore loses one sample, and a spurious
one loses the sample that it falls in, but neither changes the numbering. A group that stops and
later resumes at the same cadence keeps its numbering.

Restart rule
~~~~~~~~~~~~

The ports carry no sample number, so the block can only pair samples of different groups by
starting every group's count from the same event. After every release of the smp domain from reset
(``rst_n``, the smp soft reset or a realign) and after every acquisition resume, the group FIFOs are
emptied, and no row is accepted until there have been 48 consecutive clk_smp cycles in which every
enabled group holds ``grp_valid`` low (six sample periods, longer than the usable skew of five). Each group then counts
from its next frame-start. The digitizer is expected to pause its output for at least 48 cycles plus
the skew after each of these events, and the console's software arranges this. A bench that starts
all groups from quiet, or without skew, does not test this rule, so the bench restarts in mid-traffic
with skewed groups.

The group enable mask (``CTRL.group_enable``) is read at each restart. A disabled group accepts no
rows, and its samples in the frame are zero.

Alignment
~~~~~~~~~

Each group writes accepted rows into its own 64-entry FIFO, a ``fakeregfile_64x64`` macro. The
FIFO holds eight samples of eight entries, so a sample's rows always sit at one eighth of the macro
and the aligner reads them by sample and row. Each entry holds the row's 36 bits and the sample
number. The wrapper holds the macro's write and read enables low while the smp domain is in
reset and in shift mode. The group and aligner registers that drive them still hold their earlier
values on the first edge of a reset, so without this a power-up state could write and read one
address on that edge.

A slot timer in the clk_smp domain marks the first cycle of every sample period. It is loaded from
the slot count of the clk_lane domain, which never stops, after every restart and resume, so slots
always keep their fixed places in the metaframe. The aligner releases at most one sample per slot,
one row per clk_smp cycle, in step with the slot timer. At the start of a slot it chooses index n:

- Before the first release after a restart, the aligner waits until every enabled group holds its
  sample 0, or until the earliest enabled group's sample 5 has ended, whichever is first. Sample 5
  ends by time, whether or not it was accepted: the rule is met on the cycle on which the group
  would hold it had it been accepted. With no group enabled, the rule is met once the quiet time has
  passed. The choice is made at the next slot start, and the first release is index 0. After that,
  n increases by one every slot, whether or not any group holds it.
- A group that holds n gives its rows and is marked present. An enabled group that does not hold n
  is zero-filled and marked missing.
- A sample that completes after its index has been released is discarded and counted. A frame-start
  whose index lies eight or more ahead of n finds no room, and that sample is discarded and counted.

The FIFO itself would hold a lead of about six sample periods: of its eight samples, one is being
written, one is being read and one waits up to a sample period for the slot timer. Room is decided
by the index alone, so sample n + 8 may start while sample n is still being read, because each of
its rows is written after the read of the same row. The start rule binds first. Because it counts
time and not held samples, samples lost before the first release can't delay it. A group whose first
sample completes after the end of the leader's sample 5 misses the first release, and since
numbering is by time its samples stay too late until the next restart. The usable skew between the earliest and the
latest group is therefore 5 sample periods (40 clk_smp cycles), at every phase of the groups against
the slot timer. From 41 to 47 cycles the outcome depends on that phase, and at 41 cycles one phase in
eight loses. From 48 cycles on, the latest groups lose every sample at every phase, each one counted
as a discard and marked missing in its frame, so data is lost but never misplaced. The leading
groups lose nothing.

Frame layout
~~~~~~~~~~~~

A frame slot is a string of 2400 bits, sent first bit first. The frame header comes first, most
significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - sample index n, 16 bits, wrapping
   * - 47:16
     - group status, group g in bits [4g + 19 : 4g + 16]
   * - 15:0
     - CRC-16 of bits 63:16

The header CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), a start value of 0xFFFF, bits
taken most significant first, no reflection and no final inversion. Each group status has four
bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - present
     - the group's sample n is in the frame
   * - 1
     - missing
     - the group is enabled but did not hold sample n, and its channels are zero
   * - 2
     - discarded
     - at least one sample of the group was discarded since the group's previous frame
   * - 3
     - disabled
     - the group is disabled, and its channels are zero

The samples follow the header in the order in which they arrived: row 0 of group 0 (channels 0, 1
and 2, each 12 bits, most significant bit first), row 0 of group 1 and so on to group 7, then row 1
of every group, and so on to row R - 1. A row of a short last row carries only its valid samples. The
frame builder therefore needs no frame store. The rest of the slot is filled with the fill unit
0x5A5A5A5A. A slot in which no frame was released holds 75 fill units. Its first 64 bits fail the header
CRC (the CRC of 0x5A5A5A5A5A5A is 0x354E), so the console can't mistake it for a frame.

The slot's 2400 bits are cut into 15 words of 160 bits. Word j holds slot bits 160 j to 160 j + 159,
with the earliest bit in word bit 159. Symbol s of a word (s = 0 to 15) is word bits
[159 - 10 s : 150 - 10 s].

Forward error correction
------------------------

The code is RS(544,514) over GF(2^10) with the primitive polynomial x^10 + x^3 + 1. The generator
is g(x) = (x - a^0)(x - a^1) ... (x - a^29), where a is the primitive element x. A codeword is
c(x) = m(x) x^30 + (m(x) x^30 mod g(x)), sent from the coefficient of x^543 down, so the parity
symbol of x^29 goes first. The receiver checks the 30 syndromes c(a^j), j = 0 to 29, which are all
zero for a codeword.

Two encoders, A and B, work side by side. In the stream of a codeword pair, s(0) to s(1087), the
even symbols belong to encoder A and the odd ones to B. The stream is 4 pad symbols of zero, then
the 1024 symbols of 64 data words, then 60 parity symbols alternating A, B and starting with the
first parity symbol of A. Each encoder therefore codes 2 pad symbols and 512 data symbols, which is
514 message symbols. With six shortening zeros in front of them, its first 8-symbol step is all zero
and leaves its state at zero, so every encoder runs 64 identical 8-symbol steps from a zero state
and then shifts out its 30 parity symbols. Output word t of the pair (t = 0 to 67) is s(16 t) to
s(16 t + 15). Output word 0 holds the pad and the first 12 data symbols, every later word carries
4 symbols over from the data word before it, and words 64 to 67 end with the parity.

The encoders read one data word per clk_fec cycle on the 64 data cycles of a pair and never during
the pad, parity or control-word cycles, so a codeword never straddles a control word. The reference
model checks its 8-symbol encoder against a symbol-serial one, and the lane checker of the bench
computes the syndromes of every codeword.

Lanes and metaframes
--------------------

Each lane carries bits [32 l + 31 : 32 l] of every encoder output word. Lane words are 32 bits, and
the 64-bit control words take two lane words each, most significant half first. The metaframe
follows the Interlaken meta frame, as described in Highly Efficient Multi-Gigabit Command-Status
Packet Tunneling Technique, section 2.5:

.. list-table::
   :header-rows: 1

   * - Lane words
     - Content
     - Scrambled
   * - 0, 1
     - sync word 0x78F678F678F678F6
     - no
   * - 2, 3
     - scrambler state: 0b001010 in bits 63:58, the 58-bit state in bits 57:0
     - no
   * - 4, 5
     - skip word: 0x1E1E1E1E1E1E1E1E when the metaframe carries codewords, 0xE1E1E1E1E1E1E1E1
       when it is idle
     - yes
   * - 6 to 2045
     - payload: output word t of pair p at lane word 6 + 68 p + t; in an idle metaframe, idle words
       of zero
     - yes
   * - 2046, 2047
     - diagnostic word: 0b011001 in bits 63:58, zeros in 57:34, ones in 33:32 (lane and link
       status), CRC-32 in bits 31:0
     - yes

A metaframe carries either 30 codeword pairs or idle words only, and the skip word says which.

The scrambler is additive, with the polynomial x^58 + x^39 + 1, and is computed 32 bits at a time
in the parallel form that Alternativas de comunicación serie de alta velocidad en FPGAs describes in
section 3.1.3.2. Its state is s[57:0], and each step
makes the bit b = s[57] xor s[38] and shifts it in as s = {s[56:0], b}. Each data bit is xored with
b, most significant bit first. The scrambler advances 32 steps on every lane word from 4 to 2047
and holds during words 0 to 3, and the state word carries the state with which lane word 4 is
scrambled. On reset of the lane domain the state of lane l is 0x3FFFFFFFFFFFF00 + l + 1. It then
runs on from metaframe to metaframe, and holds while the lanes are off or training.

The diagnostic CRC is CRC-32C: the polynomial 0x1EDC6F41, a start value of 0xFFFFFFFF, bits taken
most significant first, no reflection, and the result inverted. It covers all 2048 lane words of the
metaframe before scrambling, with bits 57:0 of the scrambler state word and the CRC field taken as
zero. An idle metaframe is therefore the same before scrambling on every lane and every time, and
its CRC is the constant 0x01052C68, which the lanes send while their CRC registers hold.

In training, every lane word is the next 32 bits of PRBS31 (x^31 + x^28 + 1), first bit in word bit
31. The generator state is p[30:0], starting at all ones on reset of the lane domain, and each step
makes b = p[30] xor p[27] and p = {p[29:0], b}. It advances only in training, and its clock gate is
open only then.

The lane mode (``CTRL.lane_mode``) changes at a metaframe boundary: off sends zero words, training
sends PRBS31, and metaframes sends the frame above. The metaframe counter runs in every mode, so the
boundaries stay fixed.

The gearbox sends each lane word over two clk_lane cycles, bits 31:16 first. It takes its select
from a copy of the phase counter in its own register group. It sends zeros while its lane words are
invalid, which is during ``rst_n`` and a realign. During a lane soft reset the lane words stay valid,
but the lane output registers are held at zero, so the lanes carry zeros as well.

Word FIFO schedule
~~~~~~~~~~~~~~~~~~

The frame builder writes 15 words per slot, one per clk_fec cycle, and rests one cycle. The
encoders read 64 words per pair and rest 4 cycles, and rest 8 more at the control words. Both
average 15 words in 16 cycles, but the reads come in bursts, so a flop FIFO of 160-bit words
absorbs the difference. Let cycle 0 be the clk_fec cycle on which the encoders read the metaframe's
first data word. Data word q (0 to 1919) is read on cycle 68 floor(q / 64) + (q mod 64), and word j
of slot k (data word 15 k + j) is written on cycle 16 k + j - 12. The first twelve words of slot 0
are therefore written before the first read, six of them before the metaframe's sync word. The
reference model (``model/schedule.py``) finds this the latest start at which every word is written at
least one cycle before it is read, and 36 words near the end of the metaframe meet that bound with no
slack. The FIFO then holds at most 12 words, reached at the first read of every metaframe. It is 16
words deep, which leaves 4 words of margin, and assertions in the RTL check that it neither
overflows nor underruns outside reset and shift mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (setup / hold)
     - Logic
   * - clk_lane
     - port ``clk_lane``, from the PHY's PLL
     - 833.3 ps
     - 25 ps / 8 ps
     - phase counter, metaframe and slot counters, gate enables, realign sequencer, strobe capture,
       gearboxes
   * - clk_fec
     - clk_lane passed by two root gates every second cycle
     - 1666.7 ps
     - 50 ps / 8 ps
     - encoder branch: frame builder, word FIFO, encoders, striping; lane branch: lane_tx, train_seq
   * - clk_smp
     - clk_lane passed by a root gate every fourth cycle
     - 3333.3 ps
     - 100 ps / 8 ps
     - grp_in, FIFO macros (both clocks), aligner, slot timer
   * - pclk
     - port ``pclk``
     - 10 ns
     - 300 ps / 8 ps
     - csr_apb, asynchronous to all others
   * - scan_clk
     - port ``scan_clk``
     - 10 ns
     - 300 ps / 8 ps
     - every flop, in shift mode only

Division by gating
~~~~~~~~~~~~~~~~~~

clk_lane enters through a scan clock mux and drives four clock gate cells of one type, placed
together beside the ``clk_lane`` pin: the clk_lane branch, the two clk_fec branches (encoder and
lane) and the clk_smp branch. A two-bit phase counter on the clk_lane branch counts clk_lane cycles.
The clk_fec gates pass the clk_lane pulse on which the counter becomes 0 or 2, and the clk_smp gate
the pulse on which it becomes 0, each also by its run enable. Each divided clock is high for one
clk_lane high phase (417 ps), and every rising edge of clk_smp is a rising edge of clk_fec and of
clk_lane by construction. No divider flop sits in any clock path, so all four branches leave the
root through the same kind of gate, and their trees are balanced against each other by script after
the tree is built.

The enables come from flops on the clk_lane branch, which is never stopped in functional mode, so a
stopped clock can always be restarted. The clk_lane branch gate has an enable flop of its own, which
is set by reset and never cleared in functional mode. A realign suppresses only the three divided
gates. No gate's enable is a constant, because a static timer then leaves its registers untimed. In
shift mode the gates' test enable holds them open and scan_clk drives every branch.

The crossings among clk_lane, clk_fec and clk_smp are ordinary timed paths. Two of them bind: the
288-bit row from the aligner (clk_smp) to the frame builder (clk_fec), which has one clk_fec period,
and the lane word (clk_fec, lane branch) to the gearbox (clk_lane), which has one clk_lane period
through the lane mux. pclk crossings use two-flop synchronizers for single bits and a four-phase
request and acknowledge handshake for multi-bit values.

Phase counter and align strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the clk_lane domain leaves reset, the phase counter starts at 0 and clk_smp rises on every
clk_lane edge on which the counter becomes 0. The digitizer's divider is reset by the same align
strobe, and a strobe sampled high on clk_lane edge t asks for clk_smp to rise on edges t + 4 k. If
the counter becomes 0 on edge t, the strobe confirms the current phase and nothing changes. Any other
strobe starts a realign:

1. The three divided gates are closed, so no divided pulse passes for at least one clk_smp period.
2. The phase counter is loaded so that it becomes 0 on edge t + 8, and the gates open again with the
   smp, encoder and lane domains in reset.
3. The domains stay in reset for 8 clk_smp cycles with their clocks running, and are released
   together on edge t + 40. The metaframe and slot counters restart, lane word 0 of the first
   metaframe leaves lane_tx on edge t + 44, and the restart rule applies to the groups.

No two divided-clock edges come closer than their own period. The gearbox sends zeros from the
strobe until the first metaframe after the realign. Frames in flight are lost, and so are the
samples that the groups hold in their FIFOs, which is more with more skew. A strobe sampled on edges
t + 1 to t + 38 of a realign, or up to edge E + 38 after ``rst_n`` (E being the first clk_lane edge
that samples ``rst_n`` high), is ignored. One sampled later that disagrees with the phase starts a
new realign, and the release of the first does not happen. The realign counter counts realigns.

Resets
------

``rst_n`` is asynchronous. Its synchronizer releases the clk_lane domain first, which starts the
phase counter. The divided clocks are stopped while ``rst_n`` is asserted, so each divided domain
(smp, encoder branch and lane branch) also takes ``rst_n`` through a synchronizer on its own clock,
which asserts the domain's reset at once and releases it after two of its own edges. Every divided
domain is therefore in reset from its first edge after the release, whatever it held before, and the
hold after the release keeps it in reset for at least four of its own edges. ``presetn`` resets the
APB domain alone. The control register can also reset the smp, encoder or lane domain alone. Inside
each domain the flops reset synchronously, because ASAP7's scan flops have no asynchronous reset. A
divided domain must therefore get its clock during every other reset, so a soft reset or a realign
opens its domain's gate. The reset synchronizers are the only asynchronous-reset flops, and they are
kept off the scan chains.

No RTL assertion can fire while its domain is in reset or in shift mode. The clock, aligner and
word FIFO assertions are off then, and the macro wrapper's assertion watches enables that are held
low. A two-state simulation must start ``rst_n`` high and drive it low at time zero. The reset
synchronizers' clear acts on its level in the hardware, but a simulator applies it only on an
edge, so with ``rst_n`` low from the start they keep their power-up values until their first clock
edge, and the lane branch may never start.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - During the reset
     - After it
   * - ``rst_n``
     - all but the APB domain
     - lanes send zeros, group rows are ignored, the divided clocks are stopped, ``STATUS`` bits 4:2
       read 0, APB accesses to core registers end with an error
     - the first metaframe starts two clk_fec cycles after release, on a clk_smp edge, and is idle;
       the restart rule applies
   * - ``presetn``
     - APB domain: control registers to their reset values, handshake
     - ``apb_pready`` is low, so no access is taken; the core follows the control reset values
     - an access in the first cycle after the synchronizer releases the domain is taken normally
   * - smp soft reset
     - grp_in, FIFO pointers, aligner, slot timer, smp counters
     - taken and released at slot boundaries, so the frame in flight keeps all its rows; rows are
       ignored, slots carry fill, and its registers read with an error
     - the slot timer reloads from the slot count; the restart rule applies
   * - encoder soft reset
     - frame builder, word FIFO, encoders, encoder counters
     - taken only at a half-metaframe boundary, so no pair is cut; the encoder output words are
       zero from there, and the rest of the metaframe carries all-zero pairs, whose slots hold no
       valid header
     - ends when the bit is cleared; codewords resume with the first metaframe whose prefill
       starts after the release
   * - lane soft reset
     - lane_tx, train_seq, scramblers, CRC, PRBS
     - lanes send zeros
     - lanes resume at the next metaframe boundary with reseeded scramblers
   * - realign
     - smp, encoder and lane domains, metaframe and slot counters
     - lanes send zeros
     - as for ``rst_n``

A soft reset is held for as long as its bit in ``SOFT_RESET`` is 1. The lane reset waits for no
boundary, and the lanes send zeros a few clk_lane cycles after the setting write.
The smp reset waits for the next slot boundary, because the frame builder has already sent the
header of the frame in flight and would otherwise send it with its last rows zero. The encoder reset
waits for the next half-metaframe boundary, as below.

Encoder soft reset
~~~~~~~~~~~~~~~~~~

The console decodes each codeword with a bounded-distance decoder, which corrects up to 15 symbol
errors. It accepts a pair when both codewords decode and the pad is zero, and a slot when every pair
that it touches is accepted and its header CRC is good. The samples of an accepted slot are taken
from the decoded words.

An all-zero pair is a codeword, and the slots inside a run of all-zero pairs carry no header with a
good CRC (the CRC of a zero header is 0x0E10). So a reset that zeroes the encoder output from some
word on is harmless only if it never cuts a pair. If it cut pair p at its first word, pair p - 1
would be whole and pair p all zero, and the slot that runs across them would keep its good header
over zeroed samples. A cut a word or two later is no better: the few words of pair p that were sent
hold at most 14 nonzero symbols in each codeword, and the decoder pulls them to zero. Release 1.1
marked the last word before the reset with one symbol error in each codeword, which a console that
only checks syndromes rejects but a decoding console corrects. It let zeroed samples through when
the reset's first cycle fell on words 67, 0, 1 or 2 of a pair, 112 of the 2,048 cycles of a
metaframe.

The encoder reset is therefore taken only on the last clk_fec cycle of each half metaframe
(``mf_cycle[9:0]`` all ones, cycles 1023 and 2047). The first zero output word is then lane word
1026, the first word of pair 15, or lane word 2 of the next metaframe, ahead of pair 0. No slot
crosses either boundary (slot 64 starts at pair 15), so the pairs before the reset arrive whole and
every later pair of the metaframe is all zero. Metaframes that start while the reset is held are
idle. A request waits up to 1,024 clk_fec cycles (1.71 us). ``STATUS`` bit 10 shows the reset that
has been taken, not the request, so software holds ``SOFT_RESET`` bit 1 at 1 until bit 10 reads 1. A
bit cleared before the boundary has no effect, and the encoder counters are served until the reset
is taken. The reset ends as soon as the bit is cleared, since the encoders then stay idle until a
metaframe's prefill starts.

.. list-table:: Encoder soft reset by the cycle at which it is taken
   :header-rows: 1

   * - Taken at
     - Pairs of the metaframe
   * - ``mf_cycle`` 1023
     - pairs 0 to 14 arrive whole, pairs 15 to 29 are all zero
   * - ``mf_cycle`` 2047
     - the metaframe before it is whole, and the next one is idle, because the reset clears the
       state that makes the lanes send a metaframe of codewords
   * - any other cycle
     - never taken

A lane soft reset and a realign also cut traffic, at any cycle. The lanes then send zero words on
the wire, unscrambled, until they restart at a metaframe boundary. The console keeps descrambling
with its own scrambler state, so it sees key stream where the words are zero, and a pair cut that
way does not decode. The reference model checks, for a reset at every clk_fec cycle of a metaframe,
at 24 and 21 channels and with disabled and missing groups, that the decoding console accepts no
slot whose samples differ from those sent: for the encoder reset as taken here and for the lane
reset and a realign. It also checks that the 1.1 marker fails at exactly the 112 cycles above.

Pause and resume
----------------

Acquisition and the FEC can be paused for idle. Acquisition pauses at a slot boundary and the FEC
at a metaframe boundary, so no frame or codeword is cut.

Acquisition is controlled by ``CTRL.acq_run``, which is sampled at every slot boundary. When it is 0
the clk_smp gate closes after the current slot's last row has been released. The frame builder
keeps making fill slots from the slot count of the clk_lane domain. When it is 1 again, the gate
opens at the next slot boundary, the slot timer is loaded from the slot count, and the restart rule
applies.

The FEC is controlled by ``CTRL.fec_run``, which is sampled once per metaframe, on clk_fec cycle
1015 of the metaframe (lane word 0 leaves on cycle 0), about 1000 cycles before the next metaframe's
prefill starts. When it is 0, frame building ends with the metaframe's 128th slot, the encoders read
out the last pair and the FIFO is empty, and the encoder branch gate closes at the metaframe
boundary. The following metaframes are idle. Frames released while the FEC is paused are lost, and
only ``FRAMES_RELEASED`` counts them. When it is 1 again, the gate opens in time for the frame
builder to prefill the word FIFO from slot 0, twelve cycles before the first read of the next
metaframe, and that metaframe carries codewords. The frame builder's copy of the slot position
does not move while the encoder branch gate is closed, so on the first edge after the gate opens
the frame builder starts no slot. The clk_lane branch flags that edge, and the gate never opens
at a slot start that matters (it opens at the FEC sampling point, for a reset, or after a
realign). A metaframe carries codewords only if its prefill
started with the encoder domain running and out of reset. A frame is never split across a pause,
because the frame builder starts and ends at slot boundaries.

With both paused, only the clk_lane branch, the lane branch of clk_fec and pclk run, and the lanes
carry idle metaframes.

Throughput
----------

With all groups running, the block releases one frame per slot, which is one frame every 8 clk_smp
cycles. The bench's sustained workload measures this as 8 x (sample periods offered) / (frames
delivered intact), over at least 256 back-to-back frames and a bounded drain. Its specification limit
is 8.0.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east to west, sized for 53% utilization of cells and
macros at the floorplan, and it was fixed at RTL freeze. The frozen netlist's cells and macros took
7,745.5 um2. At 53% that is a core of 14,614 um2, which on the 0.432 um placement grid and the
0.270 um row pitch becomes 152.496 x 95.310 um (14,534 um2, 1.6:1, 53.3%). A 2.16 um margin on
every side gives a die of 156.816 x 99.630 um (15,624 um2). The floorplan script takes these figures
as fixed, and the floorplan check holds the layout to them, so a later netlist keeps the outline and
only its utilization moves. The bands below were derived at the first synthesis and scale with the
core.

.. list-table::
   :header-rows: 1

   * - Band (north to south)
     - Contents
   * - North, 28 um and a 2 um halo
     - The eight FIFO macros in four back-to-back pairs, orientations N and FN, flush with the north
       edge. Both pin edges of a pair face outward into channels of 21.1 um (10.5 um at the two
       ends), which hold the port registers, write logic and read registers of the groups above.
   * - Upper middle, 17.2 um
     - aligner, row hand-off registers, frame builder and word FIFO, at 55%
   * - Middle, 29.0 um
     - encoder A (west) and encoder B (east), each in an exclusive region of 68.4 x 29.0 um
   * - South, 12.3 um
     - lane_tx and gearbox of lanes 0 to 4, west to east under their pins; the clock root, scan mux,
       root gates, phase counter and counters at the centre beside the ``clk_lane`` pin
   * - West strip, 5.3 um, below the macros
     - csr_apb, train_seq, reset synchronizers, strobe capture

The encoder regions were planned at 50% density, but at 53% overall the macro band and the upper
band leave them only 29 um of height, so they run at 55%. Each holds 7,371 cells (1,096 um2).

Pins are on M5 on the north and south edges and on M4 on the east and west edges. Signals route on M2
to M7. The power grid uses the M1 and M2 rails, M5 and M6 straps, a macro grid from the macros' M4
pins to M5, and M7 straps that are the block's supply pins. The static IR drop is at most 2% of the
supply on each rail, fed at the M7 pins, with 1.5 mW taken for each macro.

Scan replaces every flop except the reset synchronizers. There are 16 chains, each within one clock
branch, stitched after global placement, and no chain ends on a synchronizer's first stage. A chain
walks the registers of one clock gate (or scan clock mux) by location before it moves to the next,
because neighbours behind different gates differ in clock arrival by up to the branch's skew and
each such pair needs hold buffers on its scan input.

Spare cells
-----------

Release 1.1 adds a field of spare cells to the released layout, so that a later logic fix can be
made in the metal layers alone. Such a fix almost always changes the next state of a few registers.
It puts a gate or two in front of a register's D input, or it adds a register, so every register
should have each kind of gate and a spare flop close by. The spares therefore come in clusters of
eleven cells, all RVT like the design's flops:

.. list-table::
   :header-rows: 1

   * - Name
     - Cell
     - Use
   * - ``tie``
     - TIELOx1
     - holds every input of the cluster low
   * - ``dff``
     - DFFHQNx1
     - a new register (not on a scan chain)
   * - ``inv1``, ``inv4``
     - INVx1, INVx4
     - inversion, and a mux select
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - delay and fan-out
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - enables and clears
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - a set or a clear merged into existing logic
   * - ``ao22``
     - AO22x1
     - a 2:1 mux, with ``inv1`` on the select

The kit has no 2:1 mux cell, so AO22 stands in for it. None of the cells is on the flow's dont_use list.
Instances are named ``spare_<band>_<n>_<name>``, where the band is ``lane``, ``encoder_a``,
``encoder_b``, ``builder``, ``aligner`` or ``apb``.

There are 42 clusters, which is 462 cells or 1.04% of the 44,397 placed instances. The clusters sit
at the centres of a regular grid in each band of the floorplan. Each cell takes the nearest free or
filler sites that no M2 wire or via of another net crosses: M2 wires run over filler sites, and a
cell under one either shorts to it (XOR2 and the flops have M2 shapes) or leaves the router no way
to its pins. No existing cell moves. The fillers under a spare are removed and the rest of their
span is filled again in their own flavour. Clusters inside an encoder region join the region's
group, since legalization would otherwise push them out of the fence. The marker gates of the R26
fix are placed by the same rule.

The grid is set by reach. A spare that is used adds a detour of up to twice its distance from the
register, and a wire takes about 0.17 fF per um. At SS an INVx1 slows by about 6.4 ps per fF and an
INVx4 by about 1.6 ps, so a 38 um detour costs some 40 ps behind an x1 cell and 10 ps behind an x4
cell. We therefore keep every register within about 19 um, measured along the axes, of a spare of
every type. The x1 cells then suit the clk_fec and clk_smp logic, and a fix on a tight clk_lane
path takes the x4 cells. The farthest point of a grid cell lies half the sum of the two pitches
from its centre, and each band takes the fewest clusters that keep this under 19 um. The M2 rule
moves some cells away from their grid point, so the measured reach is up to 31 um (run 13, the
spare report):

.. list-table::
   :header-rows: 1

   * - Band
     - Size (um)
     - Registers
     - Grid
     - Pitch (um)
   * - lane (lane_tx, gearboxes, clock root)
     - 152.5 x 16.5
     - 910
     - 8 x 1
     - 19.1 x 16.5
   * - encoder_a, encoder_b (each)
     - 69.1 x 28.8
     - 300
     - 3 x 2
     - 23.0 x 14.4
   * - builder (frame builder, word FIFO)
     - 144.3 x 20.0
     - 3,365
     - 6 x 2
     - 24.0 x 10.0
   * - aligner (SRAM channels)
     - 17.3 to 17.7 x 28.0 inside, 8.4 and 8.9 x 28.0 at the ends
     - 1,168
     - 1 x 2 inside, 1 x 1 at the ends
     - 17.7 x 14.0 inside, 8.9 x 28.0 at the ends
   * - apb (west strip)
     - 8.2 x 48.8
     - 124
     - 1 x 2
     - 8.2 x 24.4

The other 125 registers sit in the gaps between the bands, and the reach counts them as well. The
builder band is the one exception to the rule. Nine clusters in a single row would meet the reach, but it
holds the most registers, so it takes two rows of six. Even so a cluster there serves 280 registers
against 50 in an encoder. Most of them are the word FIFO's storage, and a fix there would more
likely touch the pointers than the data bits. In the SRAM band the rule gives one cluster for each
FIFO group, two in an inner channel and one at each end. The west strip is mostly fill beside
encoder A, and its upper cluster sits beside the APB registers, the reset synchronizers and the
strobe capture at its north end.

One TIELOx1 in each cluster drives every input of its cluster, 20 pins or 11 to 16 fF, through the
net ``spare_<band>_<n>_low``. The outputs are left open. The flop's clock and D are tied low as
well, so it has no clock net, is on no scan chain and never toggles. The timer lists the 42 flop
clock pins as unclocked, which is expected. The gates and tie cells are set dont_touch, so that
timing repair and resizing leave them alone. The flops are not, because the tree builder stops on a
dont_touch register. A fix that uses a spare first clears its dont_touch, which also refuses new
connections, then moves its inputs from the tie net to the new logic.

Power
-----

Idle means acquisition and the FEC paused and the lanes carrying only metaframe and idle words. The
clk_smp gate and the encoder-branch gate are then closed, and only the clk_lane branch, the lane
branch of clk_fec and pclk run. The lane branch holds only what idle needs, which is per lane the
scrambler, the CRC-32 (on its own gate, closed in idle metaframes), the output register, and the shared metaframe
counter. PRBS31 sits behind its
own gate, and the striping and output registers of the encoders sit on the encoder branch. The idle
standard-cell power must be at most 15% of the power at full load, where full load is the bench's
sustained workload. The limit comes from the handle's thermal budget.

The idle budget by branch is estimated on the placed database, on ideal clocks and with activity
from the bench's workload and idle runs (TT, mW). The first placement put idle at 21% of full load,
because every lane's CRC-32 ran at full rate in both states. An idle metaframe is the same before
scrambling every time, so its CRC is a constant, and the lanes now hold their CRC registers with
their inputs at zero through idle metaframes and send the constant. The metaframe counter in
train_seq has its own gate too. The first routed design still spent the clock power of the 160 CRC
flops at idle, since they were held by an enable, so each lane's CRC register now sits behind a
gate of its own that opens on word 0 of a metaframe and while the register runs.

.. list-table::
   :header-rows: 1

   * - Branch
     - Full load
     - Idle
   * - clk_lane (root, gearboxes, APB far end)
     - 1.29
     - 0.98
   * - clk_fec encoder branch
     - 16.23
     - 0.02
   * - clk_fec lane branch
     - 4.32
     - 1.38
   * - clk_smp
     - 0.85
     - 0.13
   * - pclk, port and repair buffers
     - 0.33
     - 0.14
   * - Standard cells
     - 23.03
     - 2.66 (11.5%)

At SS the share is 13.2%. What remains at idle is what the lanes' output needs: the scramblers, the
output registers, the gearboxes and the clock root. The clock trees are not in these figures, and
an estimate of their idle share adds about one point. The record of these estimates is in
``runs/``.

SLVT cells are used only where the slow corner needs them, at most 28% of the cells.

Release 2.0 adds four register-level clock gates, each for power alone and each with its test
enable on ``scan_mode`` like every other gate, so shift mode clocks every flop. The power plan
(``doc/power_plan.rst``) gives the breakdown of 1.2 that chose them. None changes what a register
holds, since each gate opens in every cycle in which its registers could change.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open when
   * - ``u_clk_rst/u_gate_realigns`` (clk_lane)
     - ``REALIGNS``
     - core reset or the first cycle of a realign
   * - ``u_csr_apb/u_read_port/u_gate_capture`` (clk_lane)
     - the counter read register
     - the capture cycle of a counter read
   * - ``u_aligner/u_gate_counters`` (clk_smp)
     - ``FRAMES_RELEASED`` and the discard and missing counts of ``GROUPn``
     - smp reset, a frame edge, or a discard in any group
   * - ``u_frame_builder/u_gate_counters`` (clk_fec, encoder branch)
     - ``FRAMES_SENT`` and ``FILL_SLOTS``
     - encoder reset, or the cycle in which a slot is counted

In 2.0 the logic is mapped to RVT cells, and the timer moves a cell to LVT or SLVT only where a
path needs it. The clock gates and scan clock muxes are LVT, so that the trees meet their insertion
limits without SLVT clock cells. After routing, the repair moves single clock cells by one flavour
where a skew or a hold path needs it. In the release database (run 21) that took 11 clock cells
to SLVT and 9 to RVT.

References
----------

- Highly Efficient Multi-Gigabit Command-Status Packet Tunneling Technique in Inter-FPGA Packet
  Streaming Architecture, section 2.5 (the Interlaken protocol and its meta frame).
- Alternativas de comunicación serie de alta velocidad en FPGAs, sections 3.1.3.2 (scramblers) and
  3.1.3.3 (64b/66b framing).
