=====================================
Top run record: closure by class
=====================================

1. Baseline
===========

The seventh pass (runs/top/route.rst, section 19) was judged by a full
sign-off run, ``signoff run signoff/top.toml -j 4`` (``top-signoff-8``),
and by the project's own checks on its netlist, parasitics and database.
Two inputs were mended first. The top's synthesized netlist copy was
missing from the build folder, and the crossing entry for a FIFO word
into ``scan_out`` matched nothing, since every scan run now ends on a
core register; the entry was removed from ``signoff/top.toml``.

The classes of the run are given in the following table, with the sixth
pass's figures (``top-signoff-7``) beside them.

==========================  ==================================  ==================================
Class                       Sixth pass (top-signoff-7)          Seventh pass (top-signoff-8)
==========================  ==================================  ==================================
setup, func, SS             -259.6 ps, 160 ends                 -36.7 ps, 5 ends (TNS -52.5 ps)
scan_out setup, func, SS    -236.6 ps, 4 ends                   -57.7 ps, 3 ends
hold, func, FF              met                                 -2.2 ps, 2 ends
hold, shift, SS             -140.2 ps                           -383.2 ps, 893 ends
output hold, shift, SS      -39.6 ps (FF)                       -154.2 ps, 39 ends (AXI read data)
port skew, core_clk, SS     228.3 ps (limit 44.4)               met
port skew, axi_clk, SS      112.7 ps (limit 88.9)               118.8 ps, 61 of 363 registers
clock slew, TT              471.0 ps, 469 pins (limit 60)       106.7 ps, 539 of 4,429 pins
slew, SS                    180 pins over 320 ps                53 pins, worst 443.4 ps
IR drop VDD / VSS           3.98% / 2.35% (limit 1.9%)          4.99% / 9.06%
==========================  ==================================  ==================================

The own checks on the same layout read as follows. The scan shift
simulation passes all 16 chains through 221 clock gates in 9,549 shift
cycles (Verilator, 581 s). Flat timing reads -36.7 ps at SS in mode func,
the sign-off's figure, and 0.0 ps of setup and 43.5 ps of hold on the
worst paths through a tile port. The sixth pass's flat run had read
-151.7 ps there. Hold in mode shift reads -383.2 ps at SS and -268.0 ps
at FF. The cavity check and the final checks (SLVT 20.0% of cells) pass.

2. Clock structure and hold in mode shift
=========================================

2.1 Causes
----------

The sign-off's clock slew item names register clock pins at up to
106.7 ps at TT. A session of the typical corner on the final layout
counted 645 clock pins over 60 ps, 531 of them register pins on 28 nets
that the balance's chains end on a BUFx2 with 20 registers each. The
remaining pins are inputs of tree buffers on long H-tree nets, which the
sign-off item does not judge.

In mode shift the ADC and AXI registers take ``core_clk`` through the test
input of their clock mux, straight from the root. A session of mode shift
at SS on the final layout read the core registers' mean at 632.3 ps, the
ADC registers' at 260.0 ps and the AXI registers' at 215.2 ps, so paths
from those registers into core registers missed hold by up to 383 ps.

The AXI port registers include core registers that the AXI ports reach
(the drop counter, the register file's write staging). The tree builder
hung the AXI divider on a leaf of the core tree, 484 ps after the root at
SS, so the AXI registers came 150 to 300 ps after the core's, and the port
registers spread 119 ps about their mean.

The global route of the seventh pass left 152 overflow units on one tree
net, ``clknet_4_15_0_core_clk``, in a straight run over column 1's north
tile at y 272 um. The top has no horizontal layer over a tile, and the
tree builder does not know it.

2.2 Fixes
---------

The tree stage (flow/top/clock_balance.tcl, clock_shift.tcl,
critical_nets.tcl and hold_repair.tcl) now does the following.

* The last cell of a group's balance chain is a BUFx8, as a leaf buffer of
  the tree, and a tile's clock pin is fed with the chain's last cell at the
  pin.
* The AXI divider is clocked from the root, and the AXI domain gets a chain
  at its root and the same group balance, onto the core's target.
* Every tree load whose driver stands in another channel of the same tile
  row moves to the nearest tree net of its own clock that reaches it
  without a crossing and comes no later, outside the tree's first three
  levels and at most eight to a net; the rest are fed through a BUFx8 in
  the spine (section 2.4).
* The result link's port registers are brought to their mean; the AXI
  interface's are reported only, since chains that moved the core
  registers on AXI port paths onto the AXI mean left setup at SS at
  -385 ps.
* In mode shift, a chain of BUFx2 on each test mux input brings the ADC and
  AXI registers to the core registers' mean (flow/top/clock_shift.tcl).
* Hold is then repaired in mode func (SS, FF) and in mode shift (SS, FF).
  The shift sessions keep off every net of a path of mode func with less
  than 120 ps of setup slack at SS. Without that, their buffers on
  ``det_ready``'s path took setup at SS from -5.9 ps to -40.9 ps.

2.3 Trials on the seventh pass's placement
------------------------------------------

Each trial reran the tree stage from the seventh pass's placement in a
build folder of its own, and was read in sessions of one corner each with
placement parasitics on the stage's final database, unless the table says
otherwise.

===================================  ===========  ===========  ===========  ===========  ===========
Figure (ps)                          top-cts-43   top-cts-44   top-cts-45   top-cts-46   top-cts-47
===================================  ===========  ===========  ===========  ===========  ===========
setup, func, SS                      -32.1        -40.9        -11.4        -27.4 (a)    -22.0
hold, func, FF                       +10.3        -16.5        -16.5        +11.2 (a)    +4.4
hold, shift, SS                      not read     +18.6        +16.0        +15.8        +16.3
hold, shift, FF                      not read     +14.7        +14.7        +13.8        +5.4
ADC / AXI registers in shift, SS     260 / 215    649 / 639    649 / 639    670 / 680    708 / 721
hold cells, func SS + FF             1,222+2,573  1,007+2,627  1,007+2,627  1,300+3,017  1,391+5,173
===================================  ===========  ===========  ===========  ===========  ===========

(a) as the flow's own session printed it after the functional hold
sessions, before the shift sessions.

``top-cts-43`` is the seventh pass's own tree stage. ``top-cts-44`` adds
the shift chains, the shift hold sessions and the BUFx8 group drivers.
``top-cts-45`` reruns its shift sessions kept off the near-critical nets
of mode func. ``top-cts-46`` also puts the last cell of every chain at its
pin, which made the core's groups later (target 685.7 ps against
657.3 ps), so that is kept for tile pins only. ``top-cts-47`` adds the
divider at the root, the AXI balance, the spine feeds and the tile's
latency read from its view: the AXI groups lie at 705.3 to 713.1 ps
against the core's 648.1 to 748.4 ps, the AXI port registers within
10.7 ps and the result link's within 15.6 ps at SS. Its functional hold
session at SS stopped at -45.4 ps on a scan input behind the divider,
which the session at FF then repaired; it added about twice the hold
cells of the earlier trials, and that cost is open. Its worst setup path
is ``det_ready`` into the result queue (-22.0 ps).

The global route of ``top-cts-46`` still left the 152 units on
``clknet_4_15_0_core_clk`` (``top-grt-21``), and the stage's overflow
gate stopped it, as it must. That of ``top-cts-47`` left 193 units, 89 of
them on the same net, now on a horizontal run at y 162 um just north of
the spine between x 113 and 163 um, and the rest on M4 and M6 in the
spine (``top-grt-22``). The spine feeds moved the net's crossing from the
middle of the tile to the spine's edge, where the spine's horizontal
tracks were full. Open: the spine carries the tree's horizontal runs as
well as the 430 to 620 signal nets of review row C2.

2.4 Tree loads across a tile
----------------------------

Feeding every crossing load through the spine put the tree's horizontal
runs into the spine's full tracks (``top-grt-22``). Moving each such load
onto a reachable tree net instead left no overflow, but loaded the tree's
trunk (13 leaf buffers onto one first-level net) and made the core's
groups 60 ps later (``top-cts-48``, ``top-grt-23``). With the first three
levels excluded and at most eight moved loads a net, 39 loads move and 9
go through the spine, and the global route again leaves no overflow
(``top-cts-49``, ``top-grt-24``).

===================================  ============  ============  ============
Figure                               top-cts-47    top-cts-48    top-cts-49
===================================  ============  ============  ============
loads moved / spine buffers          0 / 22        67 / 3        39 / 9
core groups, SS (ps)                 648 to 748    714 to 809    696 to 791
func hold cells at FF                5,173         6,200         5,479
global route overflow                193           0             0
setup at SS at the gate (ps)         not read      -145.0        -176.7
===================================  ============  ============  ============

Both routes without overflow stopped at the gate's setup floor, worst on
the path from the result queue's drop flag to the AXI drop counter, which
crosses the die from core_clk into axi_clk in one core period with the
AXI registers now on the core's target. A repair of the global route in
sessions of one corner each (flow/top/route_repair.tcl, with incremental
reroutes) took ``top-grt-23`` from -145.0 to -36.6 ps at SS (TNS -19.8 to
-0.2 ns); the session at FF then took hold from -67.5 to -18.5 ps with
3,537 cells and did not repair every end within the margin
(``top-grt-repair-1``). The repair is part of the route stage at this
commit; it has not run inside a full pass.

3. Flow settings
================

The first pass's relaxations are replaced as given in the following
table; each value has its reason beside it in flow/top/config.mk.

=================================  ==============  =========================================================
Setting                            Value           Reason
=================================  ==============  =========================================================
``TOP_GRT_OVERFLOW_MAX``           1000 to 0       detailed routing starts only from a route without overflow
setup floor at global route        -500 to -60 ps  read at SS alone with global route parasitics; the ECO
                                                   rounds recovered 67 ps on the seventh pass
hold floor at global route         -500 to -40 ps  read at FF alone; the ECO rounds took -32.0 ps to +15.0 ps
``SKIP_INCREMENTAL_REPAIR``        kept at 1       the stage's repair runs with both corners loaded, whose
                                                   fast-corner hold of the divided clocks reads 352 ps low
=================================  ==============  =========================================================

The route is repaired in sessions of one corner each after the stage
(flow/top/route_repair.tcl, setup to a 10 ps margin at SS, hold at FF),
and the floors are then read by flow/top/route_gate.tcl, also one corner
a session. The gate stopped the seventh pass's own global
route, which reads -117.5 ps at SS, and both trials above stopped at the
overflow bound.

The ECO rounds still route the whole top again (review row C9). Their
incremental form was not written in this pass.

4. The tile's views at the boundary
===================================

The tile's views were characterized with an ideal edge at every input,
while the top delivered 30 to 109 ps at the tiles' clock pins and up to
324 ps at their data pins at SS (``bc_valid`` of column 3). The views are
now characterized at 40 ps on the clock and 150 ps on the data inputs,
and each input pin of a view carries that edge rate as its
``max_transition``, so that the top's repair and the sign-off's electrical
check hold the top to it. On the signed-off tile the slow view's latest
clock tree path grows from 257.1 to 266.9 ps and the clock to output of
``res_valid`` by 10.8 ps. The boundary is also closed against flat timing,
which reads the tiles' own cells and the top's real edges.

5. Eighth pass
==============

The eighth pass starts from the RTL with the AXI reset fix, the tile of the
36 x 65 um notch (runs/tile/outline.rst) with its views characterized at
the edges the top must deliver, and the grid placed from the columns'
geometry (runs/top/ir.rst). It placed at -23.3 ps at SS (``top-place-34``,
against -41.6 ps for the seventh pass), and its tree stage, with
``top-cts-47``'s balance, ended with setup at SS 0.0 ps after the
balance's repair and hold in mode shift +15.4 ps at SS and +8.9 ps at FF
(``top-cts-50``).

Its global route stopped in the router's pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_column\[0\].g_row\[1\].u_tile/bc_chip[0] (acq_tile).
   [ERROR DRT-0073] No access point for g_column\[0\].g_row\[0\].u_tile/bc_chip[0] (acq_tile).
   [ERROR DRT-0073] No access point for g_column\[1\].g_row\[1\].u_tile/bc_chip[0] (acq_tile).

The pin is the westmost of the tile's spine edge, 1 um from the tile's
corner, now 56 nm wide. Pin access alone (the ``pin_access`` command on the
tree stage's database, or on a DEF of it read with the abstract) reproduced
it in a minute, and the following variants were read. None of them clears
it (``top-grt-25``). The last variant ran on the DEF, without the extra
tracks that columns 1 and 2 had on the old tile. Sections 5.1 and 5.2 give
the cause and the fix.

=============================================================  ==============================================
Variant                                                        Pins without access
=============================================================  ==============================================
as built                                                       bc_chip[0] of columns 0 to 2
every supply wire of the top removed                           the same
an extra M5 track through the pin's centre                     bc_chip[0] of columns 0 to 3
the tile's obstructions from 0.997 um, as in the old tile      the same as built
``-min_access_points 1``, or vias in the pin on M5 and M6      the same as built
bc_chip[0] narrowed to 24 nm in a copy of the abstract         bc_chip[10] of column 0, bc_chip[0] of 1 and 2
=============================================================  ==============================================

5.1 Cause
---------

Two rules of the kit's M5 and one obstruction of the abstract leave the
pin without an access point. M5 carries ``LEF58_RECTONLY``. The router's
checker (``checkMetalShape_rectOnly`` in its design-rule checker) marks
every concave corner of a net's merged metal that fixed metal does not
cover. A top wire of the layer's 24 nm width that ends on the 56 nm pin
joins it in an L or a T, so every planar access on M5 fails, in every
column and for every pin. The other access is a via up to M6 inside the
pin, and the abstract's M6 obstruction covers the pin. That obstruction is
real, because the tile's own router reaches each pin from M6 with a VIA56
in the pin and a short M6 bar of the same net (at y 143.872 um for 135
pins, at y 143.936 um for 8). The old abstract's 24 nm pins passed only
where a top track ran through their centre (columns 0 and 3), since the
wire then continues the pin as one rectangle. Off that track the layer's
``LEF58_RIGHTWAYONGRIDONLY`` allows no planar access from an off-track
point, which is why columns 1 and 2 needed extra tracks.

Two features of the report hid this. The router stops an instance at its
first pin without an access point, in the order of the abstract's pins, so
bc_chip[0] was named although each of the 143 pins fails on its own net
alone. Pin access is
also solved once for each class of instances with the same orientation
and the same offsets to the M5 and M6 tracks. Columns 0 and 3 lie 300 um
apart, a whole number of M5 tracks, so column 3 was never tried on its
own. Placed alone, a tile in column 3 fails in the same way. The router's
debug group (``set_debug_level DRT pin_access 1``) printed only the
following line, without a reason.

.. code-block:: text

   [DEBUG DRT-pin_access] Access point generation for g_column\[0\].g_row\[0\].u_tile/bc_chip[0] did not meet :
   [ERROR DRT-0073] No access point for g_column\[0\].g_row\[0\].u_tile/bc_chip[0] (acq_tile).

On a tile alone the same line ends in "At least 3 sparse access points".
``detailed_route_debug -pa -pa_markers`` printed no marker in batch, since
the router reports its pin access markers through the GUI only. The
reasons above therefore come from the router's source and from the
variants below.

The cause was isolated with the eight tiles alone at their places, with
the top's tracks and without any other cell or wire, which reproduces the
error in under a second. Column 3 was also run alone. The variants for
bc_chip[0] are given in the following table, with the router's count of
valid planar and via access points in column 0 where pin access
completed. The rows marked as copies ran on a copy of the abstract or of
the kit's technology LEF made for the test only.

===================================================================  =================  ==================
Variant                                                              Columns failing    Planar / via
===================================================================  =================  ==================
abstract as built (56 nm pins, M5 and M6 obstructions)               0 to 3             none
copy without the M5 obstruction                                      0 to 3             none
copy without the M6 obstruction                                      none               0 / 4
copy with the M6 obstruction ending at y 143.6 um                    none               0 / 4
copy without M6 obstruction, pin 24 nm on the tile's track           none               3 / 2
copy without M6 obstruction, pin 25 or 120 nm wide                   none               0 / 6
old abstract (24 nm pins on the tile's tracks)                       1 and 2            3 / 0
kit's technology without RECTONLY on M5 (copy), abstract as built    none               3 / 0
===================================================================  =================  ==================

5.2 Fix
-------

The abstract now gives each pin its M6 bar as a second shape
(flow/tile/abstract.tcl). The bar is read from the tile's routed database
as the net's M6 within the pin's height that starts over the pin. It is
32 nm high and 142 to 526 nm long (0.901 to 1.043 um for bc_chip[0]). The top reaches it with a VIA67 from M7, which it owns over
the tile, and an M7 track crosses every bar in every column because the
bar is longer than two M7 pitches. The via's M6 enclosure lies inside the
bar, so the landing stays one rectangle. The obstructions
and the M5 pin are unchanged. The step stops with FLW-0976 when a pin has
no such bar. It did so on a copy of the tile's database with bc_chip[0]
moved 2 um east.

.. code-block:: text

   [INFO FLW-0978] 143 pins carry their M6 landing.
   [ERROR FLW-0976] Pin bc_chip[0] has no M6 of its net over it.

The slow view was rebuilt from the routed tile with the new step, and its
Liberty file is identical to the one in use. The reproduction and the
tiles-alone runs with the rebuilt abstract are compared in the following
table.

=================================================================  =========================  ===========================
Run                                                                Abstract as built          Abstract with M6 landings
=================================================================  =========================  ===========================
pin access on the tree stage's DEF, no extra tracks                DRT-0073, columns 0 to 2   complete, 0 pins without access
each of the 8 tile places alone, all 143 pins on nets              DRT-0073 in all 8          complete in all 8
detailed route, tiles alone, 100 nets across the spine             not reached                0 violations
=================================================================  =========================  ===========================

The full reproduction ended as follows, where 298 of the macro access
points are planar and 4,232 use a via.

.. code-block:: text

   #macroValidPlanarAp    = 298
   #macroValidViaAp       = 4232
   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.

Most routed test nets land on the bars with a VIA67 and an M7 stub of
0.256 um to the spine. Two reach bc_chip[0]'s bar on M6 through the tile's
empty margin west of its obstruction (x below 0.901 um), and none ends on
an M5 pin.

5.3 Effects and open items
--------------------------

The abstract pin now holds metal outside the tile's pin shape. The bar is
the tile's own metal of the same net, so a flat extraction joins the top's
via to the port's net, but a check that the top touches the tile only at
its labelled pin shapes would see the bar as internal metal. The top's
metal at each pin is a VIA67 inside the bar and an M7 stub above the
tile. The rest of the tile's M6 stays obstructed, so the top gains no M6
over the tile. The bar follows the tile's routing, and a re-route or ECO
that moves a pin's own via off M6 stops the view step instead of writing
a pin that the top cannot reach. The extra tracks of
flow/top/tile_pin_tracks.tcl add none for 56 nm pins, and the reproduction
ran without them.

The eighth pass was not rerun with the new abstract, so its global and
detailed route, the top's DRC near the pins and LVS with the bars were not
run. The fast and typical sessions end before the abstract step, so they
were not rerun. The detailed route above ran on the tiles alone, without
the top's cells, grid or straps, whereas pin access was also run on the
full tree-stage DEF with the grid.

5.4 The eighth pass with the landings
-------------------------------------

With the M6 landings in the tile's abstract the eighth pass was run again
from synthesis. Pin access then passed in every column. The placement
read -228.3 ps at SS after detailed placement on one path through x1
cells (``top-place-35``; the resizer's repair had left 0.0 ps), and the
tree stage, now with the moved tree loads, ended at 0.0 ps at SS with hold
met in both modes at both corners (``top-cts-53``). Its global route
stopped at the overflow gate:

.. code-block:: text

   [ERROR FLW-0994] Global route leaves 268 overflow units in 268 gcells, over 0.

All 268 units are horizontal, on M2, on three signal nets (``net4433``,
``net4458``, ``net4488``) whose long-wire repair buffers the placement's
repair put low in the taller cavities (y 79 to 98 um), so that their
routes run straight over the arms of the tiles of columns 1 and 2, where
the top has no horizontal layer (``top-grt-29``). The tree's own crossings
are handled (section 2.4); these repair buffers are not. Open.

5.5 The tile's pin strip
------------------------

The landings of section 5.2 put metal of the tile outside its pins into
the abstract's pins. The tile is now routed with M6, and M5 between its
pins, kept out of a strip along the spine edge, and its abstract opens M5
and M6 over that strip down to 40 nm below the pins, after a query of the
routed wires finds no metal of those layers there but the pins' own
(``tile-final-7``, runs/tile/signoff.rst, section 6). Pin access at the top
then passes in every column with the pins alone (``tile-pa-3``), and the
landings are taken out of the abstract step. The eighth pass's runs above
used the landings; the top has not yet been placed or routed on the new
abstract.

5.6 The eighth pass on the rebuilt tile
---------------------------------------

The eighth pass ran again from synthesis on the tile of ``tile-final-7``
(runs/tile/signoff.rst, section 6), whose pin strip the abstract opens to
the top's router. Its global route at first stopped at the overflow gate
with 268 units on three nets whose repair buffers stand low in the
cavities (section 5.4). Such a net has no path across the tile's arm,
since the top has no horizontal layer over a tile, and the router reaches
the detour through the spine only after several rounds of widening: ten
rounds left 268 units (``top-grt-29``), twelve left none (``top-grt-30``),
and the stage now allows the platform's thirty (commit d29dead). With
them the route ended without overflow after 16 extra rounds, and the gate
read setup at SS -36.9 ps (TNS -2,014.8 ps) and hold at FF +5.0 ps after
the one-corner route repair (``top-grt-31``).

The detailed route ended at 332 violations after its six iterations
(``top-route-10``), about 150 of them where channel 2 meets the spine at
the spine's centre, the place where the detector, the AXI block, the
window reader and column 2's result nets meet. The two ECO rounds then
read as follows.

=====================================  ==============  ==============
Figure                                 top-eco-18      top-eco-19
=====================================  ==============  ==============
setup at SS before the round (ps)      -106.1          -62.8
setup at SS after the round (ps)       -58.7           -0.2
hold at FF after the round (ps)        +15.0           +15.0
global route overflow of the reroute   527             540
router violations after the reroute    109             115
=====================================  ==============  ==============

The sign-off run of that layout (``top-signoff-9``,
``signoff run signoff/top.toml -j 4``) reads the classes of section 1 as
follows.

==========================  ==================================  ==================================
Class                       Seventh pass (top-signoff-8)        Eighth pass (top-signoff-9)
==========================  ==================================  ==================================
setup, func, SS             -36.7 ps, 5 ends                    -33.6 ps, 47 ends (column 2's reduction)
scan_out setup, func, SS    -57.7 ps, 3 ends                    -53.4 ps, 3 ends
hold, func, FF              -2.2 ps, 2 ends                     -14.3 ps, 4 ends
hold, shift                 -383.2 ps at SS, 893 ends           +8.3 ps at SS; -29.6 ps at FF, 33 ends
port skew, axi_clk, SS      118.8 ps (limit 88.9)               met (62.1 ps, the worse of both clocks)
clock slew, TT              106.7 ps, 539 pins (limit 60)       126.3 ps, one pin (the AXI divider)
slew, SS                    53 pins, worst 443.4 ps             78 pins, worst 382.5 ps
IR drop VDD / VSS           4.99% / 9.06% (limit 1.9%)          1.73% / 1.57%: passes
router markers              not reached                         157
LVS                         not reached                         1 short
DRC (beyond stock blocks)   not reached                         12 markers
==========================  ==================================  ==================================

Clock structure (section 2), hold in mode shift at SS and the grid
(runs/top/ir.rst) now pass. The drop check reads:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.21e-02 V
   Percentage drop  : 1.73 %
   Net              : VSS
   Worstcase IR drop: 1.10e-02 V
   Percentage drop  : 1.57 %

The routing class has one cause. Both ECO rounds route the whole top again
(section 3), and their global route kept ten congestion rounds with the
overflow allowed, the route stage's settings before commit d29dead:

.. code-block:: text

   Total          7987530        647719            8.11%             3 /  1 / 540
   [WARNING GRT-0115] Global routing finished with congestion.

The detailed router then took five nets from the channels into the
cavities straight across the tiles of columns 1 and 2 on M6, over the
tiles' obstructions and supply pins: 97 of its 115 violations, 128 of the
sign-off's M6 shorts, the LVS short and all 12 DRC markers (10 of
M6.AUX.3, 2 of V6.S.1-2-3). An example is ``net4472``, from a long-wire
buffer at (200.0, 79.4) um in channel 2 to one at (265.4, 89.4) um in
column 2's south cavity, routed at y 34 um across the tile's arm. The
ECO's global route now takes the stage's thirty rounds and stops on any
overflow (commit 41b7d79); section 5.7 gives its run.

The sign-off's ``rtl`` check, which the sixth pass's runs passed, reports
one difference in its 64 random runs:

.. code-block:: text

   fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_clocks.axi_reset_n in cycle 0

Its registers, clocks, resets and outputs items pass, and the gate-level
bench passes all 24 items on the same netlist. The cause is a pair of
duplicate registers, ``u_clocks.axi_pipe1_q`` and
``u_axi_regs.reset_ending_q``, which the check's optimised read of the RTL
merges into one while the netlist keeps two flops; the clock tree is not
involved (runs/top/rtl_random.rst, ``top-rtl-1`` to ``top-rtl-10``). The
item stands in ``signoff/pending`` as a tool item, and
``make check-rtl-duplicates`` stands in for it.

5.7 The ECO's route without overflow
------------------------------------

Both ECO rounds were run again on the same detailed route
(``top-route-10``) with the ECO's global route at thirty congestion rounds
and stopping on any overflow (commit 41b7d79). The timing sessions of the
first round made the same changes as before; the second round's sessions
read the new route.

======================================  ==============  ==============  ==============  ==============
Figure                                  top-eco-18      top-eco-20      top-eco-19      top-eco-21
======================================  ==============  ==============  ==============  ==============
round                                   first           first           second          second
setup at SS after the round (ps)        -58.7           -58.7           -0.2            -30.6
hold at FF after the round (ps)         +15.0           +15.0           +15.0           +15.0
global route overflow                   527             0               540             0
router violations after ten iterations  109             14              115             11
M6 shorts (over the tiles)              86              none            97              none
======================================  ==============  ==============  ==============  ==============

The second round's route of ``top-eco-21`` leaves 11 markers, none across
a tile: 6 of M3 spacing where spine wires end at the top edge of a south
tile (y 144.0 um) in columns 0, 1 and 3, 2 of M2 spacing beside column 3's
bank, 1 of M4 spacing at column 0's tile edge and 2 of M3 spacing against
VSS in the channels. The router's count fell from 42 to 16 to 11 in its
last three iterations:

.. code-block:: text

   Metal Spacing  net:g_column[1].result_total[7]  inst:g_column[1].g_row[0].u_tile  (160.272, 144.000) M3
   Metal Spacing  inst:g_column[3].u_bank/u_sram   net:u_detector/_00408_            (386.728, 136.998) M2
   Metal Spacing  net:net4653  net:VSS                                               (201.636, 157.157) M3

The sign-off run of this layout (``top-signoff-10``) was ended by the
kernel's out-of-memory killer after 14 minutes, while the tile ECO's
sign-off and the own checks' flat timing ran beside it; the checks that
it had reported stand, and the checks that read the new route were run
again alone (``top-signoff-11``, ``--only clocks,lvs,routing,ir,rtl,gatesim``).

==========================  ==================================  ==================================
Class                       top-signoff-9 (top-eco-19)          top-signoff-10 and -11 (top-eco-21)
==========================  ==================================  ==================================
setup, func, SS             -33.6 ps, 47 ends                   -62.5 ps, 29 ends (drop_q to drop_count_q)
scan_out setup, func, SS    -53.4 ps, 3 ends                    -84.6 ps, 5 ends
hold, func, FF              -14.3 ps, 4 ends                    -5.7 ps, 73 ends (det_ready to used_q)
hold, shift, FF             -29.6 ps, 33 ends                   -33.8 ps, 48 ends (sample FIFO)
slew, SS                    78 pins, worst 382.5 ps             89 pins, worst 507.8 ps (wire4474/A)
clock slew, TT              126.3 ps, one pin                   125.8 ps, the same pin
router markers              157                                 11, no short
LVS                         1 short                             passes
DRC (beyond stock blocks)   12 markers                          not run
IR drop VDD / VSS           1.73% / 1.57%                       1.73% / 1.56%
rtl, random runs            1 difference                        the same difference
==========================  ==================================  ==================================

The corrected route clears LVS and all shorts, and leaves the 11 spacing
markers above. Timing moved with the new route: the second round's
sessions read -30.6 ps at SS before the route, sign-off -62.5 ps after it
(review row C9). The worst setup path is the result queue's drop flag into
the AXI block's drop counter, the class of the long BUFx3 chain named at
the global route (``top-grt-31``); the scan outputs' worst start is in the
code generator. Neither was worked on in this pass.

5.8 Third ECO round: threshold swaps
------------------------------------

The three flavours of an ASAP7 cell share one footprint and one pin layout,
so a swap between them moves no wire. The third round
(``flow/top/eco_vt.tcl``) changes only flavours on the second round's route,
in sessions of one corner and one mode, and writes the swaps into that
database without routing again. Its sessions therefore read the same wires
as sign-off. On the unchanged route they read setup at SS -79.1 ps, hold at
FF -4.5 ps in mode func and -33.8 ps in mode shift, where sign-off had read
-84.6, -5.7 and -33.8 ps (``top-signoff-10``).

Each step works on the failing paths of its own corner and mode:

* Setup at SS: every data cell of a path under 10 ps goes to SLVT, if the
  cell keeps 20 ps of hold at FF in both modes. The drivers of nets over the
  320 ps slew limit go to SLVT under the same guard.
* Hold at FF, in mode func and then in mode shift: on each path under 10 ps
  the data cell with the most setup slack at SS is slowed to RVT, if it keeps
  25 ps of setup there and its edge stays under 250 ps.
* Setup at SS again: a slowed cell on a path that now fails takes its first
  master back and is kept out of the next hold step.

The first version also slowed the buffers of the test clock chains
(``flow/top/clock_shift.tcl``) while hold in mode shift improved at FF.
Sign-off then read hold in mode shift at SS -75.3 ps on the paths from core
registers into the ADC domain, where it had read +8.3 ps
(``top-eco-22``, ``top-signoff-12``, stopped once its timing reports were
read). The chains are left alone since.

The second version (``top-eco-23``) leaves the chains as the tree stage
built them, repairs hold to 10 ps instead of 5 ps, and reads mode shift
at SS, TT and FF. The following table gives each version's own figures
beside its sign-off run's. The sessions and sign-off now read the same
wires, so the gap that row C9 names shrinks to 4.5 ps of setup and
2.7 ps of hold in mode func, and to nothing in mode shift.

=====================================  ============  ==============  ============  ==============
Figure                                 top-eco-22    top-signoff-12  top-eco-23    top-signoff-13
=====================================  ============  ==============  ============  ==============
setup, func, SS (ps)                   -59.7         -65.2           -59.7         -64.2
ends under 0, setup, func, SS          3             3               3             3
hold, func, FF (ps)                    +4.3          -0.8            +4.4          +1.7
hold, shift, SS (ps)                   not read      -75.3           +23.1         +23.1
hold, shift, TT (ps)                   not read      -13.5           +16.9         +16.9
hold, shift, FF (ps)                   +4.3          -7.0            -14.3         -14.3
pins over 320 ps of slew, SS           48            48              48            48
swaps written                          394                           880
=====================================  ============  ==============  ============  ==============

``top-signoff-12`` was stopped by hand after 40 minutes once its timing
reports had been read; ``top-signoff-13`` ran to its end (1 h 30 min,
``--record``). Its only failed check is the DRC's pending row, under
which nothing fails any more: the deck's 258 rules leave markers in the
stock classes alone, so the row is removed. The checks that stay open
are routing, slack, clocks, electrical and the three tool items.

5.9 Classes left open
---------------------

For each class below the work done on it, the cause that the last run's
reports name, and a remedy are given with the runs that show them. The
remedies were not tried in this pass, since each starts ahead of the
route that the ECO rounds keep.

``scan_out`` setup at SS, -65.1 ps on 3 ends (``top-signoff-14``).
   Worked on: setup repair in the flow's stages and in the ECO's second
   round with its route (-84.6 ps, ``top-signoff-10``), and the third
   round's swaps, which leave every data cell of these paths SLVT
   (-64.2 ps, ``top-signoff-13``). The output budget is the result link's 355 ps, derived in
   the constraints, and is not relaxed. Cause, from the
   path of ``scan_out[10]`` at SS: its launching register in the code
   generator sits at the end of the gated ``rotate_clk`` branch, 679 ps
   after the clock edge, and its output crosses the die through seven
   long-wire buffers, 525 ps, to the port. Remedy: stitch each chain so
   that its last register lies near its port, at scan insertion.

Hold in mode shift at FF, -8.3 ps on 3 ends (``top-signoff-14``).
   Worked on: chains of small buffers on the test mux inputs balanced at
   SS (-33.8 ps, ``top-signoff-10``), those chains slowed in the ECO's
   third round (hold at SS then -75.3 ps, ``top-signoff-12``), the data
   cells slowed (-14.3 ps on 18 ends, ``top-signoff-13``), and the
   capturing registers' balance chains sped up with the ADC domain's root
   slowed (-8.3 ps on 3 ends, section 5.10): ``read_entry_q[11]`` and
   ``[9]``, and the input ``det_ready`` into the result queue's
   ``used_q[1]`` (-7.2 ps), whose budget counts from the core's mean
   arrival. Cause, from the path into
   ``u_sample_fifo/read_entry_q[11]``: the ADC domain's clock passes 19
   BUFx2 cells of its chain and reaches the launching register at
   309 ps at FF, the core tree's BUFx8 and BUFx12 cells and their wires
   reach the capturing register at 440 ps; the chain's delay shrinks
   more from SS to FF than the tree's. Every data cell on the path is RVT
   already, and the capturing register's leaf also clocks the register
   from which the port budgets count. Remedy: take the ADC domain's test
   clock from a tree net of the core at the same depth, or build its
   chain from the tree's own cells, so that both track across corners,
   at the tree stage.

Slew at SS, 48 pins over their limits (``top-signoff-14``).
   Worked on: the flow's repair at each stage, the ECO's first two
   rounds with their routes (89 pins, ``top-signoff-10``), and the third
   round's 22 long-net drivers taken to SLVT (48 pins). Cause, from the
   slew report at SS: 22 input pins of cells in column 1's reduction
   (up to 335.7 ps), 13 in the window reader, the long-wire buffers
   ``wire4474`` (486.3 ps at its input) and ``wire4471``, a scan input of
   the code generator (432.5 ps), and six tile pins over the tile view's
   own limits: core_clk of the four tiles of columns 1 and 2 at 57.7 to
   70.6 ps against 40 ps, and two bc_chip pins of tile g_column[0].g_row[0]
   at 160 ps against 150 ps. Remedy: buffers on those nets, which needs a
   route of its own, and tile clock pins fed like those of columns 0
   and 3.

Clock slew at TT, 125.7 ps on one pin (``top-signoff-14``).
   The AXI divider's clock pin sits on the core_clk port net, where the
   tree stage joins it so that the AXI domain starts at the root
   (section 2.2, ``top-cts-47``). Remedy: drive it from a buffer of the
   tree's root.

Router markers, 11 (``top-signoff-14``).
   Given in section 5.7; the third round moves no wire.

The three tool items (rtl, placement, macros) were tried again with
signoff 1.6d in ``top-signoff-13`` and ``top-signoff-14`` and still read
as their rows say.

5.10 Hold in mode shift at the clock
------------------------------------

After ``top-signoff-13`` hold in mode shift at FF missed on 18 ends, all
from the ADC domain into core registers of the sample FIFO, and every data
cell on those paths was RVT already. The path into
``u_sample_fifo/read_entry_q[11]`` shows the cause: in mode shift the ADC
domain takes core_clk through its test clock chain of 19 BUFx2 cells and
reaches the launching register at 303 ps at FF, while the core tree and
the tree stage's balance chain ``balance_113`` reach the capturing
register at 440 ps. The chain's delay is cell delay and the tree's partly
wire delay, so the ADC domain comes earlier against the core at FF than at
SS.

The third round therefore gains a first step, CLOCK, which swaps the
clock buffers that ``flow/top/eco_vt_clock.txt`` lists before the data
steps run: the balance chains and leaf buffers of the capturing core
registers to SLVT, so that they capture earlier, and the ADC domain's two
root buffers to RVT, so that the whole domain launches later in both modes
and keeps its own skew. The list was found in sessions of one corner and
mode on ``top-eco-23``'s database (each about a minute):

=================================================  ==========  ==========  ==========  ==========
Clock buffers swapped on top-eco-23's swaps        shift FF    shift SS    func FF     func SS
                                                   hold (ps)   hold (ps)   hold (ps)   setup (ps)
=================================================  ==========  ==========  ==========  ==========
none                                               -14.3       +23.1       +4.4        -59.7
balance chains 97, 98, 99, 100 and 113 to SLVT     -6.4        +22.3       +2.8        -59.7
and their leaf buffers                             -4.6        +17.5       +1.2        -59.7
and the ADC domain's leaf buffers 2, 4, 12 to RVT  -1.9        +17.5       +1.2        -59.7
the ADC root's two buffers instead of its leaves   +1.2        +5.3        +1.2        -59.7
=================================================  ==========  ==========  ==========  ==========

With that list the round (``top-eco-24``) read hold in mode shift +1.3 ps
at FF, +5.3 ps at SS and +13.2 ps at TT, but setup at TT fell from 0.0 to
-9.1 ps on ``scan_out[10]``. The leaf ``balance_145_1`` also clocks
``g_column[0].u_reduce/column_peak[0]``, the register nearest the core's
mean arrival, from which the constraints count every core_clk port's
budget; the swap moved that reference 13 ps earlier at TT. The committed
list leaves chain ``balance_113`` and its leaf alone (``top-eco-25``):
hold in mode shift reads -8.3 ps on 2 ends at FF (``read_entry_q[9]`` and
``[11]``, captured on that leaf), +5.3 ps at SS and +16.9 ps at TT, hold
in mode func +4.4 ps at FF, and setup 0.0 ps at TT and -59.7 ps at SS on
the scan outputs as before.

Its sign-off run (``top-signoff-14``, 1 h 36 min) agrees with the
sessions in mode shift: -8.3 ps at FF on ``read_entry_q[11]`` and ``[9]``,
and one end more, the input ``det_ready`` into ``used_q[1]`` at -7.2 ps,
whose budget counts from the core's mean arrival as sign-off measures it
over all corners; +5.3 ps at SS. In mode func it reads hold +1.4 ps at FF
(the same input), setup -65.1 ps at SS and +3.6 ps at TT on the scan
outputs. No check fails: DRC, LVS, IR drop, the bench, gate-level
simulation and mutants pass, and the open checks are those of section 5.9.

6. Ninth pass: the remedies at their stages
===========================================

The ninth pass takes the remedies of section 5.9 into the stages where
their causes arise, and builds the top on the hot-spot ECO's tile
(``mk/tile_views.mk``, ``tile-eco-views``), whose views come from the ECO's
database one corner a session. Each change was first tried on the eighth
pass's databases, as below; the figures rest on placement parasitics.

6.1 Tree stage
--------------

Three changes, each in ``flow/top/clock_balance.tcl`` or
``flow/top/clock_shift.tcl``:

* The AXI divider's clock pin, on the port net 161 um from the port,
  is fed through three BUFx16f cells along its L (clock slew class).
* The last cell of a balance chain at a tile's clock pin is a BUFx16f
  instead of a BUFx4, as the last mile's is at the tiles of columns 0
  and 3 (the tile pins of the slew class).
* The ADC mux's test input taps the core tree (hold in mode shift at
  FF): a cell of the tree buffer's own master at the driver of a tree net
  within 40 um whose arrival lets the ADC domain's own tree end at the
  core's mean, then what is short in the same master at the mux. The AXI
  mux has no such net within reach (it would need one at 336 ps at SS,
  for an own tree of 530 ps through the balance's AXI chains), and keeps
  the BUFx2 chain from the root.

The balance and the shift step ran on the eighth pass's tree
(``4_1_cts.odb`` of ``top-cts-54``) outside the flow. The table gives,
in mode shift, each domain's mean register clock arrival less the core
registers' mean, at SS and FF; the drift from SS to FF is what the route
then magnifies.

==============================================  =============  =============  =============  =============
Tree stage (mode shift, placement parasitics)   ADC, SS (ps)   ADC, FF (ps)   AXI, SS (ps)   AXI, FF (ps)
==============================================  =============  =============  =============  =============
eighth pass, BUFx2 chains (top-cts-54)          -14.6          -25.4          -5.6           -12.0
trial, taps without a tap cell (top-cts-55)     -2.4           +5.9           +33.1          +18.8
trial, tap chains up to 86 um (top-cts-56)      -5.5           +5.4           +17.8          +3.7
committed rule (top-cts-57)                     -5.5           +5.4           -5.9           -24.1
==============================================  =============  =============  =============  =============

The ADC domain's drift from SS to FF turns from -10.8 ps to +5.4 - (-5.5)
= +10.9 ps: it now comes later at FF, which is the side on which its
paths into core registers missed. The AXI domain's drift reads -18.2 ps
on the committed rule's tree against -6.4 ps on the eighth pass's; the
chain is the same, and the balance before it is not (the divider's new
feed shortens the AXI root's chain). AXI paths met hold in mode shift in
``top-signoff-14``; the drift is a risk for the route, stated here.

At the tile pins the new last cell gives columns 1 and 2 the same slew
as columns 0 and 3 in the same session (about half of what the BUFx4
gave), and the divider's clock pin reads about a twentieth of its slew
on the port net.

6.2 Scan insertion
------------------

``flow/top/scan_stitch.tcl`` ends each chain on a core register of its
own next to its port, a free one where one stands within 30 um of the
nearest, and takes those 16 registers out of the east-to-west order
before it cuts the runs. The step across the die then lies between two
registers, with the whole period, instead of between a register and the
port's 355 ps budget. A placement of the eighth pass's floorplan with
this stitch (``top-place-37``, outside the flow) ends its chains on
registers of column 0's reduction 60 to 91 um from their ports, keeps 12
lockup latches, and reads 0.0 ps of setup at SS after detailed placement
(``top-place-36``: -15.9 ps).

6.3 Third ECO round
-------------------

The CLOCK step's list names the eighth pass's tree; for the ninth pass it
says ``none`` (``flow/top/eco_vt_clock.txt``), which the step now reads as
an explicit empty list.

6.4 First and second ECO rounds
-------------------------------

Both rounds' slew and load repair aims 10% under each limit
(``TOP_ECO_SLEW_MARGIN``), since each round routes the whole top again
after it and the eighth pass's second route left pins about 5% over
(section 5.9, slew class). Their detailed route may take sixteen
iterations instead of ten (``TOP_ECO_ROUTE_ITERATIONS``), since the
eighth pass's second round stopped while its count still fell (42, 16,
11; section 5.7). Neither was tried ahead of the ninth pass.

7. Not checked
==============

The trials of section 2 and of section 6 were not routed in detail;
their figures rest on placement or global route parasitics. Until the
ninth pass has been routed and signed off, the figures of section 5 are
the top's.
