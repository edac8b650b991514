royston-ser interface
=====================

royston-ser has four interfaces: the eight digitizer groups on the north edge, the five cable lanes
on the south edge, the APB port and control inputs on the west edge, and the scan port on the east
edge. This document gives every port with its timing, and the register map with the outcome wherever
two requests meet on one register or resource. The data formats are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Timing (functional mode)
   * - ``clk_lane``
     - in
     - 1
     - south, centre
     - (clock)
     - 833.3 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - none
     - asynchronous, active low
   * - ``align_strobe``
     - in
     - 1
     - west
     - clk_lane
     - valid from 375 ps after the clk_lane edge
   * - ``grp_data``
     - in
     - 288
     - north
     - clk_smp
     - valid from 1.65 ns after the clk_smp edge
   * - ``grp_valid``
     - in
     - 8
     - north
     - clk_smp
     - as ``grp_data``
   * - ``grp_fstart``
     - in
     - 8
     - north
     - clk_smp
     - as ``grp_data``
   * - ``lane_data``
     - out
     - 80
     - south
     - clk_lane
     - needed by the PHY 330 ps before the clk_lane edge
   * - ``pclk``
     - in
     - 1
     - west
     - (clock)
     - 10 ns, asynchronous to clk_lane
   * - ``presetn``
     - in
     - 1
     - west
     - none
     - asynchronous, active low
   * - ``apb_paddr``
     - in
     - 12
     - west
     - pclk
     - 4.5 ns input delay
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - pclk
     - 4.5 ns input delay
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - pclk
     - 4.5 ns input delay
   * - ``apb_prdata``
     - out
     - 32
     - west
     - pclk
     - 4.5 ns output delay
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - west
     - pclk
     - 4.5 ns output delay
   * - ``scan_clk``
     - in
     - 1
     - east
     - (clock)
     - 10 ns, shift mode only
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - east
     - none
     - held at 0 in functional mode and at 1 in shift mode
   * - ``scan_in``
     - in
     - 16
     - east
     - scan_clk
     - shift mode only
   * - ``scan_out``
     - out
     - 16
     - east
     - scan_clk
     - shift mode only; low until the chains are stitched

Port budgets count from the mean clock arrival at the port registers. Group g's row is
``grp_data[36g+35:36g]``, sample k of the row is ``grp_data[36g+12k+11:36g+12k]``, and lane l is
``lane_data[16l+15:16l]``.

Digitizer groups
----------------

The group ports are timed to clk_smp, which the block makes inside and the digitizer makes with a
divider of its own. Both dividers are phased by ``align_strobe``. When the block samples
``align_strobe`` high on clk_lane edge t, clk_smp rises on edges t + 4 k, and the digitizer launches
its rows from those edges. From the first clk_smp edge after a strobe, the block and the digitizer
agree on the phase. The first edge that the block passes after a realign is t + 8.

Each group sends R rows of a sample on consecutive clk_smp cycles, ``grp_fstart`` with the first.
The restart rule of the specification applies after reset, an acquisition resume and a realign: the
block accepts no row until there have been 48 consecutive clk_smp cycles in which every enabled
group holds ``grp_valid`` low. Rows that arrive while the smp domain is in reset, stopped or waiting for quiet are ignored.
Groups may be skewed by up to 40 clk_smp cycles (5 sample periods) without loss.

Lanes
-----

``lane_data`` changes on every clk_lane edge. Lane l sends bits 31:16 of a lane word on the first of
two clk_lane cycles and bits 15:0 on the second. The first half of every lane word leaves on the
clk_lane edge that follows a clk_fec edge, so a console that sees the phase of the dividers sees
the phase of the lane words. Every metaframe starts on a clk_smp edge: the first half of its lane
word 0 leaves on the clk_lane edge after a clk_smp edge, which is edge t + 4 k + 1 for a strobe on
edge t. All five lanes send lane word 0 of a metaframe on the same cycle.

After reset the first metaframe comes at a fixed time. If E is the first clk_lane edge that samples
``rst_n`` high, the first half of lane word 0 of the first metaframe leaves on edge E + 46. After a
realign on strobe edge t it leaves on edge t + 45. That first metaframe is idle, and ``STATUS`` bit 1
(FEC running) reads 0 during it. Frames released for its slots are lost, as while the FEC is paused,
and only ``FRAMES_RELEASED`` counts them. The
lanes send zeros during reset of the core or the lane domain, during a realign, and in the off mode.

APB
---

The APB port follows the AMBA APB protocol with wait states and error responses. Addresses are byte
addresses of 32-bit registers. ``apb_paddr[1:0]`` is ignored. Registers of the APB domain answer with
no wait state. A read of a register kept in a core domain is sent to that domain through a four-phase
handshake, whose far end is on the clk_lane branch. It completes in five pclk cycles from the setup
cycle (three wait states), or six when it follows a served counter read at once.
An access to an address that is not in the map, a write to a read-only register, and a read of a core
register whose domain is in reset or stopped end at once with ``apb_pslverr`` high and
``apb_prdata`` zero, and have no effect.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x52530001 + C x 0x100
     - bits 15:8 give ``CHANNELS_PER_GROUP``
   * - 0x004
     - ``CTRL``
     - RW
     - APB
     - 0x0000FF23
     - 0: ``acq_run``; 1: ``fec_run``; 5:4: ``lane_mode`` (0 off, 1 training, 2 metaframes,
       3 off); 15:8: ``group_enable``
   * - 0x008
     - ``SOFT_RESET``
     - RW
     - APB
     - 0
     - 0: smp domain; 1: encoder domain; 2: lane domain. A domain is in reset while its bit is 1.
       The encoder reset is taken only at a half-metaframe boundary (see below), so bit 1 must be
       held at 1 until ``STATUS`` bit 10 reads 1.
   * - 0x00C
     - ``STATUS``
     - RO
     - APB (synchronized)
     - see below
     - 0: acquisition running; 1: FEC running; 3:2: lane mode in effect (0 while the lanes send
       zeros for a reset, until they resume); 4: aligned; 8: core in
       reset; 9: smp in reset; 10: encoder in reset (the reset taken, not the request); 11: lane in
       reset; 12: realign in progress
   * - 0x010
     - ``FRAMES_RELEASED``
     - RO
     - smp
     - 0
     - frames released by the aligner
   * - 0x014
     - ``FRAMES_SENT``
     - RO
     - encoder
     - 0
     - slots that the frame builder started with a frame, counted as it starts them, in every lane
       mode
   * - 0x018
     - ``FILL_SLOTS``
     - RO
     - encoder
     - 0
     - slots that the frame builder started with fill only, counted as it starts them, in every lane
       mode
   * - 0x01C
     - ``METAFRAMES``
     - RO
     - lane
     - 0
     - metaframes sent in the metaframes mode, idle or with codewords
   * - 0x020
     - ``REALIGNS``
     - RO
     - clk_lane
     - 0
     - realigns started by the align strobe
   * - 0x040 + 4 g
     - ``GROUP0`` to ``GROUP7``
     - RO
     - smp
     - 0
     - 15:0: samples of group g discarded; 31:16: frames in which group g was missing

All counters are 32 bits wide (or 16 in the group registers) and wrap. A counter is reset with its
domain. ``STATUS`` bit 4 is set when the aligner chooses its first index after a restart and cleared
by the next restart. Bits 4:2 read 0 in every read that shows bit 8 (core in reset).
``STATUS`` follows the core through two-flop synchronizers, about two pclk cycles behind. A write
that sets or clears the encoder or lane bit of ``SOFT_RESET`` shows in bit 10 or 11 from the third
pclk cycle after the write: a read whose setup phase falls in the first or second cycle after the
write still returns the old value, and one set up later returns the new one. The lane mode field
(bits 3:2) takes a new value only after two pclk samples agree, so a read during a mode change
returns the old or the new mode and never a mix of their bits.

The encoder bit of ``SOFT_RESET`` is a request. The reset is taken on the next clk_fec cycle 1023
or 2047 of the metaframe at which the synchronized bit is 1, up to 1,024 clk_fec cycles (1.71 us,
about 171 pclk cycles) after the write, and bit 10 shows it from the third pclk cycle after that.
Software sets bit 1, polls ``STATUS`` until bit 10 reads 1, and only then clears bit 1. A request
that is set when ``rst_n`` or a realign releases the domains is taken at once.

- A setting write whose last pclk edge comes at least 7.5 clk_lane cycles before lane word 1026 or
  lane word 2 is taken at that boundary, and a clearing write as early prevents it. While the FEC is
  paused the setting write must come at least 8.5 cycles before, because the encoder-branch gate's
  enable is computed one clk_lane cycle ahead. Closer writes may act a boundary later, since the bit
  crosses into clk_lane through a synchronizer.
- A bit cleared before the boundary has no effect. No reset is taken, bit 10 stays 0 and the
  encoder counters (``FRAMES_SENT``, ``FILL_SLOTS``) are served as usual. A bit cleared after the
  boundary but before bit 10 shows the reset still takes a short one, which ends the codewords of
  that metaframe.
- Clearing the bit ends the reset at once, and bit 10 reads 0 from the third pclk cycle after the
  clearing write. Codewords resume with the next metaframe if the clearing write ends at least 26
  clk_lane cycles before its lane word 0, and with the one after if it ends less than 25 cycles
  before. In between either can happen, because the bit crosses into clk_lane through a
  synchronizer. Metaframes in between are idle.

When requests meet
~~~~~~~~~~~~~~~~~~

- Only APB writes ``CTRL`` and ``SOFT_RESET``, and only the core writes ``STATUS`` and the counters.
  No register has two writers, so no write is ever lost.
- A counter read while it counts returns all 32 bits from one clk_lane cycle, the one in which the
  handshake's far end takes the request. The count of an event in that same cycle may or may not be
  included. The order is free.
- A write of ``CTRL.acq_run`` or ``CTRL.fec_run`` takes effect at the first slot or metaframe
  boundary at which the core samples the new value. A write that lands within a few clk_lane cycles of
  the sampling point takes effect there or one boundary later, and the order is free. A pause written
  and taken back before the boundary has no effect.
- A read of a core register starts only if its domain is running and out of reset when the access
  starts. If the domain then stops or enters a soft reset, the read still completes with the value
  taken by the clk_lane branch, which never stops in functional mode. If ``rst_n`` asserts before the
  far end has answered, the access ends with ``apb_pslverr`` three or four pclk cycles later, and
  the handshake returns to its idle state before the next request is sent. If the far end has
  already answered, the read completes with the value that it took before the reset.
- An access in the first cycle after a soft reset bit is cleared is a write or read of the APB
  domain, so it completes normally. A counter read in that cycle may still find the domain in reset,
  because ``STATUS`` follows through a synchronizer, and then ends with ``apb_pslverr``.
- A strobe sampled on edges t + 1 to t + 38 of a realign, or up to edge E + 38 after ``rst_n``, is
  ignored. One sampled later that disagrees with the phase starts a new realign. A strobe that
  confirms the phase changes
  nothing and is not counted.
- ``SOFT_RESET`` and ``rst_n`` together: the domain is in reset while either is asserted.

Resets
------

Each reset acts on its own domains, and no port takes a transfer while the logic behind it is in
reset. The specification's reset table says what each reset clears. The table below gives what is
seen at the ports while the reset is asserted, what the first access after it gets, and the bench
runs that show both. E is the first clk_lane edge that samples ``rst_n`` high, and t the strobe edge
of a realign. A counter read is refused while ``STATUS`` shows its domain in reset, and one set up
right after the ``STATUS`` read that shows the domain out of reset is served.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Reset
     - At the ports while asserted
     - After it
     - Bench runs
   * - ``rst_n``
     - Lanes send zeros and rows are ignored. A read of a core register set up once ``STATUS`` bit 8
       reads 1 ends at once with ``apb_pslverr``, and an earlier one ends as When requests meet
       gives. ``ID``, ``CTRL``, ``SOFT_RESET`` and ``STATUS`` answer as usual.
     - Lane word 0 of the first metaframe, an idle one, leaves on edge E + 46. Rows are ignored until
       the restart rule is met, so ``FRAMES_RELEASED`` and ``GROUPn`` read 0 meanwhile. The first
       counter read after ``STATUS`` bits 8 to 11 read 0 is served.
     - ``test=resets`` (rows and a counter read in flight), ``test=resets_paused``, ``test=apb``
       (``STATUS`` read back to back across the assertion), ``scripts/power_up.sh``
   * - ``presetn``
     - ``apb_pready`` stays low, so no access is taken. ``CTRL`` and ``SOFT_RESET`` return to their
       reset values on the first pclk edge after ``presetn`` asserts, and the core follows them as it
       follows a write ending on that edge. Lanes and group ports carry on.
     - The domain leaves reset on the second pclk edge after ``presetn`` rises. An access set up in the
       next cycle is taken as usual, and one set up in the cycle before gets one wait state more.
       ``STATUS`` follows the core through ``presetn``, so the first read returns every field's
       current value.
     - ``test=resets`` (in mid-traffic, ``STATUS`` after pulses of 1 to 20 cycles), ``test=training``
       (``STATUS`` after pulses in training), ``test=resets_paused``
   * - smp soft reset (``SOFT_RESET`` bit 0)
     - Taken and released at slot boundaries, so the frame in flight is whole. Rows are ignored,
       slots carry fill, and reads of ``FRAMES_RELEASED`` and ``GROUPn`` end with ``apb_pslverr``.
     - Rows are ignored until the restart rule is met, and ``FRAMES_RELEASED`` and ``GROUPn`` read 0
       until then. The first counter read after ``STATUS`` bit 9 reads 0 is served.
     - ``test=resets`` (rows through the reset), ``test=skew,skew=40``, ``test=resets_paused``
   * - encoder soft reset (bit 1)
     - Taken on the first ``mf_cycle`` 1023 or 2047 at which the request is sampled, so no pair is
       cut. Taken at 1023, pairs 0 to 14 leave whole and pairs 15 to 29 are all zero; taken at 2047,
       the next metaframe is idle. Later metaframes are idle while the bit is held. Until the reset
       is taken the counters are served; while ``STATUS`` bit 10 reads 1, reads of ``FRAMES_SENT``
       and ``FILL_SLOTS`` end with ``apb_pslverr``.
     - Codewords resume with the first metaframe whose prefill starts after the release. The first
       counter read after ``STATUS`` bit 10 reads 0 is served.
     - ``test=resets`` (a request that waits most of a metaframe, requests set and cleared before
       each boundary, and 13 points at which 1.1 would have cut words 67, 0, 1 and 2 of a pair),
       ``test=resets_paused``
   * - lane soft reset (bit 2)
     - Lanes send zeros from the sixth to the eighth clk_lane edge after the pclk edge that ends the
       setting write, and a read of ``METAFRAMES`` ends with ``apb_pslverr``.
     - Lanes resume with reseeded scramblers on the next metaframe if its lane word 0 leaves more
       than 8 clk_lane cycles after the pclk edge that ends the clearing write, and on the one after
       if it leaves less than 7 cycles after. In between either can happen, because the write
       crosses into clk_lane through a synchronizer. The first ``METAFRAMES`` read after ``STATUS``
       bit 11 reads 0 is served.
     - ``test=resets`` (cleared 8.5 cycles before a metaframe, which then carries codewords),
       ``test=resets_paused``
   * - realign (``align_strobe``)
     - Lanes send zeros, rows are ignored, and the smp, encoder and lane domains are held in reset
       for 8 clk_smp cycles with their clocks running.
     - Lane word 0 of the first metaframe, an idle one, leaves on edge t + 45. The first lane
       counter read after ``STATUS`` bits 9 to 12 read 0 is served.
     - ``test=realign``, ``test=apb``

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` at 1) ``scan_clk`` drives every flop through the scan
clock muxes, the root gates are held open by their test enable, the reset synchronizers are held
released, and the FIFO macros' enables are held low. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``, each within one clock branch. Functional use starts from shift mode only through
``rst_n``, because shift mode leaves every flop holding scan data.
