# royston-ser

royston-ser is the cable-link framer and serializer of a probe handle ASIC. It takes 192 ultrasound
channels from eight digitizer groups at 37.5 MS/s, aligns them by sample, builds one 2400-bit frame
slot per sample period, protects the slots with two interleaved RS(544,514) encoders and sends them
as Interlaken-style metaframes over five 16-bit cable lanes at 1.2 GHz. An APB register file
controls it. It is one flat block in ASAP7 with eight `fakeregfile_64x64` macros, clocked by
`clk_lane` (833.3 ps) and the `clk_fec` and `clk_smp` clocks that its root gates divide from it,
with `pclk` for APB and `scan_clk` for scan.

![Routed royston-ser, release 2.2](doc/figures/royston_ser_2.2_routed.png)

The routed design of release 2.2 (run 29, `make picture-2.2`, which runs `scripts/layout_picture.py`
on its DEF): the FIFO macros in grey along the north edge with the aligner and group logic (blue)
around them, the frame builder (cyan) and word FIFO (green) below, encoder A (red) and encoder B
(orange) in their regions, and the five lanes (purple) along the south edge. Clock and reset logic
is black, APB brown, and clock and hold buffers light grey. The free spare cells are yellow, drawn
larger than they are so that they show at this scale. `doc/figures/royston_ser_2.1_routed.png` is
release 2.1 (run 26), `doc/figures/royston_ser_2.0_routed.png` release 2.0 (run 21),
`doc/figures/royston_ser_routed.png` release 1.2 (run 14) and `doc/figures/royston_ser_placed.png`
the placed design of commit 173ebce.

Release 2.2 is release 2.1 with two defects of its RTL repaired, built again in the same
footprint, and it is signed off. Run 29 (`runs/29-release-2.2.rst`) is its release run: one `make
signoff THREADS=12 RECORD=1` in a clean clone of commit b5bf107 built it from synthesis to GDS in 37
minutes, the sign-off command gave SIGNOFF PASS and every project script passed.
`signoff run signoff/royston_ser_22.toml --release` on the same build, at commit e88ffcb, gave
SIGNOFF PASS with the locked limits compared. The later commits add records and documents, and
give the power-up check an output folder setting and a self-test case; they change no source or
setting that the build runs. Run 28 (`runs/28-first-2.2-builds.rst`) holds the two trial builds
before it.

Release 2.1 (run 26, commit 0dd0525, SIGNOFF PASS from `signoff run --release` at a31c389, and run
27, SIGNOFF PASS from a clean `make signoff` at 948b78c) is the release that 2.2 replaces. Release
2.0 is commit ac43a3d (run 21, both passes), release 1.2 is commit 6607bed (run 15, both passes),
release 1.1 is commit 5c30f36 (run 13, both passes) and release 1.0 is commit ae633a8 (run 12, both
passes). The frozen sources are unchanged since 1.0. The RTL and test changes of 1.1 and 1.2 are
patches that make applies to copies, 2.0's clock gates are a third, 2.1's repairs a fourth and
2.2's a fifth. `make signoff-2.1` builds 2.1 with its own settings. The 2.2 setting is off for
it, so its build should equal run 27's, but it was not rebuilt at this commit (run 27 rebuilt it at
948b78c). `make signoff-2.0` and `make signoff-1.2 THREADS=12` (with `signoff-1.1` and
`signoff-1.0`) run at commit 0457a1c, where run 22 rebuilt 1.0, 1.1 and 1.2 equal to their released
layouts and signed off 1.2 with run 15's figures (`runs/22-1.x-rebuild-at-2.0.rst`). To rebuild a
release at its own commit, check it out and run `make signoff THREADS=12`.

## Release 2.2

Release 2.2 is release 2.1 with two defects repaired, built again from synthesis in the same
footprint. The RTL and bench changes are `fixes/2.2.patch`, applied after the 2.1 patches, so the
frozen sources, the locked bench and the released patches are unchanged.

- `STATUS` lane mode. The lane mode field (bits 3:2) runs through `presetn`, since the lanes carry
  on, and it is masked with the synchronized core-in-reset bit that `STATUS` shows as bit 8, as the
  aligned bit is. In 2.1 the first read after `presetn` showed no lane mode, and one read across an
  `rst_n` assertion could show bit 8 with the old mode.
- FIFO macros in reset. The macro wrapper holds the write and read enables low while the smp
  domain is in reset, as it does in shift mode. The group and aligner registers that drive them
  still hold their power-up values on the first clk_smp edge after `rst_n`, and in 2.1 a power-up
  state could write and read one address there, which the wrapper's assertion reported. The other
  RTL assertions were already off while their domain is in reset.
- Clock pins. A register clock pin that the tree stage moves to a leaf for slew also stays there
  when its new arrival lies within the span of its branch's other pins
  (`flow/royston_ser/setup_2.2.tcl`). The 2.2 netlist left one lane scrambler register on an inner
  net of the clk_fec lane branch, 21 ps ahead of every other pin, and run 28 read 90.7 ps of clk_fec
  skew with it (`runs/28-first-2.2-builds.rst`).

The tests widen three bench runs and add a power-up check. `test=resets` reads `STATUS` on either
side of the release of ten `presetn` pulses of 1 to 20 cycles in the metaframes mode, and
`test=training` does the same in training. `test=apb` reads `STATUS` back to back across `rst_n`
at four phases and requires bits 4:2 at 0 in every read that shows bit 8. `scripts/power_up.sh`
builds the RTL in Verilator with its assertions on, and powers it up from 6,000 random two-state
states and 100 directed ones (every group's write and the aligner's read set to one address on the
first clk_smp edge) at each of 24 and 21 channels. On the 2.1 sources the three bench runs fail at
24 and 21 channels and the power-up check fails (14 and 10 random states, and every directed one).
On 2.2 all pass (run 29).

In a two-state simulation, a reset synchronizer's asynchronous clear acts only on an edge, so the
power-up check drives `rst_n` low at time zero, as the hardware's level-sensitive clear behaves.
With `rst_n` low from the start, the synchronizers keep their power-up values until their first
clock edge, and `scripts/power_up.sh --start-low` fails on 2.2 in 2,602 of 6,000 states at 24
channels and 2,554 at 21: the lane branch gate never opens in most of them, and assertions of
every domain fire in the rest. No flow or CI target runs it, and it stays as a listed miss of a
state that the hardware can't enter.

## Release 2.1

Release 2.1 is release 2.0 with three defects repaired, built again from synthesis in the same
footprint. The changes to the RTL, the bench, the model and the four-state check are
`fixes/2.1.patch`, applied after the 2.0 patches, so the frozen sources, the locked bench and the
released patches are unchanged.

- First release. The aligner's start rule counts time: the first release comes once the earliest
  enabled group's sample 5 has ended, whether or not it was accepted, or once every enabled group
  holds its sample 0. Lost samples can't hold it back, so a silent group and groups that lose
  samples 5 to 7 no longer stall alignment, and a group that loses its sample 5 is not held out.
- Encoder branch restart. The clk_lane branch flags the first encoder-branch edge after its gate
  has been closed, and the frame builder starts no slot on it, since its copy of the slot position
  is as old as the stop. The word FIFO no longer overflows when an encoder reset ends while the FEC
  is paused.
- Divided domains under `rst_n`. Each divided domain takes `rst_n` through a reset synchronizer on
  its own clock, so it is in reset from its first edge after the release. `STATUS` bits 4:2 read 0
  while the core is in reset, and the aligner and word FIFO assertions are off in reset and in shift
  mode.
- Clock slew. Each SRAM's clock buffer stands beside its clock pins, and the leaves of the trees
  drive up to 16 sinks on BUFx12f (`flow/royston_ser/setup_2.1.tcl`), because 2.0's tree settings
  left 15 clock pins over the 60 ps that sign-off allows at TT on the 2.1 netlist. A register that
  the tree builder leaves on an inner net of its tree, or more than 40 um from its leaf, moves to a
  leaf within 40 um. A routed skew swap to a slower flavour goes back if it leaves a clock pin
  over 62 ps at SS, and the driver of a clock pin still over 62 ps goes one flavour faster.
- Clock skew. An inner clock gate whose registers arrive more than 25 ps ahead of their branch's
  mean at the tree stage gets a delay cell on its output. The frame builder's counter gate, 40 ps
  ahead, had set clk_fec's skew at FF.
- Shift hold of the scan inputs. The shift-mode hold repair at global route gives the scan input
  paths 20 ps of extra hold at FF, since at SS a chain's head lies further behind the mean clock
  arrival that the scan inputs are timed from, and no stage repairs shift mode at SS.

The tests widen existing bench runs (`test=groups`, `test=resets_paused`, `test=resets` and
`test=apb`) and the four-state check, and `scripts/bench_channels.sh 21` runs every bench run at
21 channels, since the sign-off bench does not override parameters. On the 2.0 RTL those four
runs fail at 24 and at 21 channels and the four-state check fails. On 2.1 all pass
(`runs/23-first-2.1-build.rst`).

## Release 2.0

Release 1.2's idle standard-cell power is 14.62% of full load at SS against the 15% limit, and any
later change that adds a toggling gate takes from that margin. 2.0 builds the 1.2 function again
from synthesis, in the same outline and pins, and spends the new layout on power. The bench,
`eco/r26.patch`, `eco/f1.patch` and the bench's data are as locked, so the function is checked by
the same twelve runs. The plan, with 1.2's breakdown and each lever's predicted and measured gain,
is `doc/power_plan.rst`.

| Figure | 1.2 (run 15) | 2.0 target | 2.0 (run 21) |
|---|---|---|---|
| Idle standard-cell power at SS | 3.02 mW | at most 2.65 mW (2.54 like for like) | 2.448 mW |
| Idle share at SS | 14.62% | at most 14.0% (13.50% like for like) | 12.92% |
| Standard-cell power on the workload at TT | 13.40 mW | at most 12.7 mW | 12.26 mW |
| Hold at FF, func / shift | +3.2 / +3.2 ps | at least +3.2 ps | +5.1 / +5.1 ps |
| Setup at SS | +22.0 ps | at least +15 ps | +21.3 ps |
| Worst crossing skew at SS | 78.1 ps | at most 78.1 ps | 69.1 ps (clk_lane to clk_fec) |
| Insertion at SS, clk_lane / clk_fec / clk_smp | 339.9 / 406.3 / 411.7 ps | at most 339.9 / 411.7 / 411.7 ps | 321.8 / 400.8 / 376.7 ps |
| Footprint | 156.816 x 99.630 um, 507 pins | the same die and pins | `FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt` |
| Spare field | 462 cells, 1.04% | about 1%, each type within 31 um of every register | 462 cells, 1.07%; farthest register 19.3 um |
| Scan | 16 chains | 16 chains, every flop on a chain | `SCAN PASS: 16 chains, 4224 bits checked` |

The idle figures are from `scripts/power/idle_power.sh` on sign-off's SPEF, the workload figure is
the sign-off command's `power_mw` (38.148 mW) less the macros' 25.888 mW, and
`scripts/power/power_report.py` judges all three (`POWER REPORT PASS`). The idle share is a ratio,
so idle power had to fall faster than full-load power. With the 2.0 script at SS, 1.2 reads 20.553
mW at full load and 2.898 mW at idle, and 2.0 reads 18.954 and 2.448 mW: full load fell by 7.8% and
idle by 15.5%.

What changes from 1.2, and why (each lever was judged against the 1.2 RTL built through the same
flow with no lever, `runs/17-power-levers.rst`):

- Logic is mapped to RVT, and the timer takes a cell to LVT or SLVT only where a path needs it,
  with power recovery at placement and a recovery by slack on the routed database. At SS, 14,565 of
  1.2's 14,591 LVT cells had more than 100 ps of setup slack, and LVT leaked 0.32 mW of idle's
  0.41 mW (run 16). 2.0 has 695 LVT and 38 SLVT cells of 43,660.
- Four register-level clock gates (`power/clock_gating.patch`, after the two 1.x patches): the
  realign count and the counter read register on clk_lane, the aligner's counters on clk_smp and
  the frame builder's slot counters on clk_fec, each with its test enable on `scan_mode`. The
  specification lists them.
- The clock tree is built on LVT clock gates and scan muxes, with leaf clusters of up to 24
  registers, and new branch offsets (`flow/royston_ser/setup_2.0.tcl`). The 1.x tree settings on
  the resynthesized 1.2 netlist gave the encoder branch 444 ps at the tree stage, over the 420 ps
  limit. Insertion fell on every clock and the worst crossing skew from 78.1 to 69.1 ps.
- Hold repair reads each mode's constraints on the parasitics of its stage, and the pclk branch is
  balanced for shift mode to the mean clock arrival over every register (run 19). Hold buffers
  fell from 3,373 to 2,350. The routed repair swaps clock cells one flavour for skew and, where a
  register's hold path has no data cell left to slow, for hold (runs 19 to 21).
- A spare field of release 1.1's clusters is placed with the design, so that 2.0 can take a
  metal ECO as 1.1 did.
- 2.0 measures with its own scripts (`scripts/power/`). They hold tie cells constant, which the 1.x
  idle script charged 0.125 mW at SS in both states: 1.2 reads 2.898 mW idle and 14.10% with them.
  The power report judges each figure against the lower of its target and the target scaled by that
  correction ("like for like"), so no gain comes from the change of measurement.
- The footprint is held to a committed table of 1.2's pins (`tests/cases/footprint_1.2.txt`, made
  by `scripts/footprint_table.py` from 1.2's LEF) by `scripts/check_footprint.py`.
- The same eight `fakeregfile_64x64` sit in the same places as in 1.2, with the same power estimate.

## Release 1.2

What changed from 1.1, and why:

- F1: the acceptance rule of the specification is now that of a decoding console, which corrects
  up to 15 symbol errors in each codeword. Against it the 1.1 marker fails at 112 of the 2,048
  clk_fec cycles of a metaframe (words 67, 0, 1 and 2 of the 28 pairs that a slot runs into), and
  more with zero samples from disabled or missing groups. The encoder soft reset is now taken only
  on clk_fec cycles 1023 and 2047 (`mf_cycle[9:0]` all ones), so the first zero word is lane word
  1026, the start of pair 15, or lane word 2, ahead of pair 0. The marker is gone.
- The register contract: `STATUS` bit 10 shows the reset taken, not the request, so software holds
  `SOFT_RESET` bit 1 until bit 10 reads 1 (up to 1.71 us). A bit cleared before the boundary has no
  effect, and the encoder counters are served until the reset is taken. No register is added.
- The model has a Berlekamp-Massey decoder and the decoding console, and sweeps the encoder reset,
  its release, the lane soft reset and a realign over every cycle of a metaframe at 24 and 21
  channels with all, disabled and missing groups. `test=resets` follows the new contract and sweeps
  13 points on words 67, 0, 1 and 2 of a pair; it fails on the 1.1 RTL (193 errors) and passes on
  1.2. The RTL, bench and model changes are `eco/f1.patch`, applied after `eco/r26.patch`.
- The netlist change (`eco/f1.tcl`) connects ten spare gates (NOR2, NAND2, AND2 and OR2 made from
  NOR2, AOI21, OAI21 and AO22 spares) into a decode of the ten `mf_cycle` QN pins, and puts the
  result in place of the `soft_enc` flop's QN at its three functional loads. The six marker gates
  have their inputs tied to spare tie-off nets and their outputs open.
- Masks changed: M1 to M7 and V1 to V6, thirteen masks. The base layers, V0 and the fill are
  unchanged (`frozen` with `base_layers`, and `eco/fingerprint.py` against 1.1). Removing the
  marker's wires, one of which ran on M7, is what reaches M5 to M7.
- The change's 37 nets were routed with every other wire held, by the route-guide method of 1.1;
  no other net gained a wire or a patch. The one patch that 1.1's routing added outside its change
  is traced in `runs/14-eco-release-1.2.rst`: the router patched a neighbour's via against a wire
  of its own first iteration that later moved, and it never takes a patch back.
- The ECO stages rerun when their inputs' content changes, as the 1.0 stages do, and the routed
  repair of the 1.1 chain runs on 1.2 as a report that fails on any swap.

| Figure | 1.1 (run 13) | 1.2 (runs 14 and 15) | Why it moved |
|---|---|---|---|
| Setup, func SS / TT / FF | +22.6 / +263.2 / +321.5 ps | +22.0 / +262.7 / +321.5 ps | the smp_restart inverter in the clock and reset block drives 0.09 fF more, the coupling of the change's wires beside it |
| Hold, func SS / FF; shift SS / FF | +11.8 / +3.2; +23.3 / +3.2 ps | +11.8 / +3.2; +23.4 / +3.2 ps | the worst is still at the SRAM write-data pins |
| Insertion at SS, clk_lane / clk_fec / clk_smp | 339.8 / 406.3 / 411.7 ps | 339.9 / 406.3 / 411.7 ps | coupling of the new wires near clk_lane leaves in the clock and reset block |
| Insertion at FF | 190.3 / 246.1 / 241.5 ps | 190.4 / 246.1 / 241.5 ps | as above |
| Skew at crossings, clk_lane to clk_smp, SS / FF | 78.2 / 61.5 ps | 78.1 / 61.4 ps | |
| Skew at crossings, clk_lane to clk_fec, SS / FF | 65.7 / 52.7 ps, 31 endpoints | 62.6 / 44.4 ps, 29 endpoints | the marker's paths into out_data[159] and [149] are gone; the worst is now mf_cycle[9] into the encoder reset register |
| Idle share at SS / TT / FF | 14.61 / 12.97 / 12.78% | 14.62 / 12.98 / 12.79% | the ten decode gates follow mf_cycle in both states, 1.5 uW at SS |
| Placed instances, cell area | 44,865, 6,867.1 um2 | 44,865, 6,867.1 um2 | no cell added or removed |
| Power on the workload (TT), IR drop | 39.29 mW, 1.17% | 39.29 mW, 1.17% | |
| Wire length | 381,128 um | 381,114 um | the marker's long nets removed, the decode's short ones added |
| Synthesized cells (the equivalence reference) | 38,905 | 39,331 | the 1.2 RTL resynthesised |
| Mutants, all / control | 29 / 30, 20 / 20 | 29 / 30, 20 / 20 | a new draw from the changed text; its second survivor was killed by a better test |

## Release 1.1

What changed from 1.0, and why:

- R26: when the encoder soft reset's first cycle fell on the first word of a codeword pair, the
  pair before it left whole and the next one all zero, a valid codeword, so the slot across the
  boundary kept its good header over zeroed samples. The encoder now inverts bit 9 of symbols 0
  and 1 of the last pair word before the reset, one symbol in each codeword, so the pair in flight
  fails both syndromes at every phase. The RTL, unit test, bench and model changes are
  `eco/r26.patch`; the specification states the reset at every phase.
- `test=resets` sweeps the reset's setting and clearing writes over eight phases around a pair's
  first word. It fails on the 1.0 RTL at the two R26 phases and passes on 1.1; the model checks
  every clk_fec cycle of a metaframe.
- The netlist change is six gates (`eco/r26.tcl`), placed in free sites beside the logic they join,
  with no register, clock or scan change, and proved equal to the resynthesised RTL.
- 42 clusters of eleven spare cells (inverters, buffers, NAND2, NOR2, AOI21, OAI21, AO22 as a mux,
  and a non-scan flop, with a tie cell) lie on a grid over every band (`eco/spares.tcl`). Every
  register has a spare of each type within 31 um.
- The ECO's 57 nets were routed with every other wire held (`eco/route.tcl`): only they keep
  route guides, so the router lays them alone and checks every rule against the held wires. The
  router still added one patch rectangle, 18 x 12 nm on M3, to one frame-builder net beside a spare
  group, which keeps every segment and via it had; that is the 58th net that `frozen` counts.
  `eco/held_wires.py` as run in run 13 compared path shapes, which leave out patches, and reported
  all 45,275 other nets unchanged. The check now compares every wiring statement of the two DEFs and
  lets a net gain patches only if `eco/patched_nets.txt` names it (commit fd6f6fb): on run 13's
  databases it fails with that list empty and passes with the one net listed (45,276 nets and both
  supply nets unchanged).

| Figure | 1.0 (run 12) | 1.1 (run 13) | Why it moved |
|---|---|---|---|
| Setup, func SS | +22.7 ps | +22.6 ps | the new wires' coupling on the smp_restart crossing path (0.04 ps) |
| Hold, func SS / FF | +11.8 / +3.2 ps | +11.8 / +3.2 ps | unchanged; the worst is still at the SRAM write-data pins |
| Hold, shift SS / FF | +23.6 / +3.2 ps | +23.3 / +3.2 ps | coupling of the new wires |
| Insertion at SS, clk_lane / clk_fec / clk_smp | 339.8 / 406.2 / 411.7 ps | 339.8 / 406.3 / 411.7 ps | extraction of the new wires beside the encoder branch |
| Skew at crossings, worst (clk_lane to clk_smp), SS | 78.1 ps | 78.2 ps | as above |
| Skew at crossings, clk_lane to clk_fec, SS | 62.0 ps, 39 paths | 65.7 ps, 49 paths | ten new paths from the encoder reset's next value into out_data[159] and [149], whose clock arrives later |
| Idle share at SS | 14.45% | 14.61% | the spares' leakage, 0.04 mW in both states |
| Placed instances | 44,397 | 44,865 | six marker gates and 462 spares |
| Cell area | 6,816.7 um2 | 6,867.1 um2 | as above |
| Power on the workload (TT) | 39.29 mW | 39.29 mW |  |
| Static IR drop | 1.17% | 1.17% |  |
| Synthesized cells (the equivalence reference) | 39,357 | 38,905 | the 1.1 RTL resynthesised; the layout keeps 1.0's netlist with the change |
| Mutants, all / control | 28 / 30, 20 / 20 | 29 / 30, 20 / 20 | a new draw from the changed text |

## Targets

The 2.2 figures are from run 29 (`runs/29-release-2.2.rst`), the release 2.2 database: one `make
signoff THREADS=12 RECORD=1` from a fresh clone in an empty build folder, on commit b5bf107. The
2.1 figures are from run 26 (`runs/26-release-2.1.rst`), on commit 0dd0525. 2.0's are in the
Release 2.0 section and `runs/21-release-2.0.rst`, and 1.2's in `runs/15-release-1.2.rst`. Timing
is from the sign-off command on extracted parasitics with 5% derates and the specification's
uncertainties.

| Target | Limit | 2.1 (run 26) | 2.2 (run 29) | Source | Status (2.2) |
|---|---|---|---|---|---|
| Throughput, `bench_frame_interval_smp` | at most 8.0 | 8.000 | 8.000 | sign-off bench | met |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists from four starts each (gatesim), and 12 of 12 at 21 channels (`scripts/bench_channels.sh`) | the same, with `test=resets`, `test=training` and `test=apb` widened | sign-off bench, gatesim | met |
| Power-up with the assertions on | no assertion fires | not checked | 6,000 random and 100 directed states at each of 24 and 21 channels, `POWER-UP PASS` | `scripts/power_up.sh` | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 100% (28 of 30, 20 of 20) | 93.3% / 100% (28 of 30, 20 of 20) | sign-off mutants | met |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | sign-off coverage | met |
| Setup, SS / TT / FF | no violation | func +21.8 / +248.3 / +332.3 ps; shift +6118 / +6300 / +6400 ps | func +27.8 / +284.8 / +325.9 ps; shift +6168 / +6336 / +6430 ps | sign-off slack | met |
| Hold, SS / TT / FF | no violation | func +43.6 / +19.8 / +6.0 ps; shift +20.4 / +14.5 / +6.0 ps | func +35.3 / +19.1 / +5.1 ps; shift +12.1 / +10.6 / +5.1 ps | sign-off slack | met, by 5.1 ps at FF |
| Slew, capacitance | Liberty limits | 13 of 13 items pass | 13 of 13 items pass | sign-off electrical | met |
| Clock slew at register and macro clock pins, TT | at most 60 ps | 56.1 ps at worst | 50.5 ps at worst | sign-off clocks | met |
| Insertion delay at SS | 350 ps clk_lane, 420 ps divided | 302.3, 393.7, 362.9 ps | 309.4, 396.4, 355.0 ps | `scripts/clock_report.tcl` | met |
| Insertion delay at FF | as above | 180.2, 250.1, 220.0 ps | 180.2, 250.1, 222.2 ps | `scripts/clock_report.tcl` | met |
| Skew within each domain, SS / FF | 80 ps | clk_lane 29.8 / 38.8, clk_fec 66.9 / 72.1, clk_smp 61.0 / 46.7 ps | clk_lane 36.4 / 38.1, clk_fec 64.8 / 67.8, clk_smp 43.8 / 42.2 ps | `scripts/clock_report.tcl` | met, by 12.2 ps for clk_fec at FF |
| Skew at every crossing endpoint, SS / FF | 80 ps | clk_lane to clk_smp 62.6 / 41.8, clk_lane to clk_fec 69.4 / 42.8, clk_fec to clk_lane 69.4 / 39.8, clk_smp to clk_lane 47.0 / 24.0, clk_smp to clk_fec 48.8 / 39.4 ps | clk_lane to clk_smp 60.1 / 58.8, clk_lane to clk_fec 57.4 / 41.8, clk_fec to clk_lane 65.6 / 42.8, clk_smp to clk_lane 55.7 / 38.1, clk_smp to clk_fec 34.0 / 27.7 ps (no path from clk_fec to clk_smp) | `scripts/clock_report.tcl` | met, by 14.4 ps at SS |
| Generated clock edges | as the gates make them | `CLOCK EDGES PASS` before and after a realign | the same | `scripts/check_clock_edges.sh` | met |
| Idle standard-cell power | at most 15% of full load | 13.27% at SS (2.523 of 19.006 mW), 12.48% at TT, 12.28% at FF | 13.13% at SS (2.531 of 19.284 mW), 12.30% at TT, 12.10% at FF | `scripts/power/idle_power.sh` | met, by 1.87 points |
| SLVT share | at most 28% of cells | 0.1% (39 of 43,874 cells) | 0.2% (67 of 43,363 cells) | `scripts/check_slvt.py` | met |
| Static IR drop | at most 2% per rail | 1.17% (8.2 mV) | 1.17% (8.2 mV) | sign-off ir | met |
| Power on the workload (TT) | none | 38.40 mW, of which 25.89 mW the macros | 38.53 mW, of which 25.89 mW the macros | sign-off power | reported |
| DRC, LVS, routing | no violation | 0 router violations, drc (no class beyond the stock markers), lvs and routing pass | the same | sign-off | met |
| Footprint | 1.2's die and pins | `FOOTPRINT PASS: 507 pins equal to tests/cases/footprint_1.2.txt` | the same | `scripts/check_footprint.py` | met |
| Spare field | about 1% of instances, a spare of each type near every register | 462 cells, none in use; farthest register 18.5 um | 462 cells, none in use; farthest register 19.5 um | `eco/spare_report.tcl` | met |
| Netlist against RTL, equivalence | proved equal | pass against the 2.1 RTL (5,708 of 6,311 register next states proved, the other 603, lane CRC bits among them, in 64 random runs of 20,000 cycles) and against its synthesized netlist | pass against the 2.2 RTL (5,723 of 6,311 proved, the other 588 in 64 random runs of 20,000 cycles) and against its synthesized netlist | sign-off rtl, equiv | met |
| Crossings, structure, constraints | pass | 11 crossing entries, no unconstrained endpoint, every exception with its reason | the same | sign-off | met |
| Scan chains | 16, shift through every chain | `SCAN PASS: 16 chains, 4214 bits checked` | `SCAN PASS: 16 chains, 4214 bits checked` | `scripts/scan_shift_sim.sh` | met |
| Four-state reset check | no unknown control output | `X-CHECK PASS`, with a `STATUS` read right after `presetn` with `rst_n` low | the same | `scripts/xcheck.sh` | met |
| Size | about 48,000 placed instances | 43,874 placed, 462 of them spares (39,504 synthesized) | 43,363 placed, 462 of them spares (39,315 synthesized) | sign-off placement, size | 9.7% under |
| Starting utilization | 53% | 53.0% at the floorplan | 53% at the floorplan (effective 0.529, run 29's floorplan log) | `scripts/check_floorplan.py` | met |
| Outline (fixed at RTL freeze) | 1.6:1, die area at most 15,624 um2 | die 156.816 x 99.630 um (15,624 um2), core 152.496 x 95.310 um (14,534 um2) | the same | sign-off goals | met |
| Encoder region density | about 50% | 55% | 55% (the same log) | floorplan log | open |

CHANNELS_PER_GROUP is 24, the top of its range. In 2.2 hold repair adds 2,029 buffers (2,351 in
2.1, 3,373 in 1.x, 9,246 in run 10), so release 2.2 holds 43,363 placed instances, 462 of them
spares, 9.7% under the planned 48,000. Nothing was added or removed to reach a size.

## RTL freeze and outline

The RTL was frozen at commit 64b1c2e. One change followed, with a report as its reason: each lane's
CRC register sits behind a clock gate of its own (commit 344c723), because its 160 clock pins ran
through idle metaframes and idle power passed by 0.03 points. The outline that 53% starting
utilization gave at freeze is fixed in the floorplan script and held by the floorplan check: die
156.816 x 99.630 um and core 152.496 x 95.310 um, 15,624 um2 and 14,534 um2.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference model and its cases,
the RTL, the bench with all twelve runs passing on RTL and netlists and at 21 channels, the
power-up check, mutants and coverage, the constraints for both modes, the flow to GDS with its
routed repair stage and its own checks, the hand-off views (`make views`, with setup and hold arcs
for the group inputs), the integration notes with the interface timing as met, and CI. The two
release 2.1 defects are repaired in the 2.2 RTL, and their tests fail on 2.1 and pass on 2.2 at 24
and 21 channels. Release 2.2 is signed off (run 29, SIGNOFF PASS from the whole `make signoff` at
b5bf107 and from `--release` at e88ffcb), and so were releases 2.1, 2.0, 1.2, 1.1 and 1.0 at their
own commits (runs 26, 21, 15, 13 and 12).

Open in release 2.2, or met with little margin:

- Hold at FF is +5.1 ps in both modes (2.1: +6.0 ps). The routed repair reaches the last paths by
  threshold swaps checked at FF alone. Shift hold at SS is +12.1 ps (2.1: +20.4 ps).
- The gearbox skew that `scripts/clock_report.tcl` reports beside the crossings, the spread between
  the lane word registers and the gearbox registers, is 78.9 ps at SS against 80 (2.1: 68.5 ps).
  The skew at the crossing endpoints themselves, which the specification limits, is 65.6 ps there.
- clk_fec's skew is 67.8 ps at FF and 64.8 ps at SS. It depends on the routed skew swaps, which
  work at SS, and on the tree stage's clock pin pass, which in run 28 left one lane register 21 ps
  ahead of the branch until the 2.2 setting.
- Setup at SS is +27.8 ps, from the training sequencer's word state into a lane word register.
- The worst clock pin slew at TT is 50.5 ps against 60. The routed repair bounds it at 62 ps on its
  own SS extraction, which is not the sign-off corner, so the margin at TT is not held by any stage.
- A two-state simulation that starts with `rst_n` low and no falling edge leaves the reset
  synchronizers at their power-up values until their first clock edge. `scripts/power_up.sh
  --start-low` runs such states and fails on 2.2 in 2,602 of 6,000 at 24 channels and 2,554 at 21
  (the lane branch never starts in most, and assertions of every domain fire in the rest). The
  hardware's clear acts on the level of `rst_n`, so these states can't occur, and the specification
  (Resets) asks a simulation to drive `rst_n` low at time zero. No flow or CI target runs it.
- The two mutant survivors of the 2.0 draw remain: bit 29 of `REALIGNS` stuck at 0 in the counter
  read multiplexer, and the FIFO write strobe in shift mode.
- The `rtl` check proves 5,723 of 6,311 register next states against the 2.2 RTL and compares the
  other 588 (the lane CRCs among them) in 64 random runs of 20,000 cycles.
- The encoder regions run at 55% instead of 50% in the fixed outline, as in 2.0 and 2.1.
- The locked limits set `cells = 96000`, twice the requirements' 48,000 placed instances. The size
  check counts 36,837 cells in run 29, and the item stands in `signoff/pending` as the project's
  own row.
- Figures that touch the SRAMs (their power, the IR drop, and timing at their pins) rest on the
  macro's typical-only model and are estimates.

Open in release 2.1, or met with little margin, at run 26: hold at FF +6.0 ps, setup at SS +21.8
ps, the worst crossing skew 69.4 ps at SS and clk_fec's skew 72.1 ps at FF, clock slew 56.1 ps at
TT, and the two defects that 2.2 repairs. Its figures are in `runs/26-release-2.1.rst`.

In 2.0, run 18's misses were closed: the clock crossings by the branch offsets and routed skew
swaps of run 19 (69.1 ps at worst against 94.6 ps), the APB outputs' shift hold by balancing pclk
to the mean over every register, the extra shift hold buffers by reading each mode's constraints
on the stage's parasitics (418 against 1,629), and run 20's one short shift path by the clock cell
pass of the routed repair. The 1.x releases rebuild at commit 0457a1c, equal to the released
layouts (run 22).

Open in release 2.0, or met with little margin:

- Hold at FF is +5.1 ps in both modes (1.2: +3.2 ps), on the scan path between two encoder A
  parity registers. The routed repair's FF rounds reach it by threshold swaps of data and clock
  cells, not by buffers, and they check the swaps at FF alone. Sign-off times them at SS too, where
  setup held at +21.3 ps.
- Setup at SS is +21.3 ps (1.2: +22.0 ps), from the encoder feed's codeword count into a lane word
  register, against the +15 ps that 2.0 keeps.
- The clk_lane to clk_fec crossing is the worst at 69.1 ps (1.2's worst crossing was 78.1 ps), and
  clk_fec's skew is 68.0 ps within the domain (68.9 ps in 1.2).
- The idle figures come from the 2.0 copy of the idle script, which holds tie cells constant. The
  power report judges each figure against its target scaled by that correction, and the 1.x
  script's reading of 1.2 stands beside it in the tables above.
- A mutant of the 2.0 draw survives: bit 29 of `REALIGNS` stuck at 0 in the counter read
  multiplexer (`csr_read_port.sv`). The bench would need a `REALIGNS` read with bit 29 set, which
  takes 2^29 realigns or a forced count, and the bench is locked for this release. The FIFO write
  strobe in shift mode survives as in 1.x.
- The `rtl` check proves 5,694 of 6,295 register next states of the 2.0 netlist against the RTL and
  compares the other 601 (the lane CRCs among them) in 64 random runs of 20,000 cycles, as it
  reports. The netlist is proved in full against its synthesized netlist (`equiv`).
- The encoder regions run at 55% instead of 50% in the fixed outline, as in 1.x.
- The locked limits set `cells = 96000`, twice the requirements' 48,000 placed instances. The size
  check therefore allows 144,000 synthesized cells. It counts 36,922 in run 21, and the item stands
  in `signoff/pending` as the project's own row.
- Figures that touch the SRAMs (their power, the IR drop, and timing at their pins) rest on the
  macro's typical-only model and are estimates.

Open in release 1.2, or met with little margin:

- Hold at FF is +3.2 ps in both modes, at SRAM write-data pins. The path is a flop and one RVT
  inverter, and the macro's clock arrives 45 ps after the flop's. The routed repair moved the two
  clock edges apart by threshold swaps; more margin needs hold buffers before routing.
- Setup at SS is +22.0 ps (+22.6 in 1.1, +22.7 in 1.0), on the crossing path from
  `u_clk_rst/smp_restart_reg` into the aligner, whose fan-out tree is slow. This path lost 51 ps
  from global to detailed routing in a trial build.
- Clock margins at SS: clk_lane insertion 339.9 ps against 350 (320.5 in run 10), clk_smp 411.7
  against 420 (397.2), and the clk_lane to clk_smp crossing 78.1 ps against 80 (78.2 in 1.1, 78.1 in
  1.0). The lane registers that cross into the divided domains were moved up to the lane branch's
  latest, which took clk_lane insertion up, and the hold swaps at the SRAM inputs slowed ten clk_smp
  leaves. clk_fec insertion is 406.3 ps (406.2 in 1.0).
- Idle power is 14.62% of full load at SS, 0.38 points under the limit; the spares' leakage took
  0.16 points of the 0.55 that 1.0 had.
- The ECO's routing reached a clean result with its fourth method. The plan allowed three failed,
  well-founded attempts before a full rebuild, and the special-wiring method failed three times
  (`runs/13-eco-release-1.1.rst` gives each cause); the route-guide method that followed holds every
  other wire and meets every rule, so the release keeps the ECO and the `frozen` claim.
- One net outside the 1.1 ECO, in the frame builder, gained a router patch in 1.1's routing. It is
  listed in `eco/patched_nets.txt`, and run 14 traced it to a wire of the router's first iteration
  that later moved. The 1.2 routing patched no net outside its change.
- The free spares reach every register within 31 um, not the 19 um that their grid aims at, because
  a spare goes only where no M2 wire of another net crosses it. Release 1.2 uses ten of them. The 42
  spare flops have their clock pins tied low, so the timer lists them as unclocked, and the clock
  report leaves them out.
- Release 1.2 changes every routing mask from M1 to M7 and V1 to V6. The new decode itself needs up
  to M6; the marker wires that the cut-off removes reach M7. Tying one input of the marker's enable
  gate low would have left the marker constant with only M1 to M4 changed, but the marker gates
  are cut off as the plan asks.
- An encoder soft reset request waits up to 1,024 clk_fec cycles (1.71 us), and software must hold
  the bit until `STATUS` bit 10 reads 1. The model places the next metaframe's prefill three cycles
  later than the RTL (lane word 2042 against 2039), so it checks both candidate metaframes for every
  release.
- One of the thirty mutants of the 1.2 draw survives, the FIFO write strobe in shift mode, which
  `runs/11-bench-mutants-and-resets.rst` argues no input sequence within the two modes tells apart
  from the design. The first 1.2 draw also left the `STATUS` synchronizer taken one stage early;
  the bench now reads `STATUS` in the second and third pclk cycle after a `SOFT_RESET` write, which
  kills it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, layout pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python, and the generator of `tests/cases/` |
| `tests/` | the model's cases, the encoder unit test, the clock edge bench, the four-state reset check and the power-up bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: common stage scripts in `flow/scripts/`, block files in `flow/royston_ser/` |
| `scripts/` | the project's own checks and reports, and their fault tests |
| `eco/` | releases 1.1 and 1.2: the RTL and test patches, the netlist changes, spares, ECO routing, fingerprints and their checks |
| `power/` | release 2.0's RTL patch, the four clock gates; its flow settings are `flow/royston_ser/setup_2.0.tcl` |
| `fixes/` | release 2.1's RTL, bench, model and four-state check patch, and release 2.2's RTL and bench patch; their flow settings are `flow/royston_ser/setup_2.1.tcl` and `setup_2.2.tcl` |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | table of runs, their records, and `runs/signoff.csv` |

## Tools and commands

The project needs the `signoff` command (the sign-off tool, installed on the machine), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` checks for them and installs make, Python and git
from Debian if they are missing.

The test command is `make ci`, which `.ci/run` runs. Its bench, model, power-up check and flow
through placement run on the 2.2 sources, and it also runs the bench at 21 channels. To build
release 2.2 and sign it off from a clean checkout, run `make signoff THREADS=12` (about 75 minutes
on 15 cores in run 29, 37 of them to GDS), and then `signoff run signoff/royston_ser_22.toml
--release` where the locked limits are at hand. The hand-off views of 2.2 come from `make views
VIEWS_FROM=build/r22/flow FLOW_SETTINGS="flow/royston_ser/setup_2.0.tcl
flow/royston_ser/setup_2.1.tcl flow/royston_ser/setup_2.2.tcl"`. The scripts and patches of the
earlier releases stay in the tree, outside the 2.2 build and CI. `make signoff-2.1` builds release
2.1 with its own settings (run 27 rebuilt it at 948b78c), and `make signoff-2.0`
(release 2.0, run 21) and `make signoff-1.2 THREADS=12` (releases 1.0, 1.1 and 1.2, run 22) run
at commit 0457a1c, the last commit of release 2.0. The tools also need GNU patch,
which `.ci/run` installs.

| Target | What it does |
|---|---|
| `make model-check` | the reference model's self-check |
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make bench-21` | every bench run at 21 channels (`scripts/bench_channels.sh`) |
| `make synth`, `floorplan`, `scan`, `place`, `timing` | the flow stages; each reruns only when its inputs' content changes |
| `make ci-flow` | the flow through placement with both modes' constraint checks and the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make selftest` | plants a fault for each own check and requires it to fail |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the back-end stages, each saving its database; `eco` is the routed repair (threshold swaps only) |
| `make signoff` | release 2.2: the 2.2 sources through every stage to GDS in `build/r22`, the whole sign-off command on `signoff/royston_ser_22.toml`, the project's own checks, the footprint against 1.2's pins, the power report, the spare report, the bench at 21 channels and the power-up check (`RECORD=1` also writes `runs/signoff.csv`) |
| `make signoff-2.1` | release 2.1 in `build/r21` on `signoff/royston_ser_21.toml`, with the same checks but the power-up check |
| `make signoff-2.0` | release 2.0 in `build/r20` on `signoff/royston_ser_20.toml`, with the same checks but the bench at 21 channels |
| `make signoff-1.2` | rebuilds 1.0, the 1.1 ECO and the 1.2 ECO, and runs the whole sign-off command on `signoff/royston_ser_eco12.toml` and the project's own checks |
| `make r22-STAGE`, `r21-STAGE` | any flow stage target on the 2.2 or 2.1 build |
| `make r20-STAGE`, `r20-power` | any flow stage target on the 2.0 build (`R20`, `R20_PATCHES` and `R20_SETTINGS` name another, such as the baseline of run 17), and the 2.0 power breakdown at a stage |
| `make signoff-1.1`, `signoff-1.0` | the same for the 1.1 database on `signoff/royston_ser_eco.toml`, or the 1.0 database on `signoff/royston_ser.toml` |
| `make eco-source`, `eco12-source` | apply `eco/r26.patch`, or it and `eco/f1.patch`, to a copy of the sources in `build/eco/src` or `build/eco12/src`; the bench, model, unit, power-up and four-state targets check the 2.2 copy in `build/r22/src` (`make bench-2.1`, `bench-2.0`, `bench-1.2` and `bench-1.0` run the bench on the 2.1, 2.0 and 1.2 copies and the frozen sources) |
| `make eco-base-check`, `eco-edit`, `eco-route`, `eco-held-wires`, `eco-final` | the 1.1 ECO stages: the 1.0 database against run 12, the netlist change and spares, the routing with held wires and its check, and the routed repair, fillers and GDS |
| `make eco12-base-check`, `eco12-edit`, `eco12-route`, `eco12-held-wires`, `eco12-final`, `eco12-fingerprints` | the 1.2 ECO stages: the 1.1 layout against run 13's fingerprints, the change by metal, the routing with held wires and its check, the routed repair as a report, fillers and GDS, and the fingerprints of 1.2 with the masks that differ from 1.1 |
| `make views` | the hand-off views from the final database, each checked (`doc/integration.rst`) |
| `make interface-timing` | budget, slack and port delays per interface at SS and FF |
| `make power-up` | the power-up check (`scripts/power_up.sh`) on the 2.2 sources |
| `make picture`, `picture-2.2`, `picture-2.1`, `picture-2.0` | redraw `doc/figures/royston_ser_placed.png` from the placed database, and `doc/figures/royston_ser_2.2_routed.png`, `royston_ser_2.1_routed.png` or `royston_ser_2.0_routed.png` from the routed 2.2, 2.1 or 2.0 database |
| `make cases` | regenerates `tests/cases/` from the model |

The project's own checks, which `make signoff` runs after the sign-off command:

| Script | What it checks |
|---|---|
| `scripts/clock_report.tcl` | insertion delay and skew per domain, and skew at every crossing endpoint per clock pair, at SS and FF |
| `scripts/check_clock_edges.sh` | the generated clocks' edges in the timer against the root gate outputs of a clk_rst simulation |
| `scripts/idle_power.sh` | idle and full-load standard-cell power by branch and cell class, judged at SS against 15% (1.x) |
| `scripts/power/idle_power.sh` | the 2.0 copy: tie cells held constant, a gate without enable activity stops it, and `BREAKDOWN=1` adds units, classes, flavours, drive strengths, the nets and register groups that switch most, the registers that hold and the low-threshold cells with slack |
| `scripts/power/power_report.py` | the three 2.0 power figures against their targets |
| `scripts/power/tree_report.tcl` | `scripts/clock_report.tcl` on a database not yet routed, with the flow's wire estimates |
| `scripts/check_footprint.py` | the 2.0 LEF's die and every pin (layer, shape, place) against 1.2's table |
| `scripts/check_slvt.py` | SLVT share of the cells |
| `scripts/scan_shift_sim.sh` | shifts a pattern through every scan chain of the final database |
| `eco/spare_report.tcl` | spares in use, and the free ones by type and band with the farthest register from a free spare of each type |
| `eco/held_wires.py` | every wiring statement (segments, vias, patches) of every net outside the ECO unchanged by its routing, but patches on the nets that `eco/patched_nets.txt` or `eco/patched_nets_f1.txt` names (after each routing stage) |
| `eco/check_base.py` | the rebuilt 1.0 database against run 12's figures (before the 1.1 ECO) |
| `eco/fingerprint.py` | the placed components and every GDS layer of a layout against committed fingerprints: the rebuilt 1.1 layout against run 13's (before the 1.2 ECO), and the masks that 1.2 changed |
| `scripts/xcheck.sh` | four-state simulation: no control output unknown after reset, and `STATUS` defined right after `presetn` with `rst_n` low |
| `scripts/bench_channels.sh` | every bench run at another channel count, on a copy of the RTL with that default |
| `scripts/power_up.sh` | power-up from random two-state initial states and directed FIFO states with the RTL assertions on, at 24 and 21 channels (`--start-low`: states with `rst_n` low from time zero, a listed miss) |
| `scripts/check_floorplan.py` | outline, utilization, macros, keep-outs, pin sides, layers and chains (in CI) |

Build output goes to `build/`. Only SIGNOFF PASS from a whole `signoff run
signoff/royston_ser_22.toml` counts as release 2.2 signed off, from `signoff/royston_ser_21.toml`
as release 2.1, from `signoff/royston_ser_20.toml`
as release 2.0, and from `signoff/royston_ser_eco12.toml` as release 1.2.
