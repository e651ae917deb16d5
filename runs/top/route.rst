==============================
Top run record: routing
==============================

1. Spine capacity
=================

Over a tile's arm the spine (12 um) is the top's only path east and west,
since the tiles take M1 to M6 and M7 runs north and south. The nets that
must pass an arm were counted on the tree of ``top-cts-12`` by
``make top-spine-cut``: every signal net with pins on both sides of a
vertical line, lines 6 um apart over each arm. The least and most counts
over each arm are given in the following table.

=======  ============  =====  =====
Arm      x (um)        least  most
=======  ============  =====  =====
0        12 to 64      136    284
1        112 to 164    455    577
2        212 to 264    436    580
3        312 to 364    326    581
=======  ============  =====  =====

The spine has 744 horizontal tracks there (307 on M2 at 39 nm, 250 on M4,
187 on M6), against the plan's count of about 260 nets per arm. On the
middle line of arm 1 the largest groups are the reduction of column 1
(87 nets, its cells spread west of cavity 1), the read return (48), the
shared write bus (46) and the window reader's nets (30). On the middle line
of arm 3 they are the detector's own nets (118, cells and repair buffers
west of cavity 3), the column results (84 total and 70 peak bits) and the
read word of bank 3 (48).

A capacity adjustment above 0.17 leaves fewer tracks than nets, and the
global router then takes the rest straight across the tiles, where a
horizontal wire has no track. Trial global routes of the same tree with
ten congestion iterations (4 threads):

==========  ====================================  ==========
Adjustment  overflow                              time
==========  ====================================  ==========
0.25        14,577 (top-cts-11, 3 iterations)
0.25        not finished after 20 min             stopped
0.10        not finished after 20 min             stopped
0.0         266 (M6 170, spine 52)                74 s
==========  ====================================  ==========

The route stage now takes the layers without adjustment
(``flow/top/global_route_prepare.tcl``).

2. Tile pins off the top's grid
===============================

The first global route stage stopped in pin access::

    [ERROR DRT-0073] No access point for g_column\[1\].g_row\[0\].u_tile/bc_chip[0] (acq_tile).
    [ERROR DRT-0073] No access point for g_column\[2\].g_row\[0\].u_tile/bc_chip[0] (acq_tile).

The tile's pins lie on its own M5 tracks, 48 nm apart from its origin.
The columns repeat every 100 um, which is 2,083 1/3 tracks, so the pins of
columns 1 and 2 lie 16 and 32 nm off the top's M5 tracks, while columns 0
and 3 line up. ``flow/top/tile_pin_tracks.tcl`` adds one M5 track through
each such pin (286 tracks); pin access then completes.

3. Global route stage
=====================

The stage runs on the tree of ``top-cts-12`` with 8 threads. Its first
runs stopped in the stock stage script, one cause at a time:

==========  ==============================================================
Run         outcome
==========  ==============================================================
top-grt-1   ``DRT-0073`` in pin access, tiles of columns 1 and 2
top-grt-2   30 congestion iterations left 330 units (724 s); the
            incremental route after the stage's own repair ran 27 minutes
            without finishing and was stopped
top-grt-3   repair skipped; the empty incremental route around power
            recovery stopped on the remaining overflow (``GRT-0116``)
top-grt-4   that route given ``-allow_congestion``: it dropped the routes,
            and the next parasitics estimate stopped (``EST-0005``)
top-grt-5   the empty incremental route skipped: the antenna repair, which
            has no diode cell in the kit, dropped the routes (``EST-0005``)
top-grt-6   antenna repair skipped: the route hook stopped on timing below
            the first pass's floors (setup -438.9 ps, hold -373.7 ps)
==========  ==============================================================

The stage now skips its own repair (timing is repaired after the tree),
the empty incremental route and the antenna repair, and runs ten
congestion iterations.

4. Detailed route
=================

Detailed routing starts from the global route of ``top-grt-7``. The first
run (``top-route-1``, 8 threads, 20 iterations allowed) left 42,793
violations after its first iteration (14 minutes) and 31,844 after the
second (20 more minutes). At that rate twenty iterations would have taken
hours, so it was stopped. The first pass routes on 12 threads and ends
after iteration 6 (``top-route-2``, seven iterations, 3 h 1 min). The
violations after each iteration are given in the following table.

=========  ==========
Iteration  violations
=========  ==========
0          42,793
1          31,844
2          32,954
3          30,671
4          29,877
5          29,033
6          28,461
=========  ==========

The route does not converge. The violations left lie on every layer from
M2 to M7: shorts (10,324), end-of-line keep-out (11,240), cut spacing
(2,135), metal spacing (2,427) and end-of-line spacing (2,310). The route
has 378,009 um of wire and 385,878 vias. The violations are located as
follows (the detailed router's report after iteration 6, 27,221 markers):

============================  =========
Region                        markers
============================  =========
cavity 3                      26,010
cavities 1 and 2              800
spine over arms 1 to 3        324
channels and over tiles       87
============================  =========

25,050 of the markers name a net of the detector. The detector and the
result queue are held to cavity 3 during global placement (48 x 104 um
beside bank 3), and their cells, pins and local nets fill it beyond what
its tracks carry, although the global route, which counts tracks without
pin access, left little overflow there. The spine over the arms, which the
global route fills most, holds only 324 markers. The fix is a larger or
less dense detector area, not more iterations.

5. Final stage
==============

The final stage (``top-final-2``) writes the GDS with the routed tiles and
the layout picture ``runs/top/final.png``. Its first run (``top-final-1``)
stopped in the stock drop analysis of the final report::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_472_1_Left_5991/VDD at location (64.098um, 127.710um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

End caps and fillers in the row segments between the west edge of cavity
0 and bank 0 have no path to the grid, and the sign-off run found two
reduction cells in cavities 1 and 2 cut off as well (section 6). The stock
analysis is now left out, because sign-off analyses the drop from the
bumps and checks the grid's connections; the defect is open. The flow's
own final report, in its two-corner session, gives setup -442.3 ps at SS
(TNS -103,732 ps) and hold -338.9 ps at FF.

Routing changes no cell. The netlist written from the global route's
database and the one written from the final database hold the same
31,187 instances and connections once fill, taps and end caps are left
out, so the scan shift simulation of the former
(``scan-shift-top-route-1``: 16 of 16 chains, 6,297 s) holds for the final
netlist. On the final database ``make final-checks-top`` gives an SLVT
share of 24.6% of cells and 23.6% of area, and ``make check-top-cavities``
passes (121,701 instances, none on a tile's L).

6. Sign-off run
===============

``signoff run signoff/top.toml --record`` on the final database
(``top-signoff-1``, 30 minutes) gives SIGNOFF FAIL. The checks and their
outcome are given in the following table.

=====================================  =========================================
Outcome                                checks
=====================================  =========================================
pass                                   lock, design, bench, coverage, mutants,
                                       gatesim, size, equiv, rtl, power, corners,
                                       parasitics, sdc, constrained, exceptions,
                                       levels, goals
open (tool items)                      placement, macros
fail, listed in ``signoff/pending``    grid, routing, drc, lvs, ir, slack,
                                       clocks, electrical
fail, mended since                     structure, crossings
=====================================  =========================================

Its main figures:

=====================================  =========================================
Figure                                 value
=====================================  =========================================
setup, func, SS / TT / FF              -442.3 / -78.2 / -36.5 ps
hold, func, SS / TT / FF               -388.3 / -317.4 / -275.6 ps
setup, shift, SS                       +563.6 ps
worst setup end                        ``u_detector/noise_q[18]``
worst hold end                         ``u_window_reader/threshold_q[12]/SI``
router violations                      27,543
DRC markers judged                     23,651 in 18 rules (261 windows)
LVS                                    132 shorts, VDD and VSS open at two cells
grid                                   about 1,245 pins of each supply cut off
clock slew, clock skew                 657.5 ps, 570.7 ps
power under the virus                  178.3 mW, 166.2 mW of it in macros
=====================================  =========================================

Structure failed on the five lockup latches and the two constant response
bits, and crossings on 508 crossings without an entry. Both now have their
entries in ``signoff/top.toml`` with reasons, and a run of those two checks
alone (``top-signoff-logic-1``) passes. The drop could not be analysed,
because VDD and VSS are not each in one piece.

7. Second pass
==============

The second pass runs from the floorplan with four changes: no row part
narrower than the M7 straps' pitch plus their width and no row on the
die's lower edge (grid), the bank blockage during global placement
(detector, runs/top/place.rst section 9), hold repaired in one-corner
sessions after the tree (runs/top/clock.rst section 7), and the timing ECO
after detailed routing (``flow/top/eco.tcl``).

Global route (``top-grt-10``, 3 min 40 s) leaves no overflow on any layer.
The route hook of ``top-grt-8`` had reported 148 units: the router writes
its congestion report only while overflow remains, and the hook had read
the first pass's report. The hook now deletes an old report first and,
without a new one, reads the router's own final table; ``make
check-route-overflow`` runs the reader on five set cases, three of which
must stop it, and passes.

Detailed routing (``top-route-4``, 12 threads, iterations 0 to 6) took
43 min 29 s. The violations after each iteration are given in the
following table, beside the first pass's.

=========  ===========  ============
Iteration  first pass   second pass
=========  ===========  ============
0          42,793       13,439
1          31,844       2,607
2          32,954       2,062
3          30,671       565
4          29,877       320
5          29,033       228
6          28,461       156
=========  ===========  ============

Of the 156 markers left, 118 lie in the spine where it meets the tiles of
columns 1 and 2 (x = 112 to 125 um and 200 to 225 um), next to the tiles'
corners, whose pins lie off the top's M5 grid (review row C6); 2 lie in
cavity 3 and 36 elsewhere. 60 are shorts, 42 end-of-line keep-outs, 26
metal spacing, 17 cut spacing, 10 end-of-line spacing and 1 a cut short.

The ECO's two timing sessions read the extracted wires of that route. At
SS alone setup stood at -249.7 ps and hold at -82.5 ps; the hold repair
there added 149 cells and left -68.6 ps on
``u_window_reader/pass_time_q[20]/SI`` (RSZ-0064). At FF alone hold stood
at -69.4 ps, and 1,031 buffers brought it to +15.0 ps. The repair touched
2,064 nets.

The ECO's first routing session routed only the touched nets, with the
other nets' wires kept: its detailed route counted 440,736 violations at
30% of its first iteration, and 254,467 at 20% once the other nets' guides
were cleared, and both were stopped. The session now removes every signal
wire and routes the top again from a new global route, with ten
iterations (``top-eco-2``). Its global route leaves no overflow, and its
detailed route (12 threads, 58 min 27 s) leaves 88 violations after
iteration 10:

=========  ==========
Iteration  violations
=========  ==========
0          13,111
1          2,808
2          2,251
3          560
4          342
5          322
6          217
7          207
8          205
9          192
10         88
=========  ==========

82 of the 88 lie where the spine meets the tiles of columns 1 and 2
(x = 100 to 125 um and 200 to 225 um, y = 132 to 156 um), between top
wires on M2 to M4 and the tiles' obstructions at their corners: 27
end-of-line keep-outs, 25 shorts, 20 metal spacing, 8 cut spacing, 6
end-of-line spacing and 2 cut shorts in all. They did not clear in the
last four iterations. The route has 345,770 um of wire and 341,028 vias.

The scan shift simulation passes on the netlist of the second pass's
global route, before the ECO (``scan-shift-top-route-2``: 16 of 16
chains, 6,763 s), and on the final netlist after the ECO
(``scan-shift-top-final-1``: 16 of 16 chains, 6,427 s).

8. Sign-off run of the second pass
==================================

The final stage (``top-final-3``) writes the GDS and the layout picture.
``signoff run signoff/top.toml --record`` on it (``top-signoff-2``,
33 minutes) gives SIGNOFF FAIL with 19 checks passing, two more than the
first pass. The grid now passes its connectivity check, so the pending row
that listed the cut-off cells failed the run as no longer needed and is
removed. The figures are given in the following table.

=====================================  =================  =================
Figure                                 first pass         second pass
=====================================  =================  =================
setup, func, SS                        -442.3 ps          -279.5 ps
setup ends missing, func, SS                              472 (TNS -38.7 ns)
scan_out setup, func, SS               -194.2 ps          -237.8 ps
hold, func, FF                         -275.6 ps          -2.8 ps (2 ends)
hold, func, SS                         -388.3 ps          passes
hold, shift, SS / FF                                      -134.3 / -128.3 ps
router violations (sign-off's count)   27,543             84
LVS                                    132 shorts, opens  12 shorts
grid                                   cells cut off      passes
drop, VDD / VSS                        not analysed       3.90% / 2.34%
clock slew, TT                         657.5 ps           361.0 ps
port skew, core_clk, SS                156.6 ps           231.3 ps
slew, SS                               920 pins over      1,103 pins over
power under the virus                  178.3 mW           178.5 mW
=====================================  =================  =================

The setup misses at SS are the column reductions' merge (the worst
``g_column[2].u_reduce/north_wins_q`` to ``peak``), the scan outputs, and
paths into gated registers that carry hold buffers (runs/top/clock.rst,
section 7). The shift-mode hold misses are functional inputs of
registers whose ADC- and AXI-domain launchers run on core_clk in that
mode; the ASAP7 scan flop's Liberty checks hold on D without a
condition on SE as well as with one, so they count. The ECO did not yet
repair in mode shift.

The DRC check judges 23,403 markers on the 261 windows that it ran:
23,398 of V6.S.1-2-3, the spacing of V6 cuts, at the grid's via stacks
from M2 to M7, whose connection in ``flow/top/pdn.tcl`` has no
``-cut_pitch``, 4 of M4.S.2 and 1 of V4.S.1-2-3 where the spine meets the
tiles of column 1 and 2. The first pass's 23,651 markers had been read as
the route's in cavity 3; that pass's markers were not sorted again, but
the V6 rule there points to the same via stacks. The drop map
(``make ir-map-top``, runs/top/ir_vdd.png) puts the worst VDD drop on
cells in channel 2 beside the tile of column 2 (27.3 mV at x = 211.5 um);
at the tile pins the top drops 1.32% on VDD and 1.27% on VSS.

9. Trial ECO in mode shift
==========================

A trial (``top-eco-3``, commit 30a3fd5, not kept) ran the ECO with two
more kinds of repair: slew and capacitance at SS (``repair_design``, 213
buffers and 64 cells resized), and hold in mode shift at SS and FF, each
in a session of its own with the shift SDC's case moved to the scan flops'
SE pins (2,183 and 2,384 buffers). It then routed the whole top again (11
iterations, 54 min 51 s, 108 violations left, 102 of them at the tile
corners of columns 1 and 2). Its sign-off run (``top-signoff-3``) gives:

=====================================  =================  =================
Figure                                 kept ECO           trial
=====================================  =================  =================
setup, func, SS                        -279.5 ps          -645.1 ps
setup ends missing, func, SS           472                1,252
hold, shift, SS / FF                   -134.3 / -128.3    passes / -6.7 ps
hold, func, FF                         -2.8 ps            -11.2 ps
slew, SS                               1,103 pins over    211 pins over
=====================================  =================  =================

The shift sessions put their buffers on functional inputs whose launchers
in mode func run on the AXI clock, and a session that loads one mode
cannot see what they cost there: the worst setup path of the trial runs
from ``u_axi_regs/ctrl_enable`` to ``u_window_writer/pair_count[19]``
through 20 of them. The trial was not kept, and the committed ECO repairs
hold in mode func only. The shift-mode hold misses stay open (review row
C10).

10. Hold in mode shift by launcher
==================================

Timed in mode shift at SS on the extracted wires of ``top-route-4``
(``top-shift-1``), 935 ends miss hold. The launchers are given in the
following table.

==============================  ======  ==================================
Launcher                        ends    example, slack
==============================  ======  ==================================
AXI registers                   556     ``u_axi_regs/code_q[27]`` into
                                        ``u_code_generator/active_q[27]``,
                                        -132.9 ps
input ports                     301     ``det_ready`` into
                                        ``u_result_queue/entry_q[199]``,
                                        -134.3 ps
core_clk registers              78      ``g_column[2].u_reduce``
==============================  ======  ==================================

In mode shift the AXI registers take core_clk from the port through the
test clock mux, at about 317 ps, and the gated core registers that they
feed come at about 550 ps. The input ports are timed from the mean
register arrival (262 ps) with a minimum delay of 0. Paths from elsewhere
into the AXI registers keep at least 80.5 ps of hold, so a delay on the
mux's test input could move the AXI launchers by about 65 ps at most,
half of what they miss.

One session that loads both modes (``top-mm-1``: ``read_sdc -mode``,
``define_scene`` with the extracted wires) stopped with signal 11 in the
timer's input-delay seeding (``ArrivalVisitor::enqueueRefPinInputDelays``),
on the input delays that the SDCs place with a reference pin. Defining the
scenes before reading the SDCs stopped on STA-1572 (mode not found). A
repair that sees both modes is therefore not available in this OpenROAD,
and the misses stay open (review row C10).

11. Third pass: strap pairs at the channels
==========================================

The drop of the second pass peaked on the cells at the east ends of
cavity 1's rails, 10 um from their VDD strap, since the 10.8 um strap pitch
moves against the 100 um columns. The third pass put the M7 straps in
VSS-VDD pairs on a 10 um pitch, one pair at each edge of every channel,
gave the rail stacks from M2 to M7 a cut pitch (the V6 spacing markers),
and closed the 1 um slot between each tile's west edge and its
obstructions on M2 to M5, where the corner violations of the second pass
lay (review row C6). The grid check passed on the new tree
(``top-cts-22``), and global routing left no overflow (``top-grt-12``;
with M6 closed too, 109 units stood in the last gcell of channel 2,
``top-grt-11``).

Detailed routing did not converge (``top-route-5``). The violations after
each iteration are given in the following table, beside the second pass's.

=========  ============  ============
Iteration  second pass   strap pairs
=========  ============  ============
0          13,439        15,856
1          2,607         7,498
2          2,062         6,727
3          565           4,378
4          320           4,173
5          228           3,962
=========  ============  ============

Of the 3,962 markers after iteration 5, 3,948 lie in the spine within
5 um west of a tile's west edge (2,656 at channel 2), among the via stacks
of the channel's east pair, the closed slot and the tiles' corner pins.
1,606 are shorts, 1,267 end-of-line keep-outs and 567 metal spacing; 966
involve VDD or VSS and 57 the slot's obstruction. The run was stopped.
The pairs and the slot closure are not kept; the cut pitch is.

12. Fourth pass and the ECO's slow sessions
===========================================

The fourth pass kept the second pass's single straps and gave only the
rail stacks from M2 to M7 their cut pitch in flow/top/pdn.tcl. Placement,
which reads the grid as routing blockage, then came out 158 ps worse
(``top-place-21``: -316.8 ps against -158.7 ps, with ideal clocks). The
tree stage's two-corner hold repair inserted 6,620 buffers against the
AXI outputs' inflated hold and stopped at the resizer's cap
(``top-cts-24``). With that repair set to setup only, the one-corner
sessions needed 2,908 and 4,216 hold cells (``top-cts-25``), and global
routing stopped on the setup floor at -605.6 ps (``top-grt-13``). The
pass was given up.

The stages up to the route are therefore the second pass's again. Run
once more (``top-place-22``, ``top-cts-26``, ``top-grt-14``), they repeat
the second pass's figures exactly (placement -158.7 ps and TNS
-381.9 ps, 316 and 549 hold cells, global route -327.7 and -347.7 ps),
so the detailed route of ``top-route-4``, made from the same stage
inputs, is taken for the ECO. The cut pitch moved to the ECO's routing
session, which respaces the grid's 7,327 V6 arrays between M6 and M7 to
a 340 nm pitch while the signal wires are off.

The ECO now repairs setup as well, in four timing sessions of one corner
each (``top-eco-6``), as given in the following table.

=======  ==========================================  ==========  ==========
Session  repair                                      setup SS    hold
=======  ==========================================  ==========  ==========
SS1      slew and load, setup, hold                  -181.4 ps   +15.1 ps
FF1      hold (929 cells)                                        +15.0 ps
SS2      slew and load, setup by sizing (134 cells)  -181.4 ps   +21.9 ps
FF2      hold (36 cells)                                         +15.0 ps
=======  ==========================================  ==========  ==========

The first session's setup repair resized 156 cells (93 of them to a
faster Vt) and left 5 ends below zero, the worst ``scan_out[14]``; the
fast session's hold buffers took setup back to -288.9 ps, and the second
slow session recovered it by sizing alone.

The ECO's routing session respaced 7,327 arrays, removed every signal wire
and routed the top again (``top-eco-7``, 59 min 12 s on 12 threads):
10,770 violations after the first iteration, 520 after the fourth and 125
after the eleventh, 104 of them where the spine meets the tiles of
columns 1 and 2. The sign-off run on the final stage (``top-signoff-4``,
commit 8535599) gives SIGNOFF OPEN with 20 checks passing; every miss is
listed in ``signoff/pending``. Its figures are given in the following
table, beside the second pass's.

=====================================  =================  =================
Figure                                 second pass        fifth pass
=====================================  =================  =================
setup, func, SS                        -279.5 ps          -263.5 ps
setup ends missing, func, SS           472 (TNS -38.7 ns) 234 (TNS -24.1 ns)
scan_out setup, func, SS               -237.8 ps          -274.1 ps
hold, func, FF                         -2.8 ps (2 ends)   -5.2 ps (6 ends)
hold, shift, SS                        -134.3 ps          -135.9 ps
slew, SS                               1,103 pins over    194 pins over
clock slew, TT                         361.0 ps           491.1 ps
router violations (sign-off's count)   84                 124
LVS                                    12 shorts          12 shorts
DRC markers                            23,403             2
drop, VDD / VSS                        3.90% / 2.34%      3.94% / 2.31%
=====================================  =================  =================

The worst setup path now runs between the reductions of columns 1 and 2
(``g_column[1].u_reduce/peak[33]`` into ``g_column[2].u_reduce/peak[29]``),
and the worst output is ``scan_out[9]`` from
``u_code_generator/rotate_q[23]``. The clock slew grew at the clock pin of
lockup latch ``scan_lockup_1_1``, which the ECO's slew repair does not
touch, since it leaves clock nets alone. The two DRC markers (M4.S.2) lie
at (211.2, 144.35) um, where the spine meets the tile of column 2.

The scan shift simulation passes through all 16 chains of the ECO's
netlist, which is identical to the final stage's (``scan-shift-top-final-2``,
7,273 s).

13. Second ECO round
====================

On the fifth pass's route, the worst setup path at SS carried eight hold
buffers, about 250 ps, between the reductions of columns 1 and 2. Hold at
FF on those wires kept 144.9 ps through them. The first round's FF session
had inserted them against a miss of -52.6 ps, which it read on the wires
of the detailed route before the ECO. There the leaf net of column 2's
gated reduction clock had 57.9 ps of wire delay at FF, and on the ECO's
own route it had 37.6 ps. The ECO's extraction of that route read the
same setup as sign-off (-267.1 ps against -263.5 ps).

A second round (``flow/top/eco_unbuffer.tcl``, make stage ``eco2``) runs
on the first round's route. A session at SS lists the hold buffers on
paths with less than 20 ps of setup slack. A session at FF removes each
one whose worst hold path keeps 25 ps without it, then repairs hold. The
four timing sessions of the first round and a new route follow. The
resizer's ``remove_buffers`` refused every listed buffer here (RSZ-0097),
so the script moves the loads to the buffer's input net itself.

The round's sessions (``top-eco-8``) and its route (``top-eco-9``) gave
the figures in the following table.

=======================================  ==========================
Step                                     result
=======================================  ==========================
listed at SS                             504 of 7,491 hold buffers
removed at FF                            158 (hold then -20.6 ps)
hold cells inserted again at FF          145
SS1 setup, by the sessions' extraction   -267.0 to -203.1 ps
detailed route, 12 threads               13,213 to 146 violations,
                                         61 min 55 s
=======================================  ==========================

By the sessions' extraction, every end below -52 ps was then a scan
output (``scan_out[14]`` at -203.1 ps). Sign-off on the new route
(``top-signoff-5``, commit aa64bbf) gives the figures in the following
table.

=====================================  =================  =================
Figure                                 fifth pass         sixth pass
=====================================  =================  =================
setup, func, SS                        -263.5 ps          -259.6 ps
setup ends missing, func, SS           234 (TNS -24.1 ns) 160 (TNS -11.3 ns)
scan_out setup, func, SS               -274.1 ps          -236.6 ps
hold, func, FF                         -5.2 ps (6 ends)   +4.9 ps
hold, shift, SS                        -135.9 ps          -140.2 ps
slew, SS                               194 pins over      180 pins over
clock slew, TT                         491.1 ps           471.0 ps
router violations (sign-off's count)   124                136
LVS                                    12 shorts          14 shorts
DRC markers                            2                  11
drop, VDD / VSS                        3.94% / 2.31%      3.98% / 2.35%
=====================================  =================  =================

Hold at FF now passes and the setup misses are halved in number and total,
but the worst path is again the merge from column 1 into column 2
(``g_column[1].u_reduce/peak[31]`` into ``g_column[2].u_reduce/peak[19]``),
at -259.6 ps. The round's sessions read it at +9.5 ps. Two causes were
found. First, a net whose cells the ECO changed has no wires until the
route, and the sessions time it without any wire: with placement
estimates for those 415 nets, the same database reads -43.4 ps on that
end and -239.9 ps in all. Second, the new route itself is slower there.
From the OR5 gate in column 2's reduction to the end, the path takes
489 ps on the new route against 317 ps by the old route's extraction and
those estimates (``clone11218`` alone 148.2 against 73.5 ps). That logic
lies where the spine meets the tiles of column 2, and so do the DRC
markers and most router violations (y 144 um, x 112 and 212 um).

The worst scan output, ``scan_out[14]``, is driven by the last register
of its chain, ``u_axi_regs/code_q[204]``, placed at (105.7, 40.2) um. Its
port lies on the west edge at (0, 151.3) um, but the net's buffers stand
at x 165 to 210 um, y 98 um, east of the register, and the net then runs
back west along the spine. Chain ends placed near their ports would remove
most of that path.

A third round was tried outside the flow on this route (``top-eco-10``),
with placement estimates for the nets that the ECO leaves without wires.
Its first slow session then read -231.1 ps before repair and -92.8 ps
after it, where the second round's had stopped at -203.1 ps. The next
session crashed in ``write_spef`` (signal 11 in
``extSpef::writeITerm``) on the database that the first one saved, after
the setup repair had removed 19 buffers from routed nets. With buffer
removal left out of that repair, the sessions ran through, but the second
slow session read -232.1 ps before its sizing and -255.4 ps after it, so
the first one's -139.0 ps had not held. Routed, the round gave -282.1 ps
at SS by the flow's extraction and 221 router violations, and it is not
kept. The estimates stay out of the flow.

14. Trial pass: west register and ungated banks (not kept)
==========================================================

A seventh pass was run as a trial from synthesis of an RTL change (commit
ab76430, taken back in the next commit). The reductions of columns 1 to 3
registered the west result as it arrived, so that the wire between two
columns and the merge's compare lay in different cycles (detection latency
30 cycles, 38 at the ports), and the reductions' and the window reader's
dwell registers took the free clock with load enables instead of their
clock gates. The testbench passed (12 of 12 runs with the X check), as did
sign-off's lock, design, bench, coverage and mutants checks on that RTL.

A first variant with the west register alone (``top-place-23``,
``top-cts-27``, ``top-grt-15``) placed with 11.1 ps of setup left by the
flow's own session, but on its global route a session at SS alone read
-246.5 ps from column 2's ``north_wins_q`` through 16 hold buffers into the
gated peak register. That register came about 300 ps after the free one
that feeds it, and the hold cells for that skew lay on the setup path. The
global route also left 89 overflow units, so its detailed route was
stopped after 33 minutes in favour of the second variant.

With both changes (``top-place-24``) the placed top read -74.1 ps at SS
alone with ideal clocks, on one end from column 3's peak register into the
detector's exponent register, with 3 ends below zero. After the tree
(``top-cts-28``) the worst end was ``scan_out[14]`` at -403.6 ps and the
worst register end -138.0 ps, from a column 2 tile's ``res_peak`` through
column 2's compare into its peak register. The global route
(``top-grt-16``) left no overflow. The first ECO round's sessions
(``top-eco-11``) took the ends below zero at SS from 321 to 83 (TNS -26.5
to -7.1 ns), with ``scan_out[15]`` at -443.7 ps throughout. The second
round's listing on their last database found 150 of 7,569 hold buffers on
paths below +20 ps (504 in the sixth pass), so the trial took the first
round's route (``top-eco-12``, 301 violations after ten iterations and
85 min) without a second round.

The sign-off run on it (``top-signoff-6``) gave the figures in the
following table. Its ``size``, ``equiv`` and ``gatesim`` checks stopped in
error because the synthesized netlist had not been copied into the build
folder, and the run was stopped before its DRC had finished.

=====================================  =================  =================
Figure                                 sixth pass         trial
=====================================  =================  =================
setup, func, SS                        -259.6 ps          -296.1 ps
setup ends missing, func, SS           160 (TNS -11.3 ns) 570 (TNS -43.4 ns)
scan_out setup, func, SS               -236.6 ps          -346.5 ps
hold, func, FF                         +4.9 ps            -30.4 ps (11 ends)
hold, shift, SS                        -140.2 ps          -314.5 ps
slew, SS                               180 pins over      34 pins over
drop, VDD                              3.98%              2.36%
LVS                                    14 shorts          29 shorts
router violations (router's count)     146                301
=====================================  =================  =================

The west register and the free clock removed the merge's wire and its hold
cells from the worst paths, but the worst path moved to the tiles' results:
from a tile's ``res_peak`` (the tile's clock pin plus its 378 ps clock to
output at SS) through the column's 36-bit compare into the merge register,
which on the free clock came about 170 ps before the mean of the port
registers (``g_column[1].u_reduce/total[14]`` at 288.4 ps against a mean of
460.1 ps). Behind its gate the same register had been late, which had
given those paths the time that the hold cells on the other paths took
away. The scan outputs of chains 14 and 15 end on registers of the AXI
domain (``u_axi_regs/code_q[168]`` at (103.6, 47.0) um and
``presence_threshold[1]`` at (99.3, 102.6) um), whose tree comes late. The
trial is therefore not kept, and the RTL and the flow stay the sixth
pass's. A next RTL step that follows from it is a register for the two
tiles' results in each column ahead of the compare, so that neither the
tiles' clock to output nor the column's place in the tree sets the merge's
cycle; the chain ends also need to lie in the core domain near their ports.

15. Trials from a rebuilt tile: column registers, free write bus, scan runs
==========================================================================

The tile was rebuilt from an empty build folder (``tile-final-5``) and
repeated ``tile-final-4`` exactly. Four trials then took the top from
synthesis as far as the tree, each timed by a session of the slow corner
alone (placement parasitics, the committed SDC; ideal clocks on the placed
top and the built tree after it). None is kept.

Trial A (``top-place-25``, ``top-cts-29``) kept the sixth pass's RTL and
changed only the scan stitch. The AXI domain came first and the ADC domain
last, so that no run ended on an AXI register, and each lockup latch stood
at its launching flop rather than at its capturing one. Trial B
(``top-place-26``, ``top-cts-30``) took the RTL of section 14 and
registered each column's choice and its tiles' totals one cycle after the
compare, ahead of the merge (detection latency 31 cycles, 39 at the
ports). Trial C (``top-place-27``, ``top-cts-31``, commit a71530a) added to
B the window writer's write bus on the free clock with load enables, and
a scan stitch that cuts the AXI and ADC domains into pieces of at most half
a run, each opening a run of its own, so that every run ends on a core
register (12 lockup latches). The testbench passed on the RTL of B, C and D.

The results are given in the following table (slow corner, ps).

===========================  ==============  ==============  ==============
Figure                       A               B               C
===========================  ==============  ==============  ==============
placed, worst setup          -157.9          -44.9           -41.6
placed, ends below zero      8               6               12
placed, worst register end   detector        none below 0    AXI drop count
tree, worst setup            -250.9          -245.0          stage failed
tree, ends below zero        92              140
tree, TNS                    -8,150          -8,290
===========================  ==============  ==============  ==============

Placed, B and C meet every register end of the core domain, against
-157.9 ps for the sixth pass's RTL on the same floorplan (A, the detector's
exponent, as in ``top-place-22``). The column's merge and the detector no
longer appear among the worst ends. C's misses are ten bits of the AXI
drop counter (-41.6 ps) and two scan outputs (-16.8 ps).

After the tree, A and B both miss worst on ``scan_out[0]`` (-250.9 and
-245.0 ps). The AXI domain holds 363 registers and a run 274, so putting it
first only moved the run that ends on an AXI register from chain 14 to
chain 0 (``u_axi_regs/s_axi_rdata[10]``, whose clock arrives at 746.6 ps).
A's next ends are column 2's merge (-204.0 ps) and the detector (-150.4
ps). B's are 90 ends of the window writer (-182.7 ps), from ``index_q``,
clocked at 383.0 ps, into ``pair_count``, clocked behind the write bus's
gate at 686.2 ps, through about 30 hold buffers that this skew called for::

    u_window_writer/index_q[5]/CLK             383.0   clock network delay
    ... 30 BUFx2 hold cells, OR4x1, OR5x1 ...
    u_window_writer/pair_count[28]/D          1745.1   data arrival
    clock network delay (capture)              686.2
    slack                                     -182.7

C moved those registers to the free clock. Its tree stage then failed: the
repair in the stage's two-corner session inserted 382 hold buffers (worst
hold -436.0 ps on ``s_axi_rdata[25]``, the inflated AXI figure of
runs/top/clock.rst, section 5), and detailed placement could not place
three of them, inside bank 3's wrapper in cavity 3 (DPL-0036). Which paths
they served was not traced. B's global route (``top-grt-17``) was stopped
in its overflow iterations when C was started, and has no figure.

C was then run again from its placement with the tree stage's repair
limited to setup (``top-cts-32``, flow edit not committed), leaving hold to
the sessions of one corner each. Before any hold cell the tree read
-199.5 ps at SS (TNS -1,776.6 ps), worst on column 2's ``north_wins_q``
(the compare of its two tiles' results, launched at the tiles' clock to
output), then column 2's west register (-157.4 ps), three lockup latches
at the ADC steps (about -100 ps) and 53 ends of the window reader
(-67.4 ps). Hold at SS read -371.8 ps; its session added 4,468 cells, and
the fast corner's session, after 2,946 more, failed in detailed placement
on two of them inside bank 3's wrapper. The hold demand in cavity 3 is
therefore not only the two-corner session's; which paths into bank 3 need
it was not traced, and the write bus on the free clock is the first
suspect.

Trial D (``top-place-28``, ``top-cts-33``, RTL not committed) took B,
with the write bus behind its gate again, and registered the two tiles'
peaks and indices as they report, so that the north-south compare starts
from registers; the latency stays that of B. It placed at -44.7 ps (ten
AXI drop counter bits and three scan outputs below zero, every core
register end met) and read -180.7 ps at SS after the tree, before hold
cells. The sessions of one corner each then added 1,927 hold cells at SS
and 3,304 at FF, and setup at SS fell to -628.0 ps (603 ends, TNS
-77.0 ns): column 2's merge register, whose worst path from column 2's
west register (clocked at 390.5 ps) runs through 37 hold cells, then the
result queue (259 ends, -180.9 ps), the window writer (121 ends,
-190.5 ps) and the detector (-157.2 ps). Its global route was stopped at
its start.

Registers ahead of the merge and of the compare remove those paths from
the placed top, which meets the goal of -45 ps at SS. After the tree,
though, the core domain's spread of clock arrivals (review row C4) calls
for thousands of hold cells, and these cost more setup than the RTL
gained. The next step is the tree itself: a balanced core tree, with the
clock gates' branches no later than the free ones, is needed before any of
these RTL changes can be judged past the tree stage.

16. A balanced core tree on trial C's placement
===============================================

The top was built again from synthesis with the kept RTL and flow
(``top-place-29``, ``top-cts-34``). Placement and the tree repeat
``top-place-22`` and ``top-cts-26`` to the picosecond (-158.7 ps placed,
-153.7 ps after the tree and its one-corner hold sessions at SS).

On that tree the arrivals at the slow corner, measured at every register
clock pin of ``core_clk`` with placement parasitics, are given in the
following table.

=====================================  ==========  ===================
Sinks                                  Registers   Arrival (ps)
=====================================  ==========  ===================
free registers (31 leaf nets)          280         280 to 456, mean 393
gated registers (19 gates)             2,526       447 to 736, mean 584
clock gates' own clock pins            19          347 to 440
tile clock pins                        8           349 to 477
tile registers (pin + 257 ps view)     8 tiles     619 to 747
=====================================  ==========  ===================

The clock gates hang on leaf nets, so each gated branch comes after the
free registers by the gate and its own subtree (100 to 320 ps). Column 2's
reduction (703 ps) and the window reader's dwell registers (683 ps) are
the latest groups, and these are the captures of the worst paths.

Two trials then took trial C's RTL (commit a71530a, placed at -41.6 ps
with every core register end met, ``top-place-30``) through the tree with
a balance step written for them (not committed). The step walks the core
tree from ``core_clk`` and forms groups: the free registers of each leaf
net, each clock gate (its registers' mean arrival), each tile (pin plus
the view's internal latency) and each bank. Every group earlier than the
latest clock gate's group gets a chain of two-input buffers ahead of it,
sized in two passes from the measured stage delay.

* Trial F (``top-cts-35``) balanced inside the tree stage's two-corner
  session and kept the stage's setup-only repair. That session's arrival
  query gave fast-corner times, so the chains of RVT buffers balanced the
  fast corner. At SS the free registers came about 80 ps after the gated
  ones, and the tiles, which the step can only delay, 50 to 170 ps after
  the target of 859.5 ps. Before any hold cell setup at SS read -15.3 ps
  (TNS -54 ps). Hold at SS read -309.4 ps on 1,971 ends, most of them scan
  inputs (the code generator's 257 at -309.4 ps, the window reader's and
  writer's about 150 each) and the banks' write inputs (about 140 ends).
  The sessions of one corner each added 4,736 hold cells at SS and 4,395
  at FF, and setup at SS fell to -239.9 ps.
* Trial F2 (``top-cts-36``) built the tree with no repair in the stage,
  balanced in a session of the slow corner alone with LVT chain cells
  (2,331 in two passes) and a bank target 60 ps ahead of its writers, then
  repaired setup there: -195.8 ps after the balance, -22.4 ps after the
  repair. The hold sessions added 2,794 cells at SS (setup -45.9 ps, hold
  -29.5 ps left) and 4,813 at FF (hold +3.1 ps).

The results at SS alone, after both hold sessions, are compared with the
kept tree in the following table.

=================================  ============  ============  ============
Figure                             kept          trial F       trial F2
=================================  ============  ============  ============
setup before hold cells            -153.7 (a)    -15.3         -22.4
hold cells, SS and FF sessions     316, 549      4,736, 4,395  2,794, 4,813
setup after the sessions           -153.7        -239.9        -221.0
ends below zero                    87            281           273
TNS                                -4.1 ns       -41.3 ns      -40.7 ns
worst                              scan_out      result queue  result queue
=================================  ============  ============  ============

(a) The kept stage repairs hold in its two-corner session before the
one-corner sessions, so this figure already includes hold cells.

In F2 every miss but 12 is in the result queue (261 ends, -221.0 ps),
whose entries are loaded from the input ``det_ready`` through twelve hold
cells::

    det_ready (in), clock network delay            877.6
    ... input buffer, 12 hold cells, place3022 (fanout 35) ...
    u_result_queue/entry_q[203]/D                 1810.9   data arrival
    clock network delay (capture)                  739.6
    slack                                         -239.9

The rest are ten AXI drop counter bits (-48.8 ps) and two scan outputs
(-26.9 ps). The cause of the result queue's hold cells is a spread across
corners. The balance was measured at SS, where every unit's registers came
within 790 to 802 ps (mean 794.6 ps). At FF the same registers range from
466 to 544 ps around a mean of 491.8 ps: the result queue (ratio of SS to
FF arrival 1.46) and the detector (1.51) scale less than the chained
branches (1.60 to 1.71). Before the balance the same units read 1.47 and
1.51 against 1.52 to 1.59 for the rest of the tree. These two are the
latest gated branches and get no chain, while the chains of small LVT
buffers, which carry up to 400 ps of the other branches' arrival at SS,
scale more than the tree's larger buffers and wires. The result queue's
branch is compact (its gate, an ICGx1, and 13 leaf nets within 15 um), so
its lateness comes from the gate's subtree depth, not from wire. The input budget counts from the
register nearest the mean, so at FF the result queue's entries capture
``det_ready`` about 60 ps after it and need hold cells, which at SS cost
the setup that the input's 355 ps budget leaves.

Two further balances from the same tree tried to keep the fast corner in
line. F3 (``top-cts-37``) measured every group at FF in a session of its
own and limited each chain so that no group came after the latest gate's
group at FF as well (16 chains shortened). The latest gate at both corners
was the result queue's own, so nothing changed there: -19.3 ps before hold
cells, 3,163 and 5,018 hold cells, -210.7 ps after them on the same 261
result queue ends. F4 (``top-cts-38``) set the target 60 ps earlier
(800 ps) and moved the result queue's and detector's clock gates to nearer
leaf nets: the result queue's gate came only 25 ps earlier, and the
detector's 40 ps later than before, since no net within 80 um was early
enough. It read -5.5 ps at SS before hold cells and -157.9 ps after 2,427
and 5,158 of them (TNS -33.2 ns), again on the result queue.

A balanced core tree with trial C's RTL therefore meets setup at SS to
-5.5 to -22.4 ps before hold repair, against -199.5 ps unbalanced (``top-cts-32``).
It is not kept. It needs about 2,300 chain cells, the tiles can only be
delayed by this step (hanging them on earlier nets cost up to 250 ps of
wire over 160 to 195 um, a trial on the kept tree), the scan links between
groups still need several thousand hold cells, and a balance at one corner
leaves the branches that scale differently up to 80 ps apart at the other.
The next steps are the result queue's own branch (its clock gate and
subtree, which scale with the corners unlike the rest, or a register on
``det_ready``'s path into the entries), scan links ordered within a clock
group, and the tiles' insertion taken into the tree rather than after it.

17. Not checked
===============

``make views`` ran after the sign-off runs of both levels (``views-1``).
``make -j3 signoff`` ran through once (``make-signoff-1``), with the flow's
stages current from ``make top-final`` and ``make tile-final`` at the same
inputs; it was not run from an empty build folder in one go. The DRC deck
ran on 261 of the die's 1,302 windows. The trials of sections 15 and 16
were not routed, their scan stitch was not simulated, and the hold paths
into bank 3 of trial C were not traced.
