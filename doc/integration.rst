royston-ser integration
=======================

royston-ser goes into the handle ASIC as one hard block of 156.816 x 99.630 um. The top sees its
signal pins on the block's edges (M5 on the north and south edges, M4 on the east and west edges),
its VDD and VSS pins as the M7 straps, and nothing it may route over below M8. The ports and their
timing are in the interface document.

The figures below are of release 2.2 (run 29), release 2.1 with two RTL defects repaired and
built again from synthesis in the same footprint: the same outline, pins, port budgets and macro
places as 1.2, 2.0 and 2.1, with a new layout and a clock tree built with one new setting
(``flow/royston_ser/setup_2.2.tcl``). Release 2.2 is signed off and is the block to hand off.
2.1's figures (run 26) are in these notes at commit 245b00e, and 2.0's (run 21) at commit 0457a1c.
A top that balances its clocks to the block must take the budget references of 2.2 from the tables
below, since they moved with the new tree. The port tables give 1.2 beside 2.2, and the supply
table 1.0 beside 2.2. 1.2's port tables are from run 14
(the F1 fix as a metal-only ECO on the 1.1 layout), which run 15, the release run of 1.2, repeated.
Other figures, where no run is named, are from run 12 (release 1.0) and hold for every release.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final routed database and nothing
else. The folder is emptied first, so every view is written again. ``VIEWS_FROM`` names another
folder that holds a ``9_final.odb`` (the flow's build folder by default), and ``VIEWS`` another
output folder. The 2.2 views come from ``make views VIEWS_FROM=build/r22/flow
FLOW_SETTINGS="flow/royston_ser/setup_2.0.tcl flow/royston_ser/setup_2.1.tcl
flow/royston_ser/setup_2.2.tcl"``, and every check below passed on run 29's database.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
     - Checked by
   * - ``royston_ser.gds``
     - layout
     - ``write_def`` of the database, streamed by KLayout with the kit's cell layouts
     - the stream log (no missing cell but the SRAMs)
   * - ``royston_ser.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
     - each signal pin on its edge and layer, VDD and VSS on every M7 strap, obstructions on M1 to
       M7 only
   * - ``royston_ser.v``
     - netlist
     - ``write_verilog``, without taps and fillers
     - read and linked in a plain ``sta`` at both corners
   * - ``royston_ser_SS.spef``, ``royston_ser_FF.spef``
     - parasitics
     - ``extract_parasitics`` with the kit's rules
     - every net with a load annotated in the plain ``sta``
   * - ``royston_ser_SS.lib``, ``royston_ser_FF.lib``
     - timing model, functional mode
     - ``write_timing_model``, one session a corner
     - the model in a wrapper against the block's own port slacks
   * - ``royston_ser_func.sdc``, ``royston_ser_shift.sdc``
     - constraints
     - the committed SDC of each mode, read on the layout and written out by ``write_sdc``
     - read in the plain ``sta`` with the netlist, the cell and SRAM Liberty and the SPEF, every
       query matched, every endpoint constrained and clocked

The SRAM macros are empty cells in the GDS, because the kit has no layout for them. The LEF blocks
the whole outline on every layer from M1 to M7 (and the threshold implants), pins included, so the
top reaches the signal pins from outside the block and the supply from above M7. The netlist has no
supply connections. The kit's extraction rules hold a single model, so the two SPEF files carry the
same resistance and capacitance, and the corners differ in their cell libraries only. The 245
drivers without parasitics in 1.x drive nothing (28 unused read data bits of each SRAM and the 21
unread APB inputs). 2.0 has 665 (run 21), the same 245 and the open outputs of its 420 free spare
gates, and 2.1 and 2.2 have the same spare field (665 in run 29).

The committed SDC takes each port budget from the register nearest its clock's mean arrival, which
a helper of the sign-off installation finds on the layout. The written SDC names that register as
``-reference_pin`` in every port delay, so it reads in any timer without the helper. The registers
are chosen at SS. At FF the sign-off command picks its own, and in 2.2 the port slacks then differ
by up to 4.3 ps (``lane_data`` setup reads +381.3 ps with the written SDC and +385.6 ps at
sign-off). In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at
1, so a timer of that kind needs the gates' ``SE`` pins set to 0 by case analysis, as the check
does.

Each timing model is written in a session that has only its own corner's libraries loaded, because
with both corners the fast model took the slow clock-to-output, which hides hold at the top. The
session keeps only the functional SDC's case analysis, its port clocks (``clk_lane`` and ``pclk``)
and its exceptions from the reset ports. ``set_driving_cell`` is left out because
``write_timing_model`` counts the clock port's driver into every arc, and the top would then count
its own driver twice. The generated clocks are left out as well, so every register is timed against
the ``clk_lane`` pin through the root gates. The group inputs then get setup and hold arcs against
``clk_lane``. The models carry no on-chip variation or uncertainty. Their arcs include the insertion
delay, which OpenSTA counts only with ``clk_lane`` propagated at the top, and takes out again for an
ideal clock. The clock tree path of ``clk_lane`` in the model spans every register behind the root
gates. A top that balances its tree to the block should aim at the ``clk_lane`` budget reference
below instead.

Timing at the top
-----------------

Port budgets count from the clock arrival at one register of the port's clock, the one nearest the
clock's mean arrival. The top must place its launching and capturing clocks at that reference,
which is the "budget reference" of the clock tables below, measured from the clock pin.

The PHY captures ``lane_data`` on the ``clk_lane`` edge after the one that launched it, and needs it
330 ps before that edge at the reference. In 2.2 the data changes at the pin between 361 and 493 ps
after the ``clk_lane`` edge at the block's pin at SS, and between 196 and 259 ps at FF (1.2: 391 to
511 and 204 to 260 ps). Beyond the 330 ps that the budget leaves the PHY, its capture clock may
therefore arrive up to 277 ps (the SS setup slack) before the reference, and up to 47 ps (the FF
hold slack) less its own hold time after it.

The digitizer launches its rows on its own clk_smp, which rises on the ``clk_lane`` edges that the
align strobe picks (edges t + 4 k for a strobe on edge t). The timing model's group arcs are setup
and hold against the ``clk_lane`` edge on which the block's clk_smp rises. The top must therefore
time them with a multicycle from the digitizer's clock, which captures on the fourth ``clk_lane``
edge after the launch and checks hold on the launch edge itself. With the digitizer's clock named
``digitizer_smp`` (the paths can be narrowed to the block's ``grp_*`` pins):

.. code-block:: tcl

   set_multicycle_path -setup -end 4 -from [get_clocks digitizer_smp] -to [get_clocks clk_lane]
   set_multicycle_path -hold -end 3 -from [get_clocks digitizer_smp] -to [get_clocks clk_lane]

``make views`` checks the models this way in a plain ``sta``. A wrapper carries each budget with the
block's reference arrival added, the specification's uncertainties, a 5% derate and the
multicycle above. The slacks at the top of the model agree with the block's own within 30 ps,
which the check requires. The differences (up to 25 ps at SS) come from the derate, which a timer
applies to the model's delay arcs but not to its setup and hold arcs.

.. list-table:: Worst port slack, block against model (ps), run 29 (release 2.2)
   :header-rows: 1

   * - Ports
     - Check
     - Block, SS
     - Model, SS
     - Block, FF
     - Model, FF
   * - ``grp_*``
     - setup
     - +1310.2
     - +1316.9
     - +1461.9
     - +1466.6
   * - ``grp_*``
     - hold
     - +55.0
     - +50.5
     - +18.5
     - +17.4
   * - ``lane_data``
     - setup
     - +277.3
     - +297.5
     - +381.3
     - +390.0
   * - ``lane_data``
     - hold
     - +105.9
     - +112.2
     - +50.8
     - +54.6
   * - ``align_strobe``
     - setup
     - +226.5
     - +251.6
     - +330.1
     - +342.9
   * - ``align_strobe``
     - hold
     - +61.0
     - +79.1
     - +16.6
     - +26.2

The block's figures here are timed with the written SDC, which keeps the reference registers
chosen at SS, on the views' own extraction. The interface tables below choose the references at
each corner on the sign-off command's SPEF, so at FF 2.2's hold at the group inputs reads +18.5 ps
here and +20.8 ps there.

.. list-table:: Worst port slack, block against model (ps), run 15 (release 1.2)
   :header-rows: 1

   * - Ports
     - Check
     - Block, SS
     - Model, SS
     - Block, FF
     - Model, FF
   * - ``grp_*``
     - setup
     - +1267.7
     - +1274.4
     - +1443.2
     - +1447.2
   * - ``grp_*``
     - hold
     - +81.0
     - +74.2
     - +32.0
     - +31.7
   * - ``lane_data``
     - setup
     - +288.8
     - +309.8
     - +392.1
     - +401.4
   * - ``lane_data``
     - hold
     - +113.1
     - +121.4
     - +48.4
     - +51.9
   * - ``align_strobe``
     - setup
     - +202.8
     - +226.0
     - +322.3
     - +334.3
   * - ``align_strobe``
     - hold
     - +72.7
     - +94.4
     - +24.8
     - +35.9

The models have no arcs for the inputs that the block does not read (``apb_paddr[1:0]`` and 19 bits
of ``apb_pwdata``). ``rst_n`` and ``presetn`` have a setup arc (the release against the first
synchronizer stage) and no hold arc, because they are asynchronous and the model keeps the SDC's
exceptions for them. The scan pairs have arcs against ``clk_lane`` or ``pclk`` in functional mode,
where the tester holds them. Shift mode has no model, and its timing at the top follows its SDC.

Interface timing
----------------

``make interface-timing`` (``scripts/interface_timing.tcl``, also run by ``make signoff`` on the
sign-off command's SPEF) reports each interface of the final database with its extraction, one
corner a session, in functional mode with the sign-off derates and uncertainties. It writes rst
tables into ``build/interface/`` and fails on a missing table or a figure that it can't read. The
path delay runs from the launching register's clock pin to the output port, or from the input port
to the capturing register's data pin. The tables below give 1.2 (run 14's database) beside 2.2
(run 29's), each on the sign-off command's extraction of it. The ports and budgets are the same in
both.

.. list-table:: Ports at SS, functional mode (ps)
   :header-rows: 1

   * - Interface
     - Ports timed
     - Clock
     - Budget
     - Setup slack, 1.2
     - Setup slack, 2.2
     - Hold slack, 1.2
     - Hold slack, 2.2
     - Path delay, 1.2
     - Path delay, 2.2
   * - PHY
     - 80 of 80
     - clk_lane
     - 330 ps output delay
     - +288.8
     - +277.3
     - +113.1
     - +105.9
     - 125.5 to 191.8
     - 125.7 to 190.5
   * - digitizer
     - 304 of 304
     - clk_smp
     - 1.65 ns input delay
     - +1267.7
     - +1310.2
     - +81.0
     - +55.0
     - 99.8 to 286.3
     - 89.6 to 226.9
   * - APB inputs
     - 26 of 47
     - pclk
     - 4.5 ns input delay
     - +4819.1
     - +4658.7
     - +36.4
     - +69.4
     - 77.4 to 318.4
     - 106.3 to 473.5
   * - APB outputs
     - 34 of 34
     - pclk
     - 4.5 ns output delay
     - +4945.6
     - +4988.8
     - +177.3
     - +126.5
     - 185.6 to 254.4
     - 132.1 to 210.5
   * - align strobe
     - 1 of 1
     - clk_lane
     - 375 ps input delay
     - +202.8
     - +226.5
     - +72.7
     - +61.0
     - 138.2 to 156.6
     - 137.6 to 155.8

.. list-table:: Ports at FF, functional mode (ps)
   :header-rows: 1

   * - Interface
     - Ports timed
     - Clock
     - Budget
     - Setup slack, 1.2
     - Setup slack, 2.2
     - Hold slack, 1.2
     - Hold slack, 2.2
     - Path delay, 1.2
     - Path delay, 2.2
   * - PHY
     - 80 of 80
     - clk_lane
     - 330 ps output delay
     - +392.9
     - +385.6
     - +48.3
     - +47.3
     - 59.8 to 87.1
     - 60.0 to 86.9
   * - digitizer
     - 304 of 304
     - clk_smp
     - 1.65 ns input delay
     - +1443.2
     - +1458.9
     - +32.0
     - +20.8
     - 49.2 to 127.3
     - 41.6 to 101.1
   * - APB inputs
     - 26 of 47
     - pclk
     - 4.5 ns input delay
     - +5004.9
     - +4942.4
     - +12.7
     - +26.6
     - 37.5 to 163.4
     - 51.0 to 223.8
   * - APB outputs
     - 34 of 34
     - pclk
     - 4.5 ns output delay
     - +5080.6
     - +5101.9
     - +80.1
     - +55.9
     - 88.5 to 119.4
     - 63.5 to 97.5
   * - align strobe
     - 1 of 1
     - clk_lane
     - 375 ps input delay
     - +321.5
     - +325.9
     - +24.8
     - +20.2
     - 63.5 to 69.3
     - 63.2 to 68.9

The 21 APB inputs without a path are the unread address and data bits. The outputs change at the
pin within these times of the clock edge at the block's clock pin:

.. list-table:: Outputs from the clock edge at the clock pin (ps)
   :header-rows: 1

   * - Interface
     - Release
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - PHY
     - 1.2
     - 391.2
     - 510.5
     - 204.2
     - 259.9
   * - PHY
     - 2.2
     - 360.7
     - 493.3
     - 196.3
     - 258.8
   * - APB outputs
     - 1.2
     - 349.9
     - 446.4
     - 177.4
     - 223.3
   * - APB outputs
     - 2.2
     - 432.5
     - 553.2
     - 226.1
     - 283.8

.. list-table:: Clock arrival at the registers (ps from the clock pin)
   :header-rows: 1

   * - Clock
     - Release
     - Registers
     - SS earliest / mean / latest
     - SS budget reference
     - FF earliest / mean / latest
     - FF budget reference
   * - clk_lane
     - 1.2
     - 252
     - 312.8 / 321.4 / 339.9
     - 321.0
     - 167.0 / 174.3 / 190.4
     - 174.5
   * - clk_lane
     - 2.2
     - 254
     - 273.0 / 292.0 / 309.4
     - 292.3
     - 142.1 / 166.1 / 180.2
     - 166.0
   * - clk_smp
     - 1.2
     - 1159
     - 346.2 / 371.2 / 411.7
     - 370.8
     - 189.3 / 205.8 / 241.0
     - 205.2
   * - clk_smp
     - 2.2
     - 1169
     - 311.2 / 334.3 / 355.0
     - 333.9
     - 179.9 / 196.0 / 222.2
     - 196.0
   * - pclk
     - 1.2
     - 83
     - 189.9 / 192.1 / 193.4
     - 191.9
     - 102.1 / 103.9 / 104.9
     - 103.9
   * - pclk
     - 2.2
     - 83
     - 338.6 / 342.1 / 345.9
     - 342.0
     - 182.3 / 185.5 / 188.9
     - 185.7

The pclk branch has arrived later than 1.2's since 2.0, in 2.2 by about 150 ps at SS (mean 342.1
against 192.1 ps). Its scan clock mux is followed by eight delay cells, which balance it in shift
mode to the mean clock arrival over every register, since the shift budgets of the APB ports count
from that mean (run 19). Against the 10 ns pclk period and the 4.5 ns APB budgets this costs little,
but a top that balances pclk to 2.2 takes 342.0 ps at SS as its reference.

Reset and align strobe
----------------------

``clk_lane`` must run while ``rst_n`` is asserted, because the clk_lane domain's flops reset
synchronously. The divided clocks are stopped meanwhile, and the divided domains take the reset
through synchronizers of their own from their first edge after the release. A two-state simulation
of the RTL must start ``rst_n`` high and drive it low at time zero (specification, Resets). A
start-up goes as follows:

1. Assert ``rst_n`` and ``presetn`` with ``clk_lane`` and ``pclk`` running, ``scan_mode`` and
   ``scan_en`` low.
2. Release ``presetn`` and then ``rst_n``. If E is the first ``clk_lane`` edge that samples
   ``rst_n`` high, the clk_lane domain leaves reset first, the divided domains after four of their own
   edges, and lane word 0 of the first metaframe (an idle one) leaves on edge E + 46. The control
   register's reset value already runs acquisition, the FEC and the metaframes with every group
   enabled.
3. Once the first metaframe has left, drive ``align_strobe`` high for one ``clk_lane`` cycle, on the
   edge on which the digitizer's divider is reset. A strobe sampled up to edge E + 38 is ignored. If the
   block's phase already agrees, nothing changes. Otherwise the block realigns: clk_smp rises on
   edge t + 8 and every fourth edge after it, the divided domains stay in reset up to edge t + 40,
   and lane word 0 of the first metaframe leaves on edge t + 45.
4. Rows are taken only after 48 consecutive clk_smp cycles in which every enabled group holds
   ``grp_valid`` low. This restart rule applies after reset, after an acquisition resume and after
   every realign. Frames released for the slots of the first metaframe after reset or a realign are
   lost, as while the FEC is paused, and only ``FRAMES_RELEASED`` counts them. The first frame sent
   is the one for slot 0 of the second metaframe.

A strobe sampled on edges t + 1 to t + 38 of a realign, or up to edge E + 38 after ``rst_n``, is
ignored, and one sampled later that disagrees with the phase starts another realign. Frames in
flight at a realign are lost. The lanes send zeros during reset, during a realign and until the
first metaframe.

Scan
----

Shift mode is entered with ``scan_mode`` and ``scan_en`` both at 1. ``clk_lane`` and ``pclk`` are
not used then, and the shift simulation holds them low. ``scan_mode`` switches the clock muxes to
``scan_clk``, holds every root and inner clock gate open, holds the reset synchronizers released and
keeps the SRAM enables low. ``scan_clk`` runs at up to 100 MHz, with 3 ns input and output delay on
the scan ports. There is no capture mode. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` on the
east edge (M4) and stays within one clock branch. Every scan flop has only an inverting output, so a
chain of odd length returns its data inverted. In 2.2 the 16 chains hold 6,298 flops, and the
longest takes 456 ``scan_clk`` cycles. Shift mode leaves scan data in every flop, so functional use
starts again only through ``rst_n``.

.. list-table:: Scan chains, run 29 (release 2.2)
   :header-rows: 1

   * - Chains
     - Branch
     - Flops each
     - Inverts
   * - 0 to 8
     - clk_fec, encoder branch
     - 456
     - no
   * - 9, 10
     - clk_fec, lane branch
     - 351
     - yes
   * - 11
     - clk_lane
     - 252
     - no
   * - 12
     - pclk
     - 81
     - yes
   * - 13, 14
     - clk_smp
     - 386
     - no
   * - 15
     - clk_smp
     - 387
     - yes

The chains are stitched after global placement (``flow/scripts/scan_stitch.tcl``), one clock gate's
registers at a time and by location within them. ``scripts/scan_shift_sim.sh`` shifts a pattern
through all 16 on the final database, and 2.2 passes it (``SCAN PASS: 16 chains, 4214 bits
checked``, run 29).

Supply, IR drop and power
-------------------------

The block has one supply, VDD with VSS, at 0.7 V nominal. Each net has 14 M7 straps as its pins,
0.544 um wide and running from y = 2.151 to 97.479 um, at a pitch of 10.8 um, with VSS first at
x = 3.888 um and VDD 5.4 um east of each VSS strap. The top joins them from M8.

.. list-table:: Supply and power, run 12 (release 1.0) and run 29 (release 2.2)
   :header-rows: 1

   * - Item
     - 1.0
     - 2.2
     - Source
   * - Static IR drop, VDD and VSS
     - 1.17% (8.2 mV), worst at a FIFO macro (estimate)
     - 1.17% (8.2 mV), worst at a FIFO macro (estimate)
     - sign-off command, fed at every M7 strap, 1.5 mW per SRAM
   * - Power at full load, total
     - 39.3 mW at TT (estimate)
     - 38.5 mW at TT (estimate)
     - sign-off command on the bench's workload
   * - of which the SRAMs
     - 25.9 mW (estimate, typical-only model)
     - 25.9 mW (estimate, typical-only model)
     - as above
   * - of which standard cells
     - 13.4 mW (clock 2.2, registers 3.6, logic 7.6)
     - 12.6 mW (clock 2.0, registers 3.4, logic 7.2)
     - as above
   * - Standard cells, full load and idle
     - SS 20.63 and 2.98 mW (14.45%), TT 25.58 and 3.28 mW (12.81%), FF 33.71 and 4.25 mW
       (12.61%), ``scripts/idle_power.sh``
     - SS 19.28 and 2.53 mW (13.13%), TT 24.35 and 3.00 mW (12.30%), FF 32.28 and 3.91 mW
       (12.10%), ``scripts/power/idle_power.sh``
     - the idle script on the bench's RTL activity

The two standard-cell figures at full load come from different activity and are not to be added.
At idle the clk_smp gate is closed, so the SRAMs are not clocked. The idle script gives them 1.031 mW
at SS from the macro's typical-only model, an estimate that it leaves out of the idle share. Of the specification's 2% IR limit the block takes 1.17%, which leaves the top 0.83%.
