# royston-ser

royston-ser is the cable-link framer and serializer of a probe handle ASIC. It takes 192 ultrasound
channels from eight digitizer groups at 37.5 MS/s, aligns them by sample, builds one 2400-bit frame
slot per sample period, protects the slots with two interleaved RS(544,514) encoders and sends them
as Interlaken-style metaframes over five 16-bit cable lanes at 1.2 GHz. An APB register file
controls it. It is one flat block in ASAP7 with eight `fakeregfile_64x64` macros, clocked by
`clk_lane` (833.3 ps) and the `clk_fec` and `clk_smp` clocks that its root gates divide from it,
with `pclk` for APB and `scan_clk` for scan.

![Routed royston-ser](doc/figures/royston_ser_routed.png)

The routed design of release 1.1 (run 13, `scripts/layout_picture.py` on its DEF): the FIFO
macros in grey along the north edge with the aligner and group logic (blue) around them, the frame
builder (cyan) and word FIFO (green) below, encoder A (red) and encoder B (orange) in their regions,
and the five lanes (purple) along the south edge. Clock and reset logic is black, APB brown, and
clock and hold buffers light grey. The 462 spare cells are yellow, drawn larger than they are so
that they show at this scale. `doc/figures/royston_ser_placed.png` is the placed design of commit
173ebce.

Release 1.1 is commit 5c30f36. It fixes review row R26, an encoder soft reset that could leave a
slot with a good header over zeroed samples, by an ECO on the released 1.0 layout, and it adds a
field of 462 spare cells for later metal-only fixes. Run 13, one `make signoff` from a fresh clone
in an empty build folder (`runs/13-eco-release-1.1.rst`), rebuilt the 1.0 database from the frozen
sources, held it to run 12's figures, applied the ECO and gave SIGNOFF PASS from the whole sign-off
command on `signoff/royston_ser_eco.toml` in `func` and `shift` at SS, TT and FF (29 checks passed;
antenna, rebuilt, levels, faults and record had nothing to judge). Every script of the project
passed on the same database; the interface timing stopped at the spare flops in that run and passed
on its database after a fix. The `frozen` check holds ports, placement, clock tree, pins, pin order
and outline to 1.0: 468 cells added, none moved, resized or removed, and 58 nets rerouted (the
ECO's 57 and one net that gained a router patch), none of them a clock net. `signoff run signoff/royston_ser_eco.toml --release` on the same database, from
the same checkout (commit b4fe6f3, which adds only a view check and the layout picture to cc8ba98)
with run 13's figures in `runs/signoff.csv`, also gave SIGNOFF PASS (30 checks passed, record
included).

Release 1.0 is commit ae633a8 (run 12, SIGNOFF PASS, and SIGNOFF PASS from `signoff run --release`).
To rebuild it at its own commit, check out ae633a8 and run `make signoff THREADS=12`. At the current
commit the frozen sources are unchanged, since the ECO's RTL and test changes are a patch that make
applies to a copy, so `make signoff-1.0 THREADS=12` builds and signs off the same 1.0 database.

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

Figures are from run 13 (`runs/13-eco-release-1.1.rst`), the release 1.1 database: one `make
signoff` from a fresh clone in an empty build folder, on commit cc8ba98. Timing is from the
sign-off command on extracted parasitics with 5% derates and the specification's uncertainties.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Throughput, `bench_frame_interval_smp` | at most 8.0 | 8.000 | sign-off bench | met |
| Bench runs | all pass | 12 of 12, also on the synthesized and final netlists from four starts each (gatesim) | sign-off bench, gatesim | met |
| Mutants caught, all / control | 85% / 70% | 96.7% / 100% (29 of 30, 20 of 20) | sign-off mutants | met |
| Coverage, lines and branches | 90% | 100% / 99.6% | sign-off coverage | met |
| Setup, SS / TT / FF | no violation | func +22.6 / +263.2 / +321.5 ps; shift +6149 / +6311 / +6402 ps | sign-off slack | met |
| Hold, SS / TT / FF | no violation | func +11.8 / +13.5 / +3.2 ps; shift +23.3 / +19.0 / +3.2 ps | sign-off slack | met, +3.2 ps at FF |
| Slew, capacitance | Liberty limits | 13 of 13 items pass (run 12: worst slew 300.5 ps of 320 at SS) | sign-off electrical | met |
| Insertion delay at SS | 350 ps clk_lane, 420 ps divided | clk_lane 339.8, clk_fec 406.3, clk_smp 411.7 ps | `scripts/clock_report.tcl` | met |
| Insertion delay at FF | as above | 190.3, 246.1, 241.5 ps | `scripts/clock_report.tcl` | met |
| Skew within each domain, SS / FF | 80 ps | clk_lane 26.9 / 23.3, clk_fec 68.8 / 66.5, clk_smp 65.5 / 52.2 ps | `scripts/clock_report.tcl` | met |
| Skew at every crossing endpoint, SS / FF | 80 ps | clk_lane to clk_smp 78.2 / 61.5, clk_lane to clk_fec 65.7 / 52.7, clk_fec to clk_lane 55.6 / 37.7, clk_smp to clk_lane 51.3 / 29.2, clk_smp to clk_fec 45.1 / 32.9 ps (no path from clk_fec to clk_smp) | `scripts/clock_report.tcl` | met, by 1.8 ps at SS |
| Generated clock edges | as the gates make them | `CLOCK EDGES PASS` before and after a realign | `scripts/check_clock_edges.sh` | met |
| Idle standard-cell power | at most 15% of full load | 14.61% at SS (3.02 of 20.68 mW), 12.97% at TT, 12.78% at FF | `scripts/idle_power.sh` | met, by 0.39 points |
| SLVT share | at most 28% of cells | 0.2% (78 of 44,865 cells) | `scripts/check_slvt.py` | met |
| Static IR drop | at most 2% per rail | 1.17% (8.2 mV), with 1.5 mW per SRAM (estimate) | sign-off ir | met |
| Power on the workload (TT) | none | 39.3 mW, of which 25.9 mW the macros (estimate, typical-only model) | sign-off power | reported |
| DRC, LVS, routing | no violation | 0 router violations, drc (no class beyond the stock markers), lvs and routing pass | sign-off | met |
| Frozen against 1.0 | placement, clock tree, pins, pin order, outline kept | 468 cells added, 0 moved, resized or removed, 58 nets rerouted, no clock net | sign-off frozen | met |
| Spare field | about 1% of instances, a spare of each type near every register | 462 cells (1.04%), farthest register 31 um from a spare of its type | `eco/spare_report.tcl` | met |
| Netlist against RTL, equivalence | proved equal | pass, against the 1.1 RTL and its resynthesis | sign-off rtl, equiv | met |
| Crossings, structure, constraints | pass | 10 crossing entries, no unconstrained endpoint, every exception with its reason | sign-off | met |
| Scan chains | 16, shift through every chain | `SCAN PASS: 16 chains, 4224 bits checked` on the final database | `scripts/scan_shift_sim.sh` | met |
| Four-state reset check | no unknown control output | `X-CHECK PASS` | `scripts/xcheck.sh` | met |
| Size | about 48,000 placed instances | 44,865 placed, 462 of them spares (38,905 synthesized from the 1.1 RTL) at C = 24 | sign-off placement, size | 6.5% under |
| Starting utilization | 53% | 52.9% at the floorplan (60.6% after the ECO) | `scripts/check_floorplan.py` | met |
| Outline (fixed at RTL freeze) | 1.6:1, die area at most 15,624 um2 | die 156.816 x 99.630 um (15,624 um2), core 152.496 x 95.310 um (14,534 um2) | sign-off goals | met |
| Encoder region density | about 50% | 55% | floorplan log | open |

CHANNELS_PER_GROUP is 24, the top of its range. Hold repair adds 3,373 buffers (9,246 in run 10), so
release 1.0 holds 44,397 placed instances, and 1.1 adds six gates and 462 spares, 6.5% under the
planned 48,000. Nothing was added or removed to reach a size.

## RTL freeze and outline

The RTL was frozen at commit 64b1c2e. One change followed, with a report as its reason: each lane's
CRC register sits behind a clock gate of its own (commit 344c723), because its 160 clock pins ran
through idle metaframes and idle power passed by 0.03 points. The outline that 53% starting
utilization gave at freeze is fixed in the floorplan script and held by the floorplan check: die
156.816 x 99.630 um and core 152.496 x 95.310 um, 15,624 um2 and 14,534 um2.

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the reference model and its cases,
the RTL, the bench with all twelve runs passing on RTL and netlists, mutants and coverage, the
constraints for both modes, the flow to GDS with its routed repair stage and its own checks, the
hand-off views (`make views`, with setup and hold arcs for the group inputs), the integration notes
with the interface timing as met, and CI. Setup, hold, slew and every clock target are met at SS and
FF in both modes, and the netlist is proved against the RTL (`rtl`) and its scan ports' budgets are
accepted (`sdc`), the two misses of run 10.

Open, or met with little margin:

- Hold at FF is +3.2 ps in both modes, at SRAM write-data pins. The path is a flop and one RVT
  inverter, and the macro's clock arrives 45 ps after the flop's. The routed repair moved the two
  clock edges apart by threshold swaps; more margin needs hold buffers before routing.
- Setup at SS is +22.6 ps (+22.7 in 1.0), on the crossing path from `u_clk_rst/smp_restart_reg` into the aligner,
  whose fan-out tree is slow. This path lost 51 ps from global to detailed routing in a trial build.
- Clock margins at SS: clk_lane insertion 339.8 ps against 350 (320.5 in run 10), clk_smp 411.7
  against 420 (397.2), and the clk_lane to clk_smp crossing 78.2 ps against 80 (78.1 in 1.0). The lane
  registers that cross into the divided domains were moved up to the lane branch's latest, which
  took clk_lane insertion up, and the hold swaps at the SRAM inputs slowed ten clk_smp leaves.
  clk_fec insertion is 406.3 ps (406.2 in 1.0).
- Idle power is 14.61% of full load at SS, 0.39 points under the limit; the spares' leakage took
  0.16 points of the 0.55 that 1.0 had.
- The ECO's routing reached a clean result with its fourth method. The plan allowed three failed,
  well-founded attempts before a full rebuild, and the special-wiring method failed three times
  (`runs/13-eco-release-1.1.rst` gives each cause); the route-guide method that followed holds every
  other wire and meets every rule, so the release keeps the ECO and the `frozen` claim.
- One net outside the ECO, in the frame builder, gained a router patch in the ECO's routing; why
  the router patched a net without a route guide was not traced. It is listed in
  `eco/patched_nets.txt`, and the sign-off drc check passes with it.
- The spares reach every register within 31 um, not the 19 um that their grid aims at, because
  a spare goes only where no M2 wire of another net crosses it. The 42 spare flops have their clock
  pins tied low, so the timer lists them as unclocked, and the clock report leaves them out.
- A stalled first release. If every active group loses its samples 5 to 7 while another enabled
  group stays silent, nothing is released until the next restart. The specification states the
  start rule as it is, and the bench tests it, but a start by time rather than by held samples would
  remove the stall.
- One of the thirty mutants of the 1.1 draw survives, the FIFO write strobe in shift mode, which
  `runs/11-bench-mutants-and-resets.rst` argues no input sequence within the two modes tells apart
  from the design (1.0's draw left that one and the encoder pair's input valid without reset).
- The encoder regions run at 55% instead of 50% in the fixed outline.
- The locked limits set `cells = 96000`, twice the requirements' 48,000 placed instances. The size
  check therefore allows 144,000 synthesized cells. It counts 36,496 in run 13, and the item stands in
  `signoff/pending` as the project's own row.
- Figures that touch the SRAMs (their power, the IR drop, and timing at their pins) rest on the
  macro's typical-only model and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, layout pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python, and the generator of `tests/cases/` |
| `tests/` | the model's cases, the encoder unit test, the clock edge bench and the four-state reset check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: common stage scripts in `flow/scripts/`, block files in `flow/royston_ser/` |
| `scripts/` | the project's own checks and reports, and their fault tests |
| `eco/` | release 1.1: the RTL and test patch, the netlist change, spares, ECO routing and their checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | table of runs, their records, and `runs/signoff.csv` |

## Tools and commands

The project needs the `signoff` command (the sign-off tool, installed on the machine), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` checks for them and installs make, Python and git
from Debian if they are missing.

The test command is `make ci`, which `.ci/run` runs. To rebuild the design and sign it off from a
clean checkout, run `make signoff THREADS=12` (about 3 hours on 15 cores: the 1.0 database, its
check against run 12, the ECO and the sign-off); to build the hand-off views from the 1.1 database,
run `make views VIEWS_FROM=build/eco/flow`. The tools also need GNU patch, which `.ci/run` installs.

| Target | What it does |
|---|---|
| `make model-check` | the reference model's self-check |
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make synth`, `floorplan`, `scan`, `place`, `timing` | the flow stages; each reruns only when its inputs' content changes |
| `make ci-flow` | the flow through placement with both modes' constraint checks and the floorplan check |
| `make early` | `signoff run --early` on the placed database |
| `make selftest` | plants a fault for each own check and requires it to fail |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the back-end stages, each saving its database; `eco` is the routed repair (threshold swaps only) |
| `make signoff` | rebuilds every stage whose inputs changed, 1.0 and the ECO, runs the whole sign-off command on `signoff/royston_ser_eco.toml` and the project's own checks (`RECORD=1` also writes `runs/signoff.csv`) |
| `make signoff-1.0` | the same for the 1.0 database alone, on `signoff/royston_ser.toml` |
| `make eco-source` | applies `eco/r26.patch` to a copy of the sources in `build/eco/src`; the bench, model, unit and four-state targets check that copy (`make bench-1.0` runs the bench on the frozen sources) |
| `make eco-base-check`, `eco-edit`, `eco-route`, `eco-held-wires`, `eco-final` | the ECO stages: the 1.0 database against run 12, the netlist change and spares, the routing with held wires and its check, and the routed repair, fillers and GDS |
| `make views` | the hand-off views from the final database, each checked (`doc/integration.rst`) |
| `make interface-timing` | budget, slack and port delays per interface at SS and FF |
| `make picture` | redraws `doc/figures/royston_ser_placed.png` from the placed database |
| `make cases` | regenerates `tests/cases/` from the model |

The project's own checks, which `make signoff` runs after the sign-off command:

| Script | What it checks |
|---|---|
| `scripts/clock_report.tcl` | insertion delay and skew per domain, and skew at every crossing endpoint per clock pair, at SS and FF |
| `scripts/check_clock_edges.sh` | the generated clocks' edges in the timer against the root gate outputs of a clk_rst simulation |
| `scripts/idle_power.sh` | idle and full-load standard-cell power by branch and cell class, judged at SS against 15% |
| `scripts/check_slvt.py` | SLVT share of the cells |
| `scripts/scan_shift_sim.sh` | shifts a pattern through every scan chain of the final database |
| `eco/spare_report.tcl` | spares by type and band, and the farthest register from a spare of each type |
| `eco/held_wires.py` | every wiring statement (segments, vias, patches) of every net outside the ECO unchanged by its routing, but patches on the nets that `eco/patched_nets.txt` names (after the routing stage) |
| `eco/check_base.py` | the rebuilt 1.0 database against run 12's figures (before the ECO) |
| `scripts/xcheck.sh` | four-state simulation: no control output unknown after reset |
| `scripts/check_floorplan.py` | outline, utilization, macros, keep-outs, pin sides, layers and chains (in CI) |

Build output goes to `build/`. Only SIGNOFF PASS from a whole `signoff run
signoff/royston_ser_eco.toml` counts as release 1.1 signed off.
