=============================
Tile run record: hot-spot ECO
=============================

1. Design of the ECO
====================

The ECO works on a copy of the frozen, routed tile (``6_final.odb`` of the
tile's flow) as the flow variant ``eco`` in the tile's own work folder, so
``make tile-final`` still rebuilds the frozen database unchanged. ``make
tile-eco`` runs ``eco/tile/eco.tcl`` in two OpenROAD sessions (4 threads)
and then the flow's own final report and GDS on the variant, which leave
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` under
``build/tile/orfs/results/asap7/tile/eco``. The sign-off configuration
``signoff/tile_eco.toml`` reads them, with the tile's limits, a
``[frozen]`` table against the frozen ``6_final.odb`` and its own drop goal
(section 2.2).

The first session reads the virus drop map of the frozen tile from its
sign-off run (``build/tile/signoff/ir``) and takes every pin above 0.75 of
the worst drop of either rail as hot. Everything below is found by query.

* Clock drivers (the tree's buffers and inverters that drive a net) closer
  than 2 um to each other form a cluster. Each cluster that holds a hot
  pin, or lies within 15 um of the notch's inner corner, is split between
  the strap pairs (a VDD strap and the VSS strap 192 nm beside it) on
  either side. A lone driver whose own pin is hot goes to the nearer pair.
  A driver moves in its own row by whole multiples of 108 nm (the site and
  the M1 pitch), onto sites that are free once the fillers and decaps are
  out, with none of its access points within reach of the pair's stacks,
  and only when it lands at least 0.5 um nearer to a pair than it stood.
  Drivers are taken in name order, so every session makes the same moves.
* In each window of the grid (between two M5 straps and two M6 straps of
  one net) that holds a hot pin, one M5 strap is added, from M6 strap to
  M6 strap, with a copy of the grid's own via stack (VIA23, M3 pad, VIA34,
  VIA45) on each rail where it clears all routed signal wires and the
  routed tile's access points. Of the places in the window, one with a
  stack on the hot pin's own rail wins over any without, then the one with
  the most stacks.
* The moved drivers' nets are routed again (incremental global route,
  detailed route with the routed tile's access points). A route that stops
  on DRT-1231 at a pin the ECO never touched is run again with that pin's
  net routed too (``mk/eco.mk``, up to four sessions).

The second session extracts the layout, repairs failing setup paths by Vt
swaps and buffers and failing hold paths by buffers, names every new cell
``eco_*``, and places and routes only those. A repair that changes nothing
passes the routed database on as it was read, because extraction drops the
router's patches from the session's database.


2. Rebuilt tile
===============

2.1 Map before the ECO
----------------------

The frozen tile is ``tile-final-7``, signed off by ``tile-signoff-9``
(0.342%, SIGNOFF PASS). That run analyses the drop at the typical corner
(0.70 V) at the virus power of 18.29 mW, with each rail fed at its 27 M6
pin shapes. The maps are ``make ir-map-tile-eco`` (``scripts/ir_map.py`` on
the run's voltage files), and the spots are listed by ``make
eco-hot-spots`` (``eco/tile/hot_spots.py``).

.. figure:: eco_before_vdd.png
   :width: 45%

   VDD drop of the frozen tile under the virus (tile-signoff-9).

.. figure:: eco_before_vss.png
   :width: 45%

   VSS drop of the frozen tile under the virus (tile-signoff-9).

The map peaks at 2.391 mV on VSS at ``clkbuf_leaf_9_group[7].lane/bank_clk``
(86.51, 75.60) um, beside the core's east edge. Pins above 1.793 mV form 25
spots 3 um apart, and each has a clock driver within 3 um. Nearly all of
them are the roots of the correlator groups' gated trees, each a BUFx8
standing 2 to 3 um of rail from the nearest stack of its net.

2.2 Goal
--------

The rails of one net meet only at the M5 straps, so a hot pin is relieved
only by a new stack on its own rail or by moving the clock driver whose
current makes it hot nearer to a strap pair. The goal in
``signoff/tile_eco.toml`` is the worst pin of the frozen map that the ECO
relieves in neither way: VDD of ``clkbuf_0_group[4].correlators/array_clk``
at (20.52, 22.41) um, 2.208 mV, or 0.316% of 0.70 V rounded up, against the
frozen 0.342%. Routed M3 and M4 wires cover every stack position of that
rail between the straps at 17.77 and 23.17 um, and the row has no free
site nearer to either pair. The pins ranked above it in the frozen map
(2.212 to 2.221 mV) stand on the same rails as the two group roots that the
ECO moves, beside them.

The goal had been 0.310%, the worst pin of the three windows that get no
strap (2.168 mV), on the argument that added straps only lower the drop
elsewhere. That counted every window with a new strap as relieved, which
section 2.3 shows to be false.

2.3 Spreading without lone drivers (tile-eco-12, tile-eco-13)
-------------------------------------------------------------

``tile-eco-12`` (commit ``e56f714``) spread 13 clusters (29 drivers) and
routed 48 nets clean after one DRT-1231 restart. Its sign-off run,
``signoff run signoff/tile_eco.toml -j 4 --out build/tile/eco_signoff_2``
(``tile-eco-13``, signoff 1.6d), ended OPEN with 27 checks passed, 5 not
applicable, and ``goals`` and ``record`` open. Its report reads::

    ir_drop_pct: 0.33386 (at most 0.31)
    drop/VSS: 0.33386 % (at most 0.5), 2.34 mV at clkbuf_0_group[0].correlators/shadow_clk (19.98, 129.06)
    drop/VDD: 0.31386 % (at most 0.5), 2.2 mV at clkbuf_0_group[4].correlators/array_clk (20.52, 22.41)

Setup was +12.5 ps at SS and hold +4.9 ps at FF, with 0 router violations
and no DRC beyond the stock block. The worst pin is the group 0 shadow
root, a lone driver that the spreading left in place (2.333 mV before,
2.337 mV after). Its window got a VSS strap, but the session's log shows
one stack::

    eco: VSS strap at x 18.732 um, y 125.649 to 131.337 um, 1 stacks of 11 rails, for 2.333 mV at (19.980, 129.060) clkbuf_0_group[0].correlators/shadow_clk

The DEF places that stack at y = 125.82 um, six rails below the root's rail
at 129.06 um, so the root still drew its current through 2.4 um of rail to
the stack at x = 17.58 um. The group 3 array root (2.291 to 2.294 mV) had
the same fault, with its strap's two stacks on other rails. The spreading
itself also placed drivers at the first free site within 4.3 um of a pair,
which could be midway between pairs. The group 3 shadow driver
``clkbuf_4_9_0_group[3].correlators/shadow_clk`` went from 14.58 to
20.52 um, into a window with no VSS strap (1.525 to 2.080 mV), and three drivers from the notch cluster landed side
by side at x = 38 um, where VDD rose from 0.89 mV to 1.97 mV beside them
and read 2.10 mV at the drivers.

2.4 Fix
-------

``b2d1b24`` moves lone hot drivers as well, lets a driver move only when
it lands at least 0.5 um nearer to a pair, clears moves by the cells'
access points instead of their pin boxes (the BUFx8 output pin spans
most of the cell, so the old rule kept its centre at least 0.38 um from a
pair), and prefers a strap position with a stack on the hot pin's own rail. No window
of the map offers such a stack, so the straps come out as before.
``186a601`` takes the drivers in name order: two sessions on the same
database had moved 27 and 28 drivers in different clusters.

Before the route, the choice was checked on databases written by the first
session with its route left out, by a scratch OpenROAD drop analysis with
the sign-off run's per-instance power and the pins as sources. It is not
kept in the repository and is not a sign-off figure. On ``tile-eco-12``'s
database it read the sign-off figures exactly (2.337 mV VSS, 2.197 mV VDD).
The following table gives its reading of the worst pins on the final
script's database (26 drivers moved, 23 straps, 42 nets to route).

==============================================  ====  ===========  ===========
Pin                                             Rail  tile-eco-13  estimate
==============================================  ====  ===========  ===========
``clkbuf_0_group[0].correlators/shadow_clk``    VSS   2.337 mV     1.502 mV
``clkbuf_0_group[3].correlators/array_clk``     VSS   2.294 mV     2.009 mV
``clkbuf_0_group[4].correlators/array_clk``     VDD   2.197 mV     2.196 mV
``clkbuf_0_group[5].correlators/array_clk``     VDD   2.186 mV     1.492 mV
worst of the level                              both  0.3339%      0.3137%
==============================================  ====  ===========  ===========

Moving the group 0 and group 3 roots alone onto their pairs read 1.530 and
1.675 mV on a trial database.

2.5 Result (tile-eco-16, tile-eco-17)
-------------------------------------

``make tile-eco`` at ``2dc76bc`` (``tile-eco-16``) moved 26 drivers, added
23 straps and routed 43 nets. The first route session stopped on DRT-1231
at ``group[7].lane/bank[216]/SE``, as in ``tile-eco-12``, and the second
ended clean after 37 minutes (409, 145, 141, 4, 1, 1 and 0 violations). The
repair added nothing::

    eco: 13 clock clusters spread, 6 lone hot drivers, 26 drivers moved
    eco: 23 straps added, 0 taken out again
    eco: before repair, setup 10.4 ps at slow, hold 4.6 ps at fast, 26.9 ps at slow
    eco: 0 cells added, 0 swapped to another Vt

Its sign-off run (``tile-eco-17``) left out the RTL, bench and netlist
checks to finish in time: ``signoff run signoff/tile_eco.toml --only
frozen,placement,grid,routing,power,ir,goals,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc
-j 4 --out build/tile/eco_signoff_3``. Every check passed but ``goals``,
which failed only on the pending row that it no longer needs::

    PASS  frozen       8 of 8 items passed, 136 s
    PASS  routing      5 of 5 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1288 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row tile_eco:goals:*: remove the row
    SIGNOFF FAIL tile_eco (not signed off): 14 passed; failed: goals; not run: lock, design, ...

The drop read::

    drop/VSS: 0.30471 % (at most 0.5), 2.13 mV at clkbuf_0_group[4].correlators/array_clk (20.52, 22.14)
    drop/VDD: 0.31514 % (at most 0.5), 2.21 mV at clkbuf_0_group[4].correlators/array_clk (20.52, 22.41)
    ir_drop_pct: 0.31514 (at most 0.316)

.. figure:: eco_after_vdd.png
   :width: 45%

   VDD drop after the ECO (tile-eco-17).

.. figure:: eco_after_vss.png
   :width: 45%

   VSS drop after the ECO (tile-eco-17).

The worst drop of each rail is given in the following table, as the map
script reads the voltage files (it agrees with each run's report).

====  ==========================  ==========================  ==========================
Rail  Frozen (tile-signoff-9)     First ECO (tile-eco-13)     ECO (tile-eco-17)
====  ==========================  ==========================  ==========================
VDD   2.236 mV, 0.3194%           2.197 mV, 0.3139%           2.206 mV, 0.3151%
VSS   2.391 mV, 0.3416%           2.337 mV, 0.3339%           2.133 mV, 0.3047%
====  ==========================  ==========================  ==========================

The hot spots of the frozen map change as the following table shows (the
worst pin within 3 um of each, from ``make eco-hot-spots``).

====  ====  ==============  ====================  ======  ===========  ===========
Spot  Rail  Place (um)      Region                Before  tile-eco-13  tile-eco-17
====  ====  ==============  ====================  ======  ===========  ===========
12    VSS   (86.51, 75.60)  body below the notch  2.391   1.416        1.416
13    VSS   (19.98, 129.06) arm                   2.333   2.337        1.501
14    VSS   (16.25, 52.92)  body below the arm    2.291   2.294        2.007
1     VDD   (16.36, 52.65)  body below the arm    2.236   2.150        1.458
2     VDD   (20.11, 129.33) arm                   2.212   2.163        1.385
3     VDD   (20.52, 22.41)  body below the arm    2.208   2.197        2.206
4     VDD   (14.58, 56.43)  body below the arm    2.183   1.037        1.480
15    VSS   (25.33, 90.18)  arm                   2.181   2.169        1.476
5     VDD   (43.42, 89.91)  notch corner          2.168   1.689        1.955
7     VDD   (25.33, 89.91)  arm                   2.144   2.186        1.515
16    VSS   (20.52, 22.14)  body below the arm    2.147   2.124        2.133
22    VSS   (20.52, 56.70)  body below the arm    1.904   2.080        1.506
20    VSS   (43.42, 90.18)  notch corner          1.919   1.672        1.661
====  ====  ==============  ====================  ======  ===========  ===========

The worst pin is now the group 4 array root, the one spot the goal leaves
unrelieved, 0.2 mV below its frozen figure. At the notch corner VDD is
0.27 mV worse than in ``tile-eco-13``, because the ordered script moves
fewer of that cluster's drivers (the move must gain 0.5 um), and still
1.955 mV against 2.168 mV frozen.

The following table sets the databases side by side.

========================  ==============  ===============  ===============
Figure                    tile-signoff-9  tile-eco-13      tile-eco-17
========================  ==============  ===============  ===============
drivers moved             0               29               26
straps added              0               22               23
setup, func SS            +10.1 ps        +12.5 ps         +10.4 ps
hold, func FF             +9.5 ps         +4.9 ps          +4.6 ps
router violations         0               0                0
virus power               18.29 mW        18.29 mW         18.30 mW
worst drop                0.342%          0.334%           0.315%
goal                      none            0.310%, fail     0.316%, pass
========================  ==============  ===============  ===============

The frozen check counts 26 moved cells and 126 rerouted nets, all within
``frozen.except``. Clock skew is 47.2 ps and clock slew 34.0 ps.

2.6 Sign-off (tile-eco-18, tile-eco-19)
---------------------------------------

A whole run with ``--record`` (``tile-eco-18``) passed 28 checks, goals
among them, and failed only ``record``, whose pending row the recorded
figures made stale. With that row removed, a second whole run on the same
database gives SIGNOFF PASS:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its figures are those of ``tile-eco-17``: drop 2.206 mV (0.3151%) against
the goal of 0.316% and the frozen tile's 0.342%, setup +10.4 ps at SS,
hold +4.6 ps at FF, no router violation, no DRC marker beyond the stock
block's, and mutants, gate-level simulation, equivalence and the RTL
comparison passing on the ECO's netlist.


3. First frozen tile (history)
==============================

The ECO was first written for ``tile-final-5`` (signed off by
``tile-signoff-6``, 2.064 mV or 0.295% on VSS at the group 2 array root).
Its goal, 0.271%, came from the four hot windows without a free M5 column
(worst 1.892 mV). The runs on that tile are given in the following table.

==========  =======  ============================================  ==============================================
Run         Commit   ECO                                           Outcome
==========  =======  ============================================  ==============================================
tile-eco-1  92d063a  30 straps, 90 drivers moved, 1,120 nets       route stopped on DRT-1231 in its third pass
tile-eco-2  be53da6  30 straps, 57 drivers, kept access points     the same DRT-1231
tile-eco-3  3b51ea6  9 straps clear of all wires, 57 drivers       the same DRT-1231
tile-eco-4  2b62523  24 straps, no driver moved, no route          routed database, 0.292% (tile-eco-5)
tile-eco-8  f325111  27 straps, database passed on unextracted     9 layout and timing checks pass (PARTIAL)
tile-eco-9  091a916  tile-eco-8's power, ir and goals              0.29243% VSS against 0.271%, FAIL
==========  =======  ============================================  ==============================================

``tile-eco-5`` showed that extraction in the repair session dropped the
router's patches (3,400 corner spacing markers, 5 M2 pieces missing from
the GDS), which ``f325111`` fixed. The drop of that tile hardly moved
(2.064 to 2.047 mV), because the straps of the two worst windows had no
stack on the roots' rails. The route of moved drivers stopped on DRT-1231
in all three attempts, and the rebuilt tile (section 2) replaced this one.


3.1 The ECO over the virus window
---------------------------------

The limits now take power over the virus's replay cycles alone, and the
ECO's edit reads the frozen tile's map of that window (``tile-signoff-10``,
peak 2.409 mV against 2.391 mV before). Its run on the rebuilt tile
(``tile-eco-20``) printed::

    eco: worst drop 2.409 mV, hot above 1.807 mV
    eco: 14 clock clusters spread, 6 lone hot drivers, 31 drivers moved
    eco: 24 straps added, 0 taken out again

Five drivers of group 2's gated trees, below the threshold on the old map,
are now hot and moved, and one strap more was added. The route stopped in
its first round on DRT-1231 as before and finished in its second with 0
violations. The sign-off run (``tile-eco-21``) failed two checks. The
``frozen`` check found the five new moves, which the configuration did not
list; they are listed now. The ECO's own goal failed::

    fail ir_drop_pct: 0.32214 (at most 0.316)
    drop/VDD 0.32214 % (at most 0.5), 2.26 mV at clkbuf_0_group[4].correlators/array_clk (20.52, 22.41)

That pin is the one that the goal was set on, the worst that neither a
stack on its own rail nor a move can relieve (``signoff/tile_eco.toml``).
It read 2.208 mV on the old map and reads 2.258 mV on the map of the
window, and the ECO leaves it at 2.255 mV. The goal stays as set and the
miss stands in ``signoff/pending`` with this cause. The tile's limit of
0.5% is met with 0.322%, against 0.344% before the ECO.
With the corrected list the whole run (``tile-eco-22``, 38 min) ended::

    SIGNOFF OPEN tile_eco (not signed off): 27 passed; open: goals

with power 18.94 mW, setup +10.4 ps at SS and hold +4.6 ps at FF.

4. Not run or not met
=====================

* The route of this ECO holds 13.8 GB, independent of its thread count (a
  one-thread trial had reached 8.1 GB at about 15% of the first pass).
  ``tile-eco-14`` was stopped by an own guard when the machine's free
  memory fell to 3 GB, and ``tile-eco-16`` ran once memory was free.
* The group 4 array root keeps 2.206 mV. A stack on its rail needs the M3
  and M4 wires over the rail routed again, which the ECO does not do.
* No top layout has yet been built on the ECO's tile, whose views and GDS
  the top's flow now reads.
* The drop is static, at typical power, with the window banks' 3 mW an
  estimate that enters only at the top. The estimates of section 2.4 are
  not sign-off figures.
