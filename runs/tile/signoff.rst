=========================
Tile run record: sign-off
=========================

1. Verdict
==========

The routed tile of ``tile-final-4`` (flow ``c2474ac``) passes its whole
sign-off run, ``signoff run signoff/tile.toml --out build/tile/signoff -j 8
--record``, which took 15 minutes and 6.8 GB::

    SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The record check is not applicable in a run that writes ``runs/signoff.csv``.
The tile has no open item of its own in ``signoff/pending``.

2. Checks
=========

The main figures of that run are given in the following table.

=============================  ====================================
Figure                         Value
=============================  ====================================
setup slack, func SS           +9.8 ps
setup slack, func TT / FF      +116.9 / +154.8 ps
hold slack, func FF            +6.7 ps
hold slack, func TT / SS       +14.7 / +21.9 ps
setup slack, shift SS          +3,233 ps
hold slack, shift FF           +6.7 ps
mean clock latency, SS / FF    255 / 146 ps
register skew, SS              45 ps
port register skew             11.2 ps
clock pin slew, TT             33.1 ps
power, virus workload          17.7 mW (6.3 mW in the clock)
static IR drop                 0.295% (2.06 mV), limit 0.5%
DRC markers judged             0 (12,702 in rules that stock blocks break)
router violations              0
placed cells, cell area        45,889, 6,144 um^2
mutants caught                 90% (100% in control logic)
line and branch coverage       100%
=============================  ====================================

The worst setup path is the reduction's peak compare (``pair_peak[17]`` to
``cycle_peak[14]``). The worst hold path at FF is ``hyp_active[5]`` into its
port register, with 6.7 ps, above the 4 to 6 ps that the tile keeps for
flat timing at the top. The worst IR drop lies at clock buffers in the
body, at (63.4, 58.6) um on VDD and (19.8, 13.5) um on VSS, and not at the
notch's inner corner. The drop is static and fed over all 27 of each rail's
M6 pins, so it leaves out the top's share from the bumps.

3. Runs
=======

Four whole runs were made on three routed databases, as the following table
shows.

================  ============  ==========  ==========  =============================
Run               Database      Setup, SS   Hold, FF    Verdict
================  ============  ==========  ==========  =============================
tile-signoff-1    tile-final-2  +15.7 ps    +4.3 ps     FAIL: electrical, gatesim, record
tile-signoff-2    tile-final-3  +3.5 ps     +2.3 ps     FAIL: gatesim (stale open item)
tile-signoff-3    tile-final-3  +3.5 ps     +2.3 ps     PASS, 27 checks
tile-signoff-4    tile-final-4  +9.8 ps     +6.7 ps     PASS, 26 checks
================  ============  ==========  ==========  =============================

The first run failed these checks:

=============  ==================================================  ==========================================
Check          Tool's line                                         Cause and fix
=============  ==================================================  ==========================================
electrical     ``slew/func/FF: 28 pins over; worst                 One BUFx10 in group 6 drives 85 loads. The
               group[6].correlators/_4391_/B 0.3362 ns (at most    repair at global route now aims 20% below
               0.32)``, also at TT and in mode shift               the limit.
gatesim        ``fails from ones: %Error: window_writer.sv:177:    The top's writer asserted before its reset
               Assertion failed``, 22 of 22 items                  had acted. The top's RTL now arms the
                                                                   assertion at its first reset.
record         ``runs/signoff.csv has no row for tile``            Later runs were made with ``--record``.
=============  ==================================================  ==========================================

The gate-level failure was first listed as ``tile:gatesim:*``. The top's
fix landed during the second run, which then failed on the row itself
(``nothing fails under the pending row tile:gatesim:*: remove the row``),
and the row was removed. The third run, on the same database, passed. Its
margins were thin, so the repair at global route was given 30 ps of setup
and 16 ps of hold margin, and the fourth run judged that route.

4. Not run
==========

The whole run leaves out nothing that applies to the tile. The project's
own scripts for scan shift through the chains, the four-state check after
reset and flat timing across the levels were not run for this record.

5. Rebuild with the 36 x 65 um notch
====================================

The tile was rebuilt from its synthesis with the deeper notch and the 56 nm
M5 pins (flow ``adf26f6``, runs ``tile-floorplan-1`` and ``tile-final-6``),
with ``make tile-final tile-abstract`` on 8 threads. Global routing left no
overflow, and its hook read::

    [INFO FLW-0971] Global route leaves setup 25.9 ps at slow and hold 15.5 ps at fast.

Detailed routing went from 12,764 violations after the first pass to 0
after the seventh, in 61 minutes on a machine shared with other runs
(14.3 GB peak, 166,297 um of wire, 442,178 vias). The views were written
one corner a session. ``signoff run signoff/tile.toml -j 4 --out
build/tile/signoff`` on that layout (run ``tile-signoff-7``) ended::

    FAIL  ir           1 of 2 items passed, 1779 s
            fail drop/VSS: 0.55814 % (at most 0.5), 3.91 mV at clkbuf_0_group[3].correlators/shadow_clk (19.602, 52.92)
    FAIL  record       13 of 16 items passed, 0 s
            fail bench_detect_latency_cycles: 39, recorded as 35 (within 0.7)
            fail power_mw: 18.293, recorded as 17.695 (within 0.354)
            fail wire_length_um: 1.663e+05, recorded as 1.6084e+05 (within 3.22e+03)
    SIGNOFF FAIL tile (not signed off): 26 passed; failed: ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, among them slack, clocks, electrical, routing,
drc, lvs, bench, gatesim, mutants and the goal on the die area. The
figures before and after are given in the following table. Those before
are ``tile-signoff-6`` on ``tile-final-5``.

=============================  ====================  ====================
Figure                         Notch 36 x 46 um      Notch 36 x 65 um
=============================  ====================  ====================
setup slack, func SS           +9.8 ps               +11.6 ps
setup slack, func TT / FF      +116.9 / +154.8 ps    +117.2 / +157.5 ps
hold slack, func FF            +6.7 ps               +10.0 ps
hold slack, func TT / SS       +14.7 / +21.9 ps      +19.8 / +21.5 ps
setup slack, shift SS          +3,233 ps             +3,234 ps
mean clock latency, SS / FF    255 / 146 ps          275 / 159 ps
register skew, SS              45 ps                 54 ps
port register skew             11.2 ps               24.4 ps
clock pin slew, TT             33.1 ps               33.8 ps
power, virus workload          17.7 mW               18.3 mW (6.9 in clock)
static IR drop, VSS / VDD      0.295% / 0.277%       0.558% / 0.343%
router violations              0                     0
DRC markers judged             0                     0
placed cells, cell area        45,889, 6,144 um^2    46,169, 6,176 um^2
wire length                    160,840 um            166,297 um
die area (goal 12,672 um^2)    12,672 um^2           12,672 um^2
=============================  ====================  ====================

The worst setup path is still the reduction's peak compare
(``pair_peak[49]`` to ``cycle_peak[24]``). The worst hold path at FF runs
from lane 6 into ``carry_row[2]`` of the reduction. ``make
final-checks-tile`` reads::

    PASS  SLVT share 19.0% of cells, at most 35.0%
    PASS  SLVT share 16.7% of cell area, at most 35.0%
    PASS  starting utilization 56.8% of the L
    NOTE  final utilization 62.8% of the L's core rows, 59.8% of the L, not bounded
    FINAL CHECKS PASS

``make check-tile-pins`` on the final database reaches 143 of 143 pins in
each of the four columns, and its negative run, with ``bc_chip[0]`` cut
back to one wire, misses that pin in columns 1 and 2 and fails.

5.1 IR drop
-----------

``make ir-map-tile`` reads the same worst points as the sign-off::

    VDD  worst drop 2.398 mV (0.3426% of 0.70 V) at (19.332, 52.650) um, clkbuf_0_group[3].correlators/array_clk, 91463 pins
    VSS  worst drop 3.907 mV (0.5581% of 0.70 V) at (19.602, 52.920) um, clkbuf_0_group[3].correlators/shadow_clk, 91463 pins
    tile uses 0.5581% of its 0.5% share (112%); the share itself is judged by the sign-off ir check

The hot spot is one point in the body, not the notch's inner corner. The
root buffers of group 3's two gated trees (``array_clk`` and
``shadow_clk``, both BUFx8) stand in the two rows on either side of the VSS
rail at y = 52.92 um, at x = 19.0 and 19.3 um, with their clock gates in
the rows above. The nearest VSS straps on M5 lie at x = 17.6 and 23.0 um,
so both buffers draw their current along one rail segment and through the
M2 to M5 via stacks at its ends. The next worst VSS point is 2.40 mV, at a
leaf buffer of lane 7 on the east edge. On the old placement the worst VSS
point was 2.06 mV, also at a clock buffer in the body. The deeper notch
moved the placement, but the grid and the tree settings are unchanged.
The pairing is not particular to group 3. A query of the final database
finds the two gated roots of groups 0, 1, 2, 3 and 7 within 2 um of each
other, beside their clock gates, and only group 3's pair shares one rail
segment.

The cause is the placement of the gated trees' roots against the grid, so
the fix belongs to the tree stage (root buffers of gated trees kept apart
by more than one strap pitch, or placement padding around them before the
detailed placement after the tree) or to the tile's ECO, which adds straps
and vias and spreads clock buffers on the routed tile. Neither was run: a
new run from the tree through detailed routing took about 1 hour 45
minutes on this machine, and the sign-off run another 48, which did not
fit in the time left for this rebuild. The VSS drop stays a miss of the rebuilt tile.

5.2 Record
----------

The record check compares the run with ``runs/signoff.csv``, which was last
written by ``tile-signoff-4``. The detection latency of 39 cycles comes
from the seventh pass's RTL (``function-top-2`` reads the same), and
power and wire length moved with the new outline by 3.4% each. The file is
renewed only by a recording run, which was not made here.

5.3 Pin access at the top
-------------------------

The top's global route on these views stopped in pin access (DRT-0073 on
``bc_chip[0]``, ``top-grt-25``). The stop was reproduced in a scratch
session: one tile instance from ``build/tile/acq_tile.lef`` at
x = 12 + 100c um with the platform's tracks, nets on the tile's pins and
OpenROAD's ``pin_access``. The results are given in the following table.

===================================================  ========  ========  ========
Abstract                                             Column 0  Column 1  Column 2
===================================================  ========  ========  ========
24 nm pins (``tile-final-5``), as written            pass      DRT-0073  DRT-0073
56 nm pins (``tile-final-6``), as written            DRT-0073  DRT-0073  DRT-0073
56 nm, M5 blockage cut 0.1 um below the pins         DRT-0073  DRT-0073  DRT-0073
56 nm, M5 and M6 blockage cut 40 nm below the pins   pass      pass      pass
56 nm, M5 and M6 open 100 nm around each pin         DRT-0073  DRT-0073  DRT-0073
56 nm, M5 and M6 open 150 nm around each pin         pass      pass      pass
===================================================  ========  ========  ========

At 150 nm the openings of neighbouring pins join, so the pins are reached
only when the strip above the pins is free on M5 and M6. The tile's own
route does not leave it free. A query of the final database finds 143 M6
shapes in that strip, one for each pin (a V5 via on the pin and a short
M6 jog), and 4 pin openings that would expose another net's jog. The
abstract can only be opened over the strip once the tile is routed with M6
kept off it, so that each pin is joined on M5 from below. That needs a new
route of the tile and was not run. The 56 nm shape meets the geometric
condition of ``make check-tile-pins`` but is not yet reachable by the
top's router.

5.4 Not run
-----------

``make clock-report-tile``, the scan shift simulation and flat timing
across the levels were not run on the rebuilt tile. The IR maps of
``make ir-map-tile`` were drawn but not committed, and runs/tile/ir.rst
still describes the old tile. The top was not rebuilt on the new views.

6. Gated roots apart and an open pin strip
==========================================

The rebuilt tile of section 5 left two faults. Its VSS drop read 0.558%
against the specification's 0.5% for the tile, and the top's pin access
found no access point on the 56 nm pins. Both were fixed in the tile's own
flow from the tree stage on (flow ``c17fda4``, run ``tile-final-7``), and
the abstract was then opened over the pins (``ea2ca92``, ``60dfa61``).
``make tile-final tile-abstract`` reran only the tree, global route,
detailed route and finish stages, on 8 threads.

6.1 Gated tree roots
--------------------

Each of the tile's 26 clock gates drives one BUFx8 root, and the tree
builder placed the roots of a group's array and shadow trees side by side.
The M1 and M2 rails are fed from the M5 straps every 5.4 um
(``flow/tile/pdn.tcl``), so two roots in the rows on either side of one
rail draw their current through the same rail segment. Group 3's pair did
so at x = 19.0 and 19.3 um, between the VSS straps at 17.6 and 23.0 um.

The hook after the tree (``flow/tile/clock_tree.tcl``) now finds the roots
as the buffers on the clock gates' outputs, reads the strap pitch from the
VSS straps on M5, and pushes any two roots that stand less than one pitch
apart along the rails, half each way, to 1 um past the pitch. The roots
stay in their rows, and each moves about 3.2 um. The hook stops the flow
if two roots stand closer than the pitch after legalization. The run
read::

    [INFO FLW-0965] 26 gated tree roots, 8 pushes apart to the M5 strap pitch  of 5.4 um.
    [INFO FLW-0967] Closest gated roots after placement: clkbuf_0_group\[2\].correlators\/array_clk and clkbuf_0_group\[2\].correlators\/shadow_clk, 6.29 um apart.

A query of the final database finds the same places. Group 3's roots now
stand at x = 16.3 and 22.7 um, on either side of the strap at 17.6 um. The
tree stage read +21.5 ps setup at SS and +9.9 ps hold at FF (+21.5 and
+9.8 ps before), and global route +25.4 and +15.7 ps (+25.9 and +15.5 ps).

6.2 Pin strip
-------------

The top's router reaches the 56 nm pins only when M5 and M6 are open above
them across the arm (section 5.3). The tile's last route joined every pin
by a V5 via and an M6 jog inside that strip, and an abstract shows none of
the tile's own wires, so the strip could not be opened on that route.

The hook before global routing (``flow/tile/pin_strip.tcl``) now finds the
tile's M5 pins and blocks the strip from the spine edge to 40 nm below
them, which is the corner spacing of both layers: M6 across the spine
edge, and M5 between the pins, one M5 pitch clear of each pin. The router
then joins each pin from below on M5. The flow's log read::

    [INFO FLW-0982] Spine-edge strip y 143.76 to 144.0 um, x 0.0 to 52.0 um: M6 blocked, M5 blocked in 144 pieces between 143 pins.

The abstract (``flow/tile/abstract.tcl``) stops the M5 and M6 obstructions
at y = 143.76 um over the arm, and nowhere else. This is safe because the
tile has no metal of those layers in the strip but its pins and the M5
wire of each pin's own net beneath it. The script reads every wire and via
of the routed database and stops with an error on any other M5 or M6 shape
in the strip. On ``tile-final-7`` it read::

    [INFO FLW-0978] Pin strip y 143.76 to 144.0 um holds no M5 or M6 but the pins' own.

Run on the database of ``tile-final-6``, the same script fails as it must::

    [ERROR FLW-0977] 719 shapes of M5 or M6 in the pin strip, first core_clk M5 (50.928, 140.784), core_clk M6 (50.732, 143.872), ...

The route's keep-outs stay in the final database, and the bloated
obstructions would have reached the die's west edge with them, so the
abstract drops them before it is written. The obstructions then start at
the tile's own metal, x = 0.997 um (0.901 um on ``tile-final-6``).

Pin access was proven on the top's tree-stage DEF of the eighth pass with
``TILE_LEF=<abstract> openroad -no_init -threads 4 -exit pa_def.tcl``,
which runs the router's pin access alone. The results are given in the
following table.

==========  =============================================  ==================================================
Run         Abstract                                       Result
==========  =============================================  ==================================================
tile-pa-1   ``tile-final-6``, as written                   DRT-0073 on ``bc_chip[0]`` of the six tiles of
                                                           columns 0 to 2
tile-pa-2   ``tile-final-6``, strip opened, strip check    no DRT-0073, ``#macroNoAp = 0``
            turned to a warning
tile-pa-3   ``tile-final-7``, as written by the make       no DRT-0073, ``#macroNoAp = 0``
==========  =============================================  ==================================================

The run ``tile-pa-2`` tried the abstract's geometry alone, while the new
route was still running. The run ``tile-pa-3`` ended::

    #macroGenAp            = 10574
    #macroValidPlanarAp    = 278
    #macroValidViaAp       = 5720
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.

``make check-tile-pins`` on the final database reaches 143 of 143 pins in
each of the four columns.

Detailed routing went from 12,521 violations after the first pass to 0
after the eighth, in 51 minutes (14.7 GB peak, 166,270 um of wire, 315 um
of it on M6 against 359 um before, and 442,534 vias).

6.3 Sign-off
------------

``signoff run signoff/tile.toml -j 4 --out build/tile/signoff`` on
``tile-final-7`` (run ``tile-signoff-8``, 39 minutes) ended::

    FAIL  ir           2 of 3 items passed, 1476 s
            fail pending/*: nothing fails under the pending row tile:ir:*: remove the row
    FAIL  record       13 of 16 items passed, 0 s
            fail bench_detect_latency_cycles: 39, recorded as 35 (within 0.7)
            fail power_mw: 18.29, recorded as 17.695 (within 0.354)
            fail wire_length_um: 1.6627e+05, recorded as 1.6084e+05 (within 3.22e+03)
    SIGNOFF FAIL tile (not signed off): 26 passed; failed: ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both drop items of the ir check passed, and the check failed only on the
pending row that listed the old drop. The row was removed after the run.
The record check failed as in section 5.2, since ``runs/signoff.csv`` is
renewed only by a recording run. Every other check passed. The figures
before and after are given in the following table.

=============================  ====================  ====================
Figure                         tile-signoff-7        tile-signoff-8
=============================  ====================  ====================
static IR drop, VSS            0.558% (3.91 mV)      0.342% (2.39 mV)
static IR drop, VDD            0.343% (2.40 mV)      0.319% (2.24 mV)
pin access at the top          DRT-0073, 6 tiles     every pin reached
M6 shapes in the pin strip     143                   0
setup slack, func SS           +11.6 ps              +10.1 ps
hold slack, func FF            +10.0 ps              +9.5 ps
power, virus workload          18.3 mW               18.3 mW
wire length                    166,297 um            166,270 um
placed cell area               6,176 um^2            6,174 um^2
=============================  ====================  ====================

The worst VSS point is now a leaf buffer of lane 7 on the east edge
(86.5, 75.6) um, and the worst VDD point is group 3's array root at
(16.3, 52.7) um. ``make ir-map-tile`` reads the same figures, 68% of the
tile's share. ``make final-checks-tile`` passes (SLVT 19.0% of cells,
starting utilization 56.8% of the L).

6.4 Whole run
-------------

With the pending row removed and the recorded figures renewed, the whole
run ``make signoff-tile`` on the same database (run ``tile-signoff-9``,
22 minutes) ended::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_detect_latency_cycles=39 bench_cycles_per_symbol=508 synth_cells=43709 die_area_um2=12672 core_area_um2=12171 cell_area_um2=6174.3 wire_length_um=1.6627e+05 power_mw=18.29 period_ns=0.8889 setup_slack_ns=0.010074 hold_slack_ns=0.009514 timed_endpoints=23232 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal those of ``tile-signoff-8``. The tile of ``tile-final-7``
is signed off.

6.5 Not run
-----------

The maps of ``make ir-map-tile`` were drawn but not
committed, and runs/tile/ir.rst still describes the old tile. The scan
shift simulation, ``make clock-report-tile`` and flat timing were not run
on this tile alone; they run with the top's checks.


7. Power over the virus window
==============================

The limits now take power and IR activity of ``test=virus`` only between
its marks ``virus_start_ns`` and ``virus_end_ns``, the 20,000 replay cycles
with every gate open. The tile was rebuilt from an empty build folder
(``tile-final-8``, 1 h 48 min with the tile abstract, beside other work) and
gave the figures of ``tile-final-7``. The whole run ``make signoff-tile
SIGNOFF_FLAGS=--record`` on it (run ``tile-signoff-10``, 50 min) ended::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_virus_start_ns=3622 bench_virus_end_ns=21400 ... power_mw=18.923 period_ns=0.8889 setup_slack_ns=0.010074 hold_slack_ns=0.009514 ...
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run's figures against those of the whole virus run are given in the
following table.

=============================  ====================  ====================
Figure                         tile-signoff-9        tile-signoff-10
=============================  ====================  ====================
power window                   whole run             3,622 to 21,400 ns
power, virus workload          18.29 mW              18.92 mW
static IR drop, VSS            0.342% (2.39 mV)      0.344% (2.41 mV)
static IR drop, VDD            0.319% (2.24 mV)      0.331% (2.32 mV)
setup slack, func SS           +10.1 ps              +10.1 ps
hold slack, func FF            +9.5 ps               +9.5 ps
=============================  ====================  ====================

The run also read the present RTL of the whole engine, with the changed
reset logic of the top, through the bench, coverage, mutants, gate-level
simulation and the rtl check of the tile in place; all pass. The record
check compares nothing in a recording run, and the renewed file is
committed with this record.
