===================================
Top run record: floorplan check
===================================

1. Check
========

CI makes the top's floorplan database (``make top-floorplan``, through the
floorplan's macro, tap and grid steps) on the abstract of the placed tile and
holds it to the floorplan and scan targets with ``make check-top-floorplan``
(``scripts/check_floorplan.tcl``). Every object is found in the database by
query, and the routing layer is read from the flow's settings. The check
holds the top to the targets in the following table.

==============================  ===================================================
Target                          Read from
==============================  ===================================================
tile origins on the bump pitch  each tile's own origin against the bump origin,
                                whose x is the westmost M9 VDD strap and whose y
                                is the die's south edge, in 50 um steps; every M9
                                strap under a bump column of its rail
rows mirrored across the spine  south row R0, north row MX, each north tile the
                                mirror image of the south tile of its column
spine and channels              spine at most 12 um high in every column, its
                                centre line on a 25 um bump line, every channel
                                (the west and east ones too) at most 12 um wide
window banks                    R0, centred on the spine, clear of every tile's
                                L, pin edge in the column's notch facing the end
                                of the arm
pin sides                       ADC, core and test ports west across the spine,
                                AXI ports south in the channel beside cavity 0,
                                result ports east between cavity 3's notch floors
routing layers                  ``MAX_ROUTING_LAYER`` of the top's settings is M7,
                                no signal pin or signal wire above M7, no signal
                                special wire on M8 or M9, both supplies strapped
                                on M7, M8 and M9
scan                            every flop a scan flop but the synchronizer first
                                stages and the reset synchronizers, each of the
                                16 chains traced from ``scan_in`` to ``scan_out``
                                through one tile chain per column from west to
                                east in one row, all 64 tile chains used once;
                                once stitched, every top scan flop on one chain
==============================  ===================================================

``make check-top-place`` runs the same check on the placed top, where the
chains also hold the top's own flops and lockup latches.

2. Runs
=======

The check was run on the databases in the following table. The floorplan of
``top-floorplan-check-1`` was made in an empty build folder by the CI steps
(tile to placement, its abstract, top synthesis and floorplan) on 4 threads.
The other two databases were only read. The CI run ``ci-3`` (section 4)
made its own floorplan and printed the same lines.

=========================  =================================  ==========  =======
Run                        Database                           Stage       Result
=========================  =================================  ==========  =======
top-floorplan-check-1      floorplan on the placed tile       floorplan   PASS
top-floorplan-check-2      placed top of top-place-30         place       PASS
                           (current for top-place-31)
top-floorplan-check-3      final top of top-final-8           place       PASS
=========================  =================================  ==========  =======

The lines of ``top-floorplan-check-1`` were these.

.. code-block:: text

   PASS  signals routed up to M7
   PASS  SLVT share 30.6% of 27839 cells
   PASS  every flop is a scan flop but 22 synchronizer and reset synchronizer flops
   PASS  M9 straps under the bump columns, bump origin (12.000, 0.000) um
   PASS  south row R0, north row MX mirrored across the spine, every origin on the 50 um bump pitch
   PASS  spine 12.000 um high, centre line at y 150.000 um, channels at most 12.000 um
   PASS  banks R0 in the notches, centred on the spine, pin edge facing the arm's end
   PASS  ports by interface: 63 west across the spine, 108 south beside cavity 0, 66 east along cavity 3
   PASS  M8 and M9 hold supply straps and pins only, both supplies strapped on M7 to M9, 0 routed signal nets up to M7
   PASS  16 chains, each through 4 tile chains west to east in one row, holding 0 of 4395 top scan flops (not yet stitched)
   FLOORPLAN CHECK PASS

On the placed and the final top the chains hold all 4,395 top scan flops in
runs of 274 or 275, and the final top has 35,746 routed signal nets, none
above M7.

3. Negative run
===============

``make check-top-floorplan-negative`` (run ``top-floorplan-check-negative``)
spoils the floorplan database of ``top-floorplan-check-1`` in memory and
reads a copy of the top's settings with M8 as the top routing layer. It moves
the south tile of column 1 by 1 um east and the north tile of column 3 by
1 um north, turns the north tile of column 2 to R0 and the bank of column 0
to MY, moves ``adc_valid`` to the north edge on M8, adds an M8 stripe to the
net of ``det_valid`` and a VSS strap on M9 at x = 100.5 um, moves
``det_data[0]`` to y = 50 um on the east edge and routes its net on M8, cuts
the first tile input of chain 0 and adds a plain flop. The check failed with
37 faults, and the target found a fault for each of its 16 spoiled targets.
Some of the lines were these.

.. code-block:: text

   FAIL  MAX_ROUTING_LAYER is M8, not M7
   FAIL  port adc_valid has a pin on M8
   FAIL  1 flops are not scan flops: negative_plain_flop
   FAIL  VSS M9 strap at x 100.5 um is not under a VSS bump column
   FAIL  tile g_column\[2\].g_row\[1\].u_tile in the north row is R0, not MX
   FAIL  tile g_column\[1\].g_row\[0\].u_tile has its origin at (113.000, 0.000) um, off the 50 um bump pitch
   FAIL  tile g_column\[3\].g_row\[1\].u_tile is not the mirror image of g_column\[3\].g_row\[0\].u_tile across the spine
   FAIL  channel from x 100.000 to 212.000 um is 112.000 um wide, not 0 to 12
   FAIL  bank g_column\[0\].u_bank/u_sram is MY, not R0
   FAIL  bank g_column\[0\].u_bank/u_sram does not face an arm's end with its pin edge from its column's notch
   FAIL  port adc_valid is on the north edge, not west
   FAIL  port det_data[0] at 50.000 to 50.024 um lies outside 98.000 to 202.000 um on the east edge
   FAIL  signal net det_valid has a special wire on M8
   FAIL  signal net det_data[0] is routed on M8
   FAIL  chain 0 forks or breaks after 0 tiles and 0 flops: 0 successors
   FAIL  the chains pass 60 tile chains of 64
   FLOORPLAN CHECK FAIL: 37 faults, 0 open

The tile turned to R0 in the north row reaches above the die, so the spine
there reads 156 um. Because the shifted tile of column 1 has no mirror
image, its column drops out of the channel and chain figures, and every
chain but the cut one then fails its column order.

4. CI
=====

``.ci/run`` was run once at ``44ed575`` in a fresh clone with an empty build
folder and ``HOME`` (run ``ci-3``). It exited 0 after 2,118 s, with every
function check, both floorplan checks and both early sign-off runs passing.
The machine ran other flows at the same time, at a load of 23 to 28 on its
15 cores, and the tile's global placement took 13:58 against 6:31 in
``ci-2``. The two branches are compared with ``ci-2`` in the following
table.

==========================================  ============  ============
Step                                        ci-2 (s)      ci-3 (s)
==========================================  ============  ============
testbench, unit benches and X check         0 to 176      0 to 227
function checks of the top                  176 to 696    227 to 1,043
function checks of the tile                 696 to about  1,043 to
                                            1,180         1,696
tile flow to placement                      176 to 1,209  0 to 1,758
tile views, top synthesis, top floorplan,   1,209 to      1,758 to
check, early sign-offs and overflow cases   1,461         2,117
whole run                                   1,461         2,118
==========================================  ============  ============

The tile flow now starts beside the testbench instead of after it, and each
early sign-off runs beside the next flow step. The top's floorplan steps
took 134 s in ``ci-3`` and its check 2 s. Coverage took 56 s at the top and
137 s at the tile, inside the function branch, which ended 422 s before the
flow branch. On an idle machine the run is therefore expected at about
1,400 s, ``ci-2`` less the 176 s of the testbench plus about 110 s for the
top's floorplan, but that figure was not measured.

5. Not checked
==============

The negative run spoils every group at once, so a fault that only shows
when it is alone was not tried. A spine narrower than 12 um but above 0, a
tile flipped MY (on which the L's shape is not defined, so the check stops
with an error) and a chain that passes a column twice were not tried. The
chain trace of a stitched top was seen to pass on the placed and the final
top, and was not run on a spoiled one. The check does not read the bumps
themselves, which the database does not hold, only the M9 straps that the
grid lays under them.
