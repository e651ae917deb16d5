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
``[frozen]`` table against the frozen ``6_final.odb`` (no cell, port, pin
or outline may change) and its own drop goal (section 3).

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
``eco_*``, and places and routes only those. A repair that changes nothing
passes the routed database on as it was read, because extraction drops the
router's patches from the session's database (section 4).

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

The frozen map peaks at 2.064 mV (0.295%, VSS). Pins above 1.548 mV lie in
31 windows of the grid, and the ECO puts a strap in each where the routed
wires leave a free M5 column. Four windows have none: VDD at (15.17, 37.53)
and (46.87, 88.29) um and VSS at (47.01, 88.56) and (9.77, 32.40) um, and
the worst pin left in them drops 1.892 mV. Added straps can only lower the
drop of other pins, and the netlist and the workload stay the same, so the
worst drop after the ECO must not exceed 1.892 mV, 0.271% of 0.70 V rounded
up. ``signoff/tile_eco.toml`` holds this as its ``[[goal]]`` on
``ir_drop_pct``, 8% below the frozen tile's 0.295%. The derivation also
takes each treated window's worst pin to fall below the bound, which
section 4 shows to be false where the strap's stacks miss the hot pin's
rail.

The goal was first written as 0.253% from the three windows whose straps
``tile-eco-4`` took out again (worst 1.766 mV), which overlooked the four
windows without a free column. It was corrected after ``tile-eco-5``, and
the measured 0.292% fails both. On the frozen tile's own figure (0.295%) it
fails too, which was read from that run's report and not run as a separate
check.


4. Result
=========

The straps-only ECO (``tile-eco-4``, 24 straps) went through the sign-off
configuration as ``tile-eco-5`` (``signoff run signoff/tile_eco.toml -j 4
--out build/tile/eco_signoff``). The run was stopped after 45 minutes, once
every layout and timing check had reported, to leave time for a run on the
corrected database. Its lines were::

    PASS  placement    4 of 4 items passed, 68 s
    FAIL  frozen       7 of 8 items passed, 307 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  lvs          6 of 7 items passed, 386 s
            fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 42.543 um, ...
    PASS  grid         7 of 7 items passed, 653 s
    PASS  slack        30 of 30 items passed, 995 s
    FAIL  routing      4 of 20 items passed, 2504 s
            fail rules/Corner_Spacing/M3: 2564 in .../routing/violations.txt: active_entries[11] and group[5].correlators/net2176 at 26.271 26.901 um, ...
    PASS  ir           2 of 2 items passed, 2709 s

The lock, design, size, structure, crossings, equiv, rtl, bench, coverage,
power, electrical, parasitics, corners, clocks, sdc, constrained and
exceptions checks passed as well. The drc, gatesim, mutants, goals and
record checks had not reported. The routing failures (3,400 corner spacing
markers between signal nets, none at a new strap) and the 5 M2 pieces
missing from the GDS have one cause: the repair session extracted the
layout and then wrote its database, and extraction drops the router's
patches. ``f325111`` passes the routed database on unextracted when the
repair changes nothing. The fill came back in exactly the same places, so
the ``FILLER_*`` exception matched nothing and was removed.

The drop maps of that run, drawn by ``make ir-map-tile-eco`` from its
voltage files, are shown below. The run ended before its report, so the
figures are the map script's own reading of the files, which matched the
report exactly on the frozen tile.

.. figure:: eco_after_vdd.png
   :width: 45%

   VDD drop after the ECO (tile-eco-5, 24 straps).

.. figure:: eco_after_vss.png
   :width: 45%

   VSS drop after the ECO (tile-eco-5, 24 straps).

The worst drop of each rail before and after is given in the following
table.

====  =======================  =======================  ======
Rail  Before (tile-signoff-6)  After (tile-eco-5)       Change
====  =======================  =======================  ======
VDD   1.936 mV, 0.277%         1.910 mV, 0.273%         -1.3%
VSS   2.064 mV, 0.295%         2.047 mV, 0.292%         -0.8%
====  =======================  =======================  ======

The worst drop of the level is 0.292%, so the goal of 0.271% is not met.
The spots change as the following table shows (the worst within 3 um of
each spot, the whole list in ``make eco-hot-spots``).

====  ====  ==============  ====================  ======  =====  =======
Spot  Rail  Place (um)      Region                Before  After  Change
====  ====  ==============  ====================  ======  =====  =======
19    VSS   (19.76, 13.50)  body below the arm    2.064   2.047  -0.8%
1     VDD   (63.56, 58.59)  body below the notch  1.936   1.084  -44.0%
20    VSS   (74.74, 89.64)  body below the notch  1.929   1.427  -26.0%
2     VDD   (19.76, 13.23)  body below the arm    1.910   1.910  0.0%
3     VDD   (15.17, 37.53)  body below the arm    1.892   1.888  -0.2%
4     VDD   (9.77, 32.13)   body below the arm    1.882   1.880  -0.1%
5     VDD   (14.74, 67.77)  body below the arm    1.838   1.231  -33.0%
7     VDD   (46.87, 88.29)  notch corner          1.769   1.769  0.0%
9     VDD   (58.75, 89.37)  notch corner          1.765   1.765  0.0%
23    VSS   (47.01, 88.56)  notch corner          1.719   1.719  0.0%
10    VDD   (5.24, 140.13)  arm                   1.719   1.343  -21.9%
22    VSS   (5.24, 139.86)  arm                   1.732   1.415  -18.3%
====  ====  ==============  ====================  ======  =====  =======

At 10 of the 31 spots the drop fell by 7 to 44%. At the others it hardly
moved, and that includes the two worst spots, both on the pair of clock
buffers of group 2 at (19.8, 13.4) um, and the notch corner, whose windows
got no strap. The drop of a spot is mostly the rail between the hot cell and
the nearest stack, so a strap helps only with a stack on the hot cell's own
rail. The routed M3 and M4 wires left the strap of group 2's window free
stacks on 2 of its 11 rails, and the choice, which counted a stack near the
hot pin double but did not require one, most likely put them on other
rails. Clearing the hot spot there needs either a stack on that rail, with
the wires in its way routed again, or the clock buffers spread, and both
need a detailed route, which stopped on this tile.

The ECO changes no cell: an own comparison of the two databases found all
94,081 instances with the same master, place and orientation. Timing is
that of the frozen tile within 0.1 ps at SS, by the flow's extracted
report (setup 9.8 ps at SS, hold 1.9 ps at FF against 5.1 ps), and by
sign-off's slack check, which passed in every mode at both corners.

The corrected database (``tile-eco-8``, ``f325111``, 27 straps) was run
through the checks that had failed and the timing checks,
``signoff run signoff/tile_eco.toml --only
frozen,placement,grid,routing,lvs,parasitics,corners,slack,electrical -j 4
--out build/tile/eco_signoff_fixed``. Its result was::

    PASS  frozen       7 of 7 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  slack        30 of 30 items passed, 305 s
    PASS  routing      5 of 5 items passed, 406 s
    SIGNOFF PARTIAL tile_eco (not signed off): 9 passed; not run: lock, design, ...

A second run on it, ``--only power,ir,goals --out
build/tile/eco_signoff_ir`` (``tile-eco-9``), measured the drop with the
same 17.7 mW::

    fail ir_drop_pct: 0.29243 (at most 0.253)
    drop/VSS: 0.29243 % (at most 0.5), 2.05 mV at clkbuf_0_group[2].correlators/array_clk (19.764, 13.5)
    drop/VDD: 0.27286 % (at most 0.5), 1.91 mV at clkbuf_0_group[2].correlators/array_clk (19.764, 13.23)

That run had read the goal before its correction, and its goals check also
reports the area goal as unmeasured, because placement was not in the run.
The three straps that the fix kept change the worst drop by less than
0.001%, since the worst pins stay at group 2's clock buffers.

Every frozen item reads "0 changes". The router finds no violation, and the
signal wiring is the frozen tile's (438,453 vias and 160,840 um of wire in
both). Setup is +9.7 ps at SS and hold +6.6 ps at FF in mode func (+9.8
and +6.7 ps on the frozen tile), and the shift mode's setup is +3,232 ps.
The following table sets the three databases side by side.

========================  ==============  ===============  ================
Figure                    tile-signoff-6  tile-eco-5       tile-eco-8
========================  ==============  ===============  ================
straps added              0               24               27
setup, func SS            +9.8 ps         pass             +9.7 ps
hold, func FF             +6.7 ps         pass             +6.6 ps
router violations         0               3,400            0
GDS against database      0 missing       5 M2 missing     0 missing
worst drop                0.295%          0.292%           0.292%
========================  ==============  ===============  ================


On the rebuilt tile (``tile-final-6``, notch 36 x 65 um, inner corner at
(52, 79) um) the same scripts ran without change. Its map (``tile-signoff-7``)
peaks at 3.907 mV on VSS (0.558%, over the 0.5% limit) on the two clock
buffers of group 3 at (19.5, 52.8) um, and the notch corner holds 9 clock
drivers within 3 um of (43.4, 89.9) um. With the drivers moved
(``tile-eco-6``) the hot pair was split and 11 drivers near the inner
corner were spread, but the route stopped on DRT-1231 in its first pass on
another pin. Without them (``tile-eco-7``) one strap with 2 stacks was
added beside the pair, and its drop was not measured.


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

* The goal is not met: the worst drop after the ECO is 0.292% against
  0.271% (``tile-eco-5``).
* ``tile-eco-5`` was stopped before its drc, gatesim, mutants, goals and
  record checks reported, and it has no report. The record check would have
  failed in any case, because ``runs/signoff.csv`` holds no row for
  ``tile_eco`` until a run with ``--record``.
* The corrected database (``tile-eco-8``, 27 straps) has no whole sign-off
  run: its drc, gatesim, function and remaining timing checks were not run
  on it, and its maps were not drawn.
* The drivers of the clock tree were not moved in the signed-off ECO, so
  the clusters near the notch (section 2) and at the hot spots stay. The
  script moves them with ``ECO_MOVE_CLOCK=1``, but the detailed route of
  their nets stopped on DRT-1231 on both tiles (``tile-eco-1`` to
  ``tile-eco-3``, ``tile-eco-6``).
* Three hot windows whose straps ``tile-eco-4`` took out again got one
  with the fix of ``7b4cc75`` (``tile-eco-8``), and four hot windows had no
  free M5 column in either (section 3).
* The ECO on the rebuilt tile (``tile-eco-7``) was not signed off: the
  rebuilt tile's own run (``tile-signoff-7``) fails its IR check, so the
  brief's condition for the rerun was not met, and one sign-off run at a
  time left no room for a second one. Its drop after the ECO is not known.
* The goal's check was not run on a bad input. The frozen tile's own
  figure, 0.295%, lies above its 0.271%.
* ``make signoff`` does not run this configuration: ``make
  signoff-tile-eco`` does, after ``make tile-eco``. The runs above were
  started by hand with the same command line, with the locked limits
  (which add the tile's area goal) copied into the working tree, since the
  branch's own copies predate them.
