Run 06: placement after the frame counter change
================================================

Commit ae0aabe, ``make timing`` in the development tree from synthesis on, after the frame
counters moved one cycle behind the slot start (run 02 found the miss).

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps), run 02
     - Setup WNS (ps), run 06
     - Hold WNS (ps), run 06
   * - clk_fec
     - -22.6
     - +262.3
     - +66.4
   * - clk_lane
     - +292.1
     - +275.6
     - +24.9
   * - clk_smp
     - +86.8
     - +83.0
     - +17.9
   * - pclk
     - +364.6
     - +335.3
     - +51.7

No clock fails setup or hold at placement. The worst paths are now:

- clk_fec: ``u_encoder_feed/codewords_reg`` to ``g_lane[4].u_lane_tx/lane_word[15]_reg``, +262.3 ps;
- clk_lane: a pclk crossing under its 833 ps bound, ``u_csr_apb/counter_select_held[0]_reg`` to
  ``u_csr_apb/read_data[29]_reg``, +275.6 ps;
- clk_smp: the resume flush from the clk_lane branch, ``u_clk_rst/smp_restart_reg`` to
  ``u_aligner/group_missing[11]_reg``, +83.0 ps. It has one clk_lane period, like every clk_lane to
  clk_smp path, and it fans out to about 230 flops of the smp domain. It is the path to watch after
  the clock tree.

Global placement ended with an overflow estimate of 27.5 (1.24% of tiles), and detailed placement
with 41,439 instances (39,123 cells and macros, 2,316 tap and end cells) and 8,206 um2 at 57%.
The SLVT share is 0.1% (``scripts/check_slvt.py``), since synthesis maps to RVT and LVT only.

Not run: clock tree, routing, FF corner.
