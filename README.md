# UWB preamble acquisition engine

The acquisition engine finds the preamble of IEEE 802.15.4z HRP frames. It
takes ADC chips at 499.2 MHz through an asynchronous FIFO into a window of
four SRAM banks, broadcasts them at 1.125 GHz to eight hardened correlator
tiles of 64 code-phase hypotheses each, searches all 508 phases of a ternary
length-127 code in one symbol time, and sends one 64-bit detection record per
dwell on a valid/ready link. AXI4-Lite sets the codes, the dwell and the
thresholds. The target is ASAP7 at 1.125 GHz with static IR drop held under a
power virus.

<img src="runs/top/final.png" alt="Routed top" width="320">

The routed top, 412 x 300 um: eight correlator tiles in two mirrored rows
around the spine, the window banks in the cavities between the tiles'
notches (run `top-final-17`, commit e329c55, the tenth pass on the
present RTL, not signed off; the tile alone is in runs/tile/final.png).

## Status

**The design is not signed off.** Only a run of the `signoff` command that
ends in SIGNOFF PASS signs a level off, and the top's run does not.

* **RTL.** Commit 1b7c68c gives the core a `core_clk` copy of each of
  `CTRL.ENABLE`, `CTRL.REPLAY` and `CTRL.GATE_OPEN`, so that no register
  of the AXI clock feeds the enable of a core clock gate (review row
  C12). `make test` passes on it, and `make check-gate-enables` passes
  on its synthesized top and fails on a layout of the RTL before it
  (`gate-enables-1`, `gate-enables-2`). The tile's RTL is unchanged. On
  this RTL the top's sign-off checks `design`, `bench` (16 of 16),
  `coverage` and `mutants` pass in CI (`ci-16`); its `crossings`,
  `equiv`, `gatesim` and layout checks have not run on it.
* **Power window.** Power and IR drop are now taken over the virus's 20,000
  replay cycles alone, between the bench's marks `virus_start_ns` and
  `virus_end_ns`, as the limits of both levels require.
* **Tile: signed off.** SIGNOFF PASS on the tile of run `tile-final-8`, a
  rebuild of `tile-final-7` from an empty build folder, with the engine's
  present RTL and the virus window (run `tile-signoff-10`, commit 8925089):
  27 checks pass, power 18.92 mW, IR drop 0.344%.
* **Tile hot-spot ECO: not signed off over the virus window.** Its run on
  the window's drop map (`tile-eco-20`) moved 31 drivers and added 24
  straps; the sign-off run (`tile-eco-21`, commit 8925089) passed 26 checks
  and failed `frozen`, whose list lacked five of those moves (listed now),
  and its own goal, 0.322% against 0.316% on the pin that the goal was set
  on (pending row, runs/tile/eco.rst, section 3.1). With the corrected
  list the run ends in SIGNOFF OPEN, 27 checks passed and only that goal
  open (`tile-eco-22`).
* **Top: the last finished layout fails sign-off; the next one is not
  finished.** The last finished layout is the ninth pass (`top-final-16`,
  commit 7b60178, RTL before the core copies), and the figures below and
  in `signoff/pending` are its own. Its sign-off run ends in SIGNOFF FAIL
  (`top-signoff-16`): 19 checks pass. It fails on shorts between signal
  nets in one cluster at the top edge of column 1's south tile, which the
  router's markers (five), LVS (three) and DRC (one V4 marker) report; on
  setup at SS at one end, -99.7 ps, from the AXI register REPLAY into the
  window reader's clock gate; on setup toward three scan outputs
  (-18.9 ps); on hold in mode shift at FF on two ADC inputs (-5.3 ps);
  and on slew at one spine clock buffer and two tile inputs. Power over
  the virus window is 194.54 mW and the drop 1.73% on VDD and 1.55% on
  VSS against the top's 1.9%.
* **Top, tenth pass (commit e329c55): in its ECO's route.** It mends the
  causes of those misses at their stages: the core copies of the control
  bits, a routing keep-out on M2 to M4 along every tile's pin edge
  (`flow/top/tile_keepout.tcl`), and the ECO's route by resistance-aware
  layers with one routing round. Its global route passes the gate with
  setup at SS -36.1 ps and no overflow, and no failing path starts at
  an AXI register (`top-grt-38`). Its detailed route ends with 1,155
  markers, 929 of them at the ends of column 1's arms, where the
  keep-out narrows the spine (`top-route-12`, against 154 on the ninth
  pass). Its ECO sessions leave setup at SS at -52.3 ps on a new end, the
  AXI divider's scan input, which the stitch now takes from a code
  generator flop clocked 730 ps later. The ECO's route ends with 16
  markers and no short between signal nets; three are M6 shorts of top
  nets against tiles' obstructions at their west edges, and it reads
  setup at SS -74.8 ps on its own wires (`top-eco-29`). The threshold
  round, the final stage and the sign-off of this pass had not finished
  when these records were written (runs/top/closure.rst, section 6.8).
* **Release 1.0: not made.** The release run, `make -j2 signoff` from a
  clean checkout and an empty build folder, has not completed. Before
  commit f35f75b it stopped in the tile's synthesis, whose steps the
  flow's make ran side by side under the jobserver (`make-j2-1`); the
  flow's makes now run serially. From commit f35f75b it rebuilt the tile
  with the figures of `tile-final-8` and its sign-off (SIGNOFF PASS, 27
  checks), the tile's ECO and its sign-off (SIGNOFF OPEN, as
  `tile-eco-22`), and the top through the route gate with the figures of
  `top-grt-37`, in 5 h 14 min (`make-signoff-3`); the top's detailed route,
  ECO rounds, final stage and sign-off and the own checks were not
  reached in that run. doc/release_notes.rst says what a release holds and
  what is open.

## Targets

Each figure names the run that measured it and the commit of that run. The
top's figures come from its last finished layout, built at commit 7b60178
(`top-final-16`) on the RTL before the core copies of the control bits;
the tile's from commit 8925089 (`tile-final-8`).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.9 ps) | tile +10.1 ps; top -99.7 ps on 1 end (REPLAY into the window reader's clock gate) and -18.9 ps on 3 scan outputs, every other end met; flat timing -99.7 ps on that end | tile-signoff-10, top-signoff-16, top-checks-13 | 8925089, 7b60178, 7b60178 |
| Hold at FF | met | tile +9.5 ps; top +5.8 ps in mode func, -5.3 ps on 2 ends in mode shift; flat timing -3.4 ps in mode func from tile c2r1 and -10.4 ps in mode shift | tile-signoff-10, top-signoff-16, top-checks-13 | 8925089, 7b60178, 7b60178 |
| AXI clock | 562.5 MHz, divided from core | generated and forwarded on `s_axi_aclk`; port skew within the limits in both clocks | top-signoff-16 | 7b60178 |
| ADC clock | 499.2 MHz, asynchronous | every crossing listed with its scheme; `crossings` passes | top-signoff-16 | 7b60178 |
| Scan shift | 100 MHz, full scan | tile 8 chains and top 16 chains shift in simulation of the final netlists; setup in mode shift met at both levels | top-checks-13, tile-signoff-9, top-signoff-16 | 7b60178, d29dead, 7b60178 |
| Uncertainty | setup 27 ps, hold 8 ps | in every SDC; `sdc` passes | tile-signoff-9, top-signoff-16 | d29dead, 7b60178 |
| Port delays | ADC 1,000 ps, AXI 800 ps, result 355 ps | `sdc` and `constrained` pass | top-signoff-16 | 7b60178 |
| Tile outline | L at 56% starting utilization, signals to M6 | 88 x 144 um box, 36 x 65 um notch (18.5% of the box): 56.8% at the floorplan | tile-floorplan-1 | adf26f6 |
| Top | channels at most 12 um, signals to M7 | 12 um channels and spine, signals on M2 to M7; LVS fails on 3 shorts and DRC on 1 V4 marker, all in one cluster; 34 router markers | top-signoff-16 | 7b60178 |
| IR drop | 3% per rail at 1.25 x virus power (0.5% tile, 1.9% top) | over the virus window: tile 0.344% on VSS, 0.322% after the ECO; top 1.73% on VDD, 1.55% on VSS | tile-signoff-10, tile-eco-22, top-signoff-16 | 8925089, 838c5b7, 7b60178 |
| Clock tree | sharp edges, port registers within 5% of the period | tile met; top port skew and clock pin slew met | tile-signoff-9, top-signoff-16 | d29dead, 7b60178 |
| Electrical | slew at most 320 ps | tile met; top 5 pins over at SS, worst 499.6 ps at the spine clock buffer `spine_feed_11` | tile-signoff-9, top-signoff-16 | d29dead, 7b60178 |
| Latency | detection at most 40 core cycles | 39 cycles at most from the ports | top-signoff-16 (bench, test=virus) | 7b60178 |
| Search rate | 508 phases at one chip per cycle | 508 cycles per symbol in replay | top-signoff-16 (bench, test=virus) | 7b60178 |
| Power under the virus | reported | over the virus window (3,622 to 21,400 ns of the run): tile 18.92 mW; top 194.54 mW, each tile counted at the ECO tile's 18.94 mW | tile-signoff-10, top-signoff-16 | 8925089, 7b60178 |

## Open items and known weaknesses

Every open item stands in `signoff/pending` with its figure and cause, and
in the review table (doc/design_review.rst). The top's figures come from
`top-signoff-16` and `top-checks-13` on `top-final-16`, the last finished
layout, of the RTL before the core copies; runs/top/closure.rst, section
6.7, gives each class with its cause, and section 6.8 the tenth pass,
which mends those causes and has not finished.

* **Shorts at column 1's south tile.** Five shorts between signal nets
  and their cut and end-of-line markers lie at x 112.6 to 113.3 um,
  y 144.1 to 144.6 um, where the spine's wires end at the tile's top
  edge. The second ECO round's route stopped there at 34 markers after
  sixteen iterations; LVS reads three shorts and DRC one V4 marker. The
  layout does not match its netlist until these are routed again. The
  tenth pass routes inside a keep-out along every tile's pin edge; its
  detailed route left 1,155 markers, most at the ends of column 1's arms
  (`top-route-12`), and its final route is not finished.
* **Setup at SS on one end** (-99.7 ps): REPLAY of the AXI register file
  into the window reader's clock gate. The AXI clock reaches the register
  late, through the divider and the balance chains, and the clock gate
  sits near the core tree's root. It read -11.4 ps on global route
  parasitics; each ECO round that routed the whole top again read about
  100 ps worse on its route than its own sessions had left it. On the
  present RTL no AXI register feeds a core gate's enable; the gate still
  stands 433 ps before the core registers that feed it, and its enable
  from the core copy read -36.1 ps at the tenth pass's route gate
  (`top-grt-38`), which the ECO's sessions repaired.
* **Setup at SS on the AXI divider's scan input** (-52.3 ps in the tenth
  pass's ECO sessions, `top-eco-29`; met on `top-final-16`): the stitch
  now feeds the divider, clocked at the root, from a code generator flop
  clocked 730 ps later. It needs a lockup latch or another stitch order
  at placement; not yet made.
* **Setup at SS on three scan outputs** (-18.9 ps, from -65.1 ps on the
  earlier layout).
* **Hold in mode shift at FF on two ADC inputs** (-5.3 ps; flat timing
  reads -10.4 ps in mode shift and -3.4 ps in mode func from tile c2r1,
  which the tile's Liberty view reads as met; runs/flat_timing.rst).
* **Slew** on 5 pins at SS: the spine clock buffer `spine_feed_11`, fed
  by the clock balance from a tree net 153 um away, at 499.6 ps, two
  inputs of tile c0r0 against the tile view's 150 ps, and two pins of
  the AXI clock mux.
* **Spacing markers**: 12 against VSS in the channels on M3, 5 on M4
  and 1 on M6 at tile c0r0's east edge, 2 on M2 at column 3's bank,
  1 on M5 at the die's south edge.
* **Two items of the `signoff` command.** It reads each tile as its LEF
  box, and the kit's technology LEF has no layer for an L-shaped abstract,
  so the banks and the cells in the cavities count as overlaps in its
  `macros` and `placement` checks; `make check-top-cavities` reads each
  tile as its L and stands in for both.
* **The tile's hot-spot ECO** misses its own drop goal by 0.006% (0.322%
  against 0.316%) and so stands OPEN, which the top's `levels` check
  reports; the tile's limit of 0.5% is met.
* The tile's timing views assume a 40 ps edge on its clock pin; the edge
  that the top delivers is covered by flat timing, not by the views.
* The ECO round that adds cells routes the whole top again, and on the
  ninth pass its sessions read setup about 100 ps kinder than the route
  after them (top-eco-26, top-eco-27; review row C9). Its route now
  assigns layers by resistance as the route stage does, its setup repair
  aims 20 ps over zero, and only one such round runs; whether that
  closes the gap is read by the tenth pass's route, which has not
  finished. The threshold round, which moves no wire, agrees with
  sign-off on the worst setup end (top-eco-28, top-signoff-16).
* The second routing round of the ninth pass (`flow/top/eco_unbuffer.tcl`)
  is out of the flow and kept in the tree; it runs at commit b09db69.
* The scan ports are timed in mode func with the result link's budget,
  derived in the constraints; nothing samples them at speed.
* Four mutants survive the engine's testbench and are caught by unit
  benches at their own ports (`make test-survivors`, runs/survivors.rst).
* The window banks have only a typical view and a 3 mW estimate of power,
  so paths through them and the top's drop figures are estimates.
* The whole sign-off run has not been repeated with the present rows of
  `signoff/pending`; the partial run `top-signoff-17` covers every check
  that failed but `drc`, whose row names the single marker's rule.

## RTL freeze

The RTL was frozen at commit d58b6b6. Four changes followed, each with its
reason: the column results registered ahead of the merge, with the write
bus on the free clock and every scan run ending on a core register
(765bdd5, review row C4), ENABLE, REPLAY and GATE_OPEN held through an
AXI reset as the interface specification states (75e97a6, the failing run
`test=axi_reset_fill`), the core's reset hold taken from the AXI
synchronizer output instead of flops without reset (8925089, the failing
run `xcheck-1`), and the core's `core_clk` copies of ENABLE, REPLAY and
GATE_OPEN (1b7c68c, the setup miss of `top-signoff-16` and the failing
`make check-gate-enables` on its RTL, review row C12).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `acq_pkg.sv`, wrappers in `lib/`, the tile in `tile/`, the top in `top/` |
| `sim/` | the window bank's own simulation model (overwriting writes) |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | self-checking testbench, generated cases, four-state X check |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `signoff/` | sign-off configuration and the specification's limits of each level |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with its built-in SystemVerilog front end, OpenROAD,
Verilator 5, Icarus Verilog, Python 3 with NumPy, and GNU make. `build/` is
the work folder and is not committed.

## Commands

| Command | What it does |
|---|---|
| `make test` | all runs of the engine's testbench, the tile's own bench and the unit benches in Verilator, the harness on the surviving mutants and the probe edits, and the X check in Icarus |
| `make test-units`, `test-survivors`, `test-probes` | the unit benches alone, and the harness that applies each surviving mutant of the top, or each listed probe edit, to a copy of the RTL and requires its bench to fail |
| `make cases` | checks the model and regenerates `tests/cases/` |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` | tile flow by stage, each redone when its inputs' content changes |
| `make tile-abstract` | the tile's L-shaped abstract and its timing view of each corner, one session a corner |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow by stage, each redone when its inputs' content changes; `top-cts` includes the one-corner hold repair and the grid check, `top-grt` the keep-out along the tiles' pin edges, `top-route` the timing ECO with its route of the whole top, the threshold round on that route and the grid's V6 respacing |
| `make top-spine-cut` | nets that must pass each tile arm in the spine |
| `make signoff` | every level to GDS, the sign-off runs of the tile, the top and the tile's ECO, and the own checks below; with `make -j2 signoff` the tile ECO's run goes beside the top's flow, while the flow's own makes run serially; each sign-off run is redone only when its inputs change; a run that ends in SIGNOFF FAIL, as the top's does now, stops make with exit 2, and `make signoff-checks` then runs the own checks |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC, in `build/views` |
| `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants` | the function checks of the engine |
| `signoff run signoff/tile.toml --early build/tile/place.odb` | constraints and taps of the placed tile |
| `make check-tile-floorplan` | the tile's floorplan and scan targets |
| `make check-top-floorplan`, `check-top-place` | the top's floorplan and scan targets: tile origins and mirroring, channel and spine widths, bank orientation, port sides, routing layers and chains |
| `make check-tile-pins` | every tile pin holds a top M5 track at each column's offset |
| `make test-misses` | the listed engine runs that fail on the RTL as it stands (none at this commit) |
| `make pin-order` | the pin order tables of both levels from their databases (runs/tile/pin_order.rst, runs/top/pin_order.rst) |
| `make check-make-order` | dry runs of the tile's abstract and the ECO tile's views in ten orders of goals and prerequisites: the frozen tile's abstract, with which the ECO's is compared, must come first under `make -jN` |
| `make check-top-cavities` | top cells and banks clear of every tile's L, legal with the tiles read as their L |
| `make check-gate-enables`, `check-gate-enables-negative` | every clock gate's enable traced to start points of the gate's own clock, on the top's synthesized database (`GATE_ODB` names another); the negative run joins one core gate's enable to the AXI register GATE_OPEN and must fail |
| `make check-top-grid` | every cell of the top joined to VDD and VSS of the grid (also run in the tree stage) |
| `make check-route-overflow` | the global route's overflow reader on five set cases, three of which must stop it |
| `make scan-shift-tile`, `scan-shift-top` | scan shift simulation through every chain of the final netlist, by Icarus at the tile and by Verilator from three initial states at the top (`SCAN_SIMULATOR` chooses) |
| `make flat-timing` | flat timing of the top with every tile by instance, modes func and shift, SS and FF |
| `make clock-report-tile`, `clock-report-top` | insertion delay, skew and clock slew per corner and mode |
| `make final-checks-tile`, `final-checks-top` | SLVT share and utilization of the L on the final netlist |
| `make ir-map-tile`, `ir-map-top` | drop maps under the virus and the IR split between the levels |
| `make tile-eco`, `signoff-tile-eco`, `ir-map-tile-eco` | the tile's hot-spot ECO on a copy of the routed tile, its sign-off run and its drop maps |

Each own check has a `-negative` target (or option) that must fail on a bad
input. `make test` is the test command of the project. `.ci/run` runs it on
every landing, then the function checks of both levels with coverage and
mutants beside the tile's placement, the top's synthesis and floorplan with
its target check, each flow step under `make -j2`, the order check of the
tile's views with its negative run, the gate-enable check on the top's
synthesis with its negative run, and the early sign-off of each level.
From an empty build folder and an empty HOME it passed in 2,386 s at commit
5b09f15, pinned to four cores beside the top's route (run `ci-16`).
