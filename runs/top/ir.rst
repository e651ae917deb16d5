================================
Top run record: grid and IR drop
================================

1. Cause
========

The sign-off run of the seventh pass (``top-signoff-8``) analyses the drop
from the bumps at 182.0 mW and gives 4.99% on VDD and 9.06% on VSS, against
the specification's 1.9% for the top::

    Net              : VDD
    Total power      : 1.82e-01 W
    Worstcase IR drop: 3.49e-02 V
    Percentage drop  : 4.99 %

    Net              : VSS
    Worstcase IR drop: 6.34e-02 V
    Percentage drop  : 9.06 %

The worst VDD pins (``last_mile_7_1`` and ``last_mile_8_1`` at (211.2,
138.5) um) sit at the east end of cavity 1's rails. The M7 straps stood at
a uniform 10.8 um pitch from x = 2.0 um, so their pattern moved against the
100 um columns. At cavity 1 the last VDD strap west of the next tile stood
at x = 201.8 um, the rails ended at 211.95 um, and the strap at 212.6 um
lay over the tile, where the top has no rails. The rails' east ends were
fed from one side, 10.2 um away, although a VDD bump stands at (212, 150) um.

The worst VSS pin (``wire4572``, a BUFx12f at (264.6, 202.0) um) lies on a
row at the foot of a notch. That row's outer rail is 31 nm from the tile's
obstructions, and no via stack from the straps fits beside them, so the rail
was fed only from the channel, about 36 um east of the buffer. The drop rises
linearly along the rail, as for a cantilever that carries the buffer's
whole current.

2. Grid
=======

The M7 straps now stand in VDD-VSS pairs, each 0.544 um wide with 0.416 um
between them (1.504 um for a pair). Every pair stands at a set distance
from an edge of its column, and every edge is found in the database by
``flow/top/pdn.tcl``: the tiles' west edges and arm ends, the banks' east
edges and the ends of the spine's rows. Each pair is one stripe with the
column pitch, so every tile, cavity and channel sees the same straps. The
pairs of a column are given in the following table, with today's positions
from the tile's west edge.

==================================  =============  ===============================
Pair                                west edge      feeds
==================================  =============  ===============================
five over the arm, evenly spread    4.45 to 46.05  the tile's M6 pins
arm end plus 0.3 um                 52.30          west ends of the cavity's rows
two over the bank, in thirds        60.38, 68.46   the bank and the rows around it
spine rows' start plus 0.3 um       76.54          west ends of rows beside the bank
tile's east edge plus 0.3 um        88.30          west ends of the channel's rows
spine rows' end less 0.3 um         93.20          east ends of the spine's rows
next tile's west edge less 0.3 um   98.20          east ends of every other row
==================================  =============  ===============================

Every row end thus lies within 0.3 um of a pair of both nets, in the
channels, in the cavities, in the spine's rows and in the channel west of
column 0. The longest stretch of rail between two pairs is 10.3 um (from
the pair at 76.54 to the one at 88.30), fed at both ends, so no pin lies
more than 5.2 um from a via stack. ``pdn.tcl`` stops the floorplan when a
row part has no whole pair over it.

The spine keeps its tracks free in two ways. Over the arms it has no rows
and so no via stacks, as before. In the cavities its rows now stop 5 um
short of the next tile and of the die's east edge (``flow/top/tapcell.tcl``),
where the spine's nets crowd onto the next arm and where 3,948 of the 3,962
violations of ``top-route-5`` lay. Those rows are fed from their two ends
(76.54 and 93.20) and by the channel's west pair (88.30), which is 6 stack
columns over 18.8 um of rows. The old grid had 4 columns there, the east one
4.5 um from the next tile. Should six columns not route, the channel's west
pair can go, which leaves four columns and raised the worst pin to 11.7 mV
in the trials (``top-ir-estimate-7``, section 5). ``pdn.tcl`` stops the floorplan when a row of
the spine reaches an east pair. A row whose outer rail lies within 0.1 um
of a tile's edge, as at the foot of today's notches, is removed, as the
lowest row at the die's edge had been (review row C8).

The die has 102 straps, which take 13.5% of M7's width and 17.8% of its
tracks (a track counts as taken within 72 nm of a strap), against 76
straps, 10.0% and 13.1% before. Over an arm, where the top's north-south
signals cross a tile, they take 10.5% of the width. M8 and M9, the tiles'
and banks' macro grids and their V6 cut pitches are unchanged, and the
ECO's respacing of the rail stacks' V6 arrays still applies.

The cuts take 466 um^2 of rows, 2.1% of the 22,065 um^2 of the seventh
pass's floorplan. They also drop the spine's rows of the channels west of
column 0 and east of column 3, which become shorter than the 11.4 um that a
row part must keep.

3. Estimate
===========

``scripts/ir_estimate.tcl`` runs OpenROAD's drop analysis on a placed or
final top in about four minutes. It replaces the database's grid with a
given grid script, gives every cell the power of a sign-off run's
``power/instances.tsv`` and every tile a set power, feeds VDD and VSS at the
bumps of ``signoff/top.toml`` and reports the worst pin of each region:
channel, cavity, the notch's foot row, spine and tile pins. A run on the
seventh pass's final top with the kept grid reads::

    EST_ODB=build/top/orfs/results/asap7/top/base/6_final.odb \
    EST_PDN=flow/top/pdn.tcl EST_ROW_CUT=5 EST_TOML=signoff/top.toml \
    EST_POWER=build/top/signoff/power/instances.tsv EST_OUT=build/top/estimate \
    openroad -no_init -threads 4 -exit scripts/ir_estimate.tcl

The script reads no Liberty file. The first run (``top-ir-estimate-1``)
read one, and the analysis then drew that file's default-activity power on
its buffers as well: a rail in cavity 1 fell by 1.56 V. With only the given
power, the analysis of the seventh pass's final top with its own grid
(``top-ir-estimate-2``) finds the same worst pin as the sign-off run in
every region. Its tiles take 19.2 mW each, which is what remains of the
sign-off run's 182.0 mW after the 28.5 mW of the top's cells and banks
(17.7 mW in the tile's own run). The calibration is given in the following
table, in millivolts.

===========  ======  =============  ========  =================
Region       net     top-signoff-8  estimate  estimate/sign-off
===========  ======  =============  ========  =================
channel      VDD     14.23          14.06     0.99
cavity       VDD     34.90          33.22     0.95
spine        VDD     19.88          18.14     0.91
tile pins    VDD     9.24           9.22      1.00
channel      VSS     11.93          11.77     0.99
cavity       VSS     23.07          21.69     0.94
notch foot   VSS     63.44          63.26     1.00
spine        VSS     14.90          13.34     0.90
tile pins    VSS     8.94           8.95      1.00
===========  ======  =============  ========  =================

The estimate therefore reads up to 10% low, and its figures below are read
with that margin.

For the new grid, the estimate cuts the rows of the seventh pass's final top
as ``tapcell.tcl`` now does, moves the 3,160 cells that stood in the cut
parts onto the nearest row that stays (west, or two rows into the cavity)
and gives the V6 arrays the ECO's 340 nm cut pitch. The moved cells pile up
at the ends of the spine's rows, which is harsher than a legal placement.

4. Before and after
===================

The worst pins of each region with the seventh pass's final cells are given
in the following table, in millivolts (``top-ir-estimate-2`` for the old
grid, ``top-ir-estimate-10`` for the new one).

===========  ======  =========  =========
Region       net     old grid   new grid
===========  ======  =========  =========
channel      VDD     14.06      5.17
cavity       VDD     33.22      9.25
notch foot   VDD     3.32       3.24
spine        VDD     18.14      7.32
tile pins    VDD     9.22       8.03
channel      VSS     11.77      4.77
cavity       VSS     21.69      9.00
notch foot   VSS     63.26      3.73
spine        VSS     13.34      8.97
tile pins    VSS     8.95       7.07
===========  ======  =========  =========

Only the channel's part of the notch's foot row remains in the new grid.
The worst pin falls from 33.22 to 9.25 mV on VDD (4.75% to 1.32%) and from
63.26 to 9.00 mV on VSS (9.04% to 1.29%). Read 10% higher for the calibration, the
new grid's worst is about 10.3 mV (1.47%), within the top's 13.3 mV. The
pins now worst lie between the arm's pair and the bank's first pair
(VDD, (268.4, 127.2) um) and beside the east pair (VSS, ``last_mile_3_1``
at (210.1, 138.8) um). The tile pins keep most of their drop, because it
is made in M8 and M9, which stay as they are.

The same comparison on placed databases, with the placement's cells only
and no clock tree, is given in the following table (``top-ir-estimate-11``
on the seventh pass's placement ``top-place-31``, ``top-ir-estimate-12`` on
the new grid's ``top-place-33``). 1,358 cells of the new placement, 0.6 mW,
carry names that the sign-off run does not know and take no power there.

===========  ======  =========  =========
Region       net     old grid   new grid
===========  ======  =========  =========
cavity       VDD     8.77       5.75
spine        VDD     7.58       6.35
tile pins    VDD     9.15       7.96
cavity       VSS     5.86       5.21
spine        VSS     7.07       5.96
tile pins    VSS     8.79       7.03
===========  ======  =========  =========

5. Trials
=========

Each idea was judged by the estimate on the final cells, with the tiles at
17.7 mW, before the calibration. The trials are given in the following
table, in millivolts (worst pins outside the notch's foot row).

====================  =====================================  ======  ======  ======  ======  ======
Run                   grid                                   pairs   cavity  spine   cavity  spine
                                                                     VDD     VDD     VSS     VSS
====================  =====================================  ======  ======  ======  ======  ======
top-ir-estimate-3     spine rows 2.4 um short, their pair    10      12.71   22.32   9.66    20.77
                      two thirds along
top-ir-estimate-4     spine rows 5 um short, pair at their   10      12.70   9.71    10.66   11.82
                      end
top-ir-estimate-5     as -4, channel's west pair, four       11      12.46   7.99    9.28    8.84
                      arm pairs
top-ir-estimate-6     as -4, channel's west pair             11      12.66   8.09    9.38    8.92
top-ir-estimate-7     as -4, two bank pairs in thirds        11      11.56   9.34    10.58   11.71
top-ir-estimate-8     as -6 and -7 (kept)                    12      9.14    7.28    8.84    8.82
top-ir-estimate-9     as -6 without the spine's end pair     10      12.72   21.33   9.88    20.86
====================  =====================================  ======  ======  ======  ======  ======

Four arm pairs instead of five raised the tiles' VSS pins from 6.59 to
8.61 mV (``top-ir-estimate-5``), so five stay. Without a pair at the spine
rows' end, the cells that the cut moves there drop 21 mV.

6. Flow
=======

The floorplan of the seventh pass's synthesis with the new scripts runs
through, and ``pdn.tcl``'s checks pass. On the seventh pass's own rows,
which still reach the next tile, it stops as it must (``top-grid-check-4``,
a session that reads that pass's tapcell stage and sources ``pdn.tcl``)::

    Error: pdnneg.tcl, 2 pdn.tcl: spine row ROW_534_0 reaches the east pair at 10.196 um

Two placements were made on the new floorplan. The first
(``top-place-32``) came from a form of ``pdn.tcl`` whose bank-side pair
stood 8 nm further west and read -8.0 ps at SS with ideal clocks (TNS
-8.0 ps). The second, from the committed scripts (``top-place-33``), reads
-73.1 ps (TNS -315.5 ps). ``top-place-31`` read -41.6 ps (TNS -197.7 ps),
so the grid's effect on placement timing is within the spread that such a
small change gives. The wire length is 2.7% longer (287,083 against
279,623 um). OpenROAD's connectivity check (``scripts/check_grid.tcl``)
passes on both placements (``top-grid-check-3``, ``top-grid-check-6``), on
the estimate's final top with the new grid (``top-grid-check-2``) and, as
``make check-top-grid``, on the tree that the flow's tree step builds on
the first placement (``top-grid-check-5`` on ``top-cts-51``).

The second placement went on through the tree stage as ``make top-cts``
runs it, on 4 threads (``top-cts-52``), and through the global route stage
(``top-grt-28``). Its figures are given in the following table beside the
seventh pass's (``top-cts-43``, ``top-grt-20``).

=====================================  =================  =================
Figure                                 seventh pass       new grid
=====================================  =================  =================
balance session, setup at SS           -28.7 ps           -29.4 ps
hold cells at SS, FF                   1,222, 2,573       1,553, 2,743
tree and hold sessions, setup at SS    -32.1 ps           -36.5 ps
tree and hold sessions, hold SS, FF    +11.0, +10.3 ps    +13.2, +11.1 ps
grid check on the tree                 passes             passes
global route overflow units            152                0
global route, setup SS / hold FF       -359.9 / -422.6    -368.3 / -410.8
=====================================  =================  =================

The grid check on that tree (``top-grid-check-7``) is the one that
``make top-cts`` runs.

The trial global route of ``flow/top/views.tcl`` (adjustment 0.25, three
congestion iterations) was run on both placements. Its figures are given in
the following table (``top-grt-26`` on ``top-place-31``, ``top-grt-27`` on
``top-place-33``).

==============================  ==========  ==========
Figure                          old grid    new grid
==============================  ==========  ==========
overflow units                  7,669       7,776
of them on M2, M4, M6           7,421       7,470
M3 and M5 resource              2,040,428   1,895,276
M7 resource                     608,071     535,993
M7 use                          1.2%        2.7%
nets over arm 2 (M2, M4, M6)    193, 156,   195, 155,
                                90          101
==============================  ==========  ==========

The straps and stacks take 7% of M3 and M5 and 12% of M7 from the router,
and the trial route's overflow rises by 1.4%. The stage's own route above
leaves none.

Detailed routing of that global route started on 4 threads
(``top-route-9``, the stage's settings). Its violations after each
iteration are given in the following table, beside the seventh pass's
(``top-route-8``, 12 threads) and the third pass's strap pairs at the
channel edges (``top-route-5``).

=========  =============  ============  ===========
Iteration  seventh pass   strap pairs   new grid
=========  =============  ============  ===========
0          11,758         15,856        13,049
1          1,889          7,498         2,454
2          1,519          6,727         2,194
=========  =============  ============  ===========

The new grid follows the passes that converged, not the strap pairs of the
third pass, though about 40% above the seventh pass after the second
iteration. The run was stopped there for lack of time.

The tile with the deeper notch was not yet built, so a copy of today's
abstract was given a notch 18 um deeper (obstructions and the M6 supply
pins above the new foot cut back to the arm) and floorplanned with the
seventh pass's synthesis. The first run (``top-notch-1``) showed a hazard
of the rows rather than of the straps: the grid makes no rails for a row
that lies wholly inside a tile's box, and the notch rows below the
channels' 60 um reach had neither rails nor via stacks (21 VDD rails
between 80 and 91 um in column 0, 2 in each of columns 1 to 3). The
channels now reach down to the notches' feet (``tapcell.tcl``), which
leaves today's rows as they were (3,504 rows, 21,599.3 um^2). With that, every
column has its 21 rails there, and the foot row's rail, 0.19 um from the
tile's obstructions, takes the via stacks of the four pairs over it
(``top-notch-2``). The pairs stand at the same distances from the queried
edges as in today's floorplan.

7. Sign-off
===========

The eighth pass, on the rebuilt tile with the 36 x 65 um notch, was routed
and signed off with this grid (``top-signoff-9``,
``signoff run signoff/top.toml -j 4``). Its drop check passes on both
rails under the virus, with the grid's connections whole:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   Worstcase IR drop: 1.21e-02 V
   Percentage drop  : 1.73 %
   [INFO PSM-0040] All shapes on net VSS are connected.
   Worstcase IR drop: 1.10e-02 V
   Percentage drop  : 1.57 %

against 1.9% at the top. The seventh pass's grid read 4.99% and 9.06%
(``top-signoff-8``). The estimate of section 4 (9.3 and 9.0 mV, read 10%
higher for its calibration) stays below the routed figures of 12.1 and
11.0 mV; the cause of that gap was not looked into. The sign-off's DRC run finds no marker of the grid's own
V6 and M7 spacing; its two V6 markers lie on signal nets routed across
the tiles (runs/top/closure.rst, section 5.6).

On the corrected route (``top-final-10``) the sign-off's drop reads the
same, 1.73% on VDD and 1.56% on VSS (``top-signoff-11``), and the own map
(``make ir-map-top`` on that run's voltage files, runs/top/ir_vdd.png and
runs/top/ir_vss.png) places the worst VDD pin at column 3's bank
(12.097 mV at (378.4, 150.2) um, where the bank's 3 mW is an estimate) and
the worst VSS pin at a hold buffer in the spine beside channel 2
(10.907 mV at (197.1, 146.9) um). With the tiles' own 0.342% the split of
2.4% holds.

The third ECO round moves no wire. On its layout (``top-final-14``) the
sign-off's drop and the own maps, written again from that run's voltage
files, read the same pins and figures (``top-signoff-14``,
``top-checks-12``). Those figures were taken over the whole virus run.

Over the virus window, 3,622 to 21,400 ns of the bench's run, on the
ninth pass's layout of the present RTL (``top-final-16``), the sign-off
reads 194.54 mW and passes its drop check on both rails
(``top-signoff-16``):

.. code-block:: text

   Total power      : 1.95e-01 W
   Worstcase IR drop: 1.21e-02 V
   Percentage drop  : 1.73 %
   Worstcase IR drop: 1.09e-02 V
   Percentage drop  : 1.55 %

The own maps on that run's voltage files (``make ir-map-top``, run
``top-checks-13``, runs/top/ir_vdd.png and runs/top/ir_vss.png) place the
worst VDD pin at column 3's bank (12.141 mV, 1.7344%, at (378.4, 150.2)
um) and the worst VSS pin at column 0's bank (10.872 mV, 1.5531%, at
(78.3, 149.8) um); both banks' power is the 3 mW estimate. At the tiles'
pins the top drops 1.2653% on VDD, and with the ECO tile's own 0.3221%
the worst path from a bump to a tile cell is 1.5874%. The split holds:
the top uses 1.7344% of its 1.9% and the tile 0.344% of its 0.5%
(0.322% after the ECO, ``tile-eco-22``), 2.08% at most of the 2.4%
at virus power. Against the whole run on the earlier layout the
top's power rose from 187.48 to 194.54 mW (3.8%) while the worst VDD
drop stayed at 1.73% and VSS fell from 1.56 to 1.55%; the layouts differ,
so the two figures do not isolate the window's effect.

8. Not run
==========

The deeper notch was tried first on a copy of the abstract, through the
floorplan alone (section 6); the figures of section 7 are those of the
rebuilt tile. The gap between the estimate and the sign-off's figure was
not analysed.

The window's figures of the top were measured on ``top-final-16``, whose
layout fails sign-off on shorts at column 1's south tile
(runs/top/closure.rst, section 6.7); a repair of those wires would not
move the grid or the cells. The earlier layouts were not measured over
the window.
