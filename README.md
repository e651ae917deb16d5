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
notches (run `top-final-8`, the seventh pass, with the tile of the
36 x 46 um notch; the rebuilt tile, `tile-final-7`, is in
runs/tile/final.png).

## Status

The design is **not signed off**. Only a run of the `signoff` command that
ends in SIGNOFF PASS signs a level off, and every miss stands in
`signoff/pending` with its figure.

* **Tile.** The tile was rebuilt with a 36 x 65 um notch, which meets the
  56% starting utilization (56.8% at the floorplan, `tile-floorplan-1`),
  with M5 pins wide enough to hold a top track in every column, gated
  clock roots a strap pitch apart, and a pin strip kept free of M6 that
  its abstract opens to the top's router. Its last sign-off run
  (`tile-signoff-8`) passed 26 checks, timing (+10.1 ps at SS, +9.5 ps at
  FF), routing, DRC, LVS and IR on both rails (VSS 0.342% against 0.5%)
  among them, and failed only on a stale pending row and the recorded
  figures, both renewed at this commit (`tile-record-1`). No run of the
  rebuilt tile has yet given SIGNOFF PASS, so the tile is **not signed
  off** at this commit; the tile of the 36 x 46 um notch, which it
  replaces, was (`tile-signoff-6`).
* **Tile ECO.** The hot-spot ECO (`make tile-eco`, `signoff/tile_eco.toml`)
  adds straps and stacks only where they clear every routed wire on a copy
  of the routed tile; on the tile of the 36 x 46 um notch it took the worst
  drop from 0.295% to 0.292% against its own goal of 0.271%, with timing,
  routing, LVS and the frozen comparison clean, and is not signed off
  (`tile-eco-9`, runs/tile/eco.rst).
* **Eighth pass.** The flow at this commit holds the fixes of each class:
  the test clock inputs delayed in mode shift with hold repaired there off
  the near-critical paths of mode func, the AXI divider clocked from the
  root and the AXI domain balanced onto the core, balance chains ending on
  leaf-sized buffers, tree loads across a tile moved to a reachable tree
  net, a supply grid placed from each column's geometry (estimate 1.32%
  and 1.29%, runs/top/ir.rst), tile views characterized at the edges the
  top must deliver, and a global route
  gated on zero overflow and on one-corner floors after a one-corner
  repair. On the new tile the eighth pass builds its tree with setup met at
  SS and hold met in both modes (`top-cts-53`), and its global route stops
  at the overflow gate on three signal nets whose long-wire buffers stand
  low in the taller cavities and route over the tiles' arms (`top-grt-29`,
  runs/top/closure.rst, section 5). That pass ran on the previous rebuild
  of the tile, whose abstract carried each pin's M6 landing; the top has
  not yet run on the tile of `tile-final-7`.

The figures in the table below come from the runs named in its last
column, at the commits that runs/runs.csv gives for them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.9 ps) | tile +10.1 ps; top -36.7 ps on 5 ends, scan outputs -57.7 ps | tile-signoff-8, top-signoff-8 |
| Hold at FF | met | tile +9.5 ps; top -2.2 ps on 2 ends in mode func, -383.2 ps at SS in mode shift | tile-signoff-8, top-signoff-8 |
| AXI clock | 562.5 MHz, divided from core | generated and forwarded on `s_axi_aclk`; port skew 118.8 ps against 88.9 ps | top-signoff-8 |
| ADC clock | 499.2 MHz, asynchronous | every crossing listed with its scheme; `crossings` passes | top-signoff-8 |
| Scan shift | 100 MHz, full scan | tile 8 chains; top 16 chains through 221 clock gates, passing | scan-shift-tile-2, scan-shift-top-final-5 |
| Uncertainty | setup 27 ps, hold 8 ps | in every SDC; `sdc` passes | top-signoff-8 |
| Port delays | ADC 1,000 ps, AXI 800 ps, result 355 ps | against the mean register arrival; `sdc` and `constrained` pass | top-signoff-8 |
| SLVT share | at most 35% per level | tile 19.0% of cells; top 20.0% | tile-final-6, top-final-checks-6 |
| Tile outline | L at 56% starting utilization, signals to M6 | 88 x 144 um box with a 36 x 65 um notch (18.5% of the box): 56.8% at the floorplan; routed on M1 to M6 | tile-floorplan-1 |
| Top | channels at most 12 um, signals to M7, M8 and M9 power | 12 um channels and spine, signals on M2 to M7; router leaves 53 violations, DRC and LVS not judged on the seventh pass | top-eco-17, top-floorplan-check-3 |
| IR drop | 3% per rail at 1.25 x virus power (0.5% tile, 1.9% top) | tile 0.342% on VSS; top 4.99% on VDD and 9.06% on VSS | tile-signoff-8, top-signoff-8 |
| Clock tree | sharp edges, port registers within 5% of the period | core_clk port registers met; clock slew 106.7 ps at TT on 539 pins | top-signoff-8 |
| Latency | detection at most 40 core cycles | 31 cycles by design, 39 at most from the ports | bench, test=virus |
| Search rate | 508 phases at one chip per cycle | 508 cycles per symbol in replay | bench, test=virus |

### Open items and known weaknesses

Open items stand in `signoff/pending`, in the review table
(doc/design_review.rst) and in the run records.

* Two pending rows are tool items. The `signoff` command reads a tile as
  its LEF box, and the kit's technology LEF has no layer for an L-shaped
  abstract, so the banks and the cells in the cavities count as overlaps
  in its `macros` and `placement` checks. `make check-top-cavities` reads
  each tile as its L, runs the same placement check and stands in for
  both; it passes on the seventh pass's final top.
* The spine carries both the top's signal nets across the tile arms and
  the clock tree's horizontal runs, and the trials' global routes overflow
  there (review rows C2 and C4).
* Each ECO round routes the whole top again (review row C9). The route of
  the changed nets alone failed because the timing sessions' extraction
  rewrites the wires that they save; taking the other nets' wires from the
  routed database cleared that, and the route then ends with 20
  violations, but it reads setup at SS 19 ps worse than the full reroute
  (`top-eco-route-6`, runs/top/route.rst, section 20).
* The scan ports are timed in mode func with the result link's budget,
  which keeps them usable by core-speed logic at the chip's level; nothing
  samples them at speed.
* Four mutants survive the engine's testbench and are caught by unit
  benches at their own ports (`make test-survivors`, runs/survivors.rst).
* The window banks have only a typical view and a 3 mW estimate of power,
  so paths through them and the top's drop figures are estimates.

### RTL freeze

The RTL was frozen at commit d58b6b6. Two changes followed, each with its
reason: the column results registered ahead of the merge, with the write
bus on the free clock and every scan run ending on a core register
(765bdd5, review row C4), and ENABLE, REPLAY and GATE_OPEN held through an
AXI reset as the interface specification states (75e97a6, the failing run
`test=axi_reset_fill`).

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
| `make signoff` | every level to GDS, both `signoff` runs and the own checks below; with `make -j2 signoff` the tile's run goes beside the top's flow, and each sign-off run is redone only when its inputs change (run through in `make-signoff-1`, where it fails on flat timing with the top's open misses) |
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
its target check, and the early sign-off of each level. From an empty
build folder and an empty HOME it passed in 2,118 s (run `ci-3`) and in
2,833 s (run `ci-4`), both on a machine shared with other flows; on an idle
machine, before coverage and the top's floorplan joined it, it took 1,120 s
(run `ci-1`).
