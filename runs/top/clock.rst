==============================
Top run record: clock tree
==============================

1. Result
=========

The top's clock tree is built on the placed top (``top-place-17``) by
``make top-cts``, with timing repaired at both corners after the SDC is read
again on the built tree. It has not converged. The best run
(``top-cts-11``) leaves setup at -234.7 ps (TNS -62,982 ps) at the slow
corner and hold at -352.4 ps at the fast corner after 611 hold buffers, as
the flow's two-corner session reads them (section 5). The first full pass
routes this tree as it stands (runs/top/route.rst). The same flow run again
from the floorplan after the top's M9 straps were centred on their own bumps
(``top-cts-12``) gives the same figures. The misses are the AXI
domain (setup and hold) and the scan outputs, with the core domain at
-121.8 ps.

2. Banks, test clock muxes and scan runs
========================================

Three structures of the top needed handling before the tree could be
judged:

* The banks' clock pins leave the net before the tree and join the leaf
  net of the register tree nearest to each bank afterwards (34.5 to
  63.5 um from its driver).
* The test clock muxes carry ``core_clk`` on their B side. The tree
  builder took the ADC and AXI registers behind them as ``core_clk`` sinks
  and put 18 and 21 delay buffers on those inputs (``top-cts-7``). The B
  pins now leave the net for the tree and rejoin the register root after
  it. The builder also cloned the ADC mux, as it clones a clock gate, which
  left the clone's test input open and broke the SDC's count of muxes
  (``top-cts-5`` to ``top-cts-9``). The clone's loads return to the mux.
* The scan runs crossed clock domains by location. A step from the ADC to
  the AXI domain was timed as a crossing between unrelated clocks and held
  hold at -890.8 ps (``top-cts-4``). The runs now take the flops domain by
  domain with the core between the other two, and a lockup latch (DLLx1)
  stands at each of the five steps between domains.

3. Insertion of the tiles
=========================

The tree builder delays the top's register tree by the tiles' insertion,
which it reads from the tile's Liberty view (199 to 257 ps at SS). It did
so with a chain of delay buffers ahead of the register tree, while the
clock gates stayed on the tiles' branch. The gated registers then came
about 400 to 440 ps after the tile pins, 150 to 190 ps more than the tiles'
own mean insertion of 255 ps, and the enable paths into the clock gates,
which are clocked at the tile pins' time, missed by up to 586 ps. A
derated chain did not change the skew between the top's registers and the
tile pins. The runs are given in the following table (slow corner setup,
fast corner hold, after repair).

============  ================  ========  ========  ==========  ======================
Run           tree setting      WNS ps    hold ps   hold bufs   core skew (tile pin)
============  ================  ========  ========  ==========  ======================
top-cts-3     insertion, 1.0    -493.6    -503.5    5,481       407 ps
top-cts-4     insertion, 0.7    -488.0    -890.8    4,011       414 ps
top-cts-10    insertion, 0.4    -670.2    -1,279.2  4,151       442 ps
top-cts-11    no insertion      -234.7    -352.4    611         395 ps (registers)
============  ================  ========  ========  ==========  ======================

``top-cts-11`` builds the tree without the tiles' insertion, which leaves
the tile pins balanced with the clock gates. Its worst ends are::

    u_axi_regs/s_axi_rdata[15]$_DFFE_PP_/D          -234.66 (setup, axi_clk)
    scan_out[14] (output)                           -243.46 (setup, port)
    u_window_reader/applied_q$_SDFFE_PN0P_/D        -121.75 (setup, core_clk)
    u_axi_regs/apply_pending$_SDFFE_PN0P_/D         -233.05 (hold, axi_clk)

A first hand balance was tried on the tree of ``top-cts-12`` and not kept
(``top-cts-13``). Each leaf buffer of a domain was delayed by a chain of
BUFx8 towards the latest leaf's mean arrival (748.9 ps in the core domain,
223 of 229 leaves delayed; 8 of 24 in the AXI domain), and the tile pins
towards that arrival less the tile's 254.7 ps. Hold repair then found 3,951
failing ends and inserted more than 5,900 buffers with the worst hold still
at -562.8 ps on ``s_axi_rdata``, so the run was stopped. The target was the
latest leaf, not the mean, the port budgets were not read again after the
change, and the forwarded ``s_axi_aclk`` was not delayed with the AXI
registers. A second trial (``top-cts-14``) delayed only the core domain's
leaves, towards the 75th percentile of their means (650.1 ps, 155 of 229
leaves), and read the SDC again. Hold repair stopped at its buffer limit
(RSZ-0060) after 7,041 buffers, with -479.5 ps left on ``s_axi_rdata[11]``
and setup at -250.2 ps on ``scan_out[14]``. The AXI outputs' hold, which
counts from the forwarded clock, is the next thing to understand before
any balance is kept.

4. Cause and next steps
=======================

The top's clock gates drive branches of 28 to 437 registers whose cells
are spread along the channels (the code generator's 254 registers over
97 um of the AXI channel, the window reader's dwell registers over 110 um
of the spine). The builder balances gated against free branches only
coarsely, and the AXI domain adds the divider and the mux ahead of its own
gated and free branches, whose setup skew reads 193 ps. The next steps are to hold each
gated unit's registers near its clock gate in placement, to balance the
gated and free branches by hand after the tree (the tile pins after them by
the tiles' insertion), and to rebuild the AXI tree from the divider as one
balanced tree.

The tree of ``top-cts-12`` passes the cavity check (39,583 instances, 15,270
inside a tile's box, none on an L, no placement violation). The early
sign-off run on the tree of ``top-cts-11`` (``signoff run signoff/top.toml
--early build/top/cts.odb``) passes its lock, tap, constrained, exceptions
and SDC checks in both modes, with ideal clocks and no parasitics. A trial
global route of it (three congestion iterations) overflows 14,577 units,
and one with the flow's 30 congestion iterations did not finish within its
40-minute limit on 2 threads.

5. Hold of the forwarded clock in two-corner sessions
======================================================

The flow's sessions load the slow and the fast corner together. In such a
session the hold check at the fast corner times the forwarded clock's
source path (core clock pin, tree, divider, AXI clock mux, output buffer to
``s_axi_aclk``) with delays near the slow corner's, so the AXI outputs'
hold misses there and not in a session that loads the fast corner alone.
The same tree of ``top-cts-12`` (``build/top/cts.odb``), the committed SDC
read again, placement parasitics:

=====================================  ======================  ===================
Figure                                 slow and fast loaded    fast loaded alone
=====================================  ======================  ===================
``s_axi_aclk`` arrival at its pin      838.5 ps                499.8 ps
hold of ``s_axi_rdata[15]``            -312.3 ps               +77.9 ps
worst hold of the top                  -352.3 ps               -147.8 ps
=====================================  ======================  ===================

The AXI outputs' hold of ``top-cts-11`` to ``top-cts-14``, which the two
hand balances chased with several thousand buffers, therefore comes from
the two-corner session, not from the tree. The sign-off command times each
corner in a session of its own. With the fast corner alone the worst hold
ends are scan inputs (``SI``) of core registers after gated neighbours
(-147.8 ps, ``u_window_reader/threshold_q``, ``g_column[1].u_reduce``) and of
AXI registers (-39.2 ps); with the slow corner alone the worst setup ends
are ``scan_out[14]`` and ``scan_out[15]`` (-243.5 and -216.7 ps), then
``u_window_reader/applied_q`` (-87.7 ps) and nine ends between -30 and
-5 ps (TNS -670.4 ps). The flow's repair still runs in the two-corner
session, so its hold repair works on the inflated AXI figures.

Two more trials, not committed, were timed the same way, one corner a
session, before any repair. ``top-cts-15`` is the committed tree without
its repair, and ``top-cts-16`` adds the core-domain balance of
``top-cts-14`` (155 of 229 leaves delayed towards 650.1 ps):

==========  ==================  ===============  ==================
Run         worst setup, SS     setup TNS, SS    worst hold, FF
==========  ==================  ===============  ==================
top-cts-15  -297.1 ps           -6,040.3 ps      -223.8 ps
top-cts-16  -297.0 ps           -80,550.6 ps     -239.0 ps
==========  ==================  ===============  ==================

The balance moves the worst ends of neither check and spreads setup misses
over the core domain, so it was not kept. Both worst setup ends are the
detector's test sum in cavity 3 and ``scan_out[15]``.

6. Routed tree
==============

``make clock-report-top`` on the routed top of the first pass, with the
sign-off run's SPEF (``top-clock-1``), gives the insertion delay from each
clock's source to its registers, the skew and the worst clock slew. The
rows at the slow and fast corners are given in the following table (ps).
The SDC sets no clock transition limit, so the slew is reported only.

======  =====  ==========  =========  =====  =====  =====  =====  =====
Corner  Mode   Clock       registers  min    mean   max    skew   slew
======  =====  ==========  =========  =====  =====  =====  =====  =====
SS      func   core_clk    2,806      298.1  558.7  786.8  488.7  424.1
SS      func   adc_clk     325        460.1  494.0  527.5  67.4   738.6
SS      func   axi_clk     365        648.9  765.2  796.9  148.0  191.0
SS      shift  scan_clk    3,496      216.1  518.4  786.8  570.7  738.6
FF      func   core_clk    2,806      195.2  369.8  537.8  342.6  422.9
FF      shift  scan_clk    3,496      129.6  336.3  537.8  408.1  617.5
======  =====  ==========  =========  =====  =====  =====  =====  =====

The skew here is the spread of the registers' insertion delays, not the
setup skew of the tree builder's report in section 4.

On the second pass (``top-clock-2``, the SPEF of ``top-signoff-2``),
core_clk's registers come 232.6 to 742.5 ps after the source at SS
(mean 511.5 ps, skew 509.8 ps, slew 324.6 ps) and 150.6 to 480.3 ps at FF;
axi_clk 610.9 to 750.8 ps and adc_clk 434.2 to 563.9 ps at SS; scan_clk's
spread is 529.8 ps at SS. The sign-off run's clock slew at TT is 361.0 ps
at ``scan_lockup_1_1`` (469 of 3,496 clock pins over 60 ps), against
657.5 ps in the first pass.

7. Hold repaired one corner a session
=====================================

After the tree stage, ``make top-cts`` now repairs hold again in two
sessions of one corner each (``flow/top/hold_repair.tcl``): the slow
corner first, whose repair keeps setup at that corner, then the fast one,
with the flow's hold margin of 15 ps. A trial on the tree of the first pass
(``top-hold-1``) gave:

=========  =======================  ===========
Session    hold before, after (ps)  cells added
=========  =======================  ===========
SS alone   -209.1, +14.6            369
FF alone   -46.3, +15.0             637
=========  =======================  ===========

Timed at SS alone afterwards, setup stood at -243.5 ps as before and hold
at +15.6 ps.

On the tree of the second placement (``top-cts-18``) the flow's own repair,
in its two-corner session, inserted 5,412 hold buffers and stopped with
-350.1 ps left at the fast corner as that session reads it. The SS session
then found nothing to mend (hold +15.6 ps), and the FF session added 38
cells (hold +2.6 to +15.0 ps). At SS alone setup is -200.0 ps (TNS
-11,388 ps). Among the worst ends are ``scan_out[14]``,
``u_window_writer/pair_count`` and ``u_detector/noise_carry_q``
(-172.9 ps). The path into ``pair_count[48]`` carries 35 hold buffers:
its launch register sits on a free leaf at 369 ps and its capture register
behind the writer's clock gate at 693 ps, whose gate hangs on a leaf buffer
of 176 ps. The hold buffers follow from the gated branches' lateness
(review row C4), and they cost that path its setup.

8. Two tree trials
==================

Both trials were timed at SS alone on placement parasitics and not kept.
The register arrivals of ``core_clk`` are given as their 5th and 95th
percentile.

==========  =================================  ==========  ==========  ==========
Run         tree                               core p5     core p95    setup SS
==========  =================================  ==========  ==========  ==========
top-cts-17  stock, with ``-balance_levels``    432.7 ps    777.1 ps    -280.2 ps
top-cts-18  stock (kept)                       388.7 ps    748.3 ps    -200.0 ps
top-cts-19  with insertion, tiles hung after   535.9 ps    651.7 ps    -634.8 ps
==========  =================================  ==========  ==========  ==========

``-balance_levels`` widened the spread (its placement was the first pass's,
with the short rows already removed). Building the tree with insertion
delay, with the tiles' clock pins off the net and hung afterwards on the
tree net whose arrival lay nearest the registers' mean less the tiles'
insertion (228 ps), narrowed the core registers' spread to 116 ps. But the
builder then clocks each clock gate early by its subtree's delay, so the
gates' enable paths missed by up to 615 ps
(``g_column[2].u_reduce/u_result_gate``, ``u_window_reader/u_dwell_gate``),
and the AXI registers came at 1,102 ps against 808 ps. A tree that
balances the gated branches therefore needs the enables' logic next to
their gates, or earlier enables, before it can be kept.

A third trial (``top-cts-21``, on the placement of ``top-place-19``) kept
the stock tree and moved each core_clk clock gate's clock pin up its
tree, before repair, by as much of its registers' lateness as its enable's
setup slack allowed less 30 ps. Ten of the eighteen gates moved, by 77 to
175 ps (the window writer's gate onto the root's first net), and eight
stayed: their enables had under 30 ps of slack or the next net up was too
early. The flow's repair then inserted 188 hold buffers, and the one-corner
sessions 130 and 237, against 208, 316 and 549 on the same placement
without the move (``top-cts-20``). Setup at SS alone came out at -220.8 ps
(TNS -3,569.5 ps) against -153.7 ps (TNS -4,055.4 ps), the worst end
``scan_out[14]`` in both. The move was not kept; its script is not in the
repository.

9. Clock gate copies
====================

A trial (``top-cts-23``, on the placement of the third pass, script not in
the repository) split the registers of each of the 19 clock gates into
clusters of at most 20 by halving each set across its longer side, and
gave every cluster a copy of its gate at the cluster's centre, sharing the
gate's clock, enable and test inputs: 165 copies. A slew and load repair
of the shared enable and test nets (65 buffers, 2 cells resized) came
before the tree. The tree builder then took every copy as a sink of the
register tree. Its figures, beside the kept tree of the same placement
(``top-cts-22``), are given in the following table. The registers of every
clock are counted (3,491), so the AXI registers, at 686 to 842 ps, set the
upper percentiles of both.

==================================  ==============  ==============
Figure                              kept tree       gate copies
==================================  ==============  ==============
setup SS before the sessions        -182.3 ps       -203.8 ps
hold SS before the sessions         -222.2 ps       -296.4 ps
hold cells, SS / FF sessions        426 / 642       210 / 493
register clock arrival p5 / p95     393.7 / 837.2   449.0 / 805.2
column 2 reduction, median          760.1 ps        515.1 ps
setup SS after the sessions         -210.2 ps       -215.2 ps
TNS SS after the sessions           -11,134.9 ps    -20,994.0 ps
==================================  ==============  ==============

The copies brought the reductions' registers close to their free
neighbours, and the sessions needed fewer hold cells, but other gated
registers came later (the window writer's latest from 617.9 to 775.7 ps),
and the worst path moved to ``u_window_writer/index_q[6]`` into
``pair_sequence[1]``. Setup was not better, so the copies were not kept.
The tree builder takes each copy's clock pin as a leaf and does not count
the copy's own delay and subtree, so the spread remains a matter of the
tree's balance.

10. Not checked
===============

The figures above are estimates from placement parasitics. Mode shift was
not timed on the tree before routing; the sign-off run times both modes on
the routed top (runs/top/route.rst).
