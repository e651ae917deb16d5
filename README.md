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
  27 checks pass, power 18.92 mW, IR drop 0.344%. Rebuilt once more from
  an empty build folder on a new machine with the same figures
  (`tile-final-9`; its sign-off `tile-signoff-11`, SIGNOFF PASS with 28
  checks passed).
* **Tile hot-spot ECO: not signed off over the virus window.** Its run on
  the window's drop map (`tile-eco-20`) moved 31 drivers and added 24
  straps; the sign-off run (`tile-eco-21`, commit 8925089) passed 26 checks
  and failed `frozen`, whose list lacked five of those moves (listed now),
  and its own goal, 0.322% against 0.316% on the pin that the goal was set
  on (pending row, runs/tile/eco.rst, section 3.1). With the corrected
  list the run ends in SIGNOFF OPEN, 27 checks passed and only that goal
  open (`tile-eco-22`).
* **Top: last finished layout, sign-off fails.** The tenth pass
  (`top-final-17`, commit e329c55) mends the causes of the ninth pass's
  misses at their stages: the core copies of the control bits, a routing
  keep-out on M2 to M4 along every tile's pin edge
  (`flow/top/tile_keepout.tcl`), and one ECO route with layers assigned
  by resistance, followed by the threshold round. A sign-off run of the
  checks that the ninth pass failed and of the clocks
  (`signoff run --only routing,lvs,drc,slack,electrical,clocks`,
  `top-signoff-18`) reads: no short between signal nets and LVS passes;
  the router leaves 16 markers (three M6 shorts of top nets against
  tiles' obstructions at their west edges, spacing markers at tile edges
  and VSS); DRC finds no marker beyond the stock blocks' classes on the 261 windows that it drew of the die's 1,302; `clocks` passes. Setup at SS misses by 49.0 ps on
  34 ends, the worst the core copy `core_enable` into the window reader's
  clock gate, which the balance clocks about 430 ps before that flop; no
  failing path starts at an AXI register. The scan output misses by
  12.7 ps on one end. New against the ninth pass: hold in mode func at FF
  -4.9 ps on one end (a scan input in column 1's reduction), hold in
  mode shift at SS -9.6 ps on 39 ends and at TT -11.3 ps on 57 (AXI
  inputs into the register file), and slew over on 31 pins at SS, the
  worst a tile c0r0 input at 230.1 ps against the tile view's 150 ps.
  The other sign-off checks (power and IR drop over the virus window,
  gate-level simulation, equivalence, crossings and the rest), flat
  timing and the own scripts have not run on this layout; their last
  figures are the ninth pass's (`top-final-16`, commit 7b60178, RTL
  before the core copies: `top-signoff-16`, power 194.54 mW, drop 1.73%
  on VDD and 1.55% on VSS; `top-checks-13`). runs/top/closure.rst,
  section 6.8, gives each figure with its run.
* **Top: eleventh pass under way, not finished.** The tenth pass's worst
  setup end came from the depth of a clock gate's own subtree: the
  balance brings every group of registers to the latest gate's registers,
  and a gate stands that depth before the registers that feed its enable.
  Commit ae5c147 moves every gate whose subtree is over 120 ps at SS to
  its leaf nets (`flow/top/gate_push.tcl`) and puts the AXI domain's
  delay ahead of the divider, which no longer takes its clock at the
  root. A trial from synthesis to the route gate on the frozen tile's
  views (`top-cts-61`, `top-grt-39`) reads setup at SS -13.5 ps at the
  route gate against -36.1 ps on the tenth pass, hold at FF -3.6 ps
  against -6.3 ps, and no clock gate's enable among the ten worst ends.
  The pass itself, from synthesis on the hot-spot ECO tile's views
  (`top-cts-62`, `top-grt-40`), meets setup and hold at its route gate
  with no failing end: setup at SS +6.6 ps, hold at FF +8.2 ps, no overflow,
  and hold in mode shift +18.2 ps at SS and +17.2 ps at TT on its global
  route. Its detailed route ends with 1,252 markers, 652 over column 1's
  arms (`top-route-14`), and the ECO's timing sessions on those wires
  close setup at SS to 0.0 ps and hold at FF to +15.0 ps (`top-eco-31`;
  the tenth pass's stopped at -52.3 ps). The ECO's route of the whole top
  started at 12:42 UTC and has not finished in these records; the
  threshold round, the final stage and the sign-off have not run. The
  last finished layout is the tenth pass's (`top-final-17`, commit
  e329c55).
  Nothing of this pass has been signed off; the figures of the targets
  table below are the tenth pass's.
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
top's timing, slew, routing and LVS figures come from its layout of the
present RTL (`top-final-17`, commit e329c55, run `top-signoff-18`); its
other figures from the ninth pass's layout of the RTL before the core
copies (`top-final-16`, commit 7b60178), since those checks have not run
on the new one. The tile's come from commit 8925089 (`tile-final-8`).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.9 ps) | tile +10.1 ps; top -49.0 ps on 34 ends (worst the core copy `core_enable` into the window reader's clock gate) and -12.7 ps on 1 scan output; flat timing not run on this layout | tile-signoff-10, top-signoff-18 | 8925089, e329c55 |
| Hold at FF | met | tile +9.5 ps; top -4.9 ps on 1 end in mode func and on 17 ends in mode shift; in mode shift also -9.6 ps at SS (39 ends) and -11.3 ps at TT (57 ends); flat timing not run on this layout | tile-signoff-10, top-signoff-18 | 8925089, e329c55 |
| AXI clock | 562.5 MHz, divided from core | generated and forwarded on `s_axi_aclk`; port skew within the limits in both clocks | top-signoff-16 | 7b60178 |
| ADC clock | 499.2 MHz, asynchronous | every crossing listed with its scheme; `crossings` passes | top-signoff-16 | 7b60178 |
| Scan shift | 100 MHz, full scan | tile 8 chains and top 16 chains shift in simulation of the final netlists; setup in mode shift met at both levels | top-checks-13, tile-signoff-9, top-signoff-16 | 7b60178, d29dead, 7b60178 |
| Uncertainty | setup 27 ps, hold 8 ps | in every SDC; `sdc` passes | tile-signoff-9, top-signoff-16 | d29dead, 7b60178 |
| Port delays | ADC 1,000 ps, AXI 800 ps, result 355 ps | `sdc` and `constrained` pass | top-signoff-16 | 7b60178 |
| Tile outline | L at 56% starting utilization, signals to M6 | 88 x 144 um box, 36 x 65 um notch (18.5% of the box): 56.8% at the floorplan | tile-floorplan-1 | adf26f6 |
| Top | channels at most 12 um, signals to M7 | 12 um channels and spine, signals on M2 to M7; LVS passes; DRC no marker beyond the stock classes (261 of 1,302 windows); 16 router markers, no short between signal nets | top-signoff-18 | e329c55 |
| IR drop | 3% per rail at 1.25 x virus power (0.5% tile, 1.9% top) | over the virus window: tile 0.344% on VSS, 0.322% after the ECO; top 1.73% on VDD, 1.55% on VSS | tile-signoff-10, tile-eco-22, top-signoff-16 | 8925089, 838c5b7, 7b60178 |
| Clock tree | sharp edges, port registers within 5% of the period | tile met; top `clocks` passes, 16 of 16 | tile-signoff-9, top-signoff-18 | d29dead, e329c55 |
| Electrical | slew at most 320 ps | tile met; top 31 pins over at SS, worst tile c0r0's `bc_chip[2]` at 230.1 ps against the tile view's 150 ps; 10 at FF up to 339.7 ps | tile-signoff-9, top-signoff-18 | d29dead, e329c55 |
| Latency | detection at most 40 core cycles | 39 cycles at most from the ports | top-signoff-16 (bench, test=virus) | 7b60178 |
| Search rate | 508 phases at one chip per cycle | 508 cycles per symbol in replay | top-signoff-16 (bench, test=virus) | 7b60178 |
| Power under the virus | reported | over the virus window (3,622 to 21,400 ns of the run): tile 18.92 mW; top 194.54 mW, each tile counted at the ECO tile's 18.94 mW | tile-signoff-10, top-signoff-16 | 8925089, 7b60178 |

## Open items and known weaknesses

Every open item stands in `signoff/pending` with its figure and cause, and
in the review table (doc/design_review.rst), except the misses that are new
on the tenth pass, which have no row and fail. The top's figures come from
`top-signoff-18` on `top-final-17`; runs/top/closure.rst, section 6.8,
gives each with its cause.

* **Setup at SS on 34 ends** (-49.0 ps, TNS -232.3 ps): the worst is the
  core copy `core_enable` into the window reader's clock gate. No AXI
  register feeds a core gate's enable any more, but a gate stands ahead
  of its registers, and of the balanced registers that feed its enable,
  by the depth of its own subtree (about 430 ps for that gate). The
  ninth pass's end, REPLAY into that gate, read -99.7 ps. The tree
  stage's remedy, the gates moved to their leaves (commit ae5c147), reads
  -13.5 ps at the route gate on a trial, with no gate enable among the
  worst ends, and +6.6 ps at the eleventh pass's own route gate
  (`top-grt-40`); it has not yet been routed in detail or signed off.
* **Setup at SS on one scan output** (-12.7 ps, `scan_out[6]`; -18.9 ps
  on three ends on the ninth pass).
* **Hold, new on this layout**: in mode func at FF -4.9 ps on one end (a
  scan input in column 1's reduction; +5.8 ps on the ninth pass); in mode
  shift -4.9 ps at FF on 17 ends, -9.6 ps at SS on 39 ends and -11.3 ps
  at TT on 57 ends, the AXI inputs into the register file (the ninth
  pass met mode shift at SS and TT). No pending row stands for the new
  misses, so they fail. Not mended: mode shift is repaired only at the
  tree stage on placement parasitics. The eleventh pass's own global
  route meets it (+18.2 ps at SS, +17.2 ps at TT), but its trial route on
  the frozen tile's views read -5.5 ps at SS and -6.3 ps at TT on four
  scan inputs whose nets carry near-critical paths of mode func, and
  repair sessions that must leave those nets alone moved none of them
  (closure record, section 6.9); what the ECO's route leaves is not known
  until it runs.
* **Slew** on 31 pins at SS, 23 at TT and 10 at FF: tile c0r0's inputs
  against the tile view's 150 ps (`bc_chip[2]` at 230.1 ps), and column
  2's reduction at FF up to 339.7 ps; the ninth pass had 5 pins at SS.
  The spine clock buffer `spine_feed_11` is no longer listed. Not
  mended: on the eleventh pass's trial route the 26 slowest tile inputs
  already read 119 to 164 ps at SS, most of them driven by INVx1 cells of
  the broadcast unit, and only the ECO's sessions repair slew.
* **Routing markers: 16, no short between signal nets.** Three M6
  shorts of top nets against tiles' obstructions at their west edges
  (tiles c1r0 and c1r1 at x 113.0 um, c3r0 at x 313.0 um), M4 and M6
  spacing against tile edges (7), M3 spacing against VSS (4) and one M6
  end-of-line marker at tile c1r1, new and without a row. The cluster of
  the ninth pass at column 1's pin edge is gone and LVS passes. Not
  mended: the eleventh pass's trial route ends its detailed route with
  868 markers (the tenth pass 1,155), 414 in the spine over column 1's
  arms and 92 in the 1 um slots that the tile's abstract leaves open
  along column 1's tiles' west edges, where the M6 shorts stood; the
  route stage is unchanged (`top-route-13`, closure record section 6.9).
* **Checks not run on this layout**: power and IR drop over the virus
  window, gate-level simulation, equivalence, crossings, the structural
  and grid checks, flat timing, the scan shift simulation and the final
  checks. Their last figures are the ninth pass's (`top-signoff-16`,
  `top-checks-13`).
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
  aims 20 ps over zero, and only one such round runs. On the tenth pass
  its sessions left -52.3 ps and its route read -74.8 ps, 22.5 ps worse;
  the gap is smaller, not closed. The threshold round, which moves no wire, agrees with
  sign-off on the worst setup end (top-eco-28, top-signoff-16).
* The second routing round of the ninth pass (`flow/top/eco_unbuffer.tcl`)
  is out of the flow and kept in the tree; it runs at commit b09db69.
* The scan ports are timed in mode func with the result link's budget,
  derived in the constraints; nothing samples them at speed.
* Four mutants survive the engine's testbench and are caught by unit
  benches at their own ports (`make test-survivors`, runs/survivors.rst).
* The window banks have only a typical view and a 3 mW estimate of power,
  so paths through them and the top's drop figures are estimates.
* The whole sign-off run has not been made on `top-final-17`;
  `top-signoff-18` ran `routing`, `lvs`, `drc`, `slack`, `electrical` and
  `clocks` alone.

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow by stage, each redone when its inputs' content changes; `top-cts` includes the clock gates' move to the leaves of their subtrees, the one-corner hold repair and the grid check, `top-grt` the keep-out along the tiles' pin edges, `top-route` the timing ECO with its route of the whole top, the threshold round on that route and the grid's V6 respacing |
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
