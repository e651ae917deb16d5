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
``[frozen]`` table against the frozen ``6_final.odb`` (only fill may
change) and its own drop goal (section 3).

The first session reads the virus drop map of the frozen tile from its
sign-off run (``build/tile/signoff/ir/VDD.voltage.csv`` and
``VSS.voltage.csv``) and takes every pin above 0.75 of the worst drop of
either rail as hot. Everything below is found by query.

* In each window of the grid (between two M5 straps and two M6 straps of
  one net) that holds a hot pin, one M5 strap is added near the hottest
  pin, from M6 strap to M6 strap, with the grid's own M5 to M6 via at both
  ends. On each rail of the net that it crosses it gets a copy of the
  grid's own stack (VIA23, M3 pad, VIA34, VIA45). The strap keeps the
  grid's track phase (144 nm, the common multiple of the M3 and M5
  pitches). The strap and every stack must clear all routed signal wires
  (by 20 nm on M2, 40 nm on M3 and M4, 50 nm on M5 and M6) and the routed
  tile's access points, so that no routed net has to move. Of the places
  in the window the one with the most free stacks wins, a stack on a rail
  within 1.1 um of the hot pin counting double. A window with no free M5
  column gets no strap.
* With ``ECO_MOVE_CLOCK=1``, clock drivers (the tree's buffers and
  inverters that drive a net) closer than 2 um to each other form a
  cluster. Each cluster that holds a hot pin, or lies within 15 um of the
  notch's inner corner, is split between the strap pairs on either side. A
  driver moves in its own row by whole multiples of 108 nm (the site and
  the M1 pitch) onto free sites, with its pins clear of the pair's stacks,
  and its nets are routed again (incremental global route, detailed route
  with the routed tile's access points). This is off by default, because
  that route stopped on this tile (section 5).

The second session extracts the layout, repairs failing setup paths by Vt
swaps and buffers and failing hold paths by buffers, names every new cell
``eco_*``, and places and routes only those. The rows are filled again.

2. The frozen tile's maps
=========================

The frozen tile is ``tile-final-5``, signed off by ``tile-signoff-6``. That
run analyses the drop at the typical corner (0.70 V) at the virus power of
17.7 mW, with each rail fed at its 27 M6 pin shapes. The window banks' 3 mW
enters only at the top and is an estimate there. The maps are the project's
own ``make ir-map-tile-eco`` (``scripts/ir_map.py`` on the sign-off run's
voltage files, the same drawing as ``make ir-map-tile``), and the spots are
listed by ``make eco-hot-spots`` (``eco/tile/hot_spots.py``), which reads
the same files and the DEF.

.. figure:: eco_before_vdd.png
   :width: 45%

   VDD drop of the frozen tile under the virus (tile-signoff-6).

.. figure:: eco_before_vss.png
   :width: 45%

   VSS drop of the frozen tile under the virus (tile-signoff-6).

The L is split into four regions for the tables: the notch's inner corner
(within 15 um of (52, 98) um), the arm beside the notch (above y = 98 um),
and the body below the arm and below the notch. A clock driver counts for a
spot when its centre lies within 3 um. The worst drop of each region is
given in the following table.

=====================  ============  ============  ==========  =============
Region                 VDD (mV)      VSS (mV)      Place (um)  Clock drivers
=====================  ============  ============  ==========  =============
arm                    1.719         1.732         (5.2, 140)  1
notch corner           1.769         1.719         (46.9, 88)  4
body below the arm     1.910         2.064         (19.8, 14)  3
body below the notch   1.936         1.929         (63.6, 59)  3
=====================  ============  ============  ==========  =============

Pins above 0.75 of the worst drop (1.548 mV) form 31 spots 3 um apart: 16
in the body below the arm, 7 below the notch, 5 in the arm and 3 at the
notch corner. Every spot has a clock driver within 3 um, and 29 of the 31
have two or more. The worst spots
are given in the following table (the whole list is in the report).

====  ====  ==============  ====================  =======  =====  ===============================================
Spot  Rail  Place (um)      Region                mV       Clock  Instance
====  ====  ==============  ====================  =======  =====  ===============================================
19    VSS   (19.76, 13.50)  body below the arm    2.064    3      clkbuf_0_group[2].correlators/array_clk
1     VDD   (63.56, 58.59)  body below the notch  1.936    3      clkbuf_leaf_3_group[3].lane/bank_clk
20    VSS   (74.74, 89.64)  body below the notch  1.929    2      clkbuf_leaf_3_group[7].lane/bank_clk
2     VDD   (19.76, 13.23)  body below the arm    1.910    3      clkbuf_0_group[2].correlators/array_clk
3     VDD   (15.17, 37.53)  body below the arm    1.892    8      FILLER_135_260
4     VDD   (9.77, 32.13)   body below the arm    1.882    2      clkbuf_4_3__f_group[5].correlators/shadow_clk
7     VDD   (46.87, 88.29)  notch corner          1.769    4      clkbuf_3_6_0_core_clk_regs
9     VDD   (58.75, 89.37)  notch corner          1.765    5      clkbuf_leaf_3_core_clk
23    VSS   (47.01, 88.56)  notch corner          1.719    4      FILLER_324_850
22    VSS   (5.24, 139.86)  arm                   1.732    1      input_stage/_416_
====  ====  ==============  ====================  =======  =====  ===============================================

The drop follows the clock buffers, which draw the largest current, and
peaks where one stands midway between two straps of its net, 2.7 um of rail
from either. The notch corner and the arm are not the hottest places of this
tile: the tree was already kept 8 um off the inner corner by the flow.


3. Target
=========

The frozen map peaks at 2.064 mV (0.295%, VSS). The ECO puts a strap in
every window with a pin above 1.548 mV where the routed wires leave a free
M5 column. On this tile three of 27 such windows got none (the two VDD
windows at (58.8, 89.4) and (67.4, 89.9) um and the VSS window at (63.6,
36.2) um), and the worst pin left in them drops 1.766 mV. Added straps can
only lower the drop of other pins, and the netlist and the workload stay
the same, so the worst drop after the ECO must not exceed 1.766 mV, 0.253%
of 0.70 V rounded up. ``signoff/tile_eco.toml`` holds this as its
``[[goal]]`` on ``ir_drop_pct``, which is 14% below the frozen tile's
0.295%. The goal was written before the ECO's sign-off run. On the frozen
tile's own figure (0.295%) it fails, which was read from that run's report
and not run as a separate check.


4. Result
=========

RESULTS_AFTER

5. Runs
=======

The sessions on the frozen tile are listed in the following table. Each
took the frozen ``6_final.odb`` afresh.

==========  =======  ============================================  =============================  ==========================
Run         Commit   ECO                                           Detailed route                 Outcome
==========  =======  ============================================  =============================  ==========================
tile-eco-1  92d063a  30 straps, 90 drivers moved, 1,120 nets       3,911 then 347 violations      stopped in the third pass
tile-eco-2  be53da6  30 straps, 57 drivers, kept access points,    3,834 then 328 violations      stopped in the third pass
                     980 nets
tile-eco-3  3b51ea6  9 straps clear of all wires, 57 drivers,      552 then 172 violations        stopped in the third pass
                     87 nets
tile-eco-4  2b62523  24 straps clear of all wires, no driver       none needed                    routed database, signed
                     moved, no net                                                                off as tile-eco-5
==========  =======  ============================================  =============================  ==========================

Two more sessions were stopped by hand before their route, because their
choice of places left only 2 and 3 straps (a clearance of 110 nm to any
signal pin, and a stack on at least half of the rails). The first three
sessions of the table stopped with the same line, on a pin 8 um or more from
every change::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin group\[3\].correlators/lane_value\[10\]$_DFFE_PP_/D does not have access point

The router routes a database that already holds wires incrementally for
its first three passes, and only the nets without wires are routed. In the
third pass its clip boundaries fall so that this pin lies in a clip while
its only access point lies outside it, and the pass stops as soon as a
marker near it puts its net into that clip. Computing the access points
afresh (``tile-eco-1``) and reusing the routed tile's (``tile-eco-2``,
``-no_pin_access``) both gave the same stop, and so did a change that moved
no routed net (``tile-eco-3``). Each attempt cost 45 to 50 minutes at 4
threads, most of it in the router's first two passes over the whole tile.
The clock drivers were therefore left in place (``ECO_MOVE_CLOCK=0``,
``tile-eco-4``), so that the ECO needs no route. Spreading the clusters
stays in the script, and runs on a tile whose route goes through.

``tile-eco-4`` ran the first session at commit ``2b62523`` and the second
with the repair margins of ``8257c92``. Its two sessions gave::

    eco: worst drop 2.064 mV, hot above 1.548 mV
    eco: 24 straps added, 3 taken out again
    eco: 0 nets routed again
    eco: before repair, setup 9.8 ps at slow, hold 1.9 ps at fast, 15.6 ps at slow
    eco: 0 cells added, 0 swapped to another Vt

Three of its 27 straps were taken out again, because the final check read
each via with its whole outline and the choice had read its layers one by
one. ``7b4cc75`` makes the choice read it as the final check does, so that
a chosen strap is kept. The database that was signed off is the one of
``2b62523``, with 24 straps. A first repair with 2 ps margins added one hold
buffer for a path at 1.9 ps, which would have needed a route, so the repair
now mends only failing paths.


6. Not run or not met
=====================

NOT_RUN
