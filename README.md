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
notches (run `top-final-14`, built from the RTL before commit 8925089;
the tile alone is in runs/tile/final.png).

## Status

**The design is not signed off.** Only a run of the `signoff` command that
ends in SIGNOFF PASS signs a level off, and the top's run does not.

* **RTL.** Commit 8925089 changed the top's reset logic: after a combined
  core and AXI reset the core's hold no longer reads flops without reset,
  which could let the core leave reset before the AXI domain at power-up
  (runs/top/power_up.rst). The tile's RTL is unchanged. The testbench,
  coverage and mutants pass on the present RTL (run `xcheck-2`).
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
* **Top: not laid out on the present RTL.** Its last layout, `top-final-14`
  (commit ab51993), was built from the RTL before commit 8925089 with the
  eighth pass's flow on the frozen tile's views, and its sign-off run
  (`top-signoff-14`) ended in SIGNOFF OPEN with 22 checks passed and seven
  open. The flow now builds the top on the ECO tile's views with the ninth
  pass's clock, scan and ECO changes (runs/top/closure.rst, section 6).
  On the present RTL that flow stops at its global route gate: setup at SS
  reads -260.0 ps against the gate's floor of -60 ps, on the result
  queue's drop flag into the AXI block's drop counter, a 290 um crossing
  whose wires run far slower on the route than the placement estimated
  (`top-grt-33` on the frozen tile's views, and -277.8 ps in `top-grt-35`
  on the ECO tile's, both at commit d93d63e). The top's figures below
  come from `top-final-14` and measure the earlier RTL, with power
  averaged over the whole virus run.
* **Release 1.0: not made.** The release run, `make signoff` from a clean
  checkout and an empty build folder, has not completed; doc/release_notes.rst
  says what a release holds and what is open.

## Targets

Each figure names the run that measured it and the commit of that run. The
top's figures come from its layout built at commit ab51993
(`top-final-14`) on the earlier RTL, the tile's from commit 8925089 (`tile-final-8`).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.9 ps) | tile +10.1 ps; top -65.1 ps on 3 scan outputs, every other end met; flat timing -52.5 ps, 0.0 ps through a tile port | tile-signoff-10, top-signoff-14, top-checks-12 | 8925089, ab51993, a07349d |
| Hold at FF | met | tile +9.5 ps; top +1.4 ps in mode func, -8.3 ps on 3 ends in mode shift | tile-signoff-10, top-signoff-14 | 8925089, ab51993 |
| AXI clock | 562.5 MHz, divided from core | generated and forwarded on `s_axi_aclk`; port skew within the limits in both clocks | top-signoff-14 | ab51993 |
| ADC clock | 499.2 MHz, asynchronous | every crossing listed with its scheme; `crossings` passes | top-signoff-14 | ab51993 |
| Scan shift | 100 MHz, full scan | tile 8 chains and top 16 chains shift in simulation of the final netlists; setup in mode shift met at both levels | top-checks-12, tile-signoff-9, top-signoff-14 | a07349d, d29dead, ab51993 |
| Uncertainty | setup 27 ps, hold 8 ps | in every SDC; `sdc` passes | tile-signoff-9, top-signoff-14 | d29dead, ab51993 |
| Port delays | ADC 1,000 ps, AXI 800 ps, result 355 ps | `sdc` and `constrained` pass | top-signoff-14 | ab51993 |
| Tile outline | L at 56% starting utilization, signals to M6 | 88 x 144 um box, 36 x 65 um notch (18.5% of the box): 56.8% at the floorplan | tile-floorplan-1 | adf26f6 |
| Top | channels at most 12 um, signals to M7 | 12 um channels and spine, signals on M2 to M7; LVS and DRC pass; 11 router spacing markers | top-signoff-14 | ab51993 |
| IR drop | 3% per rail at 1.25 x virus power (0.5% tile, 1.9% top) | over the virus window: tile 0.344% on VSS, 0.322% after the ECO; over the whole run on the earlier RTL: top 1.73% on VDD, 1.56% on VSS | tile-signoff-10, tile-eco-21, top-signoff-14 | 8925089, 8925089, ab51993 |
| Clock tree | sharp edges, port registers within 5% of the period | tile met; top port skew met, one clock pin at 125.7 ps of slew at TT (limit 60 ps) | tile-signoff-9, top-signoff-14 | d29dead, ab51993 |
| Electrical | slew at most 320 ps | tile met; top 48 pins over their limits at SS, worst 486.3 ps | tile-signoff-9, top-signoff-14 | d29dead, ab51993 |
| Latency | detection at most 40 core cycles | 39 cycles at most from the ports | top-signoff-14 (bench, test=virus) | ab51993 |
| Search rate | 508 phases at one chip per cycle | 508 cycles per symbol in replay | top-signoff-14 (bench, test=virus) | ab51993 |
| Power under the virus | reported | tile 18.92 mW over the virus window; top 187.5 mW over the whole virus run, each tile counted at its own run's figure | tile-signoff-10, top-signoff-14 | 8925089, ab51993 |

## Open items and known weaknesses

Every open item stands in `signoff/pending` with its figure and cause, and
in the review table (doc/design_review.rst). The top's rows and the items
below that name `top-final-14` describe the last layout, built from the
earlier RTL; runs/top/closure.rst, section 5.9, gives each of those
classes with the work done on it, its cause and a remedy, and section 6
the ninth pass's remedies, which sit in the flow but have no routed
layout yet.

* **The top's global route gate** stops the flow of the present RTL at
  SS -260.0 ps on the drop flag's crossing; repairing slew and load on the
  route's parasitics took it to -121.4 ps in a trial, whose incremental
  route then failed (GRT-0228), so it is not in the flow
  (runs/top/closure.rst, section 6.5).
* **Setup at SS on three scan outputs** (-65.1 ps on `top-final-14`): their launching
  registers sit at the end of the code generator's gated clock branch and
  their outputs cross the die. The flow's stitch now ends each chain on a
  register near its port.
* **Hold in mode shift at FF on three ends** (-8.3 ps on `top-final-14`): the ADC domain's
  test clock chain of small buffers shrinks more from SS to FF than the
  core tree. The third ECO round's clock swaps took it from -14.3 ps on 18
  ends; the flow's shift step now taps the ADC mux's test clock from the
  core tree.
* **Slew on 48 pins at SS, clock slew on one pin at TT, 11 router spacing
  markers** on `top-final-14`: each needs cells or wires that the ECO rounds, which keep
  the route, do not add.
* **Flat timing** of the top with every tile by instance: setup -52.5 ps at SS
  toward an output port, hold -3.0 ps at FF on a scan input into a tile
  and -8.3 ps in mode shift (top-checks-12, runs/flat_timing.rst).
* **Two items of the `signoff` command.** It reads each tile as its LEF
  box, and the kit's technology LEF has no layer for an L-shaped abstract,
  so the banks and the cells in the cavities count as overlaps in its
  `macros` and `placement` checks; `make check-top-cavities` reads each
  tile as its L and stands in for both.
* **The `rtl` check's random runs** found one difference on `top-final-14`,
  from two equal flops without reset that the present RTL no longer holds
  (runs/top/rtl_random.rst); the check waits for the top's layout of the
  present RTL.
* The tile's timing views assume a 40 ps edge on its clock pin; the top
  delivers up to 70.6 ps to the tiles of columns 1 and 2 at SS, which flat
  timing covers and the views do not.
* The ECO rounds that add cells route the whole top again, and their
  sessions then read setup kinder than sign-off; the third round, which
  swaps thresholds only, agrees with sign-off within 5.4 ps of setup and
  3.0 ps of hold (top-eco-25, top-signoff-14; review row C9).
* The scan ports are timed in mode func with the result link's budget,
  derived in the constraints; nothing samples them at speed.
* Four mutants survive the engine's testbench and are caught by unit
  benches at their own ports (`make test-survivors`, runs/survivors.rst).
* The window banks have only a typical view and a 3 mW estimate of power,
  so paths through them and the top's drop figures are estimates.
* The top's flow builds it on the ECO tile's views and merges the ECO
  tile's layout, but no top layout has yet been made that way.

## RTL freeze

The RTL was frozen at commit d58b6b6. Three changes followed, each with its
reason: the column results registered ahead of the merge, with the write
bus on the free clock and every scan run ending on a core register
(765bdd5, review row C4), ENABLE, REPLAY and GATE_OPEN held through an
AXI reset as the interface specification states (75e97a6, the failing run
`test=axi_reset_fill`), and the core's reset hold taken from the AXI
synchronizer output instead of flops without reset (8925089, the failing
run `xcheck-1`).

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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | top flow by stage, each redone when its inputs' content changes; `top-cts` includes the one-corner hold repair and the grid check, `top-route` the timing ECO and the grid's V6 respacing |
| `make top-spine-cut` | nets that must pass each tile arm in the spine |
| `make signoff` | every level to GDS, the sign-off runs of the tile, the top and the tile's ECO, and the own checks below; with `make -j2 signoff` the tile's run goes beside the top's flow, and each sign-off run is redone only when its inputs change |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC, in `build/views` |
| `signoff run signoff/top.toml --only lock,design,bench,coverage,mutants` | the function checks of the engine |
| `signoff run signoff/tile.toml --early build/tile/place.odb` | constraints and taps of the placed tile |
| `make check-tile-floorplan` | the tile's floorplan and scan targets |
| `make check-top-floorplan`, `check-top-place` | the top's floorplan and scan targets: tile origins and mirroring, channel and spine widths, bank orientation, port sides, routing layers and chains |
| `make check-tile-pins` | every tile pin holds a top M5 track at each column's offset |
| `make test-misses` | the listed engine runs that fail on the RTL as it stands (none at this commit) |
| `make pin-order` | the pin order tables of both levels from their databases (runs/tile/pin_order.rst, runs/top/pin_order.rst) |
| `make check-top-cavities` | top cells and banks clear of every tile's L, legal with the tiles read as their L |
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
its target check, and the early sign-off of each level. From an empty build
folder and an empty HOME it passed in 1,629 s at commit ace0417, beside a
tile route on the same machine (run `ci-10`).
